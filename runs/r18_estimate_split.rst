Global-route estimate on run r18, route by route
================================================

Run r18 misses the slack correlation target for 12 of the 200 worst
endpoints (188 within 30 ps). The earlier record (``r17h_correlation.rst``)
found global route's estimate 11.8% over extraction on the routed nets and
1.87 times over on the smallest, and guessed at the pin stubs. This third
attempt traces the estimate wire by wire on r18's final database
(``make report-estimate``, scripts of this commit, nothing in the flow or
the design changed) and times the worst endpoints again on altered copies
of the estimate.

What the estimate is made of
----------------------------

The installed global router uses gcells of 0.57 um (15 M3 pitches). The
estimator joins gcell centres by the route and adds, for every pin, a stub
from the pin to the centre of its gcell, priced as M2. The trace gives
330,969 stubs of 0.315 um mean length, 19,794 fF in all::

   By extracted wire capacitance (fF)
                       nets   estimate     stubs     routes  extracted   ratio  routes
   0 to 0.5           55852    17552.8    7583.0     9969.8     9394.7   1.868   1.061
   0.5 to 1            8641     7486.8    1784.0     5702.8     6052.4   1.237   0.942
   4 to 8              4378    28214.2    2854.5    25359.7    25350.2   1.113   1.000
   16 and over         1963    41254.9    1524.4    39730.5    41274.6   1.000   0.963
   all                85084   165717.5   19793.6   145924.0   148281.7   1.118   0.984

The stubs are the whole of the excess. Without them the estimate is 1.6%
under extraction over all nets and within 6% in every size band. The
detailed router joins the pins directly, so the stubs lie along wire that
the route already counts.

By position the picture splits in two. In the ready-set region at the west
end (x up to about 80 um, 64% density) the routes alone are 7.5 to 8.8%
under extraction. East of it they run from 1.5% under to 12% over, mostly
2 to 6% over::

   By the x position of the pins' box centre (um)
                       nets   estimate     stubs     routes  extracted   ratio  routes
   20 to 40            7678    20775.2    1863.5    18911.7    20740.0   1.002   0.912
   60 to 80            9351    13402.4    2235.3    11167.1    12233.2   1.096   0.913
   100 to 120          2073     3993.2     455.5     3537.7     3147.6   1.269   1.124
   160 to 180          3995    11049.0     933.4    10115.6     9715.3   1.137   1.041
   260 to 280          5471     6938.5    1282.2     5656.3     5369.9   1.292   1.053

Dense wiring in the region puts more capacitance on each micron than the
layer values, which are medians over the whole block, allow for. The stubs
then cancel most of that shortfall in the region and add pure excess east
of it.

What the worst endpoints see
----------------------------

``scripts/estimate_variants.tcl`` times the 200 worst endpoints of each set
of parasitics against extraction. The copy of the estimate with the stubs
in gives the estimate's own slacks, to 0.1 ps::

   parasitics             within    worst     mean      WNS
   estimate                  188    -53.3     -4.1     19.9
   routes                    124    +62.8    +22.5     33.2
   scale_0.97                181    +45.8     +4.8     27.5
   scale_1.03                169    -65.4    -12.8      9.1

- Without the stubs only 124 endpoints stay within 30 ps. The ready set's
  pick paths (``ready[*]``, ``pick_qid[*]``, ``pointer_bits[*]``) become up to
  62.8 ps optimistic. On ``ready[715]``'s path each net extracts 10 to 15%
  above the stub-free estimate (32.8 against 36.1 fF on the BUFx6f's
  13-load net, whose wire delay is 43.9 against 56.9 ps).
- Scaling all wire capacitance by 0.97 or 1.03 lowers the count to 181 or
  169. The correlated layer values (``flow/rc.tcl``) are the best
  choice of the three, and the 5% layer RC target leaves little room either way.
- With the stubs, the misses are the eleven pessimistic endpoints east of
  the region, where the stubs put the estimate 12 to 29% over extraction
  on paths of 15 to 20 short nets, and ``ready[715]`` inside it at +34.6 ps.

Conclusion
----------

The estimate carries two errors of opposite sign in different places: pin
stubs that overstate every short net, and a region whose wiring density
the layer values understate. A layer value acts on both at once, and no
setting of the installed router changes the gcell size or the stub. The
miss therefore stands as ``slack_correlation`` in ``signoff/pending`` with
the figures of r18. Spreading the ready-set region to the 55% that the
floorplan check asks for would narrow the region's shortfall but leave the
eleven pessimistic misses east of it. We have not run that layout.

Not done: no flow run with a changed estimate, and the density-to-extraction
relation in the region was read from one run only.
