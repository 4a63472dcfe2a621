release_6: make signoff with --record on both grades laid out again, one configuration failing
=============================================================================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran from a clean checkout of commit ``6baf9dd``, with an empty build folder, on the machine of 15 cores and 47 GB. It started at 20:21:59 and ended after 215 minutes with exit status 2 and ``SIGNOFF STEPS FAIL: own-grade-checks-1250 run-burst_correlator_1250``. The run wrote its figures to ``runs/signoff.csv``, which the next commit carries. The design is that of the three partition mends and the moved pre-tree constraints (run ``mends_1``).

How it ran
----------

* Builds, 5 minutes (20:21:59 to 20:27:00): two chains side by side, every layout stage at 8 threads, as in ``release_5b``.
* Steps, three at a time at 5 threads each: the eight sign-off runs, each top after its partition, three groups of own checks of the 1.0625 GHz grade, flat timing with each of its three partitions, and ``make grade-checks GRADE=1250``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - step
     - start
     - minutes
     - result
   * - ``run-port_correlator``
     - 20:27:00
     - 35
     - exit 0: SIGNOFF PASS port_correlator: 28 passed
   * - ``run-port_correlator_1250``
     - 20:27:00
     - 37
     - exit 0: SIGNOFF PASS port_correlator_1250: 28 passed
   * - ``run-port_correlator_eco``
     - 20:27:00
     - 35
     - exit 0: SIGNOFF PASS port_correlator_eco: 29 passed
   * - ``run-port_correlator_metal``
     - 21:01:44
     - 36
     - exit 0: SIGNOFF PASS port_correlator_metal: 29 passed
   * - ``run-burst_correlator``
     - 21:02:00
     - 90
     - exit 0: SIGNOFF PASS burst_correlator: 29 passed
   * - ``run-burst_correlator_eco``
     - 21:03:56
     - 90
     - exit 0: SIGNOFF PASS burst_correlator_eco: 30 passed
   * - ``run-burst_correlator_metal``
     - 21:37:37
     - 91
     - exit 0: SIGNOFF PASS burst_correlator_metal: 30 passed
   * - ``run-burst_correlator_1250``
     - 22:31:41
     - 79
     - exit 1: SIGNOFF FAIL burst_correlator_1250: 28 passed; failed: goals (``placed_cells``: 21151, at most 21121)
   * - ``own-check-flat``
     - 22:34:07
     - 1
     - exit 0: every mode and corner passes; func setup +25.0 ps at SS, hold +2.3 ps at FF
   * - ``own-check-flat-eco``
     - 22:35:23
     - 1
     - exit 0: every mode and corner passes; func setup +24.9 ps at SS, hold +2.4 ps at FF
   * - ``own-sim-checks``
     - 22:36:32
     - 3
     - exit 0: OWN CHECKS PASS: 6 targets
   * - ``own-layout-checks``
     - 22:39:54
     - 2
     - exit 0: OWN CHECKS PASS: 13 targets
   * - ``own-change-checks``
     - 22:41:59
     - 11
     - exit 0: OWN CHECKS PASS: 6 targets
   * - ``own-check-flat-metal``
     - 23:08:07
     - 1
     - exit 0: every mode and corner passes; func setup +24.9 ps at SS, hold +2.4 ps at FF
   * - ``own-grade-checks-1250``
     - 23:50:47
     - 6
     - exit 2: GRADE CHECKS FAIL: check-floorplan-port, the other 26 targets passing

Two steps failed:

* ``burst_correlator_1250`` missed one goal of its configuration, ``placed_cells``, with 21,151 cells of its own against at most 21,121 (21,027 in ``release_5b``). Every other check of its run passed, its setup and hold among them. Its synthesized cells are 12,124 and its hold cells 292, against 12,127 and 301 before, so the difference comes from the layout's repair against the mended partition's views: the global route stage started at -56.4 ps of setup on its wire estimate and its repair added 1,114 cells (20,005 to 21,119), detailed routing 32 more. The 1.0625 GHz top's same stages added 93 and 87. The paths behind the -56.4 ps were not read, and no new layout of that top was made.
* ``make grade-checks GRADE=1250`` failed only ``check-floorplan-port``: ``FAIL: scan chain scan_in[0]: chain from scan_in[0] ends at _04399_, not at scan_out[0]``, the same for the other three chains, and ``FAIL: 4603 scan flops are on no chain``. The check's own chain walk followed buffers only, and timing repair had hung the scan input after ``u_sched_store.active_bank`` behind an inverter pair, which the layout's walk had been taught in ``mends_1``. ``check-scan`` of the same run shifted every chain through the netlist and passed. With the walk mended (commit ``3a60e65``), ``make check-floorplan-port GRADE=1250`` on this build passed (4 chains of 1,150 and 1,151 flops), as did the 1.0625 GHz partition's check, and ``make check-floorplan-fault GRADE=1250`` still failed its planted banks. The grade checks were not run again in full.

