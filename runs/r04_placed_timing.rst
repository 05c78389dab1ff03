Placed timing
=============

Detailed placement of the full RTL, scan flops swapped and stitched, clock
gates in, 5% OCV (10% on the register files) and 35 ps of setup uncertainty,
slow corner, ideal clocks, placement parasitics. The flow runs no timing
repair before the clock tree, so these are the figures that repair starts
from. ``make report-timing`` writes them.

::

   worst slack max -1569.25
   tns max -12435075.00
   worst slack min -9.20

.. list-table::
   :header-rows: 1

   * - item
     - global placement
     - detailed placement
   * - instances
     - 130,557
     - 131,054
   * - utilization (with macros)
     - 54.7%
     - 55.0%
   * - setup WNS
     - -1,616 ps
     - -1,569 ps
   * - setup TNS
     - -12,491 ns
     - -12,435 ns
   * - hold WNS
     - -7.5 ps
     - -9.2 ps

Worst path
----------

The worst paths all end in the ready set's round-robin pointer and pick
registers, and start at the context banks' bank mask::

   Startpoint: ctx_banks.bank_mask[6]$_SDFF_PN0_
   Endpoint: ready_set.pointer_bits[15]$_SDFFE_PN1P_
      63.3   63.3 ^ ctx_banks.bank_mask[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     161.8  308.0 ^ place67916/Y (BUFx6f_ASAP7_75t_R)
     171.8  572.4 v place55934/Y (BUFx3_ASAP7_75t_R)
     134.7 1436.8 v _144640_/Y (AND4x1_ASAP7_75t_L)
     105.0 1669.3 ^ wire69237/Y (BUFx16f_ASAP7_75t_R)
      17.8 2660.1 ^ ready_set.pointer_bits[15]$_SDFFE_PN1P_/D (SDFHx1_ASAP7_75t_L)
           1090.8   data required time
          -1569.2   slack (VIOLATED)

The path has 20 logic cells and 18 buffers. Seven wire segments take 100 to
172 ps each, so about half the delay is wire. The bank mask register sits in
the context-bank logic beside the macro row, while the pick logic it gates
spreads over the ready set's 98 x 42 um region. The logic cells and the
clock-to-Q take about 800 ps, within the 915 ps that the plan budgets for the
P0 loop, so the overrun is wire and buffering on a path that crosses the core
several times.

The next group is ``scan_en`` into the ``reg_clk`` flops' SE pins (-9.2 ps).
The flow SDC leaves ``scan_en`` free and on ``clk``, so the crossing bound of
1,164 ps applies to it. In both sign-off modes the pin is held by case
analysis, so the path does not exist there.

Not done: no clock tree, no timing repair, no routing. Hold is not repaired
yet. Repair alone will not recover 1.5 ns here. The bank mask needs to be
registered next to the ready set, or the ready set placed beside the context
banks' mask logic, before the loop can close.

Early sign-off
--------------

``signoff run signoff/txsch.toml --early`` on ``3_place.odb`` (ideal clocks,
no parasitics) passed lock, placement (taps, all 125,722 cells on a row),
exceptions, constrained and sdc, with 75,008 timed endpoints and 10
exceptions. It noted that the design file names
``flow/constraints/txsch_func.sdc`` as the flow SDC, which does not exist. The
flow SDC is ``flow/constraints/txsch.sdc``.
