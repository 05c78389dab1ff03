Implementation flow
===================

The block is built with OpenROAD-flow-scripts on the installed ASAP7 platform.
The flow's own settings live in ``flow/``, and every stage runs from the
top-level ``Makefile`` with its database under ``build/flow``. A stage is
redone when the content of one of its inputs changes. The Makefile keeps a
hash of each stage's inputs, chained to the hash of the stage before, and
rewrites it only when the value changes, so a touched file with the same
content costs nothing.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - netlist and ``1_synth.odb`` at the slow corner
   * - ``make floorplan``
     - core, macro row, pins, scan flops, taps and power grid
   * - ``make global-place``
     - global placement with the scan chains stitched
   * - ``make place``
     - repair and detailed placement
   * - ``make cts``
     - clock tree, then setup and hold repair against the built tree
   * - ``make global-route``
     - global route with repair on its parasitics
   * - ``make route``
     - detailed route and filler cells
   * - ``make final`` (also plain ``make``)
     - extraction, final timing per corner and the GDS
   * - ``make views``
     - GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC per
       mode in ``build/views``, then their read-back check
   * - ``make signoff``
     - the full sign-off run on the final database, into
       ``build/signoff-full``
   * - ``make ci-flow``
     - global placement, then the constraint and floorplan checks
   * - ``make report-clock``
     - clock arrivals at the registers and register files, one session a
       corner
   * - ``make report-integration``
     - the layout tables of the integration notes from a final database
       (``INTEGRATION_ODB``) of a named run (``INTEGRATION_RUN``)

Constraints
-----------

The SDC is written in ps and fF. ``flow/constraints/txsch.sdc`` holds the
block's constraints. Sign-off reads it followed by ``func.sdc`` for the
functional mode, and ``shift.sdc`` alone for scan shift. The flow reads
``flow.sdc``, which sources ``txsch.sdc`` and leaves ``scan_en`` free, so that
the repair steps also see the shift paths. Because ``scan_en`` changes only
between shift and capture and both modes hold it constant, ``flow.sdc`` gives
it an input delay of 0 instead of the west budget. With the west budget its
tree to the 11,700 scan flops failed about 9,000 scan-enable pins after
placement (run r07).

.. list-table:: Constraints by mode
   :header-rows: 1

   * - item
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 1,164 ps
     - 10,000 ps
   * - ``reg_clk`` period
     - 10,000 ps
     - 10,000 ps
   * - ``scan_en``
     - held at 0
     - held at 1
   * - fetch ports (north)
     - 524 ps on ``clk``
     - 5,000 ps
   * - grant ports (south)
     - 465 ps on ``clk``
     - 5,000 ps
   * - doorbell, ``rst_n``, scan chains 0 to 14 (west)
     - 640 ps on ``clk``
     - 5,000 ps
   * - register port (west)
     - 5,000 ps on ``reg_clk``
     - 5,000 ps
   * - scan chain 15 ends
     - 640 ps on ``reg_clk``
     - 5,000 ps on ``reg_clk``

Every port delay counts from the mean clock arrival at the registers, through
``at_mean_arrival`` of the installed sign-off package, and has a minimum of 0.
Both modes carry 35 ps of setup and 8 ps of hold uncertainty, 5% early and
late derates on cells and nets, and 10% on the register files, which have a
typical view only. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see
10 fF.

The only exceptions are the two crossings between ``clk`` and ``reg_clk``.
Each direction gets ``set_max_delay -ignore_clock_latency`` of one ``clk``
period and ``set_false_path -hold``. Scan chain 15 holds the ``reg_clk`` flops,
so ``scan_in[15]`` and ``scan_out[15]`` are timed on ``reg_clk``.

Technology set-up
-----------------

``flow/tech/setup.tcl`` runs at build time against the installed platform and
writes ``build/flow/tech/cells.mk`` and the dont-use list. It starts from the
platform's own dont-use patterns and only adds to them:

- ``DFFHQx4``, which synthesis would otherwise pick for every flop and which
  has no scan twin, and the negative-edge and set/reset flops, which have none
  either
- SLVT buffers, inverters, flops, latches and delay cells, which keeps the
  numerous repair buffers out of SLVT
- the clock-tree list (``BUFx4``, ``BUFx8``, ``BUFx12f`` in the primary Vt),
  the hold buffer (``BUFx2`` RVT) and the tie cells (RVT)
- the map from each ``DFFHQN`` to its ``SDFH`` twin, for the scan swap

Every named cell must be present in both the slow and the fast Liberty, or the
set-up stops. The SLVT share (at most 32% of cells) is measured by the
floorplan check on every placed database and enforced after repair (see SLVT
cap below). The platform's LEF and decks are read
as installed.

Synthesis
---------

Synthesis runs at the slow corner with LVT first, so flops and clock buffers
come out in LVT. The stock adder map and the coarse ABC pass are left out,
because both gave slow carry chains on this kit. ABC maps the whole netlist
against a delay target of 850 ps (``ABC_CLOCK_PERIOD_IN_PS``) and not against
the 1,164 ps period, since the period also has to carry the flop overheads and
the wire. The target is derived from the pick loop, which is the tightest
register-to-register path:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - ``clk`` period
     - 1,164
   * - setup uncertainty
     - -35
   * - SDFH clock-to-Q
     - -97
   * - SDFH setup with the scan mux
     - -36
   * - skew allowance
     - -25
   * - 5% OCV, late data and early capture clock
     - -56
   * - logic and wire
     - 915
   * - kept for wire after placement
     - -65
   * - ABC target
     - 850

