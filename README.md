# Kunene-TXSCH

Kunene-TXSCH is the transmit scheduler of one 400 GbE port of an RDMA NIC. It keeps a ready set of 1,024 queues, picks one queue per cycle in round-robin order, issues that queue's next descriptor fetch before its earlier fetches return, commits completions in order per queue and hands them to the packet transmit engine as grants. A fetch miss, an empty ring or a class token-bucket overdraw squashes the queue's younger selections and restores its context from a snapshot. The block is one flat hardened level in the ASAP7 kit at 859.375 MHz, with eight 128x64 context register files and one 64x64 snapshot register file.

![Routed block, run r15](runs/layout.png)

The picture is the routed and filled database of run r15 (RTL of commit 98e7c61, flow of commit 33fa8ea): the ready set in its region at the west end, the nine register files upright along the south edge with the snapshot file in the middle, the rest of the logic above and east of the row, and the signal wires on M2 to M7. `clk` enters at the north centre; the register and doorbell pins are on the west edge.

**The block is not signed off.** Run r15 is routed and streamed with no router or DRC markers, and its sign-off passed 25 groups, LVS and DRC among them. Run r15e takes r15's routed database through the ECO round, which swapped 1,647 cells to faster threshold flavours with no new route, and its full sign-off reads setup +9.1 ps at SS, so setup now passes. It fails routing, DRC and LVS, which r15 passed on the same wires, because the ECO session wrote its database after extraction, which rewrites the order of every wire. From commit 9cc1178 the swaps are made on the router's database as read, and run r15f, r15e's swaps made that way, passes routing, DRC and LVS with setup at +9.1 ps (`--only routing,drc,lvs,slack`). Hold still misses by up to 12.4 ps (`slack`), the outputs of all 18 register file clock gates and 3 data pins exceed the slew limit and 14 scan ports lack a port buffer (`electrical`), and the comparison with the RTL leaves 4,112 of 11,969 registers unproved (`rtl`). Each stands in `signoff/pending` with its cause.

