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
   * - ``port_cts_1``
     - partition
     - clock tree
     - +29.5 (flow)
     - 0
     - +10.0 (flow)
     - 
     - 
     - 55.3%
   * - ``port_route_1``
     - partition
     - GDS and views
     - +28.6
     - 0
     - +10.0
     - 0
     - 3
     - 55.8%
   * - ``port_gap_trial``
     - partition, trial floorplan
     - fill
     - +26.5 (router)
     - 0
     - +8.7 (router)
     - 0
     - 0
     - 55.8%
   * - ``port_route_2``
     - partition
     - GDS and views
     - +46.8
     - 0
     - +7.6
     - 0
     - 3
     - 56.3%
   * - ``top_route_1``
     - top
     - global route
     - +5.4 (flow)
     - 0
     - +7.2 (flow)
     - 4 tracks on 2 edges
     - 
     - 17.9% of the band
   * - ``top_route_2``
     - top
     - GDS
     - +8.8
     - 0
     - +5.1
     - 47 edges into the reserve
     - 0
     - 18.3% of the band
   * - ``top_route_3``
     - top
     - GDS
     - -20.9
     - -81.7
     - +6.6
     - 0
     - 0
     - 17.2% of the band
   * - ``top_route_4``
     - top
     - GDS
     - +18.1
     - 0
     - -8.5
     - 0
     - 0
     - 16.5% of the band
   * - ``port_signoff_1``
     - partition
     - whole sign-off
     - +45.4
     - 0
     - +13.1
     - 0
     - 0
     - 57.0%
   * - ``flat_1``
     - both, flat
     - flat timing with parasitics
     - +35.8
     - 0
     - +6.3
     - 
     - 
     - 
   * - ``top_signoff_1``
     - top
     - whole sign-off
     - +35.6
     - 0
     - +10.3
     - 0
     - 0
     - 
   * - ``port_signoff_2``
     - partition
     - whole sign-off, PASS
     - +30.4
     - 0
     - +8.5
     - 0
     - 0
     - 56.6%
   * - ``top_signoff_2``
     - top
     - whole sign-off
     - +68.8
     - 0
     - +8.4
     - 0
     - 0
     - 74.8% of the band
   * - ``eco_1``
     - partition, ECO
     - ECO, ``--only`` sign-off checks
     - +30.2
     - 0
     - +8.0
     - 0
     - 0
     - 56.9%
   * - ``release_1``
     - all four, flat
     - ``make signoff`` from a clean checkout
     - +30.4 / +68.8, flat +30.1
     - 0
     - +8.5 / +8.4, flat +2.6
     - 0
     - 0
     - 56.6%, ECO 56.9%
   * - ``port_signoff_3``
     - partition, read-ahead
     - whole sign-off, PASS
     - +46.3
     - 0
     - +8.9
     - 0
     - 0
     - 56.6%
   * - ``top_route_5``
     - top
     - global route, register file in its region
     - +20.9 (router)
     - 0
     - +7.4 (router)
     - 0
     - 
     - 74.8% of the band
   * - ``top_signoff_3``
     - top
     - whole sign-off
     - +32.1
     - 0
     - +8.9
     - 0
     - 0
     - 74.8% of the band
   * - ``port_signoff_4``
     - partition, expiry in every position
     - whole sign-off
     - +45.0
     - 0
     - +8.6
     - 0
     - 0
     - 57.3%
   * - ``release_2``
     - all four, flat
     - ``make signoff`` from a clean checkout, SIGNOFF PASS at all four
     - +45.0 / +28.2, flat +39.2
     - 0
     - +8.6 / +9.2, flat +6.4
     - 0
     - 0
     - 57.3%, ECO 57.6%
   * - ``window_proof_1``
     - partition, ``grant_window``
     - slot order and mutant 103 proved by k-induction
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``spares_1``
     - both, late ECO
     - spare groups in the base, both levels routed, late ECO again; partition SIGNOFF PASS, top all but the record
     - +53.1 / +0.5
     - 0
     - +4.1 / +9.9
     - 0
     - 0
     - 55.0% placed, 54.6% without spares
   * - ``metal_1``
     - partition, metal-only change
     - two spares of group g21 connected, 5 nets rerouted; SIGNOFF PASS
     - +35.9
     - 0
     - +4.2
     - 0
     - 0
     - 57.7% routed
   * - ``release_3``
     - all six, flat
     - ``make signoff`` from a clean checkout with ``--release``, SIGNOFF PASS at all six (the top after its record was fixed)
     - +53.1 / +0.5, flat +17.8
     - 0
     - +4.1 / +9.9, flat +9.9
     - 0
     - 0
     - 57.4%, late ECO and metal-only 57.7%
   * - ``hold_count_1``
     - both
     - hold buffers counted on the ``release_3`` layouts: top 4,176, over the count's limit of 1,000, partition 1,635
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``port_gates_1``
     - partition
     - routed with the memory clock gates and the flow's hold margins taken out; slack, electrical, clocks and power pass, 15.68 mW
     - +38.4
     - 0
     - +2.2
     - 0
     - 0
     - 
   * - ``top_hold_1``
     - top, from ``release_3``'s placement
     - routed and filled; sign-off slack, electrical, clocks, placement and routing pass; 236 hold cells, 20,173 own cells
     - +31.8
     - 0
     - +1.9
     - 0
     - 0
     - 74.6% of the band
   * - ``record_4``
     - all six
     - the gated partition with its chains stitched by clock leaf, the top, the late ECO and the metal-only change on it; the partitions judged whole (SIGNOFF PASS at all three) and the tops by their figures' checks, with ``--record``
     - +40.3 / +58.4
     - 0
     - +1.9 / +1.4
     - 0
     - 0
     - 56.3%, top band 74.7%
   * - ``release_4``
     - all six, flat
     - ``make signoff`` from a clean checkout with ``--release``, SIGNOFF PASS at all six; one planted-fault target failed on a stale test and passed after ``28b82e3``
     - +40.3 / +58.4, flat +39.1
     - 0
     - +1.9 / +1.4, flat +3.2
     - 0
     - 0
     - 56.3%, late ECO and metal-only 56.6%
   * - ``grade_checks_1``
     - 1.25 GHz grade, flat
     - own checks of the grade (``make grade-checks GRADE=1250``): all pass but the abstract against the 1.0625 GHz partition (341 pins moved), the ``dbru`` bench run at 800 ps and the channel check's planted cases
     - flat +21.5
     - 0
     - flat +2.8
     - 
     - 
     - 55.2% placed
   * - ``grade_port_1``
     - 1.25 GHz partition
     - three builds at 800 ps: the other grade's flow (``alloc_state`` -44.1 ps at placement, every other unit within 5%), setup repair before the tree (every unit within 5%), pins taken from the other grade (abstract equal); sign-off OPEN on the ``dbru`` bench run only, 16.49 mW
     - +28.6
     - 0
     - +1.6
     - 0
     - 0
     - 55.1% placed, 56.6% routed
   * - ``grade_top_1``
     - 1.25 GHz top, flat
     - three builds at 800 ps: ``frame_ready`` into the frame output clock gates at +13.4 ps, then LVT gates and a 16 ps routed setup margin; sign-off OPEN on the partition's ``dbru`` run only, every goal met, 140.26 mW; own checks all pass but the ``dbru`` run with assertions
     - +16.4, flat +8.6
     - 0
     - +3.3, flat +2.3
     - 0
     - 0
     - 74.7% of the band
   * - ``handoff_1250_1``
     - 1.25 GHz grade, flat
     - ``make handoff HANDOFF_AS_BUILT=1`` with the grade's views, both of its sign-off reports OPEN on the same files
     - flat +8.6
     - 0
     - flat +2.3
     - 
     - 
     - 
   * - ``release_5``
     - all eight, flat
     - ``make signoff`` from a clean checkout of ``3587db0`` with ``--record``, 321 minutes: SIGNOFF PASS at the six 1.0625 GHz configurations, OPEN at both 1.25 GHz ones on the ``dbru`` run only; every own check passes but the ``dbru`` run with assertions at 800 ps; all routed DEFs equal ``release_4``'s and the development build's
     - +40.3 / +58.4, flat +39.1; 1.25 GHz +28.6 / +16.4, flat +8.6
     - 0
     - +1.9 / +1.4, flat +3.2; 1.25 GHz +1.6 / +3.3, flat +2.3
     - 0
     - 0
     - 1.25 GHz 55.1% placed
   * - ``dbru_place_1``
     - bench, 1.25 GHz sources
     - the ``dbru`` run's repeat cases placed in core cycles from the run's period: passes at 800, 850, 900 and 941 ps with the RTL's assertions and at every 10 ps from 800 to 940 ps; distances 8 12 4 13 - -9 -14 - at every period, against 8 6 -3 -6 - -22 -27 - of the old placement at 800 ps
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_5b``
     - all eight, flat
     - release 5.0: ``make signoff`` from a clean checkout of ``aaa0234`` with ``--release``, 165 minutes in two phases (build chains side by side, then 15 steps three at a time at 5 threads): SIGNOFF PASS at all eight configurations, every own check of both grades passing, exit 0; all routed DEFs and sign-off figures equal ``release_5``'s, with the 1.25 GHz grade's coverage and mutants now measured
     - +40.3 / +58.4, flat +39.1; 1.25 GHz +28.6 / +16.4, flat +8.6
     - 0
     - +1.9 / +1.4, flat +3.2; 1.25 GHz +1.6 / +3.3, flat +2.3
     - 0
     - 0
     - 1.25 GHz 55.1% placed
   * - ``handoff_5``
     - all eight, flat
     - ``make handoff`` in ``release_5b``'s build: 211 files, every verdict PASS, both of the 1.25 GHz grade's included, flat timing of all four hand-off sets passing
     - flat +39.1; 1.25 GHz flat +8.6
     - 0
     - flat +3.2; 1.25 GHz flat +2.3
     - 
     - 
     - 
   * - ``mends_1``
     - both grades, development build
     - the three partition mends and the pre-tree constraints laid out again: the scan walk taught inverter pairs and the late ECO's taps buffered and its cells padded; sign-off's slack check on both grades' partitions and tops
     - +24.3 / +48.1; 1.25 GHz +21.0 / +22.1
     - 0
     - +2.3 / +4.5; 1.25 GHz +2.7 / +2.1
     - 0
     - 0
     - 55.5% placed; 1.25 GHz 55.8%
   * - ``release_6``
     - all eight, flat
     - ``make signoff`` from a clean checkout of ``6baf9dd`` with ``--record``, 215 minutes, exit 2: SIGNOFF PASS at seven configurations, FAIL at ``burst_correlator_1250`` on its placed cells (21,151, at most 21,121); every own check passes but the 1.25 GHz floorplan check's chain walk, mended in ``3a60e65``; routed DEFs equal ``mends_1``'s
     - +24.3 / +48.1, flat +25.0; 1.25 GHz +21.0 / +22.1, flat +20.5
     - 0
     - +2.3 / +4.5, flat +2.3; 1.25 GHz +2.7 / +2.1, flat +2.7
     - 0
     - 0
     - 55.3% placed; 1.25 GHz 55.5%
   * - ``grade_top_2``
     - 1.25 GHz top, development build
     - the global route stage's paths read (the state word capture across the band) and its repair narrowed to the cells of failing paths, without pin swaps; laid out again from the tree stage; sign-off's timing groups
     - +17.2
     - 0
     - +3.5
     - 0
     - 0
     - 20,152 own cells
   * - ``release_7``
     - all eight, flat
     - ``make signoff`` from a clean checkout of ``b484710`` with ``--record``, 264 minutes, exit 0: SIGNOFF PASS at all eight configurations, every own check passing; routed DEFs equal ``grade_top_2``'s and, but for the 1.25 GHz top, ``release_6``'s
     - +24.3 / +48.1, flat +25.0; 1.25 GHz +21.0 / +17.2, flat +16.7
     - 0
     - +2.3 / +4.5, flat +2.3; 1.25 GHz +2.7 / +3.5, flat +2.7
     - 0
     - 0
     - 55.3% placed; 1.25 GHz 55.5%
   * - ``release_8``
     - all eight, flat
     - release 7.0: ``make signoff`` from a clean checkout of ``18ec122`` with ``--record``, four steps at a time at 4 threads, 243 minutes, exit 0: SIGNOFF PASS at all eight configurations, every own check passing; the two-port state banks of ``state_banks_1``, 166.41 mW and at 1.25 GHz 174.82 mW; routed DEFs not compared, the ``release_7`` build being gone
     - +50.5 / +42.0, flat +32.7; 1.25 GHz +35.6 / +18.9, flat +17.5
     - 0
     - +2.6 / +3.6, flat +2.6; 1.25 GHz +3.6 / +3.6, flat +3.6
     - 0
     - 0
     - 52.1% placed; 1.25 GHz 52.6%
