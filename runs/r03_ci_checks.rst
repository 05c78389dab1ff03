Checks on the globally placed design
====================================

``make ci-flow`` ran the two checks on ``3_3_place_gp.odb`` of the full RTL.
The first pass found two faults of the flow, both fixed before the second.

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - fix
   * - 8 of 9 macros off the site grid
     - the register file is 8.36 um wide, no whole number of 0.054 um sites,
       so each origin after the first fell between sites
     - every macro origin is snapped to the site grid
   * - 64,978 supply pins not connected
     - port buffers and timing-driven repair in global placement added cells
       after the grid's global connection
     - ``global_connect`` at the end of the stitching hook

After the fixes the constraint check passes. Every object query in the flow SDC
matches, ``check_setup`` reports no unconstrained endpoint, unclocked register,
loop or multiple clock, both crossing exceptions cover real paths, the macros
are fixed, on the grid, inside the core and apart, and every supply pin and
both grids are connected.

The floorplan check passes every item except unit density::

   utilization 45.7% starting (target 48%), 54.3% now, 125209 cells, core 388.2 x 97.2 um, aspect 3.99
   scan: 17946 flops, clk chains 1190 to 1191
   unit ready_set         7312 cells, region 97 x 42 um, density 42.5%
   unit regs              2021 cells, region 62 x 65 um, density 47.5%
   unit shaper             964 cells, region 82 x 21 um, density 60.2%
   FAIL: unit shaper region is at 60.2% density, over 55%
   unit window            6703 cells, region 88 x 85 um, density 60.7%
   FAIL: unit window region is at 60.7% density, over 55%
   SLVT: 19899 of 125209 cells, 15.9%

Lowering the placement density from 0.52 to 0.48 brought the register file's
region from 57.1% to 47.5%. The window stayed at 60.7%, and the shaper rose
from 56.1% to 60.2%.
Global placement added about 21,000 cells (103,896 after the floorplan,
125,209 after stitching), which raises the utilization from 45.7% to 54.3%.
At that average, the two densest units can't both stay under 55%. This stays
open, and the decision is listed in the runs table.

Failing on a bad input
----------------------

Each check was run once on a deliberately wrong input, and failed as
intended.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-floorplan ASPECT_RATIO=3``
     - ``FAIL: core aspect 3.99, expected 3``, exit 2
   * - ``make check-constraints CHECK_SDC=`` a copy of the flow SDC with
       ``grant_ready`` misspelled
     - ``FAIL: SDC: get_ports grant_rdy matches nothing``, exit 2

The stage hashes were also seen to work. An RTL file edited between two runs
brought synthesis back on the next ``make``, while a database whose inputs
were unchanged was left alone.
