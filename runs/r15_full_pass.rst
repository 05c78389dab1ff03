Full pass on the west-end region
================================

Run r15 is the RTL of commit 98e7c61 with the flow of commit 33fa8ea (ready
set in its region at the west end, hold mending after the tree), through
``make final NUM_CORES=8`` from an empty build folder. Run r14 was the same
flow; it was cut off in detailed routing when its machine was replaced, and
its stages up to global route gave the same figures as r15's.

Placement, tree and global route
--------------------------------

Setup is at the slow corner, hold at the fast one, both on placement
parasitics up to the tree and on global-route parasitics after global route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells, SLVT share
     - what the stage did
   * - placed (ideal clocks)
     - +1.5
     - 0
     - -9.1
     - n/a
     - ``make report-timing``
   * - clock tree and repair
     - +0.2
     - 0
     - -0.2
     - 83,509, 12.9%
     - repair, then 721 hold buffers in 6 mending rounds
   * - global route and repair
     - +1.2
     - 0
     - -6.3
     - 83,771, 12.9%
     - 89 cells resized for setup, 262 hold buffers (``RSZ-0064``: 254 endpoints, not all repaired)

Global route ended with no overflow (30 congestion rounds allowed) and
986,545 um of wire::

   M2  46.63%  M3  46.19%  M4  41.92%  M5  23.89%  M6  25.34%  M7  3.21%   overflow 0

Clock arrivals on the tree database, placement parasitics
(``make report-clock``)::

   clock slow clk registers: 11883 pins, insertion 408.3 mean, 377.8 to 477.8, skew 99.9 ps
   clock slow reg_clk registers: 82 pins, insertion 152.3 mean, 150.8 to 154.3, skew 3.6 ps
   clock fast clk registers: 11883 pins, insertion 235.8 mean, 214.9 to 268.4, skew 53.4 ps
   clock fast reg_clk registers: 82 pins, insertion 87.4 mean, 86.0 to 89.0, skew 3.1 ps

The register files' clock pins arrive 4.8 to 36.5 ps (SS) and 30.9 to
52.0 ps (FF) before the mean of the ``clk`` registers, earliest at ctx7.

Detailed route
--------------

The detailed router started from 49,152 violations after its first pass
(mostly end-of-line keep-out on M2) and ended with none after 20 passes
(14,690, 14,153, 1,736, 398, ... 5, 5, 0), in 2 h 46 min at 8 threads with a
peak of 32 GB. It laid 822,938 um of signal wire and 1,179,436 vias::

   M2 130,839  M3 242,179  M4 220,067  M5 114,895  M6 100,517  M7 14,439 um

Antenna checks found nothing; the kit has no antenna rules.

Routed timing
-------------

The flow's final report extracts the routed block with the kit's OpenRCX
rules and reads the extraction for each corner (``6_timing_by_corner.rpt``)::

   slow max worst slack -61.522453
   slow min worst slack -11.543502
   fast max worst slack 280.024231
   fast min worst slack -12.430306

Setup misses by 61.5 ps at the slow corner (TNS -5.13 ns, 392 endpoints),
where the global-route estimate had +1.2 ps. The worst path, excerpted::

   464.9 ^ ready_set.pick_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   587.2 ^ ready_set.pick_valid$_SDFF_PN0_/QN   fanout 5, 11.4 fF
   715.8 ^ place22287/Y (BUFx2_ASAP7_75t_R)     22.3 fF, slew 184.5 ps
   849.0 ^ place22286/Y (BUFx5_ASAP7_75t_R)     29.1 fF
   975.9 ^ place22285/Y (BUFx2_ASAP7_75t_L)     fanout 18, 18.8 fF
   ... eleven gates of the window's slot count ...
  1397.3 ^ place14278/Y (BUFx6f_ASAP7_75t_R)    20.0 fF
  1508.2 ^ place14277/Y (BUFx3_ASAP7_75t_R)     26.2 fF, slew 148.5 ps
  1538.5 ^ window.slot_ge2$_SDFF_PN0_/D         arrival
  1477.0   required (capture clock 1523.6, uncertainty -35.0, CRPR +31.1, setup -42.8)
   -61.5   slack

The pick's valid bit leaves the region at the west end for the window east
of it (case F2 of the review of the region), through three repair buffers that drive 19 to 29 fF
of routed wire each. Half the miss is in those buffers and the two at the
end, whose loads the estimate had put lower.

Hold misses by 12.4 ps at the fast corner; the worst path, excerpted::

   199.3 ^ window.entry[31].issued[8]$_DFF_P_/CLK   behind the slot's fill gate
   268.7 ^ commit.k1_issued[8]$_DFF_P_/D            three gates
   278.1 ^ commit.k1_issued[8]$_DFF_P_/CLK          on the register tree, 4 delay buffers
   281.1   required (uncertainty +8.0, library hold -5.0)
   -12.4   slack

The launch comes from a gated branch that the tree builder balanced on its
own, 79 ps before the capture clock, the same cause as the shift-path hold
misses that ``flow/mend_hold.tcl`` treats.

The flow's own drop analysis at the slow corner read 13.8 mV worst on VDD
and 10.5 mV on VSS.