A unit synthesis of the ready set missed the period when ABC mapped against
1,164 ps and met it by 164 ps at 850 ps.

Synthesis keeps the RTL's registers as they are, because the sign-off
comparison with the RTL pairs registers by name and behaviour and does not
recover a register that synthesis has removed. State machines keep the RTL's
encoding (``-nofsm``), since Yosys recoded ``regs.state`` from three bits to
five and neither side found a partner (run r15). ``flow/keep_registers.tcl``
marks every flop ``keep`` before the coarse passes, since ``opt_merge`` folded
130 registers that load the same value as another (``ctx_banks.p2_read_qid``
into ``issue.p2_qid``, the second context reader's early fields into the
first's, and others). With those folded, the comparison left 4,110 registers
behind them unproved (run r16's floorplan). With the flops kept, a trial
synthesis (run r16k, through the floorplan) proved all 12,092 registers and
1,312 macro inputs equal to the RTL, for 112 more flops and 1.2% more
synthesized area. Run r16 was synthesized before this setting.

Floorplan
---------

``flow/core_size.tcl`` derives the core from the synthesized netlist before
the floorplan is initialized. It first removes dead logic, as the flow does
right after it (2,017 cells in run r07). The cell area is counted with every
flop at the size of its scan twin, the macros are added, and the sum is
divided by the 48% starting utilization. The floorplan stage records the
utilization it reaches after the scan swap in
``starting_utilization.txt`` beside its database. The core is then cut at 4:1 to whole rows and sites,
with a margin of 2.16 um to the die.

``flow/floorplan.tcl`` places the nine register files in one row on the south
core edge, centred, in the order [ctx0 ctx1] [ctx2 ctx3] [snap] [ctx4 ctx5]
[ctx6 ctx7]. The macros are found by master name and ordered by instance name.
In each pair the west macro is mirrored (``MY``), so both M4 pin edges face a
12 um channel. The gaps between groups are 10 um, except the 16 um channel
east of the snapshot macro, which carries the grant pins. Each macro has a
halo of 6 um east and west and 2 um north, and rows are cut to that halo, so
no row is left in the pair channels and the gaps between groups. The grant
channel keeps a 4 um strip of rows under a soft blockage. With rows in the
channels, cells there were wired east-west across the macros, where only M6
runs that way, and global routing of the placed netlist overflowed by
19,775 over the four central macros (run r09a). Hard blockages in the
channels broke the tap and end cells' row check instead (run r10b). Repair
buffers are still put at the macro pins in the channels, deeper than the
legalizer reaches (``DPL-0036``, run r10a), so ``flow/legalize.tcl`` wraps
every legalization of the flow and first sets such cells just above the
macro's halo. With the channels free of cells the overflow over the central
macros stayed at 15,141 (run r10). The cause was the ready-set region above
the west group, described below.

The register files were also tried turned (``R270``) with their pin edges
facing north, side by side in an 8.4 um row (runs r12a and r12). The placed
design then met setup (+2.8 ps) and routed globally with no overflow, but the
router found no access to ``rdata_out[0]`` of any turned register file
(``DRT-0073``). ``scripts/pin_access_probe.tcl`` shows the same for each of
the 52 pins that lie level with the end of a 96 nm supply bar on M4, 24 nm
inside the pin edge. Upright, these are reached by a stub west along M4.
Turned, M4 runs along the pin edge and every shape leaving such a pin runs
level with the bar's end, closer than the 72 nm that a wide bar needs. The
macros therefore stay upright.

The ready set is held by an inclusive placement region at the west end of
the core, beside the macro row and clear of its halo, over the whole core
height. Synthesis flattens the netlist, so only flops keep the unit's name
(``READY_SET_PATTERN``). The region takes those flops, the context banks'
bank-mask flops (``BANK_MASK_PATTERN``), and every gate that drives only
members of the region, traced back to the next flop, port or macro. The bank
mask joins because it gates the pick in the cycle after it is registered, and
a mask flop beside the macro row put several hundred ps of wire into the pick
loop. Gates shared with other units are left free. The region's area is the
members' area after the scan swap divided by 62% (``READY_SET_DENSITY``),
which gives 81.6 x 81.4 um for 31,795 cells (4,119 um2). That leaves about
100 um2 of the room west of the macro row: at 61% the floorplan stops
(``FLW-0904``), so the ready set has about 1.5% of area to grow before the
region has to move. Global placement fills every other bin to 53%
(``PLACE_DENSITY``), two points under the 55% that the floorplan check holds
unit regions to, since the placement repair adds its buffers on top.

The plan put the region above ctx2 and ctx3. There it took nearly all of the
48 um above the west macro group, the readers of those macros' read data were
placed east of the snapshot macro, and the read data ran east over ctx1 to
ctx3 and the snapshot macro, where only M6 runs east-west. Trials on the
netlist of run r10 (``runs/r14_region_trials.rst``):

.. list-table::
   :header-rows: 1

   * - ready-set region
     - failing endpoints, placed
     - worst slack, placed (ps)
     - global route overflow
   * - above ctx2 and ctx3, 60% (r10)
     - 3,175
     - -314
     - 15,141
   * - none (r14a)
     - 177
     - -180
     - 3
   * - west end, full height, 64% (r14b)
     - 0
     - >= 0
     - 0
   * - west end and a band along the north edge (r14c)
     - 1,896
     - -379
     - 82,854

Placement repair and slack here are at the slow corner with ideal clocks, as
in every placed figure. The region's pick loop spans about 110 um corner to
corner, against 130 um above the pairs.

Pins are placed by the same script. ``clk`` sits at the north centre on M5,
the fetch request pins to its west and the completion pins to its east, the
grant pins on the south edge in the channel east of the snapshot macro, and
every other port on the west edge on M4 and M6.

Power grid
----------

``flow/pdn.tcl`` builds M1 and M2 rails, M5 and M6 straps, sparse M7 straps
and an M8/M9 mesh, with the block's supply pins on M9. The M5 pitch of 3.24 um
puts at least two straps of each net over every 8.36 um register file, which
joins their M4 supply bars through the macro grid. The M6 to M7 and M8 to M9
connections use explicit cut pitches, because the default via arrays break
the V6 spacing rule and the GDS wire check. Signals use M2 to M7.

Scan
----

Full scan uses the kit's SDFH flops. ``flow/scan_swap.tcl`` runs after the
floorplan and rebuilds every ``DFFHQN`` as its ``SDFH`` twin with ``SE`` on
``scan_en``. ``flow/scan_stitch.tcl`` runs after global placement. It traces
each flop's clock pin back through buffers and clock gates to its port, gives
the ``clk`` flops to chains 0 to 14 in equal shares by height, and the
``reg_clk`` flops to chain 15. Each chain runs east along the lower half of its
strip and back along the upper half, so it starts and ends near the west edge.
A chain never ends on a flop whose D comes straight from a flop of the other
clock, which is the first stage of a synchronizer. SDFH has only QN, so every
chain inverts at each stage.

The flow buffers the ports before global placement, when the scan ports have
no loads yet, so the stitching script puts a ``BUFx2`` behind each
``scan_in`` and ahead of each ``scan_out``. The chain's last net also carries
the flop's functional loads, and without its own buffer 14 scan ports met a
flop directly (run r15).

Clock tree and repair
---------------------

Before extraction, wires are estimated with the layer RC of ``flow/rc.tcl``.
The kit's values read capacitance under OpenRCX extraction on run r15's
routed wire by the median of 7.7% (M2) to 17.2% (M6), and resistance over it
by up to 17.7% (M2) (``make report-rc``). Each layer's value is the kit's
divided by one plus its median error, and a signal net before global route
takes the mean of M3 and M4, which carry most of the wire.

The tree is built by the flow's tree builder on the buffer list of the
technology set-up (``BUFx4``, ``BUFx8``, ``BUFx12f`` in LVT), routed on M4 to
M7. Before routing, clock wires are estimated with the average of M4 and M5
(``flow/rc.tcl``), which is about a third of the kit's clock estimate, so the
tree is not overbuffered.

The pick loop's budget allows 25 ps of skew between the ready set's
registers (Kunene-TXSCH design plan, section Derived sizes), and that is the
tree's target there. The port budgets count from the mean arrival at the
``clk`` registers, so the port registers are held to the same 25 ps either
side of it where the tree allows. With the builder's stock settings, run r18
had 41.4 ps of skew across the ready-set region at SS, from the upper levels
of the tree. The sinks under any one leaf buffer are within 1 ps. The
settings in ``flow/clock_tree.tcl`` add buffers every 50 um along the
branches and keep leaf clusters to 12 sinks within 20 um. Built on r18's
placement and compared with the stock tree on the same placement, they took
the region's skew from 39.7 to 26.7 ps and the worst setup slack after the
tree from -87 to -70 ps, while the skew over all ``clk`` registers rose from
80 to 89 ps. Other settings tried on that placement (leaf clusters alone,
buffers every 30 or 80 um, more clustering levels) left the region at 28 to
78 ps. ``make report-clock`` prints the skew of each unit, of the ready set
inside its region, and of the port registers against the ``clk`` mean.

The builder can hang a sink on a branch whose driver stands far from it. On
run r23's tree one level-6 branch, driven from the ready-set region, also
drove a leaf buffer and a snapshot-word flop 96 and 98 um away, and the
flop's clock pin read 98.1 ps of slew at SS once routed, against sign-off's
60 ps at TT. Right after the tree, ``flow/clock_reach.tcl`` moves every
sink more than 75 um from its branch's driver to the nearest branch of the
same level and clock, where that driver is at most half as far. The level
comes from the builder's net names. Branches of one level hang at one depth,
so the moved sinks keep the level's insertion delay (on r23's tree the seven
sinks so moved arrived 35 ps earlier than on their long branches).

The global router keeps the tree to M4 and up only on nets that drive no
register; a leaf net, which reaches register or clock-gate clock pins, is
routed like a signal from M2. On run r24 the leaf nets of the shaper buckets'
gated clocks, 64 nets of 12 to 16 flops overlapping in one 25 by 30 um patch,
detoured there on M2 and M3: three of them routed to 61 to 75 ps of slew at SS
where the placement estimate after the tree had read 47 to 49 ps, and
sign-off read 67.1 ps at TT against 60. Every other leaf net of the 1,194
routed within 5 ps of that estimate. Right after the far sinks are moved,
``flow/clock_split.tcl`` times the leaf nets, those whose loads are mostly
registers, clock gates or macros, with the signal layers' wire (M2 and M3)
and gives each one with a pin over 44 ps at SS a second driver: a clone of
its buffer on the same input net, so that the level's depth is kept, which
takes the half of the loads beyond the median along the longer side of their
box. On r24's tree 44 ps takes in every leaf net that routed over 55 ps, and
24 nets in all, the 23 largest shaper leaves among them. Branch nets, which
drive buffers and some of them one register besides, are left whole:
halving one moves every leaf below it, and run r25, which split 21 level-6
branches with the leaves, spread the ready set's registers over 41.4 ps at
SS against the pick loop's 25 ps.

Every register file's read and write clock comes from its own clock gate
behind ``txsch_clock_gate``, so the macros hang on the register tree below
their gates and no separate macro tree is built. Each of these 18 gates drives
one macro clock pin of 25 fF, which the RTL's ``ICGx1`` drove at 0.39 to
0.42 ns of slew at SS against the limit of 0.32 ns (run r15). The tree builder
leaves such one-pin nets alone, so ``flow/scan_swap.tcl`` sizes the gates to
``ICGx4`` right after the floorplan. ``make report-clock`` prints
the arrival at every register file clock pin against the mean arrival at the
``clk`` registers, and the insertion delay and skew of each clock, in one
session a corner.

The tree step's own repair is skipped (``SKIP_CTS_REPAIR_TIMING``). The port
delays count from the mean clock arrival at the registers, which exists only
once the tree is built, so ``flow/cts_repair.tcl`` sets ``clock_tree_built``,
reads the flow SDC again (through ``FLOW_SDC``, because the flow unsets
``SDC_FILE`` at this stage), and then repairs setup and hold on both corners
with the tree's setup margin of 80 ps (Kunene-TXSCH design plan, section Stage
margins) and a hold margin of 10 ps beyond the SDC's 8 ps of uncertainty
before it legalizes the placement again. The repair after placement
(``flow/place_repair.tcl``) aims at 105 ps with ideal clocks, and the one
after global route at 40 ps. A hold margin of
20 ps at the tree put a buffer on 9,700 scan and data paths that missed it by a
picosecond or so (run r08), and 5 ps left run r15 12 ps short at FF after
routing. The repair after global route holds hold to 15 ps
(``flow/global_route.tcl``): global route's estimate reads data paths slower
than the routed extraction, so its hold slack reads better than the routed
database's, and at 10 ps run r22's routed database read -0.5 ps at FF. Both
corners carry the register files' Liberty view.

