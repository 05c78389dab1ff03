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

Pin access probe
----------------

``scripts/pin_access_probe.tcl`` places two register files in a given
orientation, connects the named pins and runs the router's pin access alone,
in seconds. Run on 2026-12-23 with the installed OpenROAD:

.. list-table::
   :header-rows: 1

   * - orientation
     - pins connected
     - result
   * - ``R0``, ``MY``
     - ``rdata_out[1]``, ``rdata_out[16]``, ``rdata_out[17]``
     - every pin has an access point
   * - ``R270``, ``MXR90``
     - the same
     - ``DRT-0073`` on ``rdata_out[16]``
   * - ``R270``
     - ``rdata_out[5]``; ``wdata_in[0]``
     - ``DRT-0073`` on each
   * - ``R270``
     - ``rdata_out[4]``, ``wdata_in[1]``, ``raddr_in[0]``
     - every pin has an access point

The router stops at the first pin of an instance without an access point, so
run r12 named only ``rdata_out[0]``. In the kit's LEF, 52 of the 210 signal
pins lie level with one of the 96 nm wide supply bars on M4 that start 24 nm
inside the pin edge (``rdata_out[0]``, ``[5]``, ``[8]``, ``[13]``, ``[16]``
and every eighth or so after, with ``wdata_in``, ``wmask_in``, ``ren_in``,
``raddr_in[3]``, ``raddr_in[6]`` and ``waddr_in[2]``). Turned, M4 runs
along the pin edge, so any M4 shape that leaves such a pin runs level with
the end of a bar that is wide enough to need 72 nm of spacing. The register
files can only be used upright or mirrored about the vertical axis.
