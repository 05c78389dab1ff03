ECO round on r15's routed database
==================================

Run r15e is run r15's router database (RTL of commit 98e7c61, flow of commit
33fa8ea) taken through the ECO round of commit d5d150d, fill, the final
report and the GDS, in a build folder of its own at 8 threads. Synthesis,
placement, tree and routes are r15's.

The round moved every cell on a failing setup path one threshold flavour
faster, in two rounds, with no new route::

   eco: routed setup WNS -61.5 ps, TNS -5134.7 ps; hold WNS -13.6 ps
   eco: setup round 1, 1640 swaps, setup WNS -1.8 ps, TNS -1.8 ps; hold WNS -13.6 ps
   eco: setup round 2, 7 swaps, setup WNS 9.1 ps, TNS 0.0 ps; hold WNS -13.6 ps

The final report read the new extraction for each corner
(``6_timing_by_corner.rpt``)::

   slow max worst slack 9.14091
   slow min worst slack -11.543502
   fast max worst slack 280.024231
   fast min worst slack -12.430306

Hold is as in r15, since the round does not repair it. ``scripts/scan_shift.sh``
on r15e's ``6_final.v`` shifted through all 16 chains with no wrong bit
(236 s).

Sign-off
--------

``signoff run signoff/txsch.toml --record -j 10`` on r15e's final database,
with the setup row taken out of ``signoff/pending``. Setup passes in both
modes and at every corner (SS +9.1 ps, TT +215 ps, FF +283 ps in ``func``)::

   OPEN  slack        30 of 36 items passed
         hold/func/SS, TT and FF as in r15 (-11.6, -7.7 and -12.4 ps)
   FAIL  routing      4 of 20 items passed
         rules/Corner_Spacing/M3: 10107, Corner_Spacing/M4: 5372, M2: 2037, ...
   FAIL  drc          2 of 8 items passed
         gds/wires: 5 wires, vias or pins of the database are missing from the GDS
         rule/V1.M2.EN.2: 21366, rule/M3.S.6: 2878, rule/M2.S.6: 755, ...
   FAIL  lvs          6 of 7 items passed
         gds/wires: the same 5 M2 wires
   SIGNOFF FAIL txsch (not signed off): 21 passed; failed: routing, drc, lvs;
         open: rtl, slack, electrical

r15 passed routing, DRC and LVS on the same wires. The ECO session wrote its
database after OpenRCX extraction, and extraction rewrites the order of every
wire. A DEF of r15's router database written before and after
``extract_parasitics`` in one session shows it on net ``_000746_``: its 3 nm
M2 stub ``( 224577 64143 0 ) ( 224580 * )`` starts the route before and ends a
long path after. KLayout's DEF reader joins such short end segments (8
warnings in r15e's merge log, none in r15's), which accounts for the 5 wires
missing from the GDS. The routing and DRC markers were not traced one by one;
they are read as the same rewrite. From commit 9cc1178 the ECO session
writes only its list of swaps, and ``flow/eco_apply.tcl`` makes them on the
router's database as read.

The ``electrical`` and ``rtl`` failures are r15's, since the round changes
neither the clock gates, the scan ports nor the netlist's registers. Power in
the workload is 39.2 mW, as in r15.

Swaps on the router's database as read (r15f)
---------------------------------------------

Run r15f applies r15e's 1,646 swaps (the masters that differ between r15's
router database and r15e's) with ``flow/eco_apply.tcl`` to r15's router
database as read, then takes it through the same final stages. Its final
report reads the same slack as r15e's (SS setup +9.1 ps, hold -11.5 ps at SS
and -12.4 ps at FF), and its GDS merge gave no joined-path warning.
``signoff run signoff/txsch.toml --only routing,drc,lvs,slack -j 14``, with
r15e's pending rows in place::

   FAIL  lvs     7 of 8 items passed: nothing fails under the pending row txsch:lvs:gds/wires
   FAIL  drc     3 of 5 items passed: nothing fails under the pending rows txsch:drc:gds/wires and txsch:drc:rule/*
   OPEN  slack   30 of 36 items passed: the six hold items of r15; setup passes
   FAIL  routing 5 of 6 items passed: nothing fails under the pending row txsch:routing:rules/*

So routing, DRC and LVS pass on r15f, and those rows are gone from
``signoff/pending``. The other groups were not run on r15f; they read the
same netlist and extraction as r15e's.