Stitching by location joins scan flops behind differently gated branches,
whose clocks arrive up to 150 ps apart, and ``repair_timing`` gives up on some
of these shift paths (``RSZ-0064``). ``flow/mend_hold.tcl`` runs after the
repair: in each of up to ``HOLD_MEND_ROUNDS`` (8) rounds it puts one
``BUFx2`` hold buffer at the pin of every endpoint still short of the margin
whose setup slack exceeds ``HOLD_MEND_SETUP_RESERVE`` (100 ps). The buffers are
made by odb, because ``insert_buffer`` stops with signal 11 on these pins in
the installed OpenROAD. On run r12's tree six rounds took the worst hold slack
from -77 to -5 ps with 2,480 buffers.

Setup repair after the tree and after global route is bounded by
``flow/repair_bound.tcl``. The installed resizer counts ``-max_iterations``
per endpoint, so each endpoint gets at most ``REPAIR_MAX_ITERATIONS`` (200)
moves, and ``TNS_END_PERCENT`` (5%) limits how many endpoints are taken. Without the bound, the repair of run r06 sat at -640 ps for 550
iterations and did not end.

SLVT cap
--------

Repair may pick SLVT wherever it gains. ``flow/slvt_cap.tcl`` runs after the
repair of the tree stage and again after global route. If SLVT cells are more
than 32% of all cells, it moves those with the most setup slack back to LVT,
or RVT where LVT lacks the cell, in batches. A moved cell left with under
20 ps of slack goes back to SLVT. The stage stops with ``FLW-931`` if the
share can't be brought under the cap.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the
power mesh. ``flow/global_route.tcl`` sets the global router's capacity
adjustments before global route and not at the floorplan, because the placer
would read them as congestion. M2 loses 40% and M3 30%, since they carry the
rails, the pin access and the pin escapes, and M4 to M7 lose 10%; 0.5 on M2
and 0.2 above left an overflow of 19,775 on run r09a's placement, against
4,790 with these. Global route runs up to 30 congestion rounds and keeps a
route with a small overflow (``-allow_congestion``), so that detailed routing
can resolve it and the sign-off run reports what is left. The tree's
double-spacing rule is taken off the clock nets before global route, because
with the overflow kept the router dropped it one net at a time and began its
congestion rounds again after each (``GRT-0273``, run r10). The flow then
repairs design rules and timing on global-route parasitics. Detailed route
is started only when global route reports no overflow and timing is close to
met. The kit's LEF has no antenna rules, so antenna repair finds nothing to
do here.

