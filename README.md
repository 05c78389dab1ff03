# Kunene-TXSCH

Kunene-TXSCH is the transmit scheduler of one 400 GbE port of an RDMA NIC. It keeps a ready set of 1,024 queues, picks one queue per cycle in round-robin order, issues that queue's next descriptor fetch before its earlier fetches return, commits completions in order per queue and hands them to the packet transmit engine as grants. A fetch miss, an empty ring or a class token-bucket overdraw squashes the queue's younger selections and restores its context from a snapshot. The block is one flat hardened level in the ASAP7 kit at 859.375 MHz, with eight 128x64 context register files and one 64x64 snapshot register file.

![Placed block, run r07](runs/layout.png)

The picture is the placed database of run r07 (RTL of commit 0f77797): the macro row along the south edge, the north fetch pins and the west register and doorbell pins.

**The block is not signed off.** RTL, testbench, constraints and the flow through the clock tree stand. Timing misses by 687 ps after placement, because the overdraw squash and the pick loop are still too deep in the RTL, so routing, GDS and the full sign-off run have not been started.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| selections per 1,000 cycles, round trip within the window | 1,000 | 1,000 (also with 1, 2 and 3 busy queues) | `signoff --only bench`, 71b06cf |
| setup at SS, 0.63 V, 100 C, OCV, 35 ps uncertainty | slack >= 0 at 1,164 ps | -687 ps placed, before repair (r06 on the earlier RTL: -1,052 ps placed, -640 ps after clock-tree repair) | r07, 0f77797 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | -8.0 ps placed, before hold repair | r07, 0f77797 |
| port budgets north, south, west, register port | 524, 465, 640 ps, 5 ns | constrained; held by `signoff --early` | CI, 0f77797 |
| starting utilization | 48% | 44.9% of synthesized cells, 49.3% after global placement | CI, 0f77797 |
| SLVT share | at most 32% of cells | 8.4% after global placement | CI, 0f77797 |
| signal layers | M1 to M7, M8 and M9 power only | set in the flow; not routed yet | |
| static IR drop per rail | within 3% | not measured | |
| RC correlation and stage margins | 5% C, 10% R, 30 ps slack | not measured | |
| cells | planned 50,000 placed instances | 81,851 synthesized, 83,073 after global placement | r07 and CI, 0f77797 |
| line and branch coverage | 90% | 100% and 100% | `signoff --only coverage`, bench before its last cases |
| mutants | 26 of 30, 14 of 20 in control | 21 of 30, control bar met | CI, 0f77797 |

Figures that rest on the register files' typical-only Liberty are estimates.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), two design reviews (`doc/design_review.rst`) and the Murphi models of the protocol (`make model`, `doc/model_check.rst`).
- RTL of every unit at `WINDOW_DEPTH` 32 and the self-checking testbench with nine runs, all passing under `signoff`.
- Constraints for `func` and `shift`, technology set-up, floorplan, power grid, scan swap and stitch, placement, and the CI checks.
- Scan shift simulation through all 16 chains (on the placed netlist of run r04) and the four-state reset simulation.

Open (`signoff/pending` lists those that the sign-off command or the project's scripts see):
- Timing. The overdraw squash (`commit.charge_class` through the bucket subtract into `window.busy`, 29 cells) and the pick after the bank mask must be cut in the RTL before routing.
- Mutants at 21 of 30.
- Three unit regions above 55% density after placement, and a starting utilization of 44.9% against 48%.
- Re-picks of a parked queue while nothing else is ready (`doc/design_review.rst`, V2).
- The Murphi models describe the pipeline before the restore and commit write moved to C5 and K5, and have not been rerun on it (`doc/model_check.rst`).
- Routing, GDS, views, power, IR drop, RC correlation and the full sign-off run.

## Use

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and, for `make model`, the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command: function checks with mutants, unit benches, four-state reset simulation, flow through global placement with the constraint and floorplan checks, and the early sign-off |
| `make` | the flow from synthesis to the GDS |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | the full sign-off run on the final database |
| `make model` | both Murphi models, outside CI |
| `bash scripts/scan_shift.sh [netlist]` | shifts a pattern through every scan chain |

Runs are recorded in `runs/` (`runs/runs.rst` has the table). The flow is described in `doc/flow.rst`.
