# Kunene-TXSCH

Kunene-TXSCH is the transmit scheduler of one 400 GbE port of an RDMA NIC. It keeps a ready set of 1,024 queues, picks one queue per cycle in round-robin order, issues that queue's next descriptor fetch before its earlier fetches return, commits completions in order per queue and hands them to the packet transmit engine as grants. A fetch miss, an empty ring or a class token-bucket overdraw squashes the queue's younger selections and restores its context from a snapshot. The block is one flat hardened level in the ASAP7 kit at 859.375 MHz, with eight 128x64 context register files and one 64x64 snapshot register file.

![Block after the clock tree, run r10](runs/layout.png)

The picture is the database of run r10 after the clock tree (RTL of commit 98e7c61, flow of commit 84c4e02): the register files upright in facing pairs along the south edge with the channels kept free of cells, the ready set packed above the second and third pairs, the north fetch pins and the west register and doorbell pins.

**The block is not signed off.** Setup misses by 120 ps after the clock tree (run r10), global routing overflows over the four central register files, and the routed database and the full sign-off run are still to come. Turned so that their pins face north, the register files gave a placed design that met setup and routed globally with no overflow (run r12), but one pin of each has no access point in that orientation, so the row stays upright.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| selections per 1,000 cycles, round trip within the window | 1,000 | 1,000 (also with 1, 2 and 3 busy queues) | `signoff --only bench`, cbb041c |
| setup at SS, 0.63 V, 100 C, OCV, 35 ps uncertainty | slack >= 0 at 1,164 ps | -314 ps placed (ideal clocks), -120 ps and TNS -5.7 ns after the tree and its repair, placement parasitics; with the register files turned, +2.8 ps placed and +0.1 ps after the tree (r12, flow a138ed7, not routable) | r10, RTL 98e7c61, flow 84c4e02 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | -43 ps after the tree and 1,910 hold buffers (scan input to the first flop of a chain) | r10, 98e7c61 |
| clock tree | | `clk` insertion 424 ps mean at SS (380 to 451), 248 ps at FF; register skew 72 ps (SS), 46 ps (FF); register files 6 to 60 ps before the register mean | r10, `scripts/report_clock.tcl` |
| port budgets north, south, west, register port | 524, 465, 640 ps, 5 ns | constrained; held by `signoff --early` in CI | CI, cbb041c |
| starting utilization | 48% | 48.0% at the floorplan, 54.9% of the free rows after the tree | r10 |
| SLVT share | at most 32% of cells | 13.2% after the tree | r10, `scripts/cell_share.tcl` |
| signal layers | M1 to M7, M8 and M9 power only | set in the flow; not routed yet | |
| static IR drop per rail | within 3% | not measured | |
| RC correlation and stage margins | 5% C, 10% R, 30 ps slack | scripts in place (`make reports`); not run on a routed database yet | |
| cells | planned 50,000 placed instances | 86,519 synthesized, 85,210 after the tree | r10, 98e7c61 |
| line and branch coverage | 90% | 100% (957 lines) and 100% (248 branches) | `signoff --only coverage`, cbb041c |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 in control | `signoff --only mutants`, cbb041c |
| protocol models | pass | pass (`make model`, 350 s, bounds 16 and 15 cycles) | 84c4e02 |
| scan shift through all 16 chains | no wrong bit | pass (792 or 793 flops on each `clk` chain) | `scripts/scan_shift.sh`, r10 tree netlist |
| gate-level simulation, equivalence, crossings, structure, placement, macros | pass | pass on the tree database (gatesim 22 of 22); grid failed on 8,794 unconnected supply pins of late buffers, fixed in the flow since | `signoff -D stage=4_cts`, r10 |

Figures that rest on the register files' typical-only Liberty are estimates.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), the design reviews including the review of the overdraw squash at K2 (`doc/design_review.rst`), and the Murphi models of the protocol on the current pipeline (`make model`, `doc/model_check.rst`).
- RTL of every unit at `WINDOW_DEPTH` 32 and the self-checking testbench with eleven runs, all passing under `signoff`, with coverage and mutants at their bars.
- Constraints for `func` and `shift`, technology set-up, floorplan, power grid, scan swap and stitch, placement, clock tree with repair, and the CI checks.
- Report scripts for RC and slack correlation, stage slack loss and the SLVT share (`mk/reports.mk`, run by `make signoff`).

Open (`signoff/pending` lists those that the sign-off command or the project's scripts see):
- Timing. The worst placed paths are the issue stage's P2 checks behind the context-bank forwarding merge and the ready set's park and pick logic (`runs/r10_first_full_pass.rst`). With the whole core height above the macro row they met (run r12), so the floorplan, more than the RTL, now decides them. A further RTL round was tried and was worse after placement (`runs/r11_round5_rtl_placed.rst`).
- Clock gates. The tree builder puts the 218 clock gates on their own tree, which cost 356 ps of skew at the gates' clock pins on an earlier placement (`runs/r08_tree_shakedown.rst`). Three alternatives were tried and dropped.
- Routing. Global routing overflows by about 15,000 over the four central register files (run r10), where the read data of each context bank runs east-west at pin height over its neighbours to the bank multiplexer. Turning the register files removed the overflow but leaves `rdata_out[0]` without an access point, because the kit's LEF puts it 24 nm from the end of a supply bar on M4 (`runs/r12_macros_turned.rst`). The flow keeps a global route with overflow and cuts detailed routing at 20 rounds for the first routed pass of r10, which is under way.
- Hold on the scan inputs into the first flop of each chain (-43 ps).
- Unit regions above 55% density after placement (`floorplan_unit_density`).
- The size: 86,519 cells against the plan's 50,000 placed instances, because the ready set alone is about 30,000 cells. The specification's planned size has not been corrected yet.
- Detailed routing, GDS, views, power, IR drop, DRC, LVS, RC correlation and the full sign-off run. RTL freeze has not been declared.

## Use

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and, for `make model`, the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command: function checks with coverage and mutants, unit benches, four-state reset simulation, flow through global placement with the constraint and floorplan checks, and the early sign-off |
| `make` | the flow from synthesis to the GDS |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | the full sign-off run on the final database, then the correlation, stage-slack and cell reports |
| `make report-endpoints` | failing setup endpoints of the placed design by register group |
| `make model` | the Murphi models, outside CI |
| `bash scripts/scan_shift.sh [netlist]` | shifts a pattern through every scan chain |

Runs are recorded in `runs/` (`runs/runs.rst` has the table). The flow is described in `doc/flow.rst`.
