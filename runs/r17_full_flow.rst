Full flow with the flops kept, and the ECO round's hold repair
==============================================================

Run r17 is the frozen RTL (commit 98e7c61) with the flow of commit 1871e37:
the correlated layer RC, the setup and hold margins of 20 and 10 ps, the
register file clock gates at ``ICGx4``, a buffer on every scan port (all
from run r16), and synthesis with every flop kept (commit 90c628f). It ran
``make route NUM_CORES=12`` and then ``make final NUM_CORES=12`` from an
empty build folder on a new machine. Runs r17e and r17h take r17's router
database through later versions of the ECO round; every stage up to
detailed routing is r17's.

Stages
------

Setup is at the slow corner and hold at the fast one, on placement
parasitics up to the tree, on global-route parasitics after global route,
and on the ECO round's extraction after detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells, SLVT share
     - time
   * - synthesis
     - n/a
     - n/a
     - 88,338 cells, 12,073 flops, 13,505 um2
     - 5 min
   * - placement (ideal clocks, no repair)
     - -27.4
     - n/a
     - 
     - 13 min from the floorplan
   * - clock tree and repair
     - +18.5
     - +7.8
     - 86,896, 11.5%
     - 20 min; 3,498 hold buffers in repair, 711 in 6 mending rounds
   * - global route and repair
     - +20.0
     - +10.0
     - 87,114, 11.5%
     - 11 min; 171 cells resized (145 threshold swaps), 32 buffers, 186 hold buffers
   * - detailed route
     - +0.3
     - -1.7
     - 87,114
     - 1 h 27 min, 34.5 GB peak, 0 violations after 23 iterations

Global route ended with no overflow and 972,010 um; detailed route with
804,534 um on M2 to M7 and no violation.

The first ECO round (commit 1871e37, in ``make final``) found nothing to
do: setup was met, and the one hold miss, a scan shift path from
``regs.counters[0].value[22]`` (``SDFHx1_ASAP7_75t_L``) straight into
``ready_set.parked[155]/SI``, could only be mended by moving the launching
scan flop to RVT, which the dont-use pattern ``SDF*`` barred. That pattern
keeps scan flops out of synthesis and says nothing about flavours; from
commit 995fb0b a pattern that also matches the present cell no longer bars
a swap.

Sign-off of r17
---------------

``signoff run signoff/txsch.toml --record -j 10`` on r17's final database,
with r16's pending rows still in place: 25 groups pass, among them routing,
DRC, LVS, equivalence and gate-level simulation. ``rtl`` and ``electrical``
fail only on their pending rows, which nothing fails under any more: every
register and macro input is proved equal to the RTL, and no pin breaks the
slew limit. ``slack``::

   fail hold/func/FF: -0.001746 ns, regs.counters[0].value[22]$_SDFF_PN0_/QN to
        ready_set.parked[155]$_SDFF_PN0_/SI; 2 of 25587 endpoints miss, by 0.003045 ns in all
   (hold/shift/FF the same)

Setup passes at every corner (SS +0.3 ps), and hold at SS and TT.

Run r17e: the hold swap
-----------------------

r17's router database through the ECO round of commit 995fb0b, the final
stages and the GDS, in a build folder of its own (``make final
NUM_CORES=12``)::

   eco: routed setup WNS 0.3 ps, TNS 0.0 ps; hold WNS -1.7 ps
   eco: 0 setup swaps
   eco: hold round 1, 1 swaps, setup WNS 0.3 ps, TNS 0.0 ps; hold WNS 0.4 ps

The one swap is ``regs.counters[0].value[22]`` to ``SDFHx1_ASAP7_75t_R``.
The full sign-off on r17e's final database leaves one miss::

   fail hold/func/FF: -0.001299 ns, scan_in[0] to ready_set.class_mask[167]$_SDFF_PN0_/SI;
        1 of 25587 endpoints miss, by 0.001299 ns in all
   (hold/shift/FF the same)

The path, from sign-off's report (ns)::

   0.1711   input external delay, referred to shaper.bucket[7].stored[11]/CLK
   0.2012 v hold24233/Y (BUFx2_ASAP7_75t_R)
   0.2229 v scan_in_buffer_0/Y (BUFx2_ASAP7_75t_R)
   0.2347 v hold24234/Y (BUFx2_ASAP7_75t_R)
   0.2348 v ready_set.class_mask[167]/SI     arrival
   0.2225   capture clock at ready_set.class_mask[167]/CLK
   0.2361   required (uncertainty +0.0080, library hold +0.0056)
  -0.0013   slack

