Kunene-TXSCH integration notes
==============================

Kunene-TXSCH is hardened as one flat block, and the NIC top places it twice,
one instance for each 400 GbE port. Each instance has its own ``clk`` and
``reg_clk``, its own supply pins on M9 and its own sixteen scan chains, and
the two share nothing inside the block. The ports and their behaviour are
specified in the interface note (Kunene-TXSCH interface). These notes give
what the top needs to place, supply, clock, constrain and test the block.

Every figure names the run it comes from. The tables of layout figures are
written by ``make report-integration`` (``scripts/integration_tables.tcl``)
from a final database and included here, so they are replaced as a whole
when a later run is taken. They are now those of run r26, the database of
the port repairs that passes sign-off.

To regenerate the tables from a final database::

   make report-integration INTEGRATION_RUN=r26 INTEGRATION_ODB=.../6_final.odb

The target fails, and leaves the tables as they were, when the database or
its SPEF is missing, when an interface group or an edge that carries pins
has none, when a port belongs to no group, when a supply net has no pin on
M9, or when a scan chain does not reach its output.

Outline and placement
---------------------

In run r26 the die is release 1.0's, cut at 4:1, long side east-west, from
that RTL's cell area at 48% starting utilization (48.1% for the repaired
RTL), and the core lies inside it with a margin of
2.16 um on every side (Implementation flow, section Floorplan). The origin of every coordinate below is the die's
south-west corner.

.. include:: integration_tables.rst
   :start-after: .. table: outline
   :end-before: .. end of table: outline

The nine register files stand in one row on the south core edge, with the
snapshot file at the centre and the grant pins in the channel east of it.

.. include:: integration_tables.rst
   :start-after: .. table: macros
   :end-before: .. end of table: macros

The abstract obstructs every routing layer from M1 to M9 over the block.
The top therefore routes no wire across it and needs its own channels
around it.

Orientation
~~~~~~~~~~~

The block can be placed in R0, MX, MY or R180, which the abstract states as
``SYMMETRY X Y``. The quarter turns (R90, R270 and their flips) are not
allowed:

- M9 runs north-south in the kit, and the supply pins are north-south
  stripes on M9. A quarter turn would lay them east-west, across the M9
  direction and parallel to the Pad layer above, and the top's grid could
  not reach them as drawn.
- The west pins are on M4, which runs east-west, and the north and south pins
  are on M5, which runs north-south. Each pin leaves its edge in its layer's
  direction, which only the four allowed orientations keep.

Whatever the orientation, the top must keep each interface facing its
partner. The fetch engine sits on the side that the fetch pins face (north
in R0), close to the centre of that edge, because the request and completion
pins lie within a few micrometres either side of ``clk``. The packet
transmit engine sits on the side of the grant pins (south in R0), opposite
the channel east of the snapshot file. The doorbell source, the register
master, the reset logic and the test controller sit on the side of the west
pins. The east edge carries no pin. One arrangement that keeps every
interface short is the two instances side by side, the second mirrored
(MY), with the doorbell and register sources between their west edges. A
mirrored instance moves every pin and supply stripe to the width of the die
less its position in the tables.

Pins
----

Positions are pin centres along the edge: x for the north and south edges,
y for the west edge.

.. include:: integration_tables.rst
   :start-after: .. table: pins
   :end-before: .. end of table: pins

The pins were placed by the flow and are fixed for the run that placed them.
A top that needs them elsewhere needs a new run of the block.

Supplies
--------

The block's grid ends in vertical stripes on M9, 15 for each net, which are
its supply pins. The top connects to them with horizontal straps on the Pad
layer through V9, or with M9 straps of its own laid over the pins, and it
must connect every stripe of both nets. The drop below was analysed with an
ideal supply on each of the 15 pins of a net, and a stripe left open
raises it.

.. include:: integration_tables.rst
   :start-after: .. table: supply-pins
   :end-before: .. end of table: supply-pins

The straps and rails inside the block are listed for reference. The top
touches only the M9 stripes.