The repair after global route holds every pin 20% under its Liberty slew
limit (``SLEW_MARGIN`` in ``flow/global_route.tcl``), that is 256 ps against
320 ps at SS, since the global-route estimate reads slew low on long nets (a
register port flop's net read 290 ps on the estimate of run r21 and 330.6 ps
on its routed extraction).

ECO round
---------

``make eco`` runs between detailed routing and fill, in three sessions.

``flow/eco.tcl`` reads the router's database (``5_2_route_drt.odb``), reads
the flow SDC again, extracts it with the kit's OpenRCX rules and reads that
extraction for each corner. While setup slack is negative, each round moves
every cell on a failing setup path one threshold flavour faster (RVT to LVT
to SLVT), where the cell's own hold slack exceeds 20 ps. While hold slack is
negative, each round then moves every cell on a failing hold path whose pins
all keep more than 30 ps of setup slack one flavour slower: the path's own
cells and its launching register, never a clock cell; a hold round that
leaves setup failing where it passed is undone. A swap goes only to a flavour
of the same width that is not dont-use; a dont-use pattern that matches the
present cell too (``SDF*``, which keeps scan flops out of synthesis) does not
bar it. The kit's flavours of a cell share one layout apart from the
implant, so a swap changes no pin and no wire. The SLVT cap is applied
afterwards. The session extracts the block, which rewrites the order of every
wire, so it writes only the list of swaps, and ``flow/eco_apply.tcl`` makes
them on the router's database as read in a second session. A database written
after the extraction failed routing, DRC and LVS (run r15e).

