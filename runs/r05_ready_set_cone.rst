Ready-set region held flops only
================================

First run of the new RTL (``WINDOW_DEPTH`` 32, group-class park mask,
registered cross-unit paths), with ABC mapping against 850 ps and the
context banks' bank-mask flops added to the ready-set region.

::

   74988 1.22E+04 cells
   11668   DFFHQNx1_ASAP7_75t_L
   218     ICGx1_ASAP7_75t_R
   Chip area for module '\txsch': 12201.265080
   core size: cells 10621 um2 with scan flops, macros 2481 um2, core 330.37 x 82.62 um at 48.0%
   ready set: 3284 cells (8 bank mask flops), 1197 um2 with scan flops, region 53.6 x 44.7 um

Placement still missed by 1.4 ns, on the same path as in r04, from the bank
mask into the round-robin pointer::

   worst slack max -1424.74
   Startpoint: ctx_banks.bank_mask[0]$_SDFF_PN0_
   Endpoint: ready_set.pointer_bits[19]$_SDFFE_PN1P_
     23   38.8  141.3  228.9  514.9 ^ place29199/Y (BUFx5_ASAP7_75t_R)
      1    1.2   22.0  168.2 1914.8 v _095932_/Y (OA21x2_ASAP7_75t_R)

The locations of the path's cells showed the cause. The region was at x = 109
to 163 um, but the gates of the path sat anywhere from x = 42 to 277 um, and
the path crossed the core four times. Synthesis flattens the netlist, so only
flops keep a unit name. The region matched 3,284 flops and none of the pick
logic, which the placer then spread over the core.

Repair after the clock tree had brought the worst slack to -853 ps, with
16,981 failing endpoints and no progress over the last 100 iterations, when
the run was stopped.

Fix
---

``flow/floorplan.tcl`` now also puts into the region every gate that drives
only members of the region, traced back from the ready set's and the bank
mask's flops to the next flop, port or macro. A first version took the whole
fan-in cone (34,218 cells, region 190 x 46 um), which pulled in logic shared
with other units. Taking only gates whose every load is in the region gives
28,103 cells and 3,758 um2, in a region of 163.3 x 46.0 um. The height is
bounded by the core above the macro row, so the region is wider than the
plan's 44 x 36 um. The ready set is about 37% of the block's cells, far more
than planned.

.. list-table::
   :header-rows: 1

   * - item
     - r05
     - r06
   * - cells in the region
     - 3,284
     - 28,103
   * - region
     - 53.6 x 44.7 um
     - 163.3 x 46.0 um
   * - placed setup WNS
     - -1,425 ps
     - see r06

Not checked: the clock tree of this run was built, but the run stopped before
its repair ended, so no clock figures are recorded from it.
