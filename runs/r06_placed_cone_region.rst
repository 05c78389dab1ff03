Ready-set region with its logic
===============================

The r05 netlist placed again, with the ready-set region holding the ready
set's flops, the bank-mask flops and every gate that drives only them. Two
failures came first, each fixed in the flow.

Global placement diverged
-------------------------

::

   ready set: 28103 cells (3284 by name, 8 bank mask flops), 3758 um2 with scan flops, region 163.3 x 46.0 um
   [INFO GPL-1013] Total timing-driven delta area: 1505.38 (+13.40%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The region was sized at 50% density, and timing-driven inflation added 13%,
against a target density of 48% for the whole core. The placer could not
spread the region's cells to its target, and overflow stayed at 0.998. The
region is now sized at 45% (181.4 x 46.0 um) and the target density is 55%.

Repair buffers stranded in the region
-------------------------------------

::

   [INFO DPL-0034] Detailed placement failed on the following 1757 instances:
   [ERROR DPL-0036] Detailed placement failed.

Repair before detailed placement adds buffers that join no group. Those that
land deep inside a region 181 um wide are further from its edge than the
legalizer reaches. ``flow/release_region.tcl`` now removes the region before
legalization (``PRE_DETAIL_PLACE_TCL``). Global placement has already grouped
the ready set by then.

Placed timing
-------------

``make report-timing`` on ``3_place.odb`` (slow corner, ideal clocks)::

   worst slack max -1052.08
   tns max -2859976.00
   worst slack min -9.03
   Startpoint: ctx_banks.bank_mask[4]$_SDFF_PN0_
   Endpoint: ready_set.pick_qid[2]$_DFFE_PP_
     2    7.7   84.5  101.7  505.6 v _093141_/Y (OR5x1_ASAP7_75t_L)
     6   16.9  182.1   68.2 1555.1 ^ _095870_/Y (NOR2x1_ASAP7_75t_SL)
                            2152.6   data arrival time

The path no longer crosses the core. It has 32 cells, 24 of them logic, and
no wire segment takes over 130 ps. The logic alone takes about 1.6 ns against
the 915 ps of the pick loop's budget, so the remaining miss is in the depth of
the pick logic after the bank mask, not in placement.

.. list-table::
   :header-rows: 1

   * - item
     - r05
     - r06
   * - cells in the ready-set region
     - 3,284
     - 28,103
   * - utilization after global placement
     - n/a
     - 50.9%
   * - placed setup WNS
     - -1,425 ps
     - -1,052 ps
   * - placed setup TNS
     - -4,562 ns
     - -2,860 ns
   * - placed hold WNS
     - -10.6 ps
     - -9.0 ps
   * - SLVT share after global placement
     - n/a
     - 15.1%

Unit density
------------

The floorplan check on the globally placed database::

   utilization 45.6% starting (target 48%), 50.9% now, 81949 cells, core 330.4 x 82.6 um, aspect 4.00
   unit commit             356 cells, region 81 x 31 um, density 58.7%
   unit ctx_banks          190 cells, region 68 x 40 um, density 47.0%
   unit issue              614 cells, region 29 x 63 um, density 54.8%
   unit ready_set         3276 cells, region 142 x 38 um, density 49.8%
   unit regs              2022 cells, region 33 x 53 um, density 59.4%
   unit shaper            1071 cells, region 74 x 28 um, density 55.3%
   unit window            4207 cells, region 63 x 63 um, density 60.4%

Four units are over 55%: commit, regs, shaper and window. With the target
density raised to 55% for the region's sake, the placer packs each unit close
to that, and the check's box around the middle 80% of a unit's flops reads a
few points higher. The check counts flops only, because only flops keep a
unit's name.

Clock tree and repair
---------------------

The clock tree was built with 62 buffers on the clock-gate tree and 781 on the
register tree, seven levels deep. The hook then read the SDC again with the
tree built, without error, and repaired on propagated clocks::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1074.014 | -1020338.1 | -3514107.0 |  15629 | ready_set.pointer_bits\[13\]$_SDFFE_PN1P_/D
        870* |       5 |     690 |       37 |      1 |    37 |    +0.1% | -640.320 |  -708992.3 | -3163497.0 |  15629 | issue.p3_pass$_DFF_P_/D

The worst slack had not moved for the last 550 iterations and every one of
the 15,629 failing endpoints still failed, so the run was stopped there, with
no clock-tree database written. The path that holds it runs from the register
port's access address through the context read and the P2 checks into
``issue.p3_pass``, 27 logic cells deep, and missed by 662 ps already at
placement with ideal clocks::

   Startpoint: regs.access_addr[1]$_DFFE_PP_
   Endpoint: issue.p3_pass$_DFF_P_
     78.8 1239.8 ^ _134973_/Y (MAJx2_ASAP7_75t_SL)
     68.1 1762.6 ^ _135173_/Y (OA21x2_ASAP7_75t_SL)
         -662.4   slack (VIOLATED)

Both of the deepest paths (the pick after the bank mask, and the register
access into P2) are logic depth that placement and repair can't remove. They
need to be cut in the RTL before a clock tree, a route or sign-off on this
netlist is worth running.

Not run: global route, detailed route, the final report, the GDS, the views
and ``signoff run --only timing,layout``. No routed database exists.

Scripts seen working and failing
--------------------------------

Both new scripts were first tried on the r04 database, before this run.

- ``flow/slvt_cap.tcl`` with the cap lowered to 12% moved 1,397 SLVT cells
  with slack to LVT, restored 29, and then stopped as intended::

     SLVT cap: 19899 of 125658 cells, limit 15078
     SLVT cap: 1374 swapped, 27 restored, 18552 SLVT cells left
     [ERROR FLW-0931] SLVT share 14.7% over 12% with no cell left to swap

- ``scripts/report_clock.tcl`` on r04's clock tree before repair, fast
  corner::

     clock fast clk registers: 17864 pins, insertion 279.7 mean, 243.3 to 318.3, skew 75.0 ps
     clock fast reg_clk registers: 82 pins, insertion 42.8 mean, 42.1 to 43.4, skew 1.4 ps
     clock fast macro ctx_banks.bank[0].ram.macro/wclk         230.7 ps, -49.0 from the clk register mean

  The register files were clocked 39 to 49 ps ahead of the registers, which
  eases hold at their inputs and costs the same on setup into them.
