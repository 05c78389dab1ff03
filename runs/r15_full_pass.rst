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

Correlation and stage slack
---------------------------

``make report-rc`` on the final database compares the flow's layer RC
(``flow/rc.tcl``) on the routed wire of 11,091 signal nets over 20 um with the
OpenRCX extraction::

   layer    nets | C median   C mean    C <5% | R median   R mean   R <10%
   M2        566 |    -7.7%    -3.4%      21% |   +17.7%   +20.4%       4%
   M3       3553 |   -10.8%    -7.8%      16% |    +9.9%   +10.3%      51%
   M4       3432 |   -12.7%   -11.2%      14% |    +7.9%    +8.3%      78%
   M5       1910 |   -17.1%   -11.7%      10% |    +3.6%    +4.0%      98%
   M6       1457 |   -17.2%   -12.2%      13% |    +1.8%    +2.4%      98%
   M7        173 |   -15.5%   -13.2%      14% |    +1.1%    +1.9%      98%

Every layer's capacitance is under the extraction by more than the 5%
allowed, and M2's resistance over it by more than 10%. ``make report-slack``
finds 115 of the 200 worst endpoints within 30 ps of extracted slack, with
the estimate 30.2 ps optimistic on average (worst +72.6 ps). ``make
report-stages`` gives each of the 1,000 worst endpoints' setup slack loss
from a stage to sign-off::

   stage          endpoints  missing  largest      95%     mean  smallest
   place               1000        0    337.9    132.8     98.1      -2.4
   cts                 1000        0    156.2    104.4     80.8     -20.2
   global_route        1000        0     83.5     72.6     51.4      -1.5

   endpoint                              sign-off   place     cts  global_route
   window.slot_ge2$_SDFF_PN0_/D             -61.5    63.1    89.6          72.6
   ready_set.pick_qid[2]$_DFFE_PP_/D        -48.7   137.1   125.8          63.1
   ready_set.pointer_bits[19]$_SDFFE_PN1P_/D -41.4  112.6    83.9          45.4
   ready_set.ready[554]$_SDFF_PN0_/D        -36.6   119.0    92.7          60.6

Most failing endpoints are the ready set's pointer, ready and pick registers,
whose nets lie inside the region at 64% density, where routed wires run
close and their coupling is larger than the estimate allows. The loss of
51 ps on average from global route to sign-off is above the specification's
stage margin of 30 ps. The next run raises each layer's capacitance in
``flow/rc.tcl`` to the extraction's median, so that repair after the tree
and after global route works against the routed figure.

Sign-off
--------

``signoff run signoff/txsch.toml --record -j 8`` on the final database. Failing
items, each in ``signoff/pending``::

   FAIL  electrical   10 of 13 items passed
         slew/func/SS and slew/shift/SS: 21 pins over; worst snapshot.write_gate.gate/GCLK 0.4151 ns (at most 0.32)
         (max_slew.rpt: all 18 register file clock gate outputs, 0.388 to 0.415 ns, and 3 data pins up to 0.342 ns)
         port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[15], scan_out[0], ...
   FAIL  slack        29 of 36 items passed
         setup/func/SS: -0.061522 ns, ready_set.pick_valid to window.slot_ge2; 392 of 25378 endpoints miss, by 5.135 ns in all
         hold/func/SS and hold/shift/SS: -0.011611 ns, scan_in[15] to reg_port.cdc_addr[9]/SI
         hold/func/TT and hold/shift/TT: -0.007719 ns, the same path
         hold/func/FF and hold/shift/FF: -0.01243 ns, window.entry[31].issued[8] to commit.k1_issued[8]; 21 endpoints, 0.08483 ns in all

   FAIL  rtl          4 of 6 items passed
         registers: 4112 of 11969 registers' next states differ from the RTL: issue.p3_cancel_held, ...
         macros: 244 of 1312 macro inputs differ from the RTL
         (points.txt: 4 differ, 29 undecided, the rest unmatched; 133 RTL registers have no partner)

The ``rtl`` failure has not been traced yet; equivalence and the gate-level
simulation of the routed netlist pass. Routing (no marker, open or short),
DRC, LVS, IR drop (VDD 1.37% worst), power,
gate-level simulation of the routed netlist, equivalence, crossings and the
remaining groups pass; the run's verdict is SIGNOFF FAIL (25 passed; rtl,
slack and electrical failed). Power in the workload is 39.2 mW. ``scripts/scan_shift.sh`` on ``6_final.v`` shifts
through all 16 chains with no wrong bit. ``make report-cells``: SLVT 12.9%
(10,819 of 83,771 cells), 54.2% of the free rows and 50.7% of the core with
the macros.

ECO round
---------

``flow/eco.tcl`` was run on a copy of the routed database in a folder outside
the repository, at 6 threads. It read the same slack as the final report
(setup -61.5 ps, TNS -5.13 ns, hold -13.6 ps) and then stopped in
``repair_timing`` with ``RSZ-0074`` (``found route to 1 pins, expected 7`` on
the net of a placement buffer), three times: with hold repaired first, with
setup first, and with the global route made again first, which routed
nothing (``GRT-0018``: 0 um) because every net already had wires. A fourth
trial, a copy of the script outside the repository that repairs without the
incremental global route and routes the touched nets afterwards, stopped in
the same ``repair_timing`` call with signal 11. Nothing was repaired after
routing. The next step is therefore an estimate that agrees with extraction
(above), so that the repairs before routing work against the routed figure.
