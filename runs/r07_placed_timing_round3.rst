Placed timing after the third RTL timing round
==============================================

Run r07 is the RTL of commit 0f77797 through ``make place`` at 8 threads, with
the flow of run r06 unchanged. The RTL round moved the restore and the commit
write to C5 and K5 with bookings from registers, kept the searches as prefix
trees, replaced the debt check's adders with a carry-save sum, and fixed the
round-robin pointer (review case V1).

Synthesis gave 81,851 cells and 12,759 um2, against 74,988 cells and 12,201 um2
in r05. The prefix trees and registered bookings cost about 7,000 cells.

``make report-timing`` on ``3_place.odb`` (slow corner, ideal clocks, before
clock-tree repair)::

   worst slack max -687.42
   tns max -923729.50
   worst slack min -7.99
   window.busy[22]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1105.81 1793.23 -687.42 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - placed setup WNS
     - -1,052 ps
     - -687 ps
   * - placed setup TNS
     - -2,860 ns
     - -924 ns
   * - placed hold WNS
     - -9.0 ps
     - -8.0 ps
   * - worst path
     - ``regs.access_addr`` to ``issue.p3_pass``, 27 cells
     - ``commit.charge_class`` to ``window.busy``, 29 cells

The worst path is now the overdraw squash. It starts at the committed slot's
class, selects that class's bucket level, subtracts the length in a ripple of
five majority cells, and the overdraw then marks the queue's younger slots
dead in the window. The shaper's carry-select rewrite did not survive
flattening on this path. The next RTL round must register the overdraw before
it reaches the window, or read the level one stage earlier.

Not run: the clock tree, routing and every later stage. The floorplan check of
this RTL ran in CI on the same commit (starting utilization 44.9%, three unit
regions between 55.9% and 56.4%), both listed in ``signoff/pending``.
