Placed timing of a fifth RTL round, not taken
=============================================

Run r11 placed a further RTL round in a work folder outside the repository,
with the flow of run r10a (ready-set region at 60%, partial channel
blockages, lifted legalization). The round changed the window's slot search
and counts, a per-class allowance in the P2 debt check, the shaper's charged
level, and the ready set's pick with 256 bank-summary flops. Every bench run
passed on it, and unit synthesis gained 80 to 200 ps on most of its paths,
for about 8,600 more cells.

Placed setup (slow corner, ideal clocks):

.. list-table::
   :header-rows: 1

   * - endpoint group
     - r09a (commit 98e7c61)
     - r11
   * - ``issue.p3_park``, ``p3_pass``, ``p3_issued``
     - -204 to -183
     - -610 to -518
   * - ``ready_set.class_mask``
     - -74
     - -126
   * - ``ready_set.ready`` or ``bank_ready``
     - -46
     - -81
   * - failing endpoints
     - 1,516
     - 1,643

The P2 checks came out 400 ps worse after placement, where the class select
now also drives the allowance multiplexer, and nothing else gained. The round
was not committed. Its sources are not kept in the repository.
