First pass through the clock tree and routing
=============================================

Run r10 is the RTL of commit 98e7c61 with the flow of commit 84c4e02 (ready
set packed at 60%, no rows in the macro channels, legalization that lifts
repair buffers out of the macro row, setup repair on the worst 5% of
endpoints, hold margin 5 ps), through ``make`` at 8 threads. Global and
detailed routing were started by hand with the flow of the later commit that
keeps global routing's overflow, because the run's own global route had
already begun.

Two attempts before it failed in detailed placement: r10a with hard
blockages in the channels (``DPL-0036`` on 70 repair buffers deep in the
channels), and r10b with partial blockages, where the end and tap cells in
the channels then failed the row check (``DPL-0033``).

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 86,519 (13,367 um2)
   * - starting utilization
     - 48.0%
   * - placed setup WNS (ideal clocks)
     - -314 ps (``issue.p3_issued``), 3,175 failing endpoints
   * - after the tree and its repair
     - WNS -120 ps, TNS -5.7 ns, hold -43 ps
   * - hold buffers
     - 1,910
   * - cells after the tree
     - 85,210, SLVT 13.2%, 54.9% of the free rows
   * - ``clk`` insertion, SS
     - 424 ps mean, 380 to 451 ps, skew 72 ps
   * - ``clk`` insertion, FF
     - 248 ps mean, 220 to 265 ps, skew 46 ps

Placed worst groups (``make report-endpoints``)::

       13    -313.8 issue.p3_issued[*]/D
        1    -313.1 issue.p3_park/D
        1    -303.0 issue.p3_pass/D
      992    -212.2 ready_set.class_mask[*]/D
       13    -195.5 regs.cdc_rdata[*]/D
      972    -188.2 ready_set.parked[*]/D
     1024    -184.9 ready_set.ready[*]/D

The same netlist placed at -204 ps worst in run r09a, where the macro rows
still had their channels. The worst hold endpoint after repair is the scan
input of ``doorbell.db_ready``, which the repair did not improve.

A separate global route of the placed database (no tree, the flow's layer
adjustments of the time) ended with an overflow of 15,141 (M4 8,911, M6
3,719, M2 2,482), again over ctx1, ctx2, ctx3 and the snapshot macro, with
the channels free of cells. The congestion report names the nets: over
ctx2, for example, 797 nets overflow, among them the read data of ctx0 and
ctx1 (``ctx_banks.bank[0].ram.read_data[0]``, ``bank[1].ram.read_data[23]``
and so on). The 512 read-data nets leave the macros at pin height on M4 and
run east-west to the bank multiplexer over the neighbouring macros, where
only M6 is free. Cells out of the channels do not change that. Turning the
register files so that their pin edge faces north into the logic, or placing
the read multiplexer by pairs beside the channels, are the next things to
try.

Global route
------------

The flow's own global route of the tree database (commit 0a13cfb settings:
M2 at 0.4 and M4 to M7 at 0.1, clock non-default rules taken off, five
congestion rounds, overflow kept) ended with an overflow of 3,813 (M4 1,872,
M6 1,567, M2 374), over the same macros. Without the rules taken off, the
router dropped them one clock net at a time and restarted its rounds after
each (``GRT-0273``), and it had not finished after 25 minutes.

A trial that spread the five macro groups over the whole core width (run
r13a, gaps of about 50 um, same netlist, no tree) placed with 45 failing
endpoints (worst ``issue.p3_issued`` at -301 ps) and an overflow of 8,133,
so it was not taken.
