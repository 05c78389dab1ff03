# Kunene-TXSCH

Kunene-TXSCH is the transmit scheduler of one 400 GbE port of an RDMA NIC. It keeps a ready set of 1,024 queues, picks one queue per cycle in round-robin order, issues that queue's next descriptor fetch before its earlier fetches return, commits completions in order per queue and hands them to the packet transmit engine as grants. A fetch miss, an empty ring or a class token-bucket overdraw squashes the queue's younger selections and restores its context from a snapshot. The block is one flat hardened level in the ASAP7 kit at 859.375 MHz, with eight 128x64 context register files and one 64x64 snapshot register file.

![Block after the clock tree, run r15](runs/layout.png)

The picture is the database of run r15 after the clock tree (RTL of commit 98e7c61, flow of commit 33fa8ea): the ready set in its region at the west end, the nine register files upright along the south edge with the snapshot file in the middle and the channels free of cells, the rest of the logic above and east of the row, `clk` at the north centre and the register and doorbell pins on the west edge.

**The block is not signed off.** Run r15 meets setup at the slow corner after the tree (+0.2 ps) and after global route (+1.2 ps, estimated parasitics), and routes globally with no overflow. Hold misses by 6.3 ps after global route. Detailed routing is under way, and the GDS, the full sign-off run, power and IR drop are still to come.

## Targets and results

Run r15 is the RTL of commit 98e7c61 (frozen) with the flow of commit 33fa8ea, from an empty build folder.

| target | specification | measured | run, commit |
|---|---|---|---|
| selections per 1,000 cycles, round trip within the window | 1,000 | 1,000 (also with 1, 2 and 3 busy queues) | `signoff --only bench`, CI of 33fa8ea |
| setup at SS, 0.63 V, 100 C, OCV, 35 ps uncertainty | slack >= 0 at 1,164 ps | +1.5 ps placed (ideal clocks), +0.2 ps after the tree and its repair, +1.2 ps after global route and its repair (estimated parasitics) | r15, 98e7c61, 33fa8ea |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | -0.2 ps after the tree (721 mending buffers), -6.3 ps after global route (262 more hold buffers, `RSZ-0064`) | r15 |
| clock tree | | `clk` insertion 408 ps mean at SS (378 to 478), 236 ps at FF; register skew 100 ps (SS), 53 ps (FF); register files 5 to 37 ps before the register mean at SS | r15 tree database, `make report-clock` |
| port budgets north, south, west, register port | 524, 465, 640 ps, 5 ns | constrained; held by `signoff --early` in CI | CI of 33fa8ea |
| starting utilization | 48% | 48.01% at the floorplan | r15 |
| SLVT share | at most 32% of cells | 12.9% after the tree and after global route | r15, `flow/slvt_cap.tcl` |
| signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7; global route with no overflow | r15 |
| static IR drop per rail | within 3% | not measured yet | |
| RC correlation and stage margins | 5% C, 10% R, 30 ps slack | scripts in place (`make reports`); not run on a routed database yet | |
| cells | planned 50,000 placed instances | 86,519 synthesized, 83,771 after global route | r15 |
| line and branch coverage | 90% | 100% and 100% | `signoff --only coverage`, CI of 33fa8ea |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 in control | `signoff --only mutants`, CI of 33fa8ea |
| protocol models | pass | pass (`make model`, 350 s, bounds 16 and 15 cycles) | 84c4e02 |
| scan shift through all 16 chains | no wrong bit | pass (792 or 793 flops on each `clk` chain) | `scripts/scan_shift.sh`, r10 tree netlist |

Figures that rest on the register files' typical-only Liberty are estimates.

## RTL freeze

The RTL is frozen at commit 98e7c61; later changes need a reason from a report, a review or a failing test. At that RTL, synthesis gives 86,519 cells (11,965 flops, 218 clock gates, 9 macros) and 13,367 um2 (10,936 um2 of standard cells, 2,431 um2 of macros by Liberty; 2,481 um2 by LEF). At 48% starting utilization the core is 339.066 x 84.51 um and the die 343.386 x 88.830 um (run r15). The specification (Kunene-TXSCH design plan, section RTL freeze) has the same figures.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), the design reviews including the review of the ready-set region at the west end (`doc/design_review.rst`), and the Murphi models of the protocol (`make model`, `doc/model_check.rst`).
- RTL of every unit at `WINDOW_DEPTH` 32, frozen, and the self-checking testbench with eleven runs, all passing under `signoff`, with coverage and mutants at their bars.
- Constraints for `func` and `shift`, technology set-up, floorplan with the ready-set region at the west end, power grid, scan swap and stitch, placement, clock tree with repair and hold mending, global route with no overflow, and the CI checks.
- A scripted ECO stage on the routed database (`make eco`, `flow/eco.tcl`), exercised up to detailed routing on a global-route database only.

Open (`signoff/pending` lists those that the sign-off command or the project's scripts see):
- Detailed routing of run r15 is under way; GDS, views, power, IR drop, DRC, LVS, RC correlation and the full sign-off run wait for it.
- Hold after global route (-6.3 ps at FF on estimated parasitics), left to the ECO stage.
- The ready-set region at 64% density against 55% for a unit's region (`floorplan_unit_density`), kept while its routing is clean.
- The size: about 84,000 placed cells against the requirements' estimate of 50,000, which was made at a window depth of 48.
- Register files turned so that their pins face north leave 52 of 210 pins without an access point next to the kit's M4 supply bars (`runs/r12_macros_turned.rst`), so the row stays upright.

## Use

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and, for `make model`, the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command: function checks with coverage and mutants, unit benches, four-state reset simulation, flow through global placement with the constraint and floorplan checks, and the early sign-off |
| `make` | the flow from synthesis to the GDS, with the ECO round after detailed routing |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | the full sign-off run on the final database, then the correlation, stage-slack and cell reports |
| `make report-endpoints` | failing setup endpoints of the placed design by register group |
| `make model` | the Murphi models, outside CI |
| `bash scripts/scan_shift.sh [netlist]` | shifts a pattern through every scan chain |

Runs are recorded in `runs/` (`runs/runs.rst` has the table). The flow is described in `doc/flow.rst`.
