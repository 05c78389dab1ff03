Rebuild from a clean checkout
=============================

Run r18 is the whole flow from a fresh clone of commit 1d9aa42 with an empty
build folder: ``make final NUM_CORES=12``, then, with the clone moved on to
commit 9aa7c9e, ``make signoff NUM_CORES=12``. The commits between them
change reports, documents and the testbench, and no stage input, so the
stage hashes held and ``make signoff`` went straight to the sign-off run,
the project's reports and the scan shift. Nothing was run by hand between
the stages. The frozen RTL (commit 98e7c61) and the flow are r17h's, and the
testbench is the one with the directed debt and round-robin cases.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 88,338 cells, 12,073 flops, 13,505 um2, as r17
     - 5 min
   * - floorplan to placement
     - core 340.25 x 85.05 um
     - 12 min
   * - clock tree and repair
     - setup +18.5 ps, hold +7.8 ps
     - 20 min
   * - global route and repair
     - setup +19.9 ps, no overflow, 972,296 um
     - 12 min
   * - detailed route
     - 0 violations after 22 iterations, 804,515 um
     - 1 h 38 min, 33.3 GB peak by the router's count
   * - ECO round
     - 3 setup swaps, 1 hold swap, 1 hold buffer routed clean
     - 30 min
   * - fill, final report, GDS
     -
     - 6 min

Synthesis gave the same cell count and area as r17, but the netlist's
internal net numbers differ in places, so placement and routing are not
copies of r17's. Global route laid 286 um more wire. Detailed routing ended
with setup at -4.2 ps, where r17's ended at +0.3 ps, and the ECO round's
setup swaps took it back::

   eco: routed setup WNS -4.2 ps, TNS -4.2 ps; hold WNS -1.7 ps
   eco: setup round 1, 3 swaps, setup WNS 1.3 ps, TNS 0.0 ps; hold WNS -1.7 ps
   eco: hold round 1, 1 swaps, setup WNS 1.3 ps, TNS 0.0 ps; hold WNS 0.7 ps
   eco hold: routed setup WNS 1.32 ps, hold WNS -0.76 ps
   eco hold: 1 failing endpoints: {ready_set.class_mask[167]$_SDFF_PN0_/SI}
   eco hold: no access point on regs.class_regs\[31\].burst\[12\]$_DFF_P_/SE, routing net23488 again too
   eco hold: 1 buffers routed with no violation

The hold buffer went to the same scan input as in r17h, and the router's
first start stopped on the same scan-enable pin, which the round handled as
it did there. The final report (``6_timing_by_corner.rpt``)::

   slow max worst slack 1.315392
   slow min worst slack 6.951078
   fast max worst slack 249.15947
   fast min worst slack 0.683842

``make final`` took 3 h 5 min and ``make signoff`` 25 min.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/txsch.toml -j 12``, which compares
the main figures with r17h's record::

   SIGNOFF PASS txsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r17h
     - r18
   * - setup at SS, ``func`` (ps)
     - +0.3
     - +1.3
   * - hold at FF (ps)
     - +0.4
     - +0.7
   * - hold at SS (ps)
     - +7.4
     - +7.0
   * - power in the workload (mW)
     - 39.6
     - 39.6
   * - static IR drop
     - 1.38%
     - 1.38%
   * - wire (um)
     - 804,536
     - 804,518
   * - mutants caught
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - ``clk`` insertion at SS, skew (ps)
     - 315.6, 80.8
     - 315.5, 80.8

Then ``signoff run signoff/txsch.toml --record`` on the same database wrote
r18's figures to ``runs/signoff.csv``.

The project's reports from the same ``make signoff``::

   correlate rc: PASS, 10738 nets, 0 layer values outside 5% (C) or 10% (R)
   correlate slack: PENDING, 188 of 200 within 30 ps, difference worst -53.3,
      mean -4.1, mean magnitude 14.8 ps, WNS 19.9 estimated, 1.3 extracted
   stage slack place: loss to sign-off largest 227.0 ps, 95% 88.1 ps, mean 52.5 ps
   stage slack cts: loss to sign-off largest 73.6 ps, 95% 57.4 ps, mean 31.2 ps
   stage slack global_route: loss to sign-off largest 34.6 ps, 95% 22.1 ps, mean 8.7 ps
   stage margins: PASS, no endpoint of the 1000 worst loses more than its stage margin
   cell share: SLVT 10027 of 87115 cells, 11.5% (limit 32%)
   cell share: utilization 54.7%, 12319 um2 of cells in 22529 um2
   SCAN SHIFT PASS: 16 chains of 6_final.v (135 s)

The stage margins were drawn from r17h, and r18 is the first run held to
them that did not set them. Every endpoint stays inside its margin, the
largest losses by 3 ps (a clock-gate enable at placement), 6 ps after the
tree and 5 ps after global route. The slack correlation misses as in r17h,
on 12 of r17h's 13 endpoints in the shaper, commit and issue units and
``ready_set.ready[715]``, and stays pending.

``make views NUM_CORES=12`` wrote the hand-off views to ``build/views``, and
``runs/layout.png`` is r18's final database.