``flow/eco_hold.tcl`` then takes the hold misses that no swap can mend, such
as a scan input whose buffers are RVT already. It reads the swapped database
and the router's extraction and sources the SDC after the extraction, so that
``at_mean_arrival`` picks the port budgets' reference registers on extracted
clock arrivals, as sign-off does: picked on the router's estimates, run r17's
``scan_in[0]`` path read +1.6 ps where sign-off read -1.3 ps. The global
router starts from the routed database's guides (``-start_incremental``), so
that at the end it routes only the nets that the round changed and every
other net keeps the guides that its wires were routed in. The round then
sizes up to ``BUFx12f`` any clock leaf driver of a pin over 63 ps of slew at
SS, unless it is ``BUFx12f`` already, puts a ``BUFx4`` beside the driver of
any net with a pin over 300 ps of slew at SS, and gives each endpoint within
5 ps of a hold miss, at most 20, a ``BUFx2_ASAP7_75t_R``: in front of the
pin, or, where the pin shares a net of more than eight loads with a
one-input driver, in front of that driver, so that the wide net keeps its
wires. Only the new buffers move, with two sites free on each side, and only
the nets whose pins changed lose their wires. Where the detailed router
finds a pin of an untouched net without an access point (``DRT-1231``), that
net loses its wires and the router starts again, up to eight times, without
counting against its attempts. Where it ends with
violations, the signal nets in them lose their wires, from the second
attempt on with the signal nets of every instance within 5 um of each
violation, and it runs again, within five attempts in all. The database is
written only with no router violation, every net routed and setup held.

Fill and the final report read what the round writes. A round that stops is
written as FAIL to ``checks/eco.result`` or ``checks/eco_hold.result``, which
fails ``make signoff``; the database of the step before goes on, so that the
GDS and the sign-off run still show what is left.

On r15's routed database two setup rounds swapped 1,647 cells and took setup
from -61.5 to +9.1 ps, and sign-off read +9.1 ps (run r15e). There,
buffering with ``repair_timing`` stopped in the resizer with ``RSZ-0074`` or
signal 11, and an incremental detailed route of 48 nets held 36 GB with
1,855,167 violations a third of the way into its first pass. Swapping cells
on short paths to a slower flavour did not move r15's worst hold path, which
was set by its clock branches. On r17 the hold swap moved one scan flop to
RVT and took the flow's hold from -1.7 to +0.4 ps (run r17e).

Final report and views
----------------------

The final report extracts the routed block with the kit's OpenRCX rules.
``flow/final_rc.tcl`` gives M8 and M9 the extraction rules' resistance first,
because the kit leaves them at zero and the drop analysis stops on that.
``flow/final_timing.tcl`` reads the SPEF once for each corner and writes the
worst setup and hold slack of each corner to ``6_timing_by_corner.rpt``. The
GDS is streamed with the register files left empty (``GDS_ALLOW_EMPTY``),
since the kit has no layout for them.