Its three buffers are already RVT, so no swap can slow it, and an RVT
capture flop holds 1 ps longer (tried in a scratch session: ``parked[28]``
went from +0.4 to -0.6 ps). The flow had not seen the miss: its SDC refers
the west ports to ``commit.buffer_count[0]/CLK``, picked by
``at_mean_arrival`` on the router's estimates, where it read +1.6 ps; sourced
again after the extraction is read, it picks a register as sign-off does and
reads -0.55 ps.

Run r17h: the hold buffer
-------------------------

r17's router database through the ECO round of commit 0b29037 (``make
final NUM_CORES=12`` in the main build folder): the swap of r17e, then
``flow/eco_hold.tcl``, fill, the final report and the GDS. The hold round
took 27 minutes, most of it in two starts of the detailed router::

   eco hold: routed setup WNS 0.28 ps, hold WNS -0.55 ps
   eco hold: 1 failing endpoints: {ready_set.class_mask[167]$_SDFF_PN0_/SI}
   eco hold: eco_hold_027496 (BUFx2_ASAP7_75t_R) at 3.942 4.590
   eco hold: estimate with 1 buffers, setup WNS 0.28 ps, hold WNS 0.40 ps
   eco hold: routing net24233 again
   eco hold: routing eco_hold_net_027495 again
   eco hold: no access point on regs.class_regs\[31\].burst\[12\]$_DFF_P_/SE, routing net23488 again too
   eco hold: 1 buffers routed with no violation

The first start of the router stopped with ``DRT-1231`` on a scan-enable pin
of an untouched flop, as it had in two trials of the same round in a scratch
folder (the first of them with three buffers and no padding); with that
26-pin net's wires taken too, the second start ended with no violation.
The final report (``6_timing_by_corner.rpt``)::

   slow max worst slack 0.280109
   slow min worst slack 7.364359
   fast max worst slack 249.265274
   fast min worst slack 0.400596

``make views NUM_CORES=12`` then wrote the GDS, LEF, the slow and fast
Liberty views (each in a session of its own corner), netlist, SPEF and SDC
to ``build/views``.

Sign-off of r17h
~~~~~~~~~~~~~~~~

``signoff run signoff/txsch.toml --out build/signoff-r17h --record -j 10``
on r17h's final database, with ``signoff/pending`` holding only the
project's own floorplan density row (commit 389b498), 15.5 minutes::

   SIGNOFF PASS txsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ns)::

   func   SS setup +0.00028  hold +0.007364
   func   TT setup +0.179471 hold +0.008574
   func   FF setup +0.251237 hold +0.000401
   shift  SS setup +4.355733 hold +0.007364
   shift  TT setup +4.549397 hold +0.008574
   shift  FF setup +4.63299  hold +0.000401

The worst setup path at SS in ``func`` is the ready set's pick loop, from a
group pointer register to a ready bit, 15 cells deep (sign-off's
``timing/func/SS/setup.rpt``, ns)::

   0.3434 ^ ready_set.pointer_group[10]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4858 ^ ready_set.pointer_group[10]$_SDFFE_PN0P_/QN
   0.7611 ^ _100261_/Y (AND5x1_ASAP7_75t_R)
   1.0000 ^ place16875/Y (BUFx2_ASAP7_75t_R)
   1.1713 ^ place16154/Y (BUFx5_ASAP7_75t_R)      fanout 11, 27.5 fF
   1.3132 ^ place16152/Y (BUFx2_ASAP7_75t_R)      fanout 7, 22.9 fF
   1.4474 v ready_set.ready[839]$_SDFF_PN0_/D      arrival
   1.4751   capture clock at ready_set.ready[839]/CLK
   1.4477   required (uncertainty -0.0350, CRPR +0.0263, setup -0.0187)
   0.0003   slack

The worst hold path at FF is a scan path from a register-block flop into
the ready set's ``SI``, behind one hold buffer (``timing/func/FF/hold.rpt``)::

   0.1612 ^ regs.class_regs[4].estimate[0]$_DFF_P_/CLK (behind its ICG)
   0.2012 v regs.class_regs[4].estimate[0]$_DFF_P_/QN
   0.2254 v hold24678/Y (BUFx2_ASAP7_75t_R)
   0.2267 v ready_set.parked[28]$_SDFF_PN0_/SI     arrival
   0.2131   capture clock at ready_set.parked[28]/CLK
   0.2263   required (uncertainty +0.0080, hold +0.0052)
   0.0004   slack

