# Kunene-TXSCH

Kunene-TXSCH is the transmit scheduler of one 400 GbE port of an RDMA NIC. It keeps a ready set of 1,024 queues, picks one queue per cycle in round-robin order, issues that queue's next descriptor fetch before its earlier fetches return, commits completions in order per queue and hands them to the packet transmit engine as grants. A fetch miss, an empty ring or a class token-bucket overdraw squashes the queue's younger selections and restores its context from a snapshot. The block is one flat hardened level in the ASAP7 kit at 859.375 MHz, with eight 128x64 context register files and one 64x64 snapshot register file.

![Routed block, run r18](runs/layout.png)

The picture is the routed and filled database of run r18 (RTL of commit 98e7c61, flow as at commit 9aa7c9e): the ready set in its region at the west end, the nine register files upright along the south edge with the snapshot file in the middle, the rest of the logic above and east of the row, and the signal wires on M2 to M7. `clk` enters at the north centre; the register and doorbell pins are on the west edge.

**On run r18, `signoff run signoff/txsch.toml` reads SIGNOFF PASS, 29 groups passed, no sign-off item pending.** Run r18 is the whole flow from a fresh clone with an empty build folder (`make final`, then `make signoff`, 12 threads), through detailed routing with no violation and the ECO round on the routed database (three setup swaps, one hold swap and one routed hold buffer). Setup closes at SS with 1.3 ps to spare and hold at FF with 0.7 ps; routing, DRC, LVS, the comparison with the RTL, electrical limits, power and IR drop pass. The hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC) come from `make views` on the same database. The earlier run r17h, with the same RTL and flow, also passed.

One of the project's own reports still misses its target: the pre-route slack of 12 of the 200 worst endpoints is more than 30 ps from the extracted slack (`slack_correlation` in `signoff/pending`). The requirements count the block as signed off only when the command passes and the project's own scripts pass as well, so it is not signed off in full. Also open: two surviving mutants, neither of which can change an output, the ready-set region's density against the 55% target of the project's floorplan check, and the cell count against the requirements' estimate; see the end of this page.

## Targets and results

