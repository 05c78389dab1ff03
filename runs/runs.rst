Runs
====

Every run is of the full RTL at ``WINDOW_DEPTH`` 48, through the flow in
``flow/``. Slack is at the slow corner with ideal clocks, OCV and
uncertainty, on placement parasitics. No timing repair has run at these
stages. Hold is at the fast corner. Area is the cell area with macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,576
     - ``r01_first_synthesis.rst``
   * - r02a
     - macro placement, stopped (MPL-0006)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r02_floorplan_bringup.rst``
   * - r02b
     - global placement, stopped (GPL-0301)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r02_floorplan_bringup.rst``
   * - r03
     - global placement, checks
     - -1,616
     - -12,491
     - -7.5
     - n/a
     - n/a
     - 20,642
     - ``r03_ci_checks.rst``
   * - r04
     - detailed placement
     - -1,569
     - -12,435
     - -9.2
     - n/a
     - n/a
     - 20,756
     - ``r04_placed_timing.rst``

Overflow and DRC wait for global and detailed routing, which have not run.
Every figure rests on the register files' typical-only view and is an
estimate.