Under ``--record`` the ``record`` check has nothing to compare and is not applicable, so each configuration counts one passed check fewer than in ``release_5b``. Every sign-off run took longer than there (partitions 35 to 37 minutes against 25 to 28, tops 90 and 91 against 62 to 70). The bench now carries three more sets of cases, which sign-off's coverage and mutant checks run again as well, but the times of the checks were not compared one by one. Memory was not sampled. CI ran beside the last runs from 22:46 (``.ci/run`` on ``9c31e0e``, 19 minutes 53 seconds, exit 0).

Builds
------

The routed DEFs and synthesized netlists of both grades' partitions and tops, the late ECO's and the metal-only change's equal those of the development build in ``mends_1`` byte for byte (MD5), so sign-off's slack figures there stand for this build as well.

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
     - +21.0, +2.7; +22.1, +2.1
   * - coverage, lines and branches
     - 100.0%, 98.8%
     - 99.8%, 98.9%
     - 100.0%, 98.8%; 99.8%, 98.9%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 30 of 30, 18 of 20; 27 of 30, 19 of 20
   * - power at the workload, TT
     - 15.73 mW
     - 132.84 mW
     - 16.62 mW; 141.25 mW
   * - routed cells
     - 22,651
     - 20,182 of its own
     - 22,576; 21,151 of its own

The late ECO added 303 cells and removed, resized or moved none, with 617 nets routed again, and its abstract equals the base's. The metal-only change redrew M1 to M5 and V1 to V4 and no base layer (``make check-metal-layers``), with spare group ``g29`` 1.6 um from the report's valid flop. The mutant survivors are the six of release 5.0.

Own checks
----------

Hold cells: 248 at the top and 428 in the partition (1.0625 GHz). SLVT 4.1% of 201,390 cells. Channels 11.976 um and empty. The floorplan check found 341 spare cells in 31 groups, every register and memory pin within 12.8 um of a group, and four chains of 1,150 and 1,151 flops. All 15 bench runs passed with the RTL's assertions, again with the partition probe, and 13 of them at a window of eight, and each kind of memory gate held open fired its assertion. Flat timing, all three sets of partitions:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - partitions
     - func setup at SS, hold at FF
     - shift setup at SS, hold at FF
     - register means apart, SS and FF
   * - base
     - +25.0 ps, +2.3 ps
     - +730.0 ps, +2.3 ps
     - 1.1 ps, 5.8 ps
   * - late ECO
     - +24.9 ps, +2.4 ps
     - +730.0 ps, +2.4 ps
     - 0.5 ps, 6.2 ps
   * - metal-only
     - +24.9 ps, +2.4 ps
     - +730.0 ps, +2.4 ps
     - 0.5 ps, 6.2 ps
   * - 1.25 GHz
     - +20.5 ps, +2.7 ps
     - +585.1 ps, +2.7 ps
     - 1.6 ps, 8.4 ps

In the 1.25 GHz grade's own checks: 292 hold cells at the top and 492 in the partition, SLVT 9.5% of 201,759 cells, partition utilization 55.5% after placement, channels 11.976 um and empty, scan shift through all 34 chains, and every bench run passing at 800 ps with the assertions, the probe and at depth 8.

Memories, by ``scripts/memory_clock_report.tcl`` on sign-off's parasitics: the lead on the registers' mean is 68.6 to 84.9 ps at SS and 41.5 to 55.7 ps at FF at 1.0625 GHz, and 63.9 to 72.7 ps and 40.3 to 47.7 ps at 1.25 GHz. The gate enables have +68.7 ps and +66.9 ps of setup and more, and the thinnest memory input hold at FF is +21.0 ps and +9.3 ps, each on the frame buffer's read enable.

Hand-off constraints of the 1.25 GHz partition
----------------------------------------------

The functional SDC that the hand-off copies was read with a plain ``read_sdc``, with the routed DEF, sign-off's SS parasitics and propagated clocks, and no Tcl variable set. The worst memory input setup path was +56.4 ps at state bank 1's ``wd_in[42]``, the figure of the memory report above. The file of commit ``6faec3a``, read the same way, gave -157.4 ps on the same pin, because its pre-tree latencies replaced the memories' propagated arrivals.
