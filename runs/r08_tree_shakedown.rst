Clock tree and global route on the r07 placement
================================================

Run r08 took the placed database of run r07 (RTL of commit 0f77797) through
the clock-tree stage and into global routing, to try the stages after
placement before the next RTL round. It used the flow of commit cfcc6d2 with
setup repair bounded to the worst endpoint (300 moves) and a hold margin of
20 ps, in a work folder outside the repository. It was stopped in global
routing.

Clock tree
----------

The tree builder puts the 218 clock gates on a tree of their own, builds a
tree below each gate, and pads the register tree with delay buffers to match
(53 delay buffers, 6 in series at the root of the register tree). A separate
session on the same placement read::

   Clock clk
    473.44 source latency regs.access_addr[1]$_DFFE_PP_/CLK ^
   -151.99 target latency ctx_banks.bank[4].ram.read_gate.gate/CLK ^
    356.46 setup skew

Gated registers came out about 100 ps before the free ones, and the clock
pins of the gates 320 ps before the registers that drive their enables.
Three other trees were tried on the same placement and dropped:

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS (ps)
     - hold WNS (ps)
     - result
   * - stock
     - -976
     - -67
     - kept
   * - ``-no_insertion_delay``
     - -873
     - -142
     - macro clocks 530 ps against 240 at the flops
   * - gates taken off ``clk``, tree built, gates hung beside the leaf buffers
     - -734
     - -291
     - gated registers 340 ps late, unbuffered below the gates
   * - as above with a second tree over the gated nets
     - n/a
     - n/a
     - the tree builder stopped (``CTS-0065``)

Hold repair with the 20 ps margin inserted 9,700 buffers in 35 minutes, one
for nearly every scan and data path that fell short of the margin by a
picosecond or so, and left -34 ps on ``c0_tag[3]/SI``. The margin is now
5 ps on top of the SDC's 8 ps of uncertainty.

Global route
------------

With 95,000 cells after the tree, global routing ran 30 rounds of congestion
repair, dropped the non-default rule of the two clock roots (``GRT-0273``) and
was still reporting overflow in a second set of rounds when it was stopped
after an hour. The cause was found on run r09a.

Not reached: detailed routing, the final report, the GDS.
