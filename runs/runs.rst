Runs
====

Runs r01 to r04 are of the full RTL at ``WINDOW_DEPTH`` 48, and runs from
r05 on of the full RTL at ``WINDOW_DEPTH`` 32, through the flow in ``flow/``.
Up to detailed placement, slack is at the slow corner with ideal clocks, OCV
and uncertainty, on placement parasitics, before any timing repair. After the
clock tree it is with propagated clocks. Hold is at the fast corner. Area is
the cell area with macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,576
     - ``r01_first_synthesis.rst``
   * - r02a
     - macro placement, stopped (MPL-0006)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r02_floorplan_bringup.rst``
   * - r02b
     - global placement, stopped (GPL-0301)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r02_floorplan_bringup.rst``
   * - r03
     - global placement, checks
     - -1,616
     - -12,491
     - -7.5
     - n/a
     - n/a
     - 20,642
     - ``r03_ci_checks.rst``
   * - r04
     - detailed placement
     - -1,569
     - -12,435
     - -9.2
     - n/a
     - n/a
     - 20,756
     - ``r04_placed_timing.rst``
   * - r05
     - clock-tree repair, stopped
     - -1,425 (placed), -853 (tree)
     - -4,562 (placed)
     - -10.6 (placed)
     - n/a
     - n/a
     - 12,201 (synthesis)
     - ``r05_ready_set_cone.rst``
   * - r06
     - clock-tree repair, stopped at -640 ps
     - -1,052 (placed), -640 (tree)
     - -2,860 (placed)
     - -9.0 (placed)
     - n/a
     - n/a
     - 12,201 (synthesis)
     - ``r06_placed_cone_region.rst``
   * - r07
     - detailed placement
     - -687
     - -924
     - -8.0
     - n/a
     - n/a
     - 12,759 (synthesis)
     - ``r07_placed_timing_round3.rst``
   * - r08
     - r07 placement through the tree, global route stopped
     - -666 (tree, worst endpoint repaired)
     - -724 (tree)
     - -34.3 (tree)
     - still overflowing after 60 rounds
     - n/a
     - 95,163 cells (tree)
     - ``r08_tree_shakedown.rst``
   * - r09
     - clock-tree repair, stopped
     - -427 (placed)
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,367 (synthesis)
     - ``r09_placed_timing_round4.rst``
   * - r09a
     - detailed placement, then a trial global route
     - -204 (placed)
     - n/a
     - n/a
     - 19,775 (trial, no tree)
     - n/a
     - 13,367 (synthesis)
     - ``r09_placed_timing_round4.rst``
   * - r10
     - clock tree, routing under way
     - -314 (placed), -120 (tree)
     - -5.7 (tree)
     - -43 (tree)
     - 15,141 (trial on the placement)
     - n/a
     - 85,210 cells (tree)
     - ``r10_first_full_pass.rst``
   * - r11
     - detailed placement (RTL round not taken)
     - -610 (placed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r11_round5_rtl_placed.rst``
   * - r12a
     - detailed placement, then a trial global route (macros turned)
     - +2.8 (placed)
     - 0 (placed)
     - -7.1 (placed)
     - 0 (trial, no tree)
     - n/a
     - 13,367 (synthesis)
     - ``r12_macros_turned.rst``
   * - r12
     - global route, stopped in pin access (``DRT-0073``)
     - +2.8 (placed), +0.1 (tree)
     - 0 (placed)
     - -74 (tree)
     - n/a
     - n/a
     - 13,367 (synthesis)
     - ``r12_macros_turned.rst``

   * - r14a
     - detailed placement, then a trial global route (no ready-set region)
     - -180 (placed)
     - n/a
     - n/a
     - 3 (trial, no tree)
     - n/a
     - 13,367 (synthesis)
     - ``r14_region_trials.rst``
   * - r14b
     - detailed placement, then a trial global route (region at the west end)
     - met (placed)
     - 0 (placed)
     - n/a
     - 0 (trial, no tree)
     - n/a
     - 13,367 (synthesis)
     - ``r14_region_trials.rst``
   * - r14c
     - detailed placement, then a trial global route (L-shaped region)
     - -379 (placed)
     - n/a
     - n/a
     - 82,854 (trial, no tree)
     - n/a
     - 13,367 (synthesis)
     - ``r14_region_trials.rst``
   * - r14
     - detailed route, cut off when the machine was replaced
     - +1.5 (placed), +0.2 (tree)
     - 0 (tree)
     - -0.2 (tree)
     - 0 (flow's global route)
     - n/a
     - 83,509 cells (tree)
     - ``r15_full_pass.rst``
   * - r15
     - GDS and full sign-off (SIGNOFF FAIL: slack, electrical, rtl)
     - +1.5 (placed), +0.2 (tree), +1.2 (global route), -61.5 (routed, extracted)
     - -5.13 (routed)
     - -12.4 (routed, FF)
     - 0 (flow's global route)
     - 0
     - 11,971 um2, 83,771 cells (routed)
     - ``r15_full_pass.rst``
   * - r15e
     - r15's router database through the ECO round, GDS and full sign-off
       (SIGNOFF FAIL: routing, drc, lvs; open: slack, electrical, rtl)
     - +9.1 (routed, extracted)
     - 0 (routed)
     - -12.4 (routed, FF)
     - 0 (r15's global route)
     - 0 (r15's router)
     - 83,771 cells (routed)
     - ``r15e_eco.rst``
   * - r15f
     - r15e's swaps on r15's router database as read, GDS, sign-off of
       routing, drc, lvs and slack (routing, drc, lvs pass; slack open: hold)
     - +9.1 (routed, extracted)
     - 0 (routed)
     - -12.4 (routed, FF)
     - 0 (r15's global route)
     - 0
     - 83,771 cells (routed)
     - ``r15e_eco.rst``
   * - r16
     - detailed route, killed (signal 9) beside an ECO trial's router
     - +7.2 (tree), +8.0 (global route)
     - 0 (tree)
     - +10.0 (global route, FF)
     - 0 (flow's global route)
     - n/a
     - 85,040 cells (global route)
     - ``r16_correlated_rc.rst``
   * - r16k
     - floorplan, flops kept in synthesis (rtl check only)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,505 (synthesis)
     - ``r16_correlated_rc.rst``
   * - r17
     - GDS and full sign-off, flops kept (rtl and electrical pass; hold misses by 1.7 ps at FF)
     - +18.5 (tree), +20.0 (global route), +0.3 (routed)
     - 0
     - -1.7 (routed, FF)
     - 0 (flow's global route)
     - 0
     - 87,114 cells (routed)
     - ``r17_full_flow.rst``
   * - r17e
     - r17's routes through the ECO hold swap, GDS and full sign-off (hold misses by 1.3 ps at FF)
     - +0.3 (routed)
     - 0
     - -1.3 (sign-off, FF)
     - 0 (r17's global route)
     - 0
     - 87,114 cells (routed)
     - ``r17_full_flow.rst``
   * - r17h
     - r17e with one hold buffer routed on the ECO's nets, GDS, views and full sign-off
     - +0.3 (routed)
     - 0
     - +0.4 (sign-off, FF)
     - 0 (r17's global route)
     - 0
     - 87,115 cells (routed)
     - ``r17_full_flow.rst``, ``r17h_correlation.rst``
   * - r18
     - the whole flow from a clean clone, GDS, views and full sign-off (SIGNOFF PASS)
     - +18.5 (tree), +19.9 (global route), -4.2 (routed), +1.3 (sign-off)
     - 0 (sign-off)
     - +0.7 (sign-off, FF)
     - 0
     - 0
     - 87,115 cells (routed)
     - ``r18_clean_rebuild.rst``, ``r18_estimate_split.rst``
   * - r19
     - 4:1 die, repair to each stage's margin, new tree settings; routed and ECO round, first sign-off FAIL (TT clock slew only); database lost during the third ECO round
     - +83.8 (placement repair, ideal), +48.6 (tree), +42.4 (global route), +29.9 (routed)
     - 0 (routed)
     - +1.5 (routed, FF)
     - 0
     - 0
     - 87,125 cells (placed)
     - ``r19_closure.rst``
   * - r20
     - r19's flow from a clean clone of commit fd67eb5, GDS, views and full sign-off (SIGNOFF PASS, 28 groups); database of release 1.0
     - +83.8 (placement repair, ideal), +48.6 (tree), +42.4 (global route), +28.1 (routed), +28.1 (sign-off)
     - 0 (sign-off)
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 87,061 cells (routed)
     - ``r20_closure.rst``
   * - r21
     - RTL of the port repairs on release 1.0's outline, clean clone, GDS, views and full sign-off (SIGNOFF FAIL on slew at four pins only; the ECO round's buffer did not route)
     - +96.1 (placement repair, ideal), +80.6 (tree), +40.9 (global route), +19.9 (routed), +19.9 (sign-off)
     - 0 (sign-off)
     - +3.3 (sign-off, FF)
     - 0
     - 0
     - 86,007 cells (placed)
     - ``r21_repair.rst``
   * - r22
     - r21's databases to the tree, then global route with a 20% slew margin, detailed route, ECO round, GDS, views and full sign-off (SIGNOFF PASS, 28 groups; the ECO hold round's one buffer did not route in four tries, so the final database has 28 threshold swaps and no buffer)
     - +40.9 (global route), +27.2 (routed), +27.2 (sign-off)
     - 0 (sign-off)
     - +2.6 (sign-off, FF)
     - 0
     - 0
     - 85,953 cells (routed)
     - ``r22_slew_margin.rst``
   * - r23a
     - RTL of commit 279aab0, clean clone of commit f42a8ba (placement density 0.53, ready-set region at 62%, hold margin 15 ps after global route), through detailed routing; the ECO hold round did not route its clock driver and two buffers and the run was stopped (a tree branch reached a flop 98 um away, 98.1 ps of clock slew at SS); trials r23b to r23d stopped at or before placement
     - +66.8 (placement repair, ideal), +48.5 (tree), +40.1 (global route), +31.5 (routed)
     - 0 (routed)
     - +3.2 (routed, FF)
     - 0
     - 0
     - not taken
     - ``r23_relayout.rst``
   * - r24
     - fresh clone of commit 5e38674 (far tree sinks moved to the nearest branch of their level), whole flow, GDS, views and full sign-off (SIGNOFF FAIL on clock-pin slew at 8 pins, 67.1 ps against 60 ps at TT; the ECO hold round did not route and was stopped in its third attempt, so the final database has 3 threshold swaps only)
     - +66.8 (placement repair, ideal), +48.5 (tree), +40.0 (global route), +41.7 (routed), +41.7 (sign-off)
     - 0 (sign-off)
     - +1.7 (sign-off, FF)
     - 0
     - 0
     - 88,046 cells (routed)
     - ``r24_clean_run.rst``
   * - r25
     - fresh clone of commit 069187f (tree leaf nets over 44 ps at SS on the signal layers split), whole flow, GDS, views and full sign-off (SIGNOFF PASS; the ECO hold round had nothing to change; the split also halved 21 branch nets of the register tree)
     - +66.8 (placement repair, ideal), +41.1 (tree), +34.3 (global route), +17.1 (routed), +17.1 (sign-off)
     - 0 (sign-off)
     - +5.3 (sign-off, FF)
     - 0
     - 0
     - 88,312 cells (routed)
     - ``r25_clean_run.rst``
   * - r26
     - fresh clone of commit cfb281d (only leaf nets split at the tree stage), whole flow, GDS, views and full sign-off (SIGNOFF PASS; the ECO hold round had nothing to change)
     - +66.8 (placement repair, ideal), +49.0 (tree), +40.4 (global route), +33.4 (routed), +33.4 (sign-off)
     - 0 (sign-off)
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - 88,167 cells (routed)
     - ``r26_clean_run.rst``

Overflow figures are from global routes of placed databases without a tree
unless stated. DRC is the detailed router's count at its end.
The scan shift and four-state reset simulations are recorded in
``scan_and_reset_sims.rst``.
Every figure rests on the register files' typical-only view and is an
estimate.
