Register files turned pins north
================================

Run r12a placed the synthesized netlist of run r10 (RTL of commit 98e7c61)
again in a work folder outside the repository, with the nine register files
turned (``R270``) so that their pin edges face north, side by side along the
south edge with only the grant channel open, and then routed the placed
database globally. Run r12 is the same floorplan through ``make`` (commit
a138ed7).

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
