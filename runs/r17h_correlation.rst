Slack correlation and stage margins on run r17h
===============================================

Run r17h passes the full sign-off with the layer RC of ``flow/rc.tcl``,
which is within 3% of OpenRCX extraction on every layer by the median
(``make report-rc``). The slack of the 200 worst endpoints before detailed
routing still misses the requirements' 30 ps for 13 of them. We read the
paths and the nets of r17h's final database to find the cause, and wrote
down the setup margin of each stage. Nothing in the flow or the design was
changed, so the database is r17h's.

Slack correlation
-----------------

``make report-slack`` times the routed netlist twice in one session, first
on global-route parasitics (the estimate that the flow repairs against after
global route) and then on the extraction. It now also splits
each endpoint's difference into the launch, the data path and the required
time, and compares the wire capacitance of every routed signal net::

   correlate slack: PENDING, 187 of 200 within 30 ps, difference worst -54.7,
   mean -4.2, mean magnitude 14.4 ps, WNS 19.9 estimated, 0.3 extracted

   endpoint                                   estimated extracted difference launch   data required
   shaper.selected_headroom[25]$_SDFF_PN0_/D       38.1      92.7      -54.6  +12.7  +60.3    +18.4
   shaper.selected_headroom[12]$_SDFF_PN0_/D       36.9      78.4      -41.5  +12.7  +47.9    +19.1
   commit.commit_reserve_qid[1]$_DFF_P_/D          24.7      65.0      -40.3  +12.0  +46.1    +17.8
   ready_set.ready[715]$_SDFF_PN0_/D               39.2       0.7      +38.5   -0.6  -32.2     +5.7

   extracted (fF)       nets  estimate (fF) extracted (fF)    ratio
   0.0 to 0.5          55863        17564.1         9398.5    1.869
   0.5 to 1.0           8628         7473.2         6047.2    1.236
   1.0 to 2.0           5842         9375.1         8294.7    1.130
   2.0 to 4.0           4387        13904.0        12528.5    1.110
   4.0 to 8.0           4380        28227.7        25368.6    1.113
   8.0 to 16.0          4022        47921.5        45379.1    1.056
   16.0 and over        1962        41252.0        41269.7    1.000
   all                 85084       165717.5       148286.4    1.118

The clock parts largely cancel: the estimate puts the tree 7 to 20 ps later
at both ends of most paths. The misses are in the data paths.

- Twelve of the thirteen are pessimistic, in the shaper, commit and issue
  units east of the ready set. Their paths are 15 to 20 stages of small
  gates, and the estimate puts 10 to 20% more load than extraction on most
  of the small nets in them (for example 13.3 against 11.3 fF and 2.8
  against 2.4 fF on ``selected_headroom[25]``'s path). Over all nets the
  estimate is 11.8% high, and 1.87 times the extraction on the 55,863 nets
  under 0.5 fF. The estimate joins gcell centres and adds a stub from each
  pin to its gcell. We did not trace single nets, but an excess that grows
  as the nets get shorter fits that model. The layer values cannot correct
  it, since the nets over 20 um, which carry most of the wire, are right
  within 3%.
- The one optimistic miss is ``ready_set.ready[715]``, the sign-off WNS
  endpoint. Its path ends in the pick's fan-out to the ready bits, where a
  BUFx6f drives 13 loads in the 64% region. The estimate gives that net
  45.0 ps of wire delay and 159 ps of slew at the far pin, and extraction
  61.5 ps and 202 ps.

The layer RC was the lever for the first two attempts: the kit's values
(run r15) left 115 of 200 within 30 ps, and the correlated values (r17) 187.
What is left comes from the estimate's geometry on short nets and from
coupling along the region's long nets, neither of which a layer value
follows. The miss stands in ``signoff/pending`` as ``slack_correlation``.

Stage margins
-------------

``make report-stages`` gives each of the 1,000 worst sign-off endpoints'
setup slack loss from each stage::

   stage          endpoints  missing  largest      95%     mean  smallest
   place               1000        0    227.8     88.0     52.0     -58.1
   cts                 1000        0     77.2     57.1     30.8     -35.3
   global_route        1000        0     38.4     22.2      8.5     -40.3

The fifteen clock-gate enables among them lose most at placement (up to
227.8 ps), because the clocks are ideal there and the gates are clocked well
ahead of their registers once the tree is built. Register and macro inputs
lose at most 100.4 ps. The margins, the largest losses rounded up to 5 ps,
are written in the Kunene-TXSCH design plan, section Stage margins:
placement 105 ps (230 ps for clock-gate enables), clock tree 80 ps and
global route 40 ps. ``scripts/stage_slack.py`` now fails when an endpoint loses more than its stage margin::

   stage margins: PASS, no endpoint of the 1000 worst loses more than its stage margin

With a global-route margin of 30 ps given in its place, the same reports
fail, as they should::

   ready_set.ready[715]$_SDFF_PN0_/D loses 38.4 ps from stage global_route, margin 30 ps
   ready_set.ready[358]$_SDFF_PN0_/D loses 30.7 ps from stage global_route, margin 30 ps
   stage margins: FAIL, 2 endpoints over their stage margin

The margins come from this run itself, so r17h passes them by construction.
They are meant for the runs that follow. The flow still repairs to 20 ps
after the tree and after global route, below these margins, and the ECO
round's setup swaps are what close an endpoint that loses more.
