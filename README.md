# Kunene-TXSCH

Kunene-TXSCH is the transmit scheduler of one 400 GbE port of an RDMA NIC. It keeps a ready set of 1,024 queues, picks one queue per cycle in round-robin order, issues that queue's next descriptor fetch before its earlier fetches return, commits completions in order per queue and hands them to the packet transmit engine as grants. A fetch miss, an empty ring or a class token-bucket overdraw squashes the queue's younger selections and restores its context from a snapshot. The block is one flat hardened level in the ASAP7 kit at 859.375 MHz, with eight 128x64 context register files and one 64x64 snapshot register file, on a 4:1 die of 351.162 x 87.750 um.

![Routed block, run r26](runs/layout.png)

The picture is the routed and filled database of run r26: the ready set in its region at the west end, the nine register files upright along the south edge with the snapshot file in the middle, the rest of the logic above and east of the row, and the signal wires on M2 to M7. `clk` enters at the north centre; the register and doorbell pins are on the west edge.

**Sign-off passes; three checks of the project stay open.** Run r26 is the whole flow of commit cfb281d from a fresh clone with an empty build folder, at 12 threads (`make final`, then `make signoff` and `make views`), on the RTL of commit 279aab0. On its final database `signoff run signoff/txsch.toml` reads **SIGNOFF PASS** (28 groups passed). The ECO round and the ECO hold round pass. `make signoff` still ends with an error: the slack correlation fails against its row, the stage-margin report fails with 12 endpoints over their margin, and two rows stand in `signoff/pending` (slack correlation and unit density).

## Targets and results

Every figure below is from run r26 (`runs/r26_clean_run.rst`), from a fresh clone of commit cfb281d with an empty build folder; later commits change documents and pending rows only. Its sign-off run is recorded in `runs/signoff.csv` (`signoff run signoff/txsch.toml --record`). Release 1.0 was run r20 (`runs/r20_closure.rst`).

| target | specification | measured | run, source |
|---|---|---|---|
| selections per 1,000 cycles, round trip within the window | 1,000 | 1,000 (also with 1, 2 and 3 busy queues) | sign-off `bench`, r26 |
| setup at SS, 0.63 V, 100 C, OCV, 35 ps uncertainty | slack >= 0 at 1,164 ps | +33.4 ps in `func` | sign-off `slack`, r26 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +6.7 ps at FF, +13.1 ps at TT, +16.6 ps at SS, both modes | sign-off `slack`, r26 |
| clock-pin slew | 60 ps at TT | 50.7 ps worst | sign-off `clocks`, r26 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | sign-off `electrical`, r26 |
| port budgets north, south, west, register port | 524, 465, 640 ps, 5 ns | constrained as specified and met | sign-off `slack`, r26 |
| outline | 4:1, long side east-west; die at most 30,850 um2 (goal) | die 351.162 x 87.750 um, 4.002:1, 30,814.5 um2 | sign-off `goals`, r26 |
| starting utilization | 48% | 48.1% at the floorplan (core held at 346.842 x 83.43 um) | r26 floorplan |
| SLVT share | at most 32% of cells | 14.3% (12,556 of 88,103) | r26 final database, `make report-cells` |
| signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 811,182 um; global route with no overflow; no router marker after detailed routing | sign-off `routing`, r26 |
| DRC and LVS | clean | clean (the deck ran on 65 of the die's 324 windows by the tool's draw); LVS clean by the tool's trace of metal and vias to the cells' pins | sign-off `drc` and `lvs`, r26 |
| RTL against the final netlist | every register and macro input equal | proved equal, with `scan_en` = 0 | sign-off `rtl`, r26 |
| power | | 37.8 mW in the workload at TT | sign-off `power`, r26 |
| static IR drop per rail | within 3% | 1.33% (9.31 mV) on VDD and 1.32% (9.24 mV) on VSS, with ideal supplies on the 15 M9 pins of each net | sign-off `ir`, r26 |
| RC correlation | 5% C, 10% R | passes, no layer value outside 5% (C) or 10% (R), 10,888 nets | `make report-rc`, r26 |
| slack correlation | 200 worst endpoints within 30 ps | **fails**: 189 of 200 within 30 ps, worst -32.8 ps, mean -14.0 ps, the estimate pessimistic; the row holds the best figures, 5 outside (release 1.0) and 32.8 ps worst (r26) | `make report-slack`, r26 |
| stage margins | no endpoint loses more than its stage's margin | **fails**: 12 of the 1,000 worst sign-off endpoints over their margin, worst excess 3.7 ps (release 1.0: 35 and 25.7 ps); run r25 met the target, so no row stands | `make report-stages`, r26 |
| unit density | 55% | **fails**, within its row: ready set 62.4% and register block 55.8% after placement repair (62.2% and 54.9% after global placement), every other unit within 55% | `make check-floorplan`, r26 and CI |
| ready-set skew | 25 ps (design plan, Derived sizes) | 31.9 ps at SS, 19.7 ps at FF | `make report-clock`, r26 |
| cells | planned 50,000 placed instances | 87,910 synthesized (12,205 flops), 88,167 in the final database | r26 |
| line and branch coverage | 90% | 100% and 100% | sign-off `coverage`, r26 |
| mutants | 26 of 30, 14 of 20 in control | pass; survivors 13 and 26, reasoned equivalent, not proved | sign-off `mutants`, r26 |
| protocol models | pass | pass (`make model`) at commit 6da6b86 | `runs/r25_clean_run.rst` |
| scan shift through all 16 chains, four-state reset simulation | no wrong bit; no unknown after reset | pass: 16 chains on the final netlist; no unknown after reset | `scripts/scan_shift.sh`, `scripts/xprop_reset.sh`, r26 |
| hand-off views read back | every arc within 2.0 ps of the block's own timing | pass: 768 arcs a corner in `func`, 608 in `shift`, largest difference 0.000 ps; 265 pins equal to the database | `make views`, r26 |