``make views`` writes the hand-off views into ``build/views``. The GDS,
netlist and SPEF are copies of the final results.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - files
     - written from
   * - layout
     - ``txsch.gds``
     - the final GDS
   * - abstract
     - ``txsch.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with ``SYMMETRY X Y``
   * - timing model, SS and FF
     - ``txsch_slow.lib``, ``txsch_fast.lib``
     - ``write_timing_model``, functional mode, output tables corrected
   * - constraints, functional mode
     - ``txsch_func.sdc``
     - ``txsch.sdc`` and ``func.sdc``
   * - constraints, shift mode
     - ``txsch_shift.sdc``
     - ``shift.sdc``
   * - netlist and parasitics
     - ``txsch.v``, ``txsch.spef``
     - the final results

Each Liberty model is written in a session that loads only its own corner,
because with both loaded the fast model takes the slow clock-to-output. The
SDC is sourced after the extraction is read, as sign-off reads it, with
``scan_en`` held at 0 and a source latency of 0. The driving cells are left
out, because ``write_timing_model`` would count the port driver into every
arc and the parent has drivers of its own. The tool also sets the port
delays, loads and derates aside, so the arcs are the block's nominal timing
at the corner. An input has scalar setup and hold arcs, and an output has
one clock-to-output table over its load, taken from the late arrival.

The output tables of ``write_timing_model`` read early. The tool builds each
clock-to-output table from the arrival with no load on the port and adds the
output driver's own table, so it leaves out the resistance of the block's
wire from the driver to the pin, and with it the slower edge at the pin. We
therefore write the models into ``objects/.../views_models`` and time the
block with its SPEF at the same corner from the functional SDC view, without
derates, as the read-back check times it. ``scripts/correct_output_arcs.py``
then shifts every ``cell_rise``, ``cell_fall``, ``rise_transition`` and
``fall_transition`` table of a clock-to-output arc by a constant, so that the
table reads the block's own arrival and transition at the SDC's 10 fF load.
The tables run over the total net capacitance,
which includes the output pin's own capacitance, so the parent reads them at
10 fF plus that capacitance (34.7 fF on ``reg_rdata[8]``), and that is where
the shift is taken. The script writes no model when an output has no block
value, when a line or table cannot be read, or when a file is missing. Only
the corrected models go to ``build/views``.

.. list-table:: Largest output table corrections on run r18
   :header-rows: 1

   * - corner
     - clock-to-output
     - transition
   * - SS
     - +10.5 ps (``reg_rdata[8]`` rise)
     - +86.1 ps (``reg_rdata[7]`` fall)
   * - FF
     - +13.1 ps (``reg_rdata[8]`` fall)
     - +97.7 ps (``reg_rdata[7]`` fall)

Every shift on r18 is positive, and the clock-to-output shifts run from
0.4 to 10.5 ps at SS and 0.4 to 13.1 ps at FF. The largest transition
shifts are on the register port outputs. On ``reg_rdata[7]`` a
``BUFx2_ASAP7_75t_R`` drives 23.8 fF of wire to the pin, and the edge at SS
leaves the driver at 279 ps and reaches the pin at 318 ps.

The models carry no derate and only the late arrival, so the top must apply
two things itself:

- its own OCV derate on the block instance. With the block's 5% derates an
  arc grows by up to 36.4 ps at SS and 20.7 ps at FF.
- the fast model for hold, with room for the early arrival. The block's
  derated early clock-to-output is up to 56.2 ps below the model's late
  one at SS and 29.5 ps at FF.

Scan shift needs no model of its own. Every arc that the shift mode times,
on the scan chains and the other ports, is in the functional model at the
same value, which the read-back check confirms on every run. The functional
model's only extra arcs are those of the fetch request and grant data
outputs, which have no clocked path in shift. The parent therefore times
both of its modes on the same two models.

The SDC views are the sign-off files of each mode with the installed helper
resolved. Each ``at_mean_arrival`` becomes the register clock pin that it
picks on the routed block at SS, given as ``-reference_pin``, so the files
read without the project and hold against the block's netlist.

The read-back check (``make check-views``) is the last step of
``make views``, and the views stand only if it passes. It times the routed
block with its SPEF at each mode and corner from the SDC views, without
drivers, port delays or derates, as the models are written. It then reads
the LEF and both models into a parent of two ``txsch`` instances, as the NIC
top reads them, and times every setup and hold arc of an input and every
clock-to-output arc and both transitions of an output at the 10 fF budget
load. Every arc and transition must match the block's within 2 ps on both
instances, a quarter of the 8 ps hold uncertainty. The check fails on an arc missing on either side, a Liberty
line that it cannot read and a missing file. In shift, arcs of the model
that the block lacks are allowed and counted. The check also reports what
the models leave to the parent: the share of the block's 5% derates in each
arc, and how far the derated early clock-to-output falls below the model's
late one.

The LEF is compared with the routed database in the same target. Every pin
must match in name, direction, use, layer, rectangle and die edge, VDD and
VSS must be M9 pins exactly on the grid's M9 straps, M1 to M7 must be
obstructed over the whole core, and no supply wire below M9 may lie outside
the obstructions. The macro must state ``SYMMETRY X Y`` without ``R90``,
because the top places the block R0, MX, MY or R180 and never turns it by a
quarter (pins and M9 supply pins are laid for the long side running east to
west). ``write_abstract_lef`` writes no ``SYMMETRY``, so ``write_views.tcl``
adds it after ``SIZE``.