Global route (r17's, ``5_1_grt.log``) ended with no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              570943        262423           45.96%             0 /  0 /  0
   M3              875962        404406           46.17%             0 /  0 /  0
   M4              841304        338207           40.20%             0 /  0 /  0
   M5              812299        186357           22.94%             0 /  0 /  0
   M6              650621        149075           22.91%             0 /  0 /  0
   M7              698561         21022            3.01%             0 /  0 /  0
   Total          4449690       1361490           30.60%             0 /  0 /  0

Power 39.6 mW in the workload (19.3 mW in the register files by their
Liberty, 8.2 mW in the clock network, 1.35 mW leakage at the power corner);
static IR drop 1.38% (9.6 mV) worst; wire 804,536 um. ``runs/signoff.csv``
holds the recorded figures. ``scripts/scan_shift.sh`` on r17h's
``6_final.v`` shifted through all 16 chains with no wrong bit (173 s).

Before this sign-off, a ``make views`` started with a different thread count
changed every stage hash and synthesized again before it was stopped; the
build folder's synthesis outputs were then copied back from r17e's folder
(the same r17 synthesis), the stage hashes recomputed at 12 threads matched
r17e's up to detailed routing, and ``make views NUM_CORES=12`` ran on the
final database alone. The layout stages were not run again.

Reports on r17e and r17h
------------------------

``make reports`` and ``make report-clock`` on r17e's final database, and
again on r17h's, which gave the same figures but for one more cell
(87,115):

Layer RC of the flow against OpenRCX, signal nets over 20 um
(``correlate_rc``, PASS, 10,737 nets; r15 failed with C -7.7% to -17.2%)::

   layer    nets | C median   C mean    C <5% | R median   R mean   R <10%
   M2        485 |    +2.5%    +8.0%      38% |    +9.4%   +11.3%      55%
   M3       3624 |    +0.7%    +4.5%      44% |    +3.8%    +4.0%      99%
   M4       3179 |    +1.4%    +3.4%      46% |    +2.5%    +2.7%     100%
   M5       1858 |    -1.0%    +6.2%      31% |    +0.0%    +0.2%     100%
   M6       1392 |    +1.0%    +6.4%      28% |    -1.0%    -0.6%     100%
   M7        199 |    +1.9%    +3.2%      32% |    -1.0%    -0.6%     100%

Pre-route slack of the 200 worst endpoints against extracted slack
(``correlate_slack``, FAIL; r15 had 115 of 200)::

   187 of 200 within 30 ps, difference worst -54.7, mean -4.2,
   mean magnitude 14.4 ps, WNS 19.9 estimated, 0.3 extracted

Slack lost from each stage to the final extraction, 1,000 worst endpoints
(``stage_slack``)::

   place:        largest 227.8 ps, 95% 88.0 ps, mean 52.0 ps
   cts:          largest  77.2 ps, 95% 57.1 ps, mean 30.8 ps
   global_route: largest  38.4 ps, 95% 22.2 ps, mean  8.5 ps

Cells (``cell_share``, PASS): SLVT 10,027 of 87,114 cells, 11.5%;
utilization 54.7% of the free rows (12,319 um2 of cells in 22,529 um2), 51.1%
of the core with the macros.

Clock arrivals with the extraction (``report_clock``)::

   slow clk registers: 11989 pins, insertion 315.6 mean, 268.2 to 349.0, skew 80.8 ps
   slow reg_clk registers: 82 pins, insertion 151.4 mean, skew 21.5 ps
   fast clk registers: 11989 pins, insertion 183.6 mean, 161.1 to 220.0, skew 58.9 ps
   fast reg_clk registers: 82 pins, insertion 85.3 mean, skew 15.1 ps
   register file clock pins: -33.5 to +23.8 ps from the clk register mean (slow),
   -33.8 to +0.3 ps (fast)

``scripts/scan_shift.sh`` on r17e's ``6_final.v``: all 16 chains shift with
no wrong bit (128 s). Sign-off's power group reads 39.6 mW in the workload,
19.3 mW of it in the register files by their Liberty; ``ir`` reads 1.38%
(9.6 mV) worst static drop.