Figures that rest on the register files' typical-only Liberty are estimates.

## RTL freeze

The RTL is frozen at commit 98e7c61 with one later change, the port repairs of commit 279aab0, reviewed in the design review (section Review of the port repairs). It gives 87,910 cells (12,205 flops, 218 clock gates, 9 macros) and 13,533 um2, on a core held at 346.842 x 83.43 um (Kunene-TXSCH design plan, section RTL freeze).

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), the design reviews (`doc/design_review.rst`) and the Murphi models of the protocol (`make model`, `doc/model_check.rst`).
- RTL of every unit at `WINDOW_DEPTH` 32 with the port repairs, and the self-checking testbench, passing under `signoff` on the RTL and on the routed netlist of r26.
- Sign-off of r26's final database: setup, hold, clock-pin slew, DRC, LVS, IR drop, power, equivalence and gate-level simulation.
- The ECO round and the ECO hold round of r26.
- The 4:1 die at the die-area goal.

Open:
- `slack_correlation`: 11 of the 200 worst endpoints by the global-route estimate are more than 30 ps from extracted slack, against release 1.0's 5; ten of them are write-mask pins of one register file at 30.1 to 30.4 ps. The worst, -32.8 ps, is the best yet. The check fails.
- `stage_margins`: 12 endpoints over their margin, by up to 3.7 ps (6 parked bits from the tree, 6 ready bits from global route); release 1.0 had 35 and 25.7 ps, and run r25, whose tree split 21 branch nets as well, met the target. The check fails.
- `floorplan_unit_density`: the ready set at 62.4% and the register block at 55.8% against 55%, no worse than release 1.0's figures; the region is set at 62% (design review, findings F6 and F7).
- The ready set's registers spread 31.9 ps at SS against the pick loop's 25 ps (19.7 ps at FF); every setup path closes with +33.4 ps or more at sign-off.
- Hold at FF is +6.7 ps on the block alone; a top that times the block flat may read hold a few picoseconds worse.
- `signoff run --release` was run on r25's final database (SIGNOFF PASS, 29 passed), not on r26's.
- The size: about 88,000 cells against the requirements' estimate of 50,000, which was made at a window depth of 48.

## Use

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and, for `make model`, the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command: function checks with coverage and mutants, unit benches, four-state reset simulation, the pending-row test, and beside them the flow through global placement with the constraint and floorplan checks and the early sign-off |
| `make` | the flow from synthesis to the GDS, with the ECO round after detailed routing |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode in `build/views`, then their read-back check (`make check-views`) |
| `make signoff` | the full sign-off run on the final database (recorded with `--record`), then the correlation, stage-margin and cell reports, the scan shift, the four-state reset simulation and the floorplan check; it ends with an error while any row of `signoff/pending` stands |
| `make report-clock` | insertion and skew per clock, per unit region and at the port registers, on the final database |
| `make report-stages` | each stage's slack loss against its margin for the 1,000 worst sign-off endpoints |
| `make report-estimate` | the global-route estimate split into routes and pin stubs, and the worst endpoints timed without the stubs and at uniform scales |
| `make report-endpoints` | failing setup endpoints of the placed design by register group |
| `make report-integration INTEGRATION_RUN=... [INTEGRATION_ODB=...]` | the layout tables of the integration notes from a final database |
| `make model` | the Murphi models, outside CI |
| `bash scripts/scan_shift.sh [netlist]` | shifts a pattern through every scan chain |
| `bash tests/pending/run.sh` | holds `scripts/pending_figure.py` and the stage-margin report to the figures of pending rows, on good and bad inputs |

Runs are recorded in `runs/` (`runs/runs.rst` has the table). The flow is described in `doc/flow.rst`, and the block as the NIC top integrates it in `doc/integration.rst`.
