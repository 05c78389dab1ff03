Floorplan bring-up failures
===========================

Three failures on the way from the first netlist to global placement, each
fixed in the floorplan scripts.

Macro placer on placed macros
-----------------------------

::

   [ERROR MPL-0006] Found macro that does not fit in the core.

``flow/floorplan.tcl`` places all nine register files flush with the south
core edge, but the flow's macro placement step still ran the macro placer,
which adds its own 10 um halo and finds no room. The Makefile now copies the
floorplan database past that step, since no macro is left for it.

Rows lost to instance halos
---------------------------

::

   [INFO ODB-0303] The initial 360 rows (2588040 sites) were cut with 9 shapes for a total of 95 rows (682955 sites).
   [INFO GPL-0019] Utilization:                   221.943 %
   [ERROR GPL-0301] Utilization 221.943 % exceeds 100%.

The floorplan script gave each macro an instance halo with ``dbBox_create``
in absolute coordinates, where the database expects the halo's widths. Every
halo then covered most of the core, and cutting the rows left 95 of 360. The
halo is now made only by the row cut of the tap cell step (2 um each side).

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - rows after the cut
     - 95 (682,955 sites)
     - 1,528 (2,319,532 sites)
   * - global placement utilization
     - 221.9%, stopped
     - 51.2% (ready-set region 55.6%)

Flop moved to SLVT before the scan swap
---------------------------------------

::

   [ERROR FLW-0912] 1 flops have no scan twin: {ctx_banks.doorbell_age\[1\]$_SDFF_PN0_ (DFFHQNx2_ASAP7_75t_SL)}

The floorplan step's timing repair swapped one flop to SLVT, which the scan
map did not cover. SLVT flops now map to the scan twin of the primary Vt.