Run r18 is the frozen RTL (commit 98e7c61) with the flow as it stands, built from a clean clone of commit 1d9aa42 and signed off at commit 9aa7c9e, which changed no stage input. Its sign-off run is recorded in `runs/signoff.csv` (`signoff run signoff/txsch.toml --record`). Records: `runs/r18_clean_rebuild.rst`, and for the earlier runs r17, r17e and r17h `runs/r17_full_flow.rst` and `runs/r17h_correlation.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| selections per 1,000 cycles, round trip within the window | 1,000 | 1,000 (also with 1, 2 and 3 busy queues) | sign-off `bench`, r18 |
| setup at SS, 0.63 V, 100 C, OCV, 35 ps uncertainty | slack >= 0 at 1,164 ps | +1.3 ps at SS (TT +179 ps, FF +251 ps) in `func`, +4.36 ns in `shift`; -4.2 ps after detailed routing and +19.9 ps after global route, before the ECO round | sign-off `slack`, r18 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +0.7 ps at FF, +7.0 ps at SS, +8.3 ps at TT, both modes; -1.7 ps after detailed routing, before the ECO round | sign-off `slack`, r18 |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over its limit; every scan port buffered | sign-off `electrical`, r18 |
| clock tree | | `clk` insertion 315.5 ps mean at SS (268.1 to 348.8), 183.6 ps at FF; register skew 80.8 ps (SS), 58.8 ps (FF); register file clock pins -33.4 to +23.8 ps from the register mean at SS; `reg_clk` 151.4 ps, skew 21.4 ps | r18 final database, `make report-clock` |
| port budgets north, south, west, register port | 524, 465, 640 ps, 5 ns | constrained as specified and met | sign-off `slack`, r18 |
| starting utilization | 48% | 48.0% at the floorplan (core 340.25 x 85.05 um); 54.7% of the free rows and 51.1% of the core with the macros after routing | r18, `make report-cells` |
| SLVT share | at most 32% of cells | 11.5% (10,027 of 87,115) | r18 final database, `make report-cells` |
| signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 804,518 um; global route with no overflow; no router marker, open or short | sign-off `routing`, r18 |
| DRC and LVS | clean | clean | sign-off `drc` and `lvs`, r18 |
| RTL against the final netlist | every register and macro input equal | every register and macro input proved equal (flops kept in synthesis) | sign-off `rtl`, r18 |
| power | | 39.6 mW in the workload, 19.3 mW of it in the register files by their Liberty | sign-off `power`, r18 |
| static IR drop per rail | within 3% | 1.38% (9.6 mV) worst | sign-off `ir`, r18 |
| RC correlation | 5% C, 10% R | passes: median C error -1.1% to +2.2% per layer, R +9.3% on M2 and within 4% above (r15 failed at -7.7% to -17.2% C) | `make report-rc`, r18 |
| slack correlation | 200 worst endpoints within 30 ps | **fails** (pending): 188 of 200 within 30 ps (r17h: 187, r15: 115), mean -4.1 ps, worst -53.3 ps; the estimate's pin stubs are 11.9% of its wire capacitance and overstate short nets, while the ready-set region's routes read 7.5 to 8.8% under extraction; without the stubs 124 of 200, at 0.97 and 1.03 times the capacitance 181 and 169 | `make report-slack` and `make report-estimate`, r18 (`runs/r18_estimate_split.rst`) |
| stage margins | no endpoint loses more than its stage's margin | passes: margins of 105 ps at placement (230 ps for clock-gate enables), 80 ps after the tree and 40 ps after global route, drawn from r17h; r18 loses at most 101.0 (227.0), 73.6 and 34.6 ps | `make report-stages`, r18 |
| cells | planned 50,000 placed instances | 88,338 synthesized (12,073 flops), 87,115 after routing, before fill and taps (the estimate was made at a window depth of 48) | r18 |
| line and branch coverage | 90% | 100% and 100% | sign-off `coverage`, r18 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control with the counted selections of parked queues in `test=shaping` (r18: 27 and 19, r17h's bench: 26 and 18) | sign-off `mutants` on the RTL, `--only mutants`; r18 with the directed debt and round-robin cases of commit 8d55a74 |
| protocol models | pass | pass (`make model`, 350 s, bounds 16 and 15 cycles) | 84c4e02 |
| scan shift through all 16 chains | no wrong bit | pass on the final netlist | `scripts/scan_shift.sh` in `make signoff`, r18 `6_final.v` (135 s) |
| gate-level simulation, equivalence, crossings, structure, grid, macros, placement | pass | pass | sign-off, r18 |

Figures that rest on the register files' typical-only Liberty are estimates.

## RTL freeze

The RTL is frozen at commit 98e7c61; later changes need a reason from a report, a review or a failing test. At that RTL, synthesis in run r15 gave 86,519 cells (11,965 flops, 218 clock gates, 9 macros) and 13,367 um2 (10,936 um2 of standard cells, 2,431 um2 of macros by Liberty; 2,481 um2 by LEF); at 48% starting utilization the core was 339.066 x 84.51 um and the die 343.386 x 88.830 um. With every flop kept in synthesis (from commit 90c628f, run r17) the same RTL gives 88,338 cells (12,073 flops, 218 clock gates, 9 macros) and 13,505 um2, and the core is 340.25 x 85.05 um (28,938.6 um2), the die 344.574 x 89.370 um. The specification (Kunene-TXSCH design plan, section RTL freeze) has the same figures.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), the design reviews including the review of the ready-set region at the west end (`doc/design_review.rst`), and the Murphi models of the protocol (`make model`, `doc/model_check.rst`).
- RTL of every unit at `WINDOW_DEPTH` 32, frozen, and the self-checking testbench with eleven runs, all passing under `signoff` on the RTL and the routed netlist, with coverage and mutants at their bars.
- Constraints for `func` and `shift`, technology set-up, floorplan with the ready-set region at the west end, power grid, scan swap and stitch, placement, clock tree with repair and hold mending, global route with no overflow, detailed route with no marker, the ECO round (threshold swaps for setup and hold, hold buffers with a route of the changed nets only), fill and GDS, rebuilt from a clean clone with `make final` and `make signoff` (run r18).
- Full sign-off of run r18 (and of r17h before it): SIGNOFF PASS, every group (lock, design, bench, coverage, mutants, goals, equivalence, RTL comparison, gate-level simulation, crossings, structure, constrained, clocks, SDC, exceptions, corners, parasitics, placement, size, macros, grid, electrical, slack, routing, power, IR drop, DRC and LVS), with `signoff/pending` holding only rows of the project's own reports (floorplan density and slack correlation).
- Layer RC correlation with OpenRCX (`make report-rc`, r17h and r18), and the setup margin of each stage written in the specification and held by `make report-stages` (drawn from r17h, met by r18).

Open:
- Two mutants survive within the bars: 13 and 26. Mutants 16 (a row bit of the round-robin pointer's group search) and 97 (a carry of the debt check), which survived on r17h's bench, are caught by the directed run, which now checks an idle queue's selection against `DEBT_LIMIT` at every power-of-two estimate and the round-robin order of two queues woken in one cycle.
- Mutant 13 inverts bit 12 of the snapshot word, which is `pidx`. A restore reads only `fidx` and `issued` from the snapshot, so no output can change. Mutant 26 drops the re-arm term of the park's class-mask guard. A selection at P3 either re-arms or parks, never both, so the term is 0 whenever a park is requested and the mutant changes nothing either. Both were reasoned out and run against the bench, not proved; the sign-off tool's proof did not decide them.
- Mutants 14 (queue 630 made ready when a park in group 19 turns into a set) and 92 (the doorbell history of the ready set held in reset), which survived on r18's bench, change only how often a parked queue is selected without issuing. The interface now states the wake rule exactly, with the cycles as the ports show them (Kunene-TXSCH interface, section Shaping). The model keeps the ready and parked bits by that rule, and `test=shaping` counts every selection of a parked queue against it, cycle by cycle: a class recovery that must wake group 19 alone, and two doorbells of a parked queue of group 19 swept across the park of the first. Both mutants fail that count. The new case has been run on the RTL only, and its gate-level simulation waits for the next full sign-off run.
- Slack correlation (`slack_correlation` in `signoff/pending`): 12 of the 200 worst endpoints differ from the extracted slack by more than 30 ps (worst -53.3 ps, r18; 13 and -54.7 ps in r17h), though setup closes at sign-off (`make report-slack`). The layer values are within 3% of extraction. Three attempts have been made: with the kit's RC (r15), with the correlated RC (r17), and a trace of the global-route estimate wire by wire on r18 (`make report-estimate`, `runs/r18_estimate_split.rst`). The trace finds two errors of opposite sign. The stub that the estimator adds from every pin to the centre of its 0.57 um gcell is 11.9% of the estimate and makes the short-net paths east of the ready set pessimistic, and inside the 64% ready-set region the routes read 7.5 to 8.8% under extraction. Without the stubs only 124 endpoints are within 30 ps, and scaling all capacitance by 0.97 or 1.03 gives 181 or 169, so no uniform change of the layer values helps. No setting of the installed router changes the gcell or the stub. A ready-set region at 55% density has not been run.
- The ready-set region at 64% density against 55% for a unit's region (60.7% by the check's measure after global placement, and the register block's corner at 57.1%), kept as a reviewed exception while detailed routing there is clean (`floorplan_unit_density` in `signoff/pending`).
- The stage margins were drawn from run r17h, and r18 is the only other run held to them. The flow still repairs to 20 ps after the tree and after global route, below the margins, and the ECO round's setup swaps close what loses more (three swaps in r18).
- The size: about 87,000 placed cells against the requirements' estimate of 50,000, which was made at a window depth of 48.
- Register files turned so that their pins face north leave 52 of 210 pins without an access point next to the kit's M4 supply bars (`runs/r12_macros_turned.rst`), so the row stays upright.
- Setup closes with 1.3 ps to spare at SS (r18; 0.3 ps in r17h), against +19.9 ps after global route. Routing alone left r18 at -4.2 ps, so the close rests on the ECO round's setup swaps.

## Use

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and, for `make model`, the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command: function checks with coverage and mutants, unit benches, four-state reset simulation, flow through global placement with the constraint and floorplan checks, and the early sign-off |
| `make` | the flow from synthesis to the GDS, with the ECO round after detailed routing |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode in `build/views`, then their read-back check (`make check-views`) |
| `make signoff` | the full sign-off run on the final database, then the correlation, stage-margin and cell reports and the scan shift |
| `make report-estimate` | the global-route estimate split into routes and pin stubs, and the worst endpoints timed without the stubs and at uniform scales |
| `make report-endpoints` | failing setup endpoints of the placed design by register group |
| `make report-integration INTEGRATION_RUN=... [INTEGRATION_ODB=...]` | the layout tables of the integration notes from a final database |
| `make model` | the Murphi models, outside CI |
| `bash scripts/scan_shift.sh [netlist]` | shifts a pattern through every scan chain |

Runs are recorded in `runs/` (`runs/runs.rst` has the table). The flow is described in `doc/flow.rst`.
