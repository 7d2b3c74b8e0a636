Runs
====

Each run names the commit whose RTL and flow it used. Timing is at SS with 5% OCV and the specification's
uncertainty. Hold is at FF. Placement runs use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - standard-cell area
   * - p2
     - b87ade6
     - detailed placement
     - -59 ps
     - -262 ps
     - met
     - 0
     - not run
     - 6,045 um2
   * - p3
     - 2b38a7b
     - detailed placement
     - +26 ps
     - 0
     - +17.8 ps
     - not run
     - not run
     - 6,085 um2
