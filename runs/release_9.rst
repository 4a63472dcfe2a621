release_9: make signoff of release 8.0 with --record, one top killed for want of memory
=====================================================================================

``make signoff SIGNOFF_PARALLEL=4 SIGNOFF_THREADS=4 SIGNOFF_RUN_FLAGS=--record`` ran from a clean checkout of commit ``b32b9b7`` (release 8.0), with an empty build folder, on the machine of 15 cores and 47 GB. It started at 17:05:40 and ended at 20:55:27, after 230 minutes, with exit status 2 and ``SIGNOFF STEPS FAIL: run-burst_correlator_eco``. Every other step passed. The design is release 7.0 with the two mends of the state update path (speculative reads give way to a queued update of their bank, and a DBRu update takes in only window entries at or ahead of its own grant), the new bench runs ``bank_reads`` and ``dbru_order``, and the 1.0625 GHz top's routed repair to the 19 ps goal.

How it ran
----------

* Builds, 8 minutes (17:05:40 to 17:13:37): two chains side by side, every layout stage at 8 threads.
* Steps, four at a time at 4 threads each. The commit's new step order started all four partitions together, so the four tops started between 18:17:28 and 18:25:31. CI (``.ci/run`` with an empty ``HOME`` on ``b32b9b7``, exit 0 after 1,868 s) ran beside the partitions from 17:05.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - step
     - start
     - minutes
     - result
   * - ``run-port_correlator``
     - 17:13:37
     - 64
     - exit 0: SIGNOFF PASS port_correlator: 28 passed
   * - ``run-port_correlator_eco``
     - 17:13:37
     - 66
     - exit 0: SIGNOFF PASS port_correlator_eco: 29 passed
   * - ``run-port_correlator_1250``
     - 17:13:37
     - 70
     - exit 0: SIGNOFF PASS port_correlator_1250: 28 passed
   * - ``run-port_correlator_metal``
     - 17:13:37
     - 72
     - exit 0: SIGNOFF PASS port_correlator_metal: 29 passed
   * - ``run-burst_correlator_eco``
     - 18:19:44
     - 43
     - exit 137: killed by the kernel's out-of-memory handler
   * - ``own-check-flat-eco``
     - 19:02:28
     - 2
     - exit 0: 
   * - ``run-burst_correlator``
     - 18:17:28
     - 142
     - exit 0: SIGNOFF PASS burst_correlator: 29 passed
   * - ``own-layout-checks``
     - 20:39:33
     - 3
     - exit 0: OWN CHECKS PASS: 13 targets
   * - ``run-burst_correlator_1250``
     - 18:24:06
     - 141
     - exit 0: SIGNOFF PASS burst_correlator_1250: 29 passed
   * - ``own-sim-checks``
     - 20:39:33
     - 7
     - exit 0: OWN CHECKS PASS: 6 targets
   * - ``own-check-flat``
     - 20:45:09
     - 1
     - exit 0: 
   * - ``run-burst_correlator_metal``
     - 18:25:31
     - 145
     - exit 0: SIGNOFF PASS burst_correlator_metal: 30 passed
   * - ``own-check-flat-metal``
     - 20:50:20
     - 1
     - exit 0: 
   * - ``own-change-checks``
     - 20:42:15
     - 12
     - exit 0: OWN CHECKS PASS: 6 targets
   * - ``own-grade-checks-1250``
     - 20:46:07
     - 9
     - exit 0: GRADE CHECKS PASS: 27 targets

At 19:02, 43 minutes into ``run-burst_correlator_eco``, the kernel's out-of-memory handler killed one of its processes (about 7 GB resident) while the four tops ran side by side, and the step ended with exit status 137. Its log had reached the ``macros`` check, and every check before it had passed. In ``release_8`` four tops also ran at once, but staggered by about 50 minutes, and fitted. Commit ``25cc168`` puts back ``release_8``'s order. ``own-check-flat-eco`` ran on the parasitics that the killed run had already extracted.

