Runs
====

Each row is one run that decided something. Slack is at SS with the functional constraints (ideal clocks before the clock tree), in ps. Hold is the worst hold slack of the same run. Area is cells, taps and macros over the core, or for the top the band's utilization. A record of each run is beside this table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 9 8 8 9 8 12

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``synth_1``
     - partition
     - synthesis, depths 2 to 8
     - +5 (estimate)
     - 
     - 
     - 
     - 
     - 16,356 cells at depth 4
   * - ``port_place_1``
     - partition
     - detailed placement, depth 4
     - +46.6
     - 0
     - -6.5
     - 
     - 
     - 52.1%
   * - ``top_place_1``
     - top
     - detailed placement
     - +7.2
     - 0
     - 
     - 
     - 
     - 13.9% of the band
   * - ``port_place_2``
     - partition
     - detailed placement, depth 8
     - +53.6
     - 0
     - -7.1
     - 
     - 
     - 53.6%
   * - ``top_place_2``
     - top
     - detailed placement
     - +94.5
     - 0
     - -6.8
     - 
     - 
     - 14.7% of the band
