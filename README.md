# Kunene-TXSCH

Kunene-TXSCH is the transmit scheduler of one 400 GbE port of an RDMA NIC. It keeps a ready set of 1,024 queues, picks one queue per cycle in round-robin order, issues that queue's next descriptor fetch before its earlier fetches return, commits completions in order per queue and hands them to the packet transmit engine as grants. A fetch miss, an empty ring or a class token-bucket overdraw squashes the queue's younger selections and restores its context from a snapshot. The block is one flat hardened level in the ASAP7 kit at 859.375 MHz, with eight 128x64 context register files and one 64x64 snapshot register file.

![Routed block, run r15](runs/layout.png)

The picture is the routed and filled database of run r15 (RTL of commit 98e7c61, flow of commit 33fa8ea): the ready set in its region at the west end, the nine register files upright along the south edge with the snapshot file in the middle, the rest of the logic above and east of the row, and the signal wires on M2 to M7. `clk` enters at the north centre; the register and doorbell pins are on the west edge.

**The block is not signed off.** Run r15 is routed and streamed with no router or DRC markers, and its full sign-off run passes 25 groups, LVS and DRC among them, and fails three: setup misses by 61.5 ps at the slow corner on the extracted database and hold by up to 12.4 ps (`slack`); the outputs of all 18 register file clock gates and 3 data pins exceed the slew limit and 14 scan ports lack a port buffer (`electrical`); and the comparison of the final netlist's registers and macro inputs with the RTL leaves 4,112 of 11,969 registers not shown equal, 4 of them differing (`rtl`), while equivalence and the gate-level simulation of the routed netlist pass. Each stands in `signoff/pending` with its cause. The setup miss comes from the flow's wire capacitance, which is 8 to 17% under extraction on M3 to M7, so repair after global route saw +1.2 ps. The ECO stage (`make eco`) is in the flow, but on the routed database it stopped in `repair_timing` (`RSZ-0074`), so nothing was repaired after routing.

## Targets and results

Run r15 is the RTL of commit 98e7c61 (frozen) with the flow of commit 33fa8ea, from an empty build folder, to GDS; its sign-off run is `signoff run signoff/txsch.toml --record` on the final database (`runs/signoff.csv`).

| target | specification | measured | run, commit |
|---|---|---|---|
| selections per 1,000 cycles, round trip within the window | 1,000 | 1,000 (also with 1, 2 and 3 busy queues) | sign-off `bench`, r15 |
| setup at SS, 0.63 V, 100 C, OCV, 35 ps uncertainty | slack >= 0 at 1,164 ps | **-61.5 ps** routed and extracted, TNS -5.13 ns, 392 endpoints (`ready_set.pick_valid` to `window.slot_ge2`); +1.2 ps after global route on the flow's estimate | sign-off `slack`, r15, 98e7c61, 33fa8ea |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | **-12.4 ps** at FF (21 endpoints), -11.6 ps at SS and -7.7 ps at TT (one scan input) | sign-off `slack`, r15 |
| slew, capacitance, fanout | Liberty and SDC limits | **21 pins over 0.32 ns** slew at SS: the outputs of all 18 register file clock gates (0.388 to 0.415 ns) and 3 data pins (up to 0.342 ns); 14 scan ports without a port buffer | sign-off `electrical`, r15 |
| clock tree | | `clk` insertion 408 ps mean at SS (378 to 478), 236 ps at FF; register skew 100 ps (SS), 53 ps (FF); register files 5 to 37 ps before the register mean at SS | r15 tree database, `make report-clock` |
| port budgets north, south, west, register port | 524, 465, 640 ps, 5 ns | constrained as specified; the one failing port path is the hold of `scan_in[15]` | sign-off `slack`, r15 |
| starting utilization | 48% | 48.01% at the floorplan; 54.2% of the free rows and 50.7% of the core with the macros after routing | r15, `make report-cells` |
| SLVT share | at most 32% of cells | 12.9% (10,819 of 83,771) | r15 final database, `make report-cells` |
| signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 822,938 um; global route with no overflow; no router marker, open or short | sign-off `routing`, r15 |
| DRC and LVS | clean | both clean | sign-off `drc` and `lvs`, r15 |
| RTL against the final netlist | every register and macro input equal | **fails**: 4,112 of 11,969 registers not shown equal (4 differ, 29 undecided, the rest unmatched); 244 of 1,312 macro inputs unmatched; cause not yet traced | sign-off `rtl`, r15 |
| power | | 39.2 mW in the workload | sign-off `power`, r15 |
| static IR drop per rail | within 3% | VDD 1.37% worst | sign-off `ir`, r15 |
| RC correlation | 5% C, 10% R | **fails**: C -7.7% (M2) to -17.2% (M6) against OpenRCX, R +17.7% on M2 and +9.9% on M3 | `make report-rc`, r15 |
| slack correlation and stage margins | 30 ps | **fails**: 115 of 200 worst endpoints within 30 ps, mean +30.2 ps optimistic | `make report-slack`, r15 |
| cells | planned 50,000 placed instances | 86,519 synthesized, 83,771 after routing (the estimate was made at a window depth of 48) | r15 |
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
- Sign-off groups that pass on run r15: lock, design, bench, coverage, mutants, goals, equivalence, gate-level simulation, crossings, structure, constrained, clocks, SDC, exceptions, corners, parasitics, placement, size, macros, grid, routing, power, IR drop, DRC and LVS.

Open (`signoff/pending` has each with its figure and cause):
- Setup at SS, -61.5 ps after routing. The flow's layer capacitance (`flow/rc.tcl`) is 8 to 17% under extraction, so the next run sets it from the medians of `make report-rc` and repairs against that.
- Hold at FF (-12.4 ps; the worst path launches from a slot's gated branch 79 ps ahead of the capture register's branch) and at the `reg_clk` chain's scan input (-11.6 ps at SS).
- The ECO stage stops in `repair_timing` with `RSZ-0074` on the routed database (a net whose global route reaches one of its seven pins); making the global route again first routes nothing on a database whose nets all have wires, and without the incremental route the same call stopped with signal 11 (`runs/r15_full_pass.rst`).
- The `rtl` comparison of the final netlist with the RTL (4 registers differ, most unmatched); not yet traced.
- Slew at the outputs of all 18 register file clock gates (up to 0.415 ns against 0.32) and 3 data pins, and no port buffer on 14 scan ports; neither traced yet.
- The ready-set region at 64% density against 55% for a unit's region (`floorplan_unit_density`).
- The size: about 84,000 placed cells against the requirements' estimate of 50,000, which was made at a window depth of 48.
- Register files turned so that their pins face north leave 52 of 210 pins without an access point next to the kit's M4 supply bars (`runs/r12_macros_turned.rst`), so the row stays upright.
- `make views` has not been run on the r15 database.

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