Run r16 takes the flow changes that answer those misses (layer RC correlated with r15's extraction, 20 ps setup and 10 ps hold margins, the register file clock gates sized up, buffers on the scan ports) and reached +8.0 ps setup and +10.0 ps hold after global route with no overflow. Its detailed route was killed when an ECO trial's router ran beside it and memory ran out, so these changes have no routed sign-off yet. The `rtl` failure is traced to register folding in synthesis; with every flop kept (from commit 90c628f), a trial synthesis proved all 12,092 registers and 1,312 macro inputs equal to the RTL.

## Targets and results

Run r15 is the RTL of commit 98e7c61 (frozen) with the flow of commit 33fa8ea, from an empty build folder, to GDS; its sign-off run is `signoff run signoff/txsch.toml --record` on the final database (`runs/signoff.csv`). Run r15e is r15's router database through the ECO round of commit d5d150d, the final stages and the same full sign-off (`runs/r15e_eco.rst`); `runs/signoff.csv` now holds its figures. Run r16 is the same RTL with the flow of commit def4dc0, through global route (`runs/r16_correlated_rc.rst`); its figures are estimates on global-route parasitics.

| target | specification | measured | run, commit |
|---|---|---|---|
| selections per 1,000 cycles, round trip within the window | 1,000 | 1,000 (also with 1, 2 and 3 busy queues) | sign-off `bench`, r15 |
| setup at SS, 0.63 V, 100 C, OCV, 35 ps uncertainty | slack >= 0 at 1,164 ps | +9.1 ps after the ECO round (r15e); -61.5 ps routed before it (r15, 392 endpoints); r16: +8.0 ps after global route on the correlated layer RC, not routed | sign-off `slack`, r15e (98e7c61, 33fa8ea, ECO d5d150d) and r15; r16 global route, def4dc0 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | **-12.4 ps** at FF (21 endpoints), -11.6 ps at SS and -7.7 ps at TT (one scan input); r16: +10.0 ps at FF after global route, not routed | sign-off `slack`, r15; r16 global route |
| slew, capacitance, fanout | Liberty and SDC limits | **21 pins over 0.32 ns** slew at SS: the outputs of all 18 register file clock gates (0.388 to 0.415 ns) and 3 data pins (up to 0.342 ns); 14 scan ports without a port buffer; from r16 the gates are ICGx4 and every scan port has a buffer, not yet routed | sign-off `electrical`, r15 |
| clock tree | | `clk` insertion 408 ps mean at SS (378 to 478), 236 ps at FF; register skew 100 ps (SS), 53 ps (FF); register files 5 to 37 ps before the register mean at SS | r15 tree database, `make report-clock` |
| port budgets north, south, west, register port | 524, 465, 640 ps, 5 ns | constrained as specified; the one failing port path is the hold of `scan_in[15]` | sign-off `slack`, r15 |
| starting utilization | 48% | 48.01% at the floorplan; 54.2% of the free rows and 50.7% of the core with the macros after routing | r15, `make report-cells` |
| SLVT share | at most 32% of cells | 12.9% (10,819 of 83,771) | r15 final database, `make report-cells` |
| signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 822,938 um; global route with no overflow; no router marker, open or short in r15; r15e failed with 21,000 or so markers from the ECO session's rewrite of the wires; r15f passes | sign-off `routing`, r15, r15e and r15f |
| DRC and LVS | clean | both clean in r15; r15e failed both (5 M2 wires missing from the GDS, and DRC markers) from the same rewrite; r15f passes both | sign-off `drc` and `lvs`, r15, r15e and r15f |
| RTL against the final netlist | every register and macro input equal | **fails**: 4,112 of 11,969 registers not shown equal (4 differ, 29 undecided, the rest unmatched); 244 of 1,312 macro inputs unmatched, from 130 registers that synthesis folded into others; with the flops kept (commit 90c628f) all 12,092 registers and 1,312 macro inputs are proved on a trial floorplan netlist | sign-off `rtl`, r15; `--only rtl`, r16k |
| power | | 39.2 mW in the workload | sign-off `power`, r15 |
| static IR drop per rail | within 3% | VDD 1.37% worst | sign-off `ir`, r15 |
| RC correlation | 5% C, 10% R | **fails**: C -7.7% (M2) to -17.2% (M6) against OpenRCX, R +17.7% on M2 and +9.9% on M3; from r16 `flow/rc.tcl` takes these medians, to be measured again on the next routed run | `make report-rc`, r15 |
| slack correlation and stage margins | 30 ps | **fails**: 115 of 200 worst endpoints within 30 ps, mean +30.2 ps optimistic | `make report-slack`, r15 |
| cells | planned 50,000 placed instances | 86,519 synthesized, 83,771 after routing (the estimate was made at a window depth of 48); r16: 86,802 synthesized, 85,040 after global route | r15, r16 |
| line and branch coverage | 90% | 100% and 100% | sign-off `coverage`, r15 |
| mutants | 26 of 30, 14 of 20 in control | passes the bars | sign-off `mutants`, r15 |
| protocol models | pass | pass (`make model`, 350 s, bounds 16 and 15 cycles) | 84c4e02 |
| scan shift through all 16 chains | no wrong bit | pass on the final netlist | `scripts/scan_shift.sh`, r15 `6_final.v` |
| gate-level simulation, equivalence, crossings, structure, grid, macros, placement | pass | pass | sign-off, r15 |

Figures that rest on the register files' typical-only Liberty are estimates.

## RTL freeze

The RTL is frozen at commit 98e7c61; later changes need a reason from a report, a review or a failing test. At that RTL, synthesis gives 86,519 cells (11,965 flops, 218 clock gates, 9 macros) and 13,367 um2 (10,936 um2 of standard cells, 2,431 um2 of macros by Liberty; 2,481 um2 by LEF). At 48% starting utilization the core is 339.066 x 84.51 um and the die 343.386 x 88.830 um (run r15). The specification (Kunene-TXSCH design plan, section RTL freeze) has the same figures.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), the design reviews including the review of the ready-set region at the west end (`doc/design_review.rst`), and the Murphi models of the protocol (`make model`, `doc/model_check.rst`).
- RTL of every unit at `WINDOW_DEPTH` 32, frozen, and the self-checking testbench with eleven runs, all passing under `signoff` on the RTL and the routed netlist, with coverage and mutants at their bars.
- Constraints for `func` and `shift`, technology set-up, floorplan with the ready-set region at the west end, power grid, scan swap and stitch, placement, clock tree with repair and hold mending, global route with no overflow, detailed route with no marker, fill and GDS (run r15).
- The cause of the `rtl` comparison failure (register folding in synthesis), with the fix proved on a floorplan netlist (run r16k).
- Sign-off groups that pass on run r15: lock, design, bench, coverage, mutants, goals, equivalence, gate-level simulation, crossings, structure, constrained, clocks, SDC, exceptions, corners, parasitics, placement, size, macros, grid, routing, power, IR drop, DRC and LVS.

Open (`signoff/pending` has each with its figure and cause):
- A routed run with the flow as it stands. Run r16 stopped in detailed routing (killed beside an ECO trial that held 36 GB), and the flops-kept synthesis of commit 90c628f has only been taken through the floorplan (run r16k). The next run is the whole flow from synthesis with both, then the ECO round, sign-off and `make views`.
- A full sign-off of the ECO round as it now stands: r15f passed routing, DRC and LVS and setup in a partial run only.
- Setup closed at sign-off only after the ECO round (r15e, +9.1 ps); r16 repairs before routing on the correlated layer RC and had +8.0 ps after global route.
- Hold at FF (-12.4 ps in r15, from a gated branch 79 ps ahead of the capture register's branch) and at the `reg_clk` chain's scan input (-11.6 ps at SS). r16 has a 10 ps margin and a buffer on every scan input, not yet routed.
- The ECO round does not repair hold. Buffering on the routed database stopped in the resizer, and an incremental detailed route held 36 GB with 1.86 million violations a third into its first pass (`runs/r16_correlated_rc.rst`).
- The `rtl` comparison: fixed in the flow from commit 90c628f, not yet on a routed netlist.
- Slew at the register file clock gates and the scan port buffers: fixed in the flow from run r16, not yet routed or signed off.
- The ready-set region at 64% density against 55% for a unit's region (`floorplan_unit_density`).
- The size: about 85,000 placed cells against the requirements' estimate of 50,000, which was made at a window depth of 48.
- Register files turned so that their pins face north leave 52 of 210 pins without an access point next to the kit's M4 supply bars (`runs/r12_macros_turned.rst`), so the row stays upright.
- `make views` has not been run on a final database.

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
