Register files turned pins north
================================

Run r12a placed the synthesized netlist of run r10 (RTL of commit 98e7c61)
again in a work folder outside the repository, with the nine register files
turned (``R270``) so that their pin edges face north, side by side along the
south edge with only the grant channel open, and then routed the placed
database globally. Run r12 is the same floorplan through ``make`` (commit
a138ed7). It met setup after the tree (+0.1 ps, hold -74 ps on a scan path,
1,708 hold buffers) and stopped in global routing's pin access.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (upright, facing pairs)
     - r12a (turned)
   * - macro row height
     - 35.8 um
     - 8.4 um
   * - ready-set region
     - 124 x 42 um
     - 94 x 73 um
   * - placed setup WNS, ideal clocks
     - -314 ps
     - +2.8 ps (``issue.p3_park``)
   * - placed setup TNS
     - n/a
     - 0
   * - placed hold WNS
     - n/a
     - -7.1 ps
   * - global route overflow (trial, no tree)
     - 15,141
     - 0 (M2 51%, M4 46%, M6 24% used)

Upright, the row took 36 um of the core's height, so the logic was squeezed
into the 48 um above it, and the read data of each context bank left the
macro at pin height and ran east-west over its neighbours, where only M6 was
free. Turned, the pins face the logic directly and the logic has the whole
core height above an 8 um row.

Pin access found no access point for ``rdata_out[0]`` of the turned register
files (``DRT-0073``, reported for one instance of each orientation and track
offset). In the kit's LEF that pin is a 24 nm square at the west edge, 24 nm
from the end of the ``VSS`` bar on M4 (``RECT 0.048 0.000 8.312 0.096``).
Upright, it is reached by a stub west along M4, the layer's own direction;
turned, that direction runs along the pin edge and every access to the pin
comes too close to the bar. A mirrored turn (``MXR90``), shifts of the row by
12 and 24 nm and via-in-pin access on M4 and M5 all left the pin without
access. The floorplan went back to the upright row (commit 0a13cfb).