``burst_correlator_eco`` was started again alone from the same checkout at 19:18, with ``--record`` and 4 threads, beside the last runs. Its processes were given the highest out-of-memory score, so that the kernel would pick them first. It ended at 21:37 with ``SIGNOFF PASS burst_correlator_eco: 30 passed`` (setup +23.5 ps at SS, hold +3.0 ps at FF, 166.86 mW, the same six mutant survivors as the frozen top) and wrote its rows of ``runs/signoff.csv``. Every configuration of release 8.0 has therefore passed sign-off, though not in one ``make signoff``.

The routed DEFs of both grades' partitions and tops, the late ECO's and the metal-only partition equal those of the development build byte for byte (MD5), from which the layout pictures were drawn.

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
     - +29.3, +4.2
     - +23.5, +3.0
     - +35.4, +1.5; +19.6, +1.0
   * - power at the workload, TT
     - 19.98 mW
     - 166.86 mW
     - 20.80 mW; 174.69 mW
   * - static IR drop, worst rail
     - 0.57%
     - 0.86% (VDD), 0.85% (VSS)
     - 0.64%; 0.91%
   * - routed cells
     - 22,321
     - 20,103 of its own (at most 21,121)
     - 22,573; 20,060 of its own (at most 21,121)
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - the same as the other grade

Against ``release_8`` the partition lost 21 ps of setup (+50.5 ps) on ``frame_ready`` into ``u_frame_stage.frame_count[4]``, a path that the mends do not touch, and the 1.0625 GHz top lost 18.5 ps (+42.0 ps) on ``bwmap_port[2]`` into ``u_bwmap_fanout.pin_valid`` through two hold cells, which the routed repair now takes up to the goal (+14.1 ps without it, in a sign-off timing run of the development build). The 1.25 GHz partition's hold is +1.5 ps at FF (+3.6 ps in ``release_8``) and its top's +1.0 ps (+3.6 ps). The late ECO and metal-only partitions read +29.6 ps and +4.5 and +4.4 ps. The mutant survivors are those of ``release_8``: at the top mutants 17, 19, 24, 102, 104 and 108, in the partition 14, 102 and 103.

Own checks
----------

In the 1.0625 GHz grade: 213 hold cells at the top and 658 in the partition (430 and 445 in ``release_8``), SLVT 5.7% of all cells, partition utilization 52.1% after placement (51.8% without the 330 spares in 30 groups), every register and memory pin within 15.0 um of a spare group (farthest 13.8 um), channels 11.976 um and empty, scan through 4 chains of the partition and 2 of the top, 12 clock pins of 7 memories each behind a clock gate of its own in the base, the late ECO and the metal-only partition, and the metal-only change redrawing M1 to M5 and V1 to V4 with every base layer the same. All 18 bench runs passed with the RTL's assertions and with the partition probe, and 16 at depth 8, ``bank_reads`` and ``dbru_order`` among them. Flat timing: func setup +26.5 ps at SS and hold +3.0 ps at FF, with the late ECO's partition +24.3 ps and +3.0 ps, with the metal-only one +28.5 ps and +3.0 ps, and shift passing.

In the 1.25 GHz grade (``GRADE CHECKS PASS: 27 targets``): 205 hold cells at the top and 467 in the partition, SLVT 6.4%, partition utilization 52.9%, the abstract equal to the other grade's, every bench run passing at 800 ps, and flat timing func +17.0 ps at SS and +3.2 ps at FF. Every planted fault of the own checks failed as it must.

By ``scripts/memory_clock_report.tcl`` on this run's parasitics, run by hand after the steps: the memories lead the partition's registers by 70.6 to 79.9 ps at SS and 43.5 to 52.4 ps at FF at 1.0625 GHz, and 52.2 to 63.9 ps and 32.6 to 41.4 ps at 1.25 GHz. The memory gate enables keep +66.1 ps and +79.9 ps of setup and more, and the thinnest memory input hold at FF is +30.0 ps and +14.9 ps, on the frame buffer's write data.

Not run or not read: memory was not sampled, the register means of flat timing were not printed, and the routed DEFs were not compared with ``release_8``'s.
