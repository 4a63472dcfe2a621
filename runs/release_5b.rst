release_5b: release 5.0, make signoff under --release with both grades
======================================================================

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran from a clean checkout of commit ``aaa0234``, with an empty build folder, on the machine of 15 cores and 47 GB. It started at 08:52:51 and ended after 165 minutes with exit status 0 and ``SIGNOFF STEPS PASS: 15 steps``.

How it ran
----------

* Builds, 4 minutes (08:52:51 to 08:56:47): two chains side by side, every layout stage at 8 threads. The 1.0625 GHz chain built the partition, its views, the top, the late ECO and the metal-only change; the 1.25 GHz chain synthesized its partition from the patched sources meanwhile and laid it out once the other grade's floorplan existed, then its top.
* Steps, three at a time at 5 threads each: the eight sign-off runs, each top after its partition, three groups of own checks of the 1.0625 GHz grade, flat timing with each of its three partitions, and ``make grade-checks GRADE=1250``. Each step's log and exit status are in ``build/steps``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - step
     - start
     - minutes
     - result
   * - ``run-port_correlator_eco``
     - 08:56:47
     - 26
     - exit 0: SIGNOFF PASS port_correlator_eco: 30 passed
   * - ``run-port_correlator``
     - 08:56:47
     - 25
     - exit 0: SIGNOFF PASS port_correlator: 29 passed
   * - ``run-port_correlator_1250``
     - 08:56:47
     - 28
     - exit 0: SIGNOFF PASS port_correlator_1250: 29 passed
   * - ``run-port_correlator_metal``
     - 09:21:38
     - 27
     - exit 0: SIGNOFF PASS port_correlator_metal: 30 passed
   * - ``run-burst_correlator``
     - 09:23:13
     - 70
     - exit 0: SIGNOFF PASS burst_correlator: 30 passed
   * - ``run-burst_correlator_eco``
     - 09:24:34
     - 69
     - exit 0: SIGNOFF PASS burst_correlator_eco: 31 passed
   * - ``run-burst_correlator_metal``
     - 09:48:57
     - 66
     - exit 0: SIGNOFF PASS burst_correlator_metal: 31 passed
   * - ``run-burst_correlator_1250``
     - 10:32:46
     - 62
     - exit 0: SIGNOFF PASS burst_correlator_1250: 30 passed
   * - ``own-check-flat``
     - 10:34:00
     - 1
     - exit 0: every mode and corner passes; func setup +39.1 ps at SS, hold +3.2 ps at FF
   * - ``own-check-flat-eco``
     - 10:35:00
     - 1
     - exit 0: every mode and corner passes; func setup +38.8 ps at SS, hold +3.2 ps at FF
   * - ``own-sim-checks``
     - 10:35:56
     - 1
     - exit 0: OWN CHECKS PASS: 4 targets
   * - ``own-layout-checks``
     - 10:36:57
     - 2
     - exit 0: OWN CHECKS PASS: 13 targets
   * - ``own-change-checks``
     - 10:38:52
     - 7
     - exit 0: OWN CHECKS PASS: 6 targets
   * - ``own-check-flat-metal``
     - 10:55:17
     - 1
     - exit 0: every mode and corner passes; func setup +38.8 ps at SS, hold +3.2 ps at FF
   * - ``own-grade-checks-1250``
     - 11:34:26
     - 4
     - exit 0: GRADE CHECKS PASS: 25 targets

Memory in use, sampled every 10 seconds with ``free -m``, peaked at 39,550 MiB with 8,777 MiB available, at 09:42:30, while two tops' sign-off runs and the last partition's ran side by side. The start before (below) peaked at 40,860 MiB with three tops side by side. The machine's total is 47 GiB. Over the whole call the processes took 1,811 minutes of user time, 11.0 cores on average.

Builds
------

Every routed DEF equals the earlier builds' byte for byte: ``port_correlator``, ``burst_correlator``, ``port_correlator_eco`` and ``port_correlator_metal`` equal release 4.0's (``release_4``), and ``port_correlator_1250`` and ``burst_correlator_1250`` equal those judged in runs ``grade_port_1`` and ``grade_top_1`` (MD5 of the six DEFs compared). Every layout figure of both grades therefore stands from those runs, and the ``record`` check of each configuration found its main figures within 2% of ``runs/signoff.csv``. Every figure in the eight ``report.json`` files equals that of ``release_5``, which ran the same configurations one at a time at 6 threads, times aside, except in the 1.25 GHz grade: ``bench_max_cycles`` (82,059, the ``dbru`` run now running to its end, against 50,112 where it stopped at its miss) and the coverage and mutant figures, which ``release_5`` could not measure. ``runs/signoff.csv`` needs no new figures.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - configuration
     - verdict under ``--release``
   * - ``port_correlator``
     - PASS: 29 passed
   * - ``burst_correlator``
     - PASS: 30 passed
   * - ``port_correlator_eco``
     - PASS: 30 passed
   * - ``burst_correlator_eco``
     - PASS: 31 passed
   * - ``port_correlator_metal``
     - PASS: 30 passed
   * - ``burst_correlator_metal``
     - PASS: 31 passed
   * - ``port_correlator_1250``
     - PASS: 29 passed
   * - ``burst_correlator_1250``
     - PASS: 30 passed

The 1.25 GHz configurations ran the bench, the gate-level simulation, coverage and mutants in full at ``+period_ns=0.800`` with no pending row:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``port_correlator_1250``
     - ``burst_correlator_1250``
   * - bench
     - 15 of 15 items; 80.00 Gb/s a port; longest run 82,059 cycles
     - 16 of 16 items; 80.00 Gb/s a port
   * - gate-level simulation
     - 24 of 24 items
     - 24 of 24 items
   * - coverage, lines and branches
     - 99.5%, 97.4%
     - 99.4%, 97.8%
   * - mutants caught, all modules and control logic
     - 30 of 30, 18 of 20
     - 27 of 30, 19 of 20

The mutant survivors at 800 ps are the six listed under *Verification*, section Mutant check: two in the partition's grant window, four at the top. The metal-only configurations ran the changed bench patch at 941 ps and pass again, with the same figures as before.

Own checks
----------

Every own check of both grades passed, with every planted fault failing as it must. Flat timing of the 1.0625 GHz grade: ``func`` setup +39.1 ps at SS and hold +3.2 ps at FF with the frozen partition, +38.8 ps and +3.2 ps with the late ECO's and with the metal-only partition. ``make grade-checks GRADE=1250`` passed its 25 targets: floorplan 55.1% after placement, SLVT 5.6% of the whole chip, scan shift through all 34 chains (41,714 flops), the twelve bench runs with the RTL's assertions at 800 ps, ``dbru`` included, with none fired, hold cells 301 at the top and 433 in the partition, the abstract equal to the 1.0625 GHz partition's (760 pins, outline, obstructions, 5 memories), and flat timing with ``func`` setup +8.6 ps at SS and hold +2.3 ps at FF, every mode and corner passing.

An earlier start
----------------

A first start of the same target at commit ``3559525`` ran the tops' sign-off runs before the partitions'. All three tops that finished failed only ``levels`` ('no run of its own has judged this GDS') and ``record`` (power 6.86 mW without the partitions' runs, against 131.4 recorded): a top's sign-off reads its partition's own run. That start was stopped after 80 minutes, and commit ``aaa0234`` made each top wait for its partition.