We ran the views steps and the check on a copy of run r18's build, and
the check passes with the corrected models. The steps were run one by one,
as the views recipe runs them, and ``make views`` itself was not run,
because the placement, tree and global route inputs have changed since r18
and their stage hashes no longer match r18's stamps. The LEF matches with
its symmetry, and every arc and output transition of both modes matches the
block to within 0.001 ps, at both corners and on both instances. Shift
compares 304 arcs on each instance and leaves 80 arcs of the model untimed.
Note that the output tables are set from the same block timing that the
check compares them with, so for the outputs the check shows that the parent
reads the corrected tables as the block times them, at the closing load
only. Away from 10 fF a table's slope is still the driver's alone. The input
arcs are not corrected, and they match as written.

.. list-table:: View check on run r18, corrected models
   :header-rows: 1

   * - corner
     - arcs on each instance, functional mode
     - transitions on each instance
     - largest difference
   * - SS
     - 384 (252 inputs, 132 outputs)
     - 264
     - below 0.001 ps
   * - FF
     - 384 (252 inputs, 132 outputs)
     - 264
     - below 0.001 ps

The check also ran on the uncorrected models of the same run, and fails
on them in both modes. The clock-to-output arcs read up to 10.5 ps (SS) and
13.1 ps (FF) below the block, worst on ``reg_rdata[8]``, and 296 (SS) and
278 (FF) of the 528 clock-to-output values miss by more than 2 ps. All 528
output transitions at each corner miss, by up to 86.1 ps (SS) and 97.7 ps
(FF) on ``reg_rdata[7]`` fall. With the SDC's load kept while the model is
written, the load is counted twice (34 ps at SS), which is why the load is
left out there.

``make check-views`` runs the block and the parent sessions and the LEF
comparison. ``make check-views-models`` repeats the
second against the block arcs of the last run, and ``CHECK_VIEWS_DIR`` points
either at a copy of the views. On a copy of r18's corrected views with the
SS ``cell_rise`` table of ``reg_rdata[8]`` moved 5 ps late and the
``SYMMETRY`` line taken out of the LEF, the check fails on exactly these.
The arc reads 5.000 ps late on both instances in both modes, every other
arc and transition still matches, and the LEF comparison reports the
symmetry as ``0 0 0``.

Checks
------

``make ci-flow`` runs two checks on the globally placed database, and
``make check-floorplan`` runs the second on the latest one. Each writes PASS
only when every item holds, and a missing result counts as a failure.
``make report-timing`` reports the placed worst paths, ``make report-clock``
the clock arrivals, and ``make layout-image`` draws the latest database into
``runs/layout.png``. These report targets read the databases that are there
and start no stage: each stage's hash includes ``NUM_CORES``, and a report
made at another thread count once rebuilt the floorplan under a running
flow.

- ``scripts/check_constraints.tcl`` reads the flow SDC with every object query
  checked, and fails on a query that matches nothing, an unconstrained
  endpoint or unclocked register, a crossing exception with no path, a macro
  that is not fixed, off the site grid, outside the core or overlapping
  another, and an unconnected supply pin or grid.
- ``scripts/check_floorplan.tcl`` holds the design to the floorplan and scan
  targets: the floorplan's starting utilization within half a point of 48%
  (placement repair then trades synthesis buffers for its own, and the share
  of synthesized cells left is reported beside it), at most 60% in all,
  aspect 4:1, the macro row and its pairs, the grant channel's soft
  blockage, no cell in a halo once placement is legal, pin sides and layers,
  routing layers M2 to M7, 16 complete chains with clean clocks and the
  ``clk`` chains within 5% of each other, the SLVT share, and a density of at
  most 55% in each unit's region.

``make signoff`` runs the full sign-off on the final database and then the
project's own reports. Each fails on a miss unless its key stands in
``signoff/pending``.

- ``scripts/correlate_rc.tcl`` (``make report-rc``) applies the flow's layer
  RC to the routed wire of every signal net over 20 um and compares it with
  the OpenRCX extraction, per layer, by the median error (5% of capacitance,
  10% of resistance).
- ``scripts/correlate_slack.tcl`` (``make report-slack``) times the routed
  netlist on global-route parasitics and on the extraction, and holds the
  200 worst endpoints by the estimate to 30 ps. It splits each difference
  into launch, data and required time, and compares the wire capacitance of
  every routed net by its size.
- ``scripts/estimate_split.tcl``, ``scripts/estimate_split.py`` and
  ``scripts/estimate_variants.tcl`` (``make report-estimate``) trace the
  global-route estimate wire by wire, split its capacitance into routes and
  the stubs from each pin to its gcell centre, by net size and by position
  along the block, and time the 200 worst endpoints again on the estimate
  without stubs and at uniform scales of 0.97 and 1.03. The report fails on
  a trace line that it cannot read and on a routed net without stubs. The
  copy of the estimate's SPEF with the stubs in must time as the estimate
  does, to 0.1 ps.
- ``scripts/stage_slack.tcl`` and ``scripts/stage_slack.py``
  (``make report-stages``) take every endpoint's setup slack at placement,
  after the tree, after global route and at sign-off, and fail when one of
  the 1,000 worst sign-off endpoints loses more than its stage's margin
  (Kunene-TXSCH design plan, section Stage margins).