.. include:: integration_tables.rst
   :start-after: .. table: straps
   :end-before: .. end of table: straps

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail from the top's supply to the cells, and the drops
of the levels add. The block's share is the drop that sign-off measured
inside it with ideal supplies at its pins (run r26, sign-off group ``ir``,
static analysis at 0.70 V with the workload's 37.8 mW). What is left is the
most that the top's grid may drop between its own supply and the block's M9
pins, under each of the two instances.

.. list-table:: Static IR drop per rail, run r26
   :header-rows: 1

   * - rail
     - limit
     - block (worst point)
     - left for the top
   * - VDD
     - 3% (21.0 mV)
     - 1.33% (9.31 mV)
     - 1.67% (11.69 mV)
   * - VSS
     - 3% (21.0 mV)
     - 1.32% (9.24 mV)
     - 1.68% (11.76 mV)

Clocks
------

``clk`` enters at the centre of the north edge on M5, and ``reg_clk`` on the
west edge on M4 (see Pins). Each drives its own tree inside the block, and
the two are asynchronous. The insertion delay is the arrival at the
registers' clock pins from the block's pin, with extracted parasitics.

.. include:: integration_tables.rst
   :start-after: .. table: clocks
   :end-before: .. end of table: clocks

The top balances each block pin as a sink whose own insertion is the mean
in the table, so that the partner registers in the fetch engine, the
transmit engine and the register master see the same edge as the mean of
the block's registers. The registers at the ports lie from
-22.8 to +17.2 ps about the ``clk`` mean at SS and from -15.3 to +12.5 ps at
FF (run r26, ``make report-clock``), and the block has closed its side of
every port with that spread included.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. ``flow/constraints/txsch.sdc`` gives each
input and output delay with the ``-reference_pin`` that ``at_mean_arrival``
of the installed sign-off package returns. Once the tree is built, that is
the clock pin of the register whose arrival is nearest the mean at every
corner. In r26's final SDC these are ``ready_set.pointer_group[18]`` for ``clk``
and ``reg_port.reg_rdata[22]`` for ``reg_clk``. Before the tree it gives the
ideal clock alone. The maximum is the top's share of the period, and the
block closes its paths in the rest. The minimum of 0 ps means that data from
the top may change at the mean edge and no earlier.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1

   * - ports
     - clock
     - top's share, max (ps)
     - min (ps)
     - block's share (ps)
   * - fetch request and completion, north
     - ``clk``
     - 524
     - 0
     - 640
   * - grant, south
     - ``clk``
     - 465
     - 0
     - 699
   * - doorbell, ``rst_n``, ``scan_en``, scan chains 0 to 14, west
     - ``clk``
     - 640
     - 0
     - 524
   * - register port, west
     - ``reg_clk``
     - 5,000
     - 0
     - 5,000
   * - scan chain 15, west
     - ``reg_clk``
     - 640
     - 0
     - 9,360

The block's share also carries the 35 ps setup uncertainty and the 5%
derates. In scan shift every port has 5,000 ps on both clocks at 100 MHz. An
offset between a partner register's clock and the block's mean arrival is
taken from the budget in one direction and added to the other. A partner
clock that arrives early must be covered by its own clock-to-output and
wire, because the minimum is 0 ps.

The budgets are carried by the SDC of each mode, and the Liberty models
carry the block's side of every port as closed against them (see Hand-off
views). Run r26 met every budget at SS, TT and FF in both modes (sign-off
group ``slack``, setup +33.4 ps and hold +6.7 ps worst). A top that times
the block flat may read hold inside it a few picoseconds worse than the
block alone, and the block keeps no more than these 6.7 ps at FF: the top's
flat timing must show it.

Resets
------

Both resets are synchronous and active low, and each is sampled by one
register in its own domain. Each needs its clock running while it is
asserted.
The top delivers ``rst_n`` as a ``clk`` signal within the west budget and
``reg_rst_n`` as a ``reg_clk`` signal within 5 ns. A reset from an
asynchronous source must be synchronized in the top first.

.. list-table:: Resets (Kunene-TXSCH interface, section Resets)
   :header-rows: 1

   * - reset
     - clock
     - minimum length
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles
   * - both
     - both
     - 4 cycles of each clock, both low at one rising edge of ``reg_clk`` at least

The interface sets no order of release. After ``rst_n`` the block clears its
1,024 queue contexts in 128 cycles, and only then raises ``db_ready`` and
``STATUS[0]``. A register request made meanwhile waits and is performed
after the clear. The fetch engine and the packet transmit engine must be
reset with ``rst_n``, or at least return no completion for a request issued
before it, because tags are reused after the reset. ``reg_rst_n`` may also
be asserted alone, and the block then finishes any access that its ``clk``
side had started.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk`` at 100 MHz
(Kunene-TXSCH interface, section Register port). The block carries the
request into the ``clk`` domain through its own synchronizers, and the top
needs no crossing logic of its own. ``reg_wdata[30:29]`` are not read, because no
register has a field there.

.. list-table:: Register port
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
   * - ``reg_addr``
     - in
     - 12
   * - ``reg_wdata``
     - in
     - 32
   * - ``reg_ack``
     - out
     - 1
   * - ``reg_rdata``
     - out
     - 32

Scan
----

The scan flops are stitched into sixteen chains from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``clk`` registers in near-equal
shares, and chain 15 holds the ``reg_clk`` registers. Each chain port has a
``BUFx2`` of its own inside the block. Every stage inverts, so a chain of odd
length inverts the shifted data, and the top's patterns must allow for it.

