Runs
====

Each run that decided something has a record beside this table. Timing is at
SS with ideal clocks and placement parasitics, 5% OCV and 27 ps setup
uncertainty. Hold is judged from the clock tree on, and no run has reached
detailed routing, so there is no DRC count yet. Overflow is that of the global
route estimate on the placed design.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - place-1
     - bb33aa4
     - detailed placement
     - -43.1
     - -531
     - not run
     - 0
     - not run
     - 109,807
     - 54.0%
     - place-1.rst
   * - place-1b
     - 5363a5c
     - detailed placement
     - -497.0
     - -3,352
     - not run
     - 0
     - not run
     - 110,866
     - 54.3%
     - place-1b.rst
   * - place-2
     - f309ce6
     - detailed placement
     - 23.5 (worst slack)
     - 0
     - not run
     - 0
     - not run
     - 112,836
     - 54.8% (54.3% at the floorplan)
     - place-2.rst
   * - cts-1
     - f309ce6
     - clock tree and repair
     - -77.8
     - -98.6
     - -79.5 SS, -60.9 FF
     - not run
     - not run
     - 112,836 and 21,000 hold buffers
     - not measured
     - cts-1.rst
