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
   * - ``make ci-flow``
     - global placement, then the constraint and floorplan checks

Constraints
-----------

The SDC is written in ps and fF. ``flow/constraints/txsch.sdc`` is what the
flow reads. It leaves ``scan_en`` free, so that the repair steps also see the
shift paths. Sign-off reads it followed by ``func.sdc`` for the functional
mode, and ``shift.sdc`` alone for scan shift.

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
floorplan check on every placed database. The platform's LEF and decks are read
as installed.

Floorplan
---------

``flow/core_size.tcl`` derives the core from the synthesized netlist before
the floorplan is initialized. The cell area is counted with every flop at the
size of its scan twin, the macros are added, and the sum is divided by the 48%
starting utilization. The core is then cut at 4:1 to whole rows and sites,
with a margin of 2.16 um to the die.

``flow/floorplan.tcl`` places the nine register files in one row on the south
core edge, centred, in the order [ctx0 ctx1] [ctx2 ctx3] [snap] [ctx4 ctx5]
[ctx6 ctx7]. The macros are found by master name and ordered by instance name.
In each pair the west macro is mirrored (``MY``), so both M4 pin edges face a
12 um channel. The gaps between groups are 10 um, except the 16 um channel
east of the snapshot macro, which carries the grant pins. Each macro has a
2 um halo, and rows are cut to the same halo. The gaps between groups get soft
blockages, so that global placement leaves them free while repair buffers can
still be put there.

The ready set is held by an inclusive placement region above ctx2 and ctx3,
clear of the halos. Its cells are found by instance name, and the region's
width is sized for 50% density after the scan swap at a height of 48 um
(``READY_SET_DENSITY``, ``READY_SET_HEIGHT``).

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

Checks
------

``make ci-flow`` runs two checks on the globally placed database, and
``make check-floorplan`` runs the second on the latest one. Each writes PASS
only when every item holds, and a missing result counts as a failure.
``make report-timing`` reports the placed worst paths.

- ``scripts/check_constraints.tcl`` reads the flow SDC with every object query
  checked, and fails on a query that matches nothing, an unconstrained
  endpoint or unclocked register, a crossing exception with no path, a macro
  that is not fixed, off the site grid, outside the core or overlapping
  another, and an unconnected supply pin or grid.
- ``scripts/check_floorplan.tcl`` holds the design to the floorplan and scan
  targets: starting utilization from 45% to 48.5% (the floorplan's repair
  removes some synthesis buffers), at most 60% in all, aspect 4:1, the macro
  row and its pairs, the soft blockages, no cell in a halo once placement is
  legal, pin sides and layers,
  routing layers M2 to M7, 16 complete chains with clean clocks and the
  ``clk`` chains within 5% of each other, the SLVT share, and a density of at
  most 55% in each unit's region.

Figures
-------

The figures below come from the runs recorded in ``runs/``, on the full RTL
at ``WINDOW_DEPTH`` 48. They rest on the register files' typical-only view and
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - cells after synthesis
     - 103,547 (17,946 flops, 250 clock gates)
     - r01
   * - core, derived at 48%
     - 388.21 x 97.20 um
     - r01
   * - ready-set region at 50%
     - 111.1 x 48.0 um for 2,665 um2 of flops
     - r03
   * - instances after detailed placement
     - 131,054
     - r04
   * - utilization after detailed placement
     - 55.0%
     - r04
   * - scan chains
     - 15 of 1,190 or 1,191 flops on ``clk``, 82 flops on ``reg_clk``
     - r04
   * - SLVT share
     - 15.8% of cells
     - r04
   * - setup WNS, placed, before repair
     - -1,569 ps
     - r04

The core is larger than the plan's 300 x 76 um because the netlist is about
twice the planned size. The ready set's 7,312 flops need a region of about
5,300 um2 at 50%, so the region is 48 um tall and not the planned 36, and it is
wider than the second macro pair. The flow takes both from the netlist.