- ``scripts/cell_share.tcl`` (``make report-cells``) counts the cells, the
  SLVT share (at most 32%) and the utilization.
- ``scripts/scan_shift.sh`` shifts a pattern through every chain of the
  final netlist.

``scripts/integration_tables.tcl`` (``make report-integration``) writes the
layout tables of the integration notes from a final database, which need not
be the build's own. Two sessions, one a corner, measure the clock insertion,
and a third writes the outline, register files, pins by edge, supply pins,
straps and scan chains. The tables are written only when every one is
complete. A missing database or SPEF, an interface group or pin edge with no
pin, a port outside every group, a supply net without M9 pins, a chain that
does not reach its output and clock figures of another database each fail
the target.

Production baseline
-------------------

These parts of the flow are frozen as the production baseline. A change to
any of them needs a reason from a report or a failing check, and a new
rebuild from a clean checkout.

- The technology set-up (``flow/tech/setup.tcl``) and the cell lists that it
  writes from the installed kit: the dont-use list, the synthesis cells and
  ``cells.mk`` with the clock-tree buffers, the hold buffer, the tie cells and
  the scan map. ``cells.mk`` also sets the SLVT cap (``SLVT_MAX_PERCENT``) of
  32% of cells, which ``flow/slvt_cap.tcl`` holds after the tree and after
  global route. Run r22 ended at 13.6% after routing (11,714 of 85,953 cells; r20 12.7%).
- The layer RC of ``flow/rc.tcl``. Each value is the kit's divided by one plus
  the median error of run r15's routed wire under OpenRCX extraction. Runs
  r17h, r18, r20, r21 and r22 pass the correlation on their own extraction
  (r22: median capacitance error -1.0% to +3.9% per layer, resistance +8.5%
  on M2 and within 4% above).
- The setup margin of each stage (Kunene-TXSCH design plan, section Stage
  margins), drawn from run r17h and met by run r18. From run r19 on, each
  stage's repair aims at its own margin (``flow/margins.mk``).

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - largest loss, r17h (ps)
     - largest loss, r18 (ps)
     - largest loss, r20 (ps)
     - largest loss, r21 (ps)
     - largest loss, r22 (ps)
     - largest loss, r24 (ps)
   * - placement, register and macro inputs
     - 105
     - 100.4
     - 101.0
     - none over 105
     - 150.8
     - 155.0
     - 111.4
   * - placement, clock-gate enables
     - 230
     - 227.8
     - 227.0
     - 163.5 or less
     - 249.9
     - 255.1
     - none over 230
   * - clock tree
     - 80
     - 77.2
     - 73.6
     - 105.7
     - 133.4
     - 137.5
     - 98.0
   * - global route
     - 40
     - 38.4
     - 34.6
     - 52.6
     - 44.6
     - 45.2
     - 57.3

The margins were drawn from r17h, whose tree and repair targets differ from
r20's. With each stage repaired to its margin and the tree built by
``flow/clock_tree.tcl``, r20 loses more than the margin at 35 of the 1,000
worst sign-off endpoints, r21, on the repaired RTL, at 88 (28 from
placement, 59 from the tree and 1 from global route) and r22, on r21's
placement and tree, at 98 (31, 66 and 1), though every one of them still
meets setup at sign-off. From r24 on the tree stage is read with its clock
wires (before, ``scripts/stage_slack.tcl`` estimated the parasitics while the
clocks were still ideal, which gave every clock net no wire); r24 loses more
than the margin at 61 endpoints (21 from placement, 20 from the tree and 20
from global route), the worst by 18.0 ps. The margins are kept as they are and the
miss is listed (``stage_margins`` in ``signoff/pending``) until either a
run meets them or a new set is drawn from a run with the present tree.

The set-up, the cell lists and the stage hooks must rebuild from a clean
checkout against the installed kit with no hand edit. The run of record for
this is r20, which rebuilt the whole flow from a fresh clone of commit
fd67eb5 with an empty build folder (Closure on the production baseline, the
record of run r20); r18 did the same at commit 1d9aa42.

Figures
-------

The figures below come from run r15 (RTL of commit 98e7c61, flow of commit
33fa8ea), recorded in ``runs/r15_full_pass.rst``. The flow as it stands, with
the flops kept and the ECO round's hold repair, is recorded in
``runs/r17_full_flow.rst`` (runs r17, r17e and r17h; r17h passes the full
sign-off), and its rebuild from a clean clone in ``runs/r18_clean_rebuild.rst``
(run r18, which passes the full sign-off too). They rest on the register
files' typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 86,519 (11,965 flops, 218 clock gates, 9 macros)
   * - core, derived at 48%
     - 339.066 x 84.51 um
   * - ready-set region
     - 78 x 82.5 um at 64%, at the west end
   * - setup WNS, placed, ideal clocks
     - +1.5 ps
   * - setup WNS after the tree, after global route, routed
     - +0.2 ps, +1.2 ps, -61.5 ps
   * - hold buffers
     - 721 by mending after the tree, 262 after global route
   * - SLVT share, routed
     - 12.9% of cells
   * - utilization, routed
     - 54.2% of the free rows
   * - global route overflow
     - 0
   * - detailed route
     - no marker after 20 passes, 822,938 um
