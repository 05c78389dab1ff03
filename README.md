# Kunene-TXSCH, Release 1.0

Kunene-TXSCH is the transmit scheduler of one 400 GbE port of an RDMA NIC. It keeps a ready set of 1,024 queues, picks one queue per cycle in round-robin order, issues that queue's next descriptor fetch before its earlier fetches return, commits completions in order per queue and hands them to the packet transmit engine as grants. A fetch miss, an empty ring or a class token-bucket overdraw squashes the queue's younger selections and restores its context from a snapshot. The block is one flat hardened level in the ASAP7 kit at 859.375 MHz, with eight 128x64 context register files and one 64x64 snapshot register file, on a 4:1 die of 351.162 x 87.750 um.

![Routed block, run r20](runs/layout.png)

The picture is the routed and filled database of run r20: the ready set in its region at the west end, the nine register files upright along the south edge with the snapshot file in the middle, the rest of the logic above and east of the row, and the signal wires on M2 to M7. `clk` enters at the north centre; the register and doorbell pins are on the west edge.

**Release 1.0 is the database of run r20, the whole flow rebuilt from a clean clone of commit fd67eb5 with an empty build folder (`make final`, then `make signoff`, 12 threads).** On run r20, `signoff run signoff/txsch.toml` reads **SIGNOFF PASS, 28 groups passed**, with the die-area goal; `signoff run signoff/txsch.toml --release` on the same database reads `SIGNOFF PASS txsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (the `record` group compared 30 figures with the run's own record and passed). Routing alone met setup (+28.1 ps) and hold at every corner, and the ECO round added 7 hold buffers and sized up two leaf clock drivers. The hand-off views come from `make views` on the same database and pass their read-back check.

**The block is not signed off in full.** The requirements count it as signed off only when the command passes and the project's own scripts pass as well, and it is not signed off in full while any row of `signoff/pending` stands (`make signoff` therefore ends with an error, from the stage-margin report). Three rows stand in it, each a project report that misses its own target while sign-off passes: the pre-route slack of 5 of the 200 worst endpoints is more than 30 ps from the extracted slack (`slack_correlation`), 35 endpoints lose more than their stage's setup margin (`stage_margins`), and three unit regions are over the floorplan check's 55% density (`floorplan_unit_density`).

## Targets and results

Every figure below is from run r20 (flow and RTL of commit fd67eb5; the RTL is the frozen RTL of commit 98e7c61) unless the row says otherwise. Its sign-off run is recorded in `runs/signoff.csv` (`signoff run signoff/txsch.toml --record`). Record: `runs/r20_closure.rst`; the first pass of the same flow, whose database was lost, is `runs/r19_closure.rst`; the previous signed-off run is r18 (`runs/r18_clean_rebuild.rst`).

| target | specification | measured | run, source |
|---|---|---|---|
| selections per 1,000 cycles, round trip within the window | 1,000 | 1,000 (also with 1, 2 and 3 busy queues) | sign-off `bench`, r20 |
| setup at SS, 0.63 V, 100 C, OCV, 35 ps uncertainty | slack >= 0 at 1,164 ps | +28.1 ps at SS (TT +214.4 ps, FF +276.3 ps) in `func`, +4.44 ns in `shift`; +28.1 ps after detailed routing, before the ECO round (r18: -4.2 ps routed, +1.3 ps after three setup swaps) | sign-off `slack`, r20 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +5.2 ps at FF, +9.8 ps at TT, +10.6 ps at SS, both modes; +1.8 ps after detailed routing, +4.2 ps at FF after the ECO round's 7 hold buffers by the flow's final report | sign-off `slack`, r20 |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over its limit at any corner; clock slew within sign-off's limit after the ECO round's two clock drivers; every scan port buffered | sign-off `electrical` and `clocks`, r20 |
| clock tree | skew in the ready set and at the port registers within 25 ps of the `clk` mean (pick loop's budget) | `clk` insertion 309.6 ps mean at SS (267.2 to 354.6), 181.7 ps at FF; ready-set region skew **31.7 ps at SS (missed)**, 24.6 ps at FF; register block 30.7 ps; port registers -15.4 to +34.0 ps about the mean at SS (-14.1 to +29.8 at FF); `reg_clk` 137.5 ps, skew 15.0 ps | r20 final database, `make report-clock` |
| port budgets north, south, west, register port | 524, 465, 640 ps, 5 ns | constrained as specified and met | sign-off `slack`, r20 |
| outline | 4:1, long side east-west; die at most 30,850 um2 (goal) | die 351.162 x 87.750 um, 4.002:1, 30,814.5 um2 | sign-off `goals`, `make check-floorplan`, r20 |
| starting utilization | 48% | 48.0% at the floorplan (core 346.842 x 83.43 um) | r20 |
| SLVT share | at most 32% of cells | 12.7% (11,080 of 87,061) | r20 final database, `make report-cells` |
| signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 807,790 um; global route with no overflow; no router marker, open or short | sign-off `routing`, r20 |
| DRC and LVS | clean | clean (the deck ran on 65 of the die's 324 windows by the tool's draw); LVS clean by the tool's trace of metal and vias to the cells' pins | sign-off `drc` and `lvs`, r20 |
| RTL against the final netlist | every register and macro input equal | every register and macro input proved equal, with `scan_en` = 0 | sign-off `rtl`, r20 |
| power | | 37.5 mW in the workload at TT (r18: 39.6 mW) | sign-off `power`, r20 |
| static IR drop per rail | within 3% | 1.33% (9.33 mV) on VDD and 1.32% (9.26 mV) on VSS, with ideal supplies on the 15 M9 pins of each net | sign-off `ir`, r20 |
| RC correlation | 5% C, 10% R | passes: median C error -0.4% to +3.9% per layer, R +8.4% on M2 and within 4% above | `make report-rc`, r20 |
| slack correlation | 200 worst endpoints within 30 ps | **fails** (pending): 195 of 200 within 30 ps (r18: 188), worst -41.4 ps, mean -0.3 ps; WNS 42.4 ps estimated at global route, 28.1 ps extracted; cause located in `runs/r18_estimate_split.rst` | `make report-slack`, r20 |
| stage margins | no endpoint loses more than its stage's margin | **fails** (pending): none over at placement; 29 endpoints lose more than the tree's 80 ps (up to 105.7 ps) and 6 more than global route's 40 ps (up to 52.6 ps), every one still meeting setup at sign-off; margins drawn from r17h | `make report-stages`, r20 |
| cells | planned 50,000 placed instances | 88,338 synthesized (12,073 flops), 87,061 after routing, before fill and taps (the estimate was made at a window depth of 48) | r20 |
| line and branch coverage | 90% | 100% (957 of 957) and 100% (248 of 248) | sign-off `coverage`, r20 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control; survivors 13 and 26, reasoned equivalent, not proved | sign-off `mutants`, r20 |
| protocol models | pass | pass (`make model`, 350 s, bounds 16 and 15 cycles) | commit 84c4e02 |
| scan shift through all 16 chains | no wrong bit | pass: 16 chains, 12,071 scan flops, all on chains, no wrong bit on the final netlist | `scripts/scan_shift.sh` in `make signoff`, r20 `6_final.v` |
| four-state reset simulation | no unknown after reset | pass | `scripts/xprop_reset.sh` in `make signoff`, r20 |
| gate-level simulation, equivalence, crossings, structure, grid, macros, placement | pass | pass | sign-off, r20 |
| hand-off views read back | every arc within 2.0 ps of the block's own timing; abstract equal to the database | pass: 768 arcs a corner in `func`, 608 in `shift`, largest difference 0.009 ps; 265 pins, obstructions and 15 supply pins a net equal to the database | `make views`, r20 |

Figures that rest on the register files' typical-only Liberty are estimates.

## RTL freeze

The RTL is frozen at commit 98e7c61; later changes need a reason from a report, a review or a failing test. With every flop kept in synthesis the RTL gives 88,338 cells (12,073 flops, 218 clock gates, 9 macros) and 13,505 um2. Cut at 4:1 for the die at 48% starting utilization, the core is 346.842 x 83.43 um and the die 351.162 x 87.750 um (30,814.5 um2 against the die-area goal of 30,850 um2). The specification (Kunene-TXSCH design plan, section RTL freeze) has the synthesis figures.

## What is closed and what is open

Closed (on run r20 unless stated):
- Specification (`doc/plan.rst`, `doc/interface.rst`), the design reviews with the findings of the production baseline, B1 to B4 (`doc/design_review.rst`), and the Murphi models of the protocol (`make model`, `doc/model_check.rst`).
- RTL of every unit at `WINDOW_DEPTH` 32, frozen, and the self-checking testbench with eleven runs, passing under `signoff` on the RTL and on the routed netlist, with coverage and mutants at their bars.
- The 4:1 die, long side east-west, at the die-area goal, held by the floorplan check, which fails on r18's 3.86:1 die (finding B1).
- Each stage's repair aims at its own setup margin (`flow/margins.mk`, finding B2): r20 routed with no violation and met setup (+29.9 ps) and hold before the ECO round, which then had no setup or hold swap to make. The round sized up two leaf clock drivers for the clock slew limit and added 7 hold buffers, routed with no violation.
- The tree's settings for the pick loop (`flow/clock_tree.tcl`, finding B3) and `make report-clock` with skew per unit region and at the port registers.
- Mutants 14 and 92 (finding B4): the interface states the wake rule exactly (Kunene-TXSCH interface, section Shaping), the model follows it, and `test=shaping` counts every selection of a parked queue against it; both mutants fail that count.
- Full sign-off of run r20: `signoff run signoff/txsch.toml` reads SIGNOFF PASS, 28 groups passed (lock, design, bench, coverage, mutants, goals with the die-area goal, equivalence, RTL comparison, gate-level simulation, crossings, structure, constrained, clocks, SDC, exceptions, corners, parasitics, placement, size, macros, grid, electrical, slack, routing, power, IR drop, DRC and LVS), recorded in `runs/signoff.csv`.
- The hand-off views by mode (`make views`: LEF, Liberty at SS and FF from the functional constraints with `scan_en` at 0, SDC for `func` and `shift`, GDS, netlist, SPEF) and their read-back check as the top reads them (`make check-views`), and the integration notes (`doc/integration.rst`).
- The production baseline (`doc/flow.rst`, section Production baseline): technology set-up, cell lists with the SLVT cap, layer RC and stage margins, rebuilt from a clean clone with no hand edit (r20).

Open:
- `slack_correlation`: 195 of the 200 worst endpoints within 30 ps of the extracted slack (r20, worst -41.4 ps, mean -0.3 ps; r18 188). The layer values are within 4% of extraction; the global-route estimate's pin stubs and the ready-set region's under-estimated routes, traced in `runs/r18_estimate_split.rst`, are the cause, and no setting of the installed router changes them. Three attempts have been made.
- `stage_margins`: the margins were drawn from r17h, before the present tree and the repair to each margin. On r20 placement meets its margin, while 29 endpoints lose more than 80 ps from the tree (clock-gate enables, ready and parked bits, one register file's write mask) and 6 more than 40 ps from global route; all meet setup at sign-off by 28.1 ps or more, and the routed database met setup before the ECO round.
- `floorplan_unit_density`: the ready-set region at 62.5%, the register block at 57.7% and the context banks at 56.1% after placement, against 55%; the ready-set region is set at 64% as a reviewed exception (design review, finding F7).
- Mutants 13 and 26 survive within the bars. Mutant 13 inverts bit 12 of the snapshot word, which is `pidx`; a restore reads only `fidx` and `issued` from the snapshot, so no output can change. Mutant 26 drops the re-arm term of the park's class-mask guard; a selection at P3 either re-arms or parks, never both, so the term is 0 whenever a park is requested. Both were reasoned out and run against the bench, not proved; the sign-off tool's proof did not decide them.
- The ready set's clock skew is 31.9 ps at SS across its region against the 25 ps that the pick loop's budget allows (24.4 ps at FF); the loop closes with it (the worst ready-set endpoint has +29.9 ps), but the target is not met. No further tree setting was tried on r20's placement, and no duplicated pointer register.
- The size: about 87,000 placed cells against the requirements' estimate of 50,000, which was made at a window depth of 48.
- Register files turned so that their pins face north leave 52 of 210 pins without an access point next to the kit's M4 supply bars (`runs/r12_macros_turned.rst`), so the row stays upright.

## Use

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and, for `make model`, the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command: function checks with coverage and mutants, unit benches, four-state reset simulation, and beside them the flow through global placement with the constraint and floorplan checks and the early sign-off |
| `make` | the flow from synthesis to the GDS, with the ECO round after detailed routing |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode in `build/views`, then their read-back check (`make check-views`) |
| `make signoff` | the full sign-off run on the final database (recorded with `--record`), then the correlation, stage-margin and cell reports, the scan shift, the four-state reset simulation and the floorplan check |
| `make report-clock` | insertion and skew per clock, per unit region and at the port registers, on the final database |
| `make report-stages` | each stage's slack loss against its margin for the 1,000 worst sign-off endpoints |
| `make report-estimate` | the global-route estimate split into routes and pin stubs, and the worst endpoints timed without the stubs and at uniform scales |
| `make report-endpoints` | failing setup endpoints of the placed design by register group |
| `make report-integration INTEGRATION_RUN=... [INTEGRATION_ODB=...]` | the layout tables of the integration notes from a final database |
| `make model` | the Murphi models, outside CI |
| `bash scripts/scan_shift.sh [netlist]` | shifts a pattern through every scan chain |

Runs are recorded in `runs/` (`runs/runs.rst` has the table). The flow is described in `doc/flow.rst`, and the block as the NIC top integrates it in `doc/integration.rst`.