.. include:: integration_tables.rst
   :start-after: .. table: scan
   :end-before: .. end of table: scan

In shift ``scan_en`` is 1 and both clocks run at 100 MHz (Kunene-TXSCH
interface, section Scan). The top drives the chain ports of each instance
from its test controller, chains 0 to 14 in the ``clk`` domain and chain 15
in the ``reg_clk`` domain. Chain 15 must not be joined to a ``clk`` chain in
the top, since the two clocks are asynchronous in shift too.

``scan_en`` must be held at 0 in functional operation, where the
functional constraints and the Liberty models assume it. Neither sign-off
mode times a change of ``scan_en``, because each holds it constant. The flow
closed its distribution to the scan flops within one ``clk`` period from the
pin (Implementation flow, section Constraints). The top should therefore
change it only between shift and capture, at least one shift period before
the next clock edge.

Hand-off views
--------------

The views are written from the final database by ``make views`` into
``build/views``, and are built, not kept in the repository.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - content
   * - abstract LEF
     - outline, pins, obstructions on M1 to M9 and the M9 supply pins
   * - Liberty, SS
     - a timing model of every port at SS, written from the functional
       constraints with ``scan_en`` held at 0
   * - Liberty, FF
     - the same at FF
   * - SDC, ``func``
     - the block's constraints in the functional mode, with the port budgets
   * - SDC, ``shift``
     - the block's constraints in scan shift
   * - netlist, SPEF, GDS
     - the final results of the run

Each Liberty model is written in a session of its own corner, with the tree
propagated and no source latency, so each arc counts from the block's clock
pin and includes its own insertion. The models describe the functional mode
only, and scan shift is timed with the ``shift`` SDC. The read-back check
reads the LEF and both Liberty files into a wrapper of two instances, as the
top uses them, and times every port's arc against the block's own timing of
that port. An arc passes when it agrees with the block's own timing within
2.0 ps, a quarter of the 8 ps hold uncertainty, read at the 10 fF load of
the port budgets. The check also compares the abstract's pins, their layers
and sides, its obstructions on M1 to M7 and its supply pins on M9 with the
routed database (``make check-views``).

The views of run r26 pass the read-back check (``make views``). In the
functional mode 768 arcs were compared at each corner, 384 on each of the two
instances, and 528 output transitions, with a largest difference of
0.000 ps; in shift 608 arcs at each corner, with a largest difference of
0.000 ps, and 80 arcs of the model that shift does not time. The abstract's
265 pins, their layers and sides, its obstructions and its 15 supply pins on
M9 for each net agree with the routed database. The check reads the block's
timing without the sign-off derates. In the functional mode the derates add
up to 32.6 ps to an arc at SS (19.8 ps at FF). The derated early
clock-to-output lies up to 94.3 ps below the model's at SS (55.2 ps at FF),
on ``db_ready``. The top applies its own derates to the model as it does to
its own cells.

Estimates and open items
------------------------

The register files have a typical view only, which the SS and FF corners
carry with a 10% derate. These figures rest on it and are therefore
estimates:

- the setup and hold slack of every path that touches a register file, at
  every corner, and the Liberty arcs of such paths
- the power in the workload (37.8 mW, run r26) and the IR drop that follows
  from it
- the clock insertion, which includes the register files' clock pin loads

These items are still open.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - ``slack_correlation``, pending in the project's slack report
     - Of the 200 worst endpoints by the global-route estimate, 189 are
       within 30 ps of the extracted slack (run r26, worst -32.8 ps, the
       estimate pessimistic), where all 200 should be. Setup closes at
       sign-off all the same.
   * - stage margins, in the project's stage report
     - 12 of the 1,000 worst sign-off endpoints lose up to 3.7 ps more
       than their stage's setup margin (run r26), though every one meets
       setup at sign-off.
   * - ``floorplan_unit_density``, pending in the project's floorplan check
     - The ready-set region reads 62.4% and the register block 55.8% after
       placement repair (run r26), against 55%. The region is set at 62% as
       a reviewed exception.
   * - abstract obstruction, run r26
     - The abstract obstructs each layer from x = 0 to 349.002 um, the
       core's east edge, and leaves the east margin up to the die's
       351.162 um open.
   * - surviving mutants
     - Mutants 13 and 26 of the general draw survive. By reasoning, not by
       proof, neither can change an output.
   * - ready-set skew
     - The ready set's registers spread 31.9 ps at SS (19.7 ps at FF),
       against the pick loop's 25 ps (run r26, ``make report-clock``). The
       port registers lie within 25 ps of the ``clk`` mean. The block
       closes with it, and the top's balancing is unaffected because the
       port budgets count from the mean.
