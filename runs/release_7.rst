release_7: make signoff with --record, every configuration passing
==================================================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran from a clean checkout of commit ``b484710``, with an empty build folder, on the machine of 15 cores and 47 GB. It started at 00:41:52 and ended after 264 minutes with exit status 0 and ``SIGNOFF STEPS PASS: 15 steps``. The run wrote its figures to ``runs/signoff.csv``, which the next commit carries. The design is that of ``release_6`` with the 1.25 GHz top's global route repair narrowed (run ``grade_top_2``).

How it ran
----------

* Builds, 6 minutes (00:41:52 to 00:47:24): two chains side by side, every layout stage at 8 threads.
* Steps, three at a time at 5 threads each, as in ``release_6``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - step
     - start
     - minutes
     - result
   * - ``run-port_correlator``
     - 00:47:24
     - 33
     - exit 0: SIGNOFF PASS port_correlator: 28 passed
   * - ``run-port_correlator_1250``
     - 00:47:24
     - 35
     - exit 0: SIGNOFF PASS port_correlator_1250: 28 passed
   * - ``run-port_correlator_eco``
     - 00:47:24
     - 33
     - exit 0: SIGNOFF PASS port_correlator_eco: 29 passed
   * - ``run-port_correlator_metal``
     - 01:20:09
     - 36
     - exit 0: SIGNOFF PASS port_correlator_metal: 29 passed
   * - ``run-burst_correlator``
     - 01:20:17
     - 103
     - exit 0: SIGNOFF PASS burst_correlator: 29 passed
   * - ``run-burst_correlator_eco``
     - 01:22:24
     - 105
     - exit 0: SIGNOFF PASS burst_correlator_eco: 30 passed
   * - ``run-burst_correlator_metal``
     - 01:55:49
     - 115
     - exit 0: SIGNOFF PASS burst_correlator_metal: 30 passed
   * - ``run-burst_correlator_1250``
     - 03:03:28
     - 113
     - exit 0: SIGNOFF PASS burst_correlator_1250: 29 passed
   * - ``own-check-flat``
     - 03:07:52
     - 2
     - exit 0: every mode and corner passes; func setup +25.0 ps at SS, hold +2.3 ps at FF
   * - ``own-check-flat-eco``
     - 03:09:39
     - 1
     - exit 0: every mode and corner passes; func setup +24.9 ps at SS, hold +2.4 ps at FF
   * - ``own-sim-checks``
     - 03:11:05
     - 6
     - exit 0: OWN CHECKS PASS: 6 targets
   * - ``own-layout-checks``
     - 03:17:21
     - 3
     - exit 0: OWN CHECKS PASS: 13 targets
   * - ``own-change-checks``
     - 03:20:23
     - 13
     - exit 0: OWN CHECKS PASS: 6 targets
   * - ``own-check-flat-metal``
     - 03:50:25
     - 2
     - exit 0: every mode and corner passes; func setup +24.9 ps at SS, hold +2.4 ps at FF
   * - ``own-grade-checks-1250``
     - 04:56:21
     - 9
     - exit 0: GRADE CHECKS PASS: 27 targets

Under ``--record`` the ``record`` check has nothing to compare and is not applicable. The tops took 103 to 115 minutes against 79 to 91 in ``release_6``, and ``burst_correlator_1250``'s mutant check alone took 32 minutes (its report puts the check's end 5,116 s into the run). From 03:40 CI ran beside the last runs (``.ci/run`` on ``9223e62``, 24 minutes 15 seconds); the times of the checks were not compared one by one and memory was not sampled.

Builds
------

The routed DEFs of both grades' partitions and tops and the 1.25 GHz top's synthesized netlist equal those of the development build of ``grade_top_2`` byte for byte (MD5). Every configuration but ``burst_correlator_1250`` wrote the same figures to ``runs/signoff.csv`` as in ``release_6``, whose routed layouts are the same.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``port_correlator``
     - ``burst_correlator``
     - 1.25 GHz, partition and top
   * - setup at SS, hold at FF (ps)
     - +24.3, +2.3
     - +48.1, +4.5
     - +21.0, +2.7; +17.2, +3.5
   * - power at the workload, TT
     - 15.73 mW
     - 132.84 mW
     - 16.62 mW; 141.22 mW
   * - static IR drop, VDD and VSS
     - 
     - 
     - top 0.72%, 0.78%
   * - routed cells
     - 22,651
     - 20,182 of its own
     - 22,576; 20,152 of its own (at most 21,121)

The 1.25 GHz top's worst setup end is ``frame_ready[3]`` into ``u_frame_out.g_port[3].out_flags[3]``, 1.2 ps above the grade's goal of 16 ps. Its mutant survivors are the four of the other grade's top, and every goal of the configuration passes: ``placed_cells`` 20,152 (at most 21,121), ``setup_slack_ns`` 0.017164 (at least 0.016), ``power_mw`` 141.22 (at most 155), ``bench_port_gbps`` 80.

Own checks
----------

The 1.0625 GHz grade's own checks and flat timing gave the figures of ``release_6`` (hold cells 248 at the top and 428 in the partition, SLVT 4.1% of 201,390 cells, flat func +25.0 ps at SS and +2.3 ps at FF). In the 1.25 GHz grade's own checks: 326 hold cells at the top (292 in ``release_6``, 39 of them from the global route stage's repair) and 492 in the partition, SLVT 9.1% of 200,760 cells (1.6% of the top's own), partition utilization 55.5% after placement, channels 11.976 um and empty, scan shift through all 34 chains (42,298 flops), and every bench run passing at 800 ps with the assertions, the probe and at depth 8. Flat timing of the grade: func setup +16.7 ps at SS and hold +2.7 ps at FF, shift +582.5 ps and +2.7 ps, register means 1.6 ps (SS) and 8.3 ps (FF) apart; every planted fault of the grade's checks failed as it must.
