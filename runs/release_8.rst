release_8: make signoff of release 7.0 with --record, every configuration passing
==================================================================================

``make signoff SIGNOFF_PARALLEL=4 SIGNOFF_THREADS=4 SIGNOFF_RUN_FLAGS=--record`` ran from a clean checkout of commit ``18ec122`` (release 7.0), with an empty build folder, on the machine of 15 cores and 47 GB. It started at 08:10:51 and ended after 243 minutes with exit status 0 and ``SIGNOFF STEPS PASS: 15 steps``. The run wrote its figures to ``runs/signoff.csv``, which commit ``6c15a86`` carries. The design is release 7.0 with the two-port state banks, built and laid out in run ``state_banks_1``: each partition now holds seven memories, 56 at the top, and both grades' tops take the narrow setup repair at global route.

How it ran
----------

* Builds, 7 minutes (08:10:51 to 08:17:29): two chains side by side, every layout stage at 8 threads.
* Steps, four at a time at 4 threads each, against three at 5 threads in ``release_7``. That is 16 threads on the 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - step
     - start
     - minutes
     - result
   * - ``run-port_correlator``
     - 08:17:29
     - 43
     - exit 0: SIGNOFF PASS port_correlator: 28 passed
   * - ``run-port_correlator_1250``
     - 08:17:29
     - 50
     - exit 0: SIGNOFF PASS port_correlator_1250: 28 passed
   * - ``run-port_correlator_eco``
     - 08:17:29
     - 47
     - exit 0: SIGNOFF PASS port_correlator_eco: 29 passed
   * - ``run-burst_correlator``
     - 09:00:14
     - 139
     - exit 0: SIGNOFF PASS burst_correlator: 29 passed
   * - ``run-port_correlator_metal``
     - 09:00:14
     - 57
     - exit 0: SIGNOFF PASS port_correlator_metal: 29 passed
   * - ``run-burst_correlator_eco``
     - 09:04:35
     - 140
     - exit 0: SIGNOFF PASS burst_correlator_eco: 30 passed
   * - ``run-burst_correlator_metal``
     - 09:57:25
     - 129
     - exit 0: SIGNOFF PASS burst_correlator_metal: 30 passed
   * - ``run-burst_correlator_1250``
     - 09:57:25
     - 129
     - exit 0: SIGNOFF PASS burst_correlator_1250: 29 passed
   * - ``own-check-flat``
     - 11:19:34
     - 2
     - exit 0: every mode and corner passes, func setup +32.7 ps at SS and hold +2.6 ps at FF
   * - ``own-sim-checks``
     - 11:24:06
     - 5
     - exit 0: OWN CHECKS PASS: 6 targets
   * - ``own-layout-checks``
     - 11:24:06
     - 3
     - exit 0: OWN CHECKS PASS: 13 targets
   * - ``own-change-checks``
     - 11:26:51
     - 11
     - exit 0: OWN CHECKS PASS: 6 targets
   * - ``own-check-flat-eco``
     - 11:28:41
     - 2
     - exit 0: every mode and corner passes, func setup +32.6 ps at SS and hold +2.6 ps at FF
   * - ``own-check-flat-metal``
     - 12:06:08
     - 1
     - exit 0: every mode and corner passes, func setup +32.0 ps at SS and hold +2.6 ps at FF
   * - ``own-grade-checks-1250``
     - 12:06:09
     - 8
     - exit 0: GRADE CHECKS PASS: 27 targets

Under ``--record`` the ``record`` check has nothing to compare and is not applicable. The partitions took 43 to 57 minutes and the tops 129 to 140, against 33 to 36 and 103 to 115 in ``release_7``, and the whole run took 21 minutes less. The last check of every top was DRC, which the reports put 7,712 to 8,359 s into the run (``burst_correlator_1250``'s mutant check ended at 6,253 s).

The order-only prerequisites of the steps were written for three at a time, so a slot stayed empty twice. Only three steps could start at 08:17:29, because ``run-port_correlator_metal`` waits for ``run-port_correlator`` and each top for its partition. From 09:07:40 to 09:57:25 only three steps ran, because ``run-burst_correlator_1250`` also waits for ``run-port_correlator_metal``. CI ran beside the last runs (``.ci/run`` with an empty ``HOME`` on ``f6bf2aa``, exit 0 after 33 minutes 28 seconds). The times of the checks were not compared one by one and memory was not sampled.

Builds
------

The ``release_7`` build is gone, so the routed DEFs of this run were not compared byte for byte with it or with any other build. Every configuration wrote new figures to ``runs/signoff.csv``. Only the periods, die and core areas, bench figures, exceptions and excepted endpoints, the tops' timed endpoints and maximum delays, and the 1.25 GHz top's synthesized cells (12,124) are the same as in ``release_7``. The partitions now time 20,252 endpoints (20,012 in ``release_7``).

The tops' sign-off figures equal those that ``state_banks_1`` gives for its development build: 20,693 own cells, setup +42.0 ps and hold +3.6 ps at 1.0625 GHz, and +18.9 ps and +3.6 ps at 1.25 GHz. The 1.0625 GHz top's placed timing report (ideal clocks) showed ``u_dbru_collect`` at -36.2 ps, on ``g_pair[0].count[1]`` into itself, where the 1.25 GHz top showed +1.4 ps. Its global route stage's repair closed that path, and sign-off reads +42.0 ps.

The late ECO added 318 cells and resized, moved or removed none, with 293 of its 611 nets routed again. The metal-only change took spare group ``g21``, 11.2 um from ``u_dbru_extract.report_valid``, and changed 5 nets. Both ended with 0 router violations, and both kept the frozen partition's LEF.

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
     - +50.5, +2.6
     - +42.0, +3.6
     - +35.6, +3.6; +18.9, +3.6
   * - power at the workload, TT
     - 19.95 mW
     - 166.41 mW
     - 20.80 mW; 174.82 mW
   * - static IR drop, VDD and VSS
     - 0.53%, 0.54%
     - 0.86%, 0.84%
     - 0.68%, 0.69%; 0.90%, 0.88%
   * - routed cells
     - 22,302
     - 20,693 of its own (at most 21,121)
     - 22,717; 20,054 of its own (at most 21,121)

The late ECO and metal-only configurations read the same setup and hold as their base to 0.1 ps and 19.95 mW a partition, 166.42 mW at the top. In ``release_7`` the partition read +24.3 ps and +2.3 ps at 15.73 mW, the top +48.1 ps and +4.5 ps at 132.84 mW, and the 1.25 GHz grade 16.62 mW and 141.22 mW with the top's IR drop at 0.72% and 0.78%. The power rose with the seven memories of each partition (five in release 6.0), which take 15.60 mW of its 19.95 mW. Every configuration meets the raised goals of 22 mW a partition and 187 mW at the top.

The 1.25 GHz top's worst setup end is ``frame_ready[4]`` into ``u_frame_out.g_port[4].u_out.u_gate.u_icg/ENA``, 2.9 ps above the grade's goal of 16 ps. Every goal of the configuration passes:

.. code-block:: text

   pass bench_port_gbps | 80 (at least 80)
   pass placed_cells | 20054 (at most 21121)
   pass setup_slack_ns | 0.018871 (at least 0.016)
   pass power_mw | 174.82 (at most 187)

The mutant check caught 27 of 30 and 17 of 20 in control logic at every top, and 29 of 30 (one more proved equivalent) and 18 of 20 in every partition. That leaves six survivors at the top and three in the partition, against four and two in ``release_7``. The other four at the top and two in the partition are those listed under *Verification*, section Mutant check. The three new survivors are in the state banks, and no run of this bench catches them:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - mutant
   * - top
     - ``'!dbru_read'`` stuck at 1 in ``plain_issue`` of port 5's bank 1 (``state_bank``)
   * - top
     - ``queue_used[0]`` stuck at 0 in ``'!queue_used[0]'``, in ``plain_issue`` of port 6's bank 1 (``state_bank``)
   * - partition
     - the write gate enable of bank 1's first register file (``g_slice[0]``) stuck at 1 at its ``wen_in``

The third one is of the class that ``make check-gates-held-open`` stands in for, because the mutant check reads the RTL without its assertions. That check held every write gate of the two-port register files open and saw the assertion fire (see below). The mutant itself, on one register file, was not run with the assertions.

Some parts of sign-off are not full checks, and this run did not change that:

* In the RTL check of each partition, 42 of 14,578 compare points (41 in the late ECO and the metal-only change) rest on 20,000 random cycles and were not proved. They are the HEC parity and syndrome registers of ``u_header_check``.
* Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the ``scan_out`` ports out.
* The DRC deck ran on 36 of the 135 windows of each partition and on 304 of the 1,520 windows of each top. The markers of the rules that stock blocks break too (13,249 to 13,575 a partition, 248,383 to 249,934 a top) were not judged.
* The kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted. It has no antenna rules either.
* Memory power and IR drop come from the memories' Liberty views and are estimates. The IR drop is static, and glitch power is left out.
* The crossing of ``rst_n`` listed as ``other/rst_n`` at the top was taken with its written reason and not verified.

Own checks
----------

In the 1.0625 GHz grade's own checks: 430 hold cells at the top (248 in ``release_7``, 216 of them first placed at the global route stage, whose narrow repair this top now takes) and 445 in the partition (428). SLVT is 4.6% of 199,109 cells (4.1% of 201,390), with 1.0% of the top's own cells and 5.0% of the partition's. Partition utilization is 52.1% after placement (51.8% without the spares), against 55.3% in ``release_7``. Scan shift went through all 34 chains (41,042 flops). The 12 clock pins of the 7 memories each sit behind a clock gate of their own in the base, the late ECO and the metal-only partition. The metal-only change redrew 9 of 35 layers (M1 to M5 and V1 to V4) and no base layer. With a gate held open, the testbench still passed and the wrappers' assertions fired 213,016 times (single-port SRAM), 516,741 times (write gate) and 524,867 times (read gate). Flat timing gave func +32.7 ps at SS and +2.6 ps at FF, against +25.0 ps and +2.3 ps in ``release_7``. The late ECO gave +32.6 ps and +2.6 ps, the metal-only change +32.0 ps and +2.6 ps (+24.9 ps and +2.4 ps for both in ``release_7``).

In the 1.25 GHz grade's own checks: 291 hold cells at the top (326 in ``release_7``, 8 of them from the global route stage against 39) and 525 in the partition (492). SLVT is 8.3% of 201,790 cells (9.1% of 200,760), with 3.0% of the top's own cells (1.6%) and 8.9% of the partition's. Partition utilization is 52.6% after placement (55.5%), and the channels are 11.976 um and empty. Scan shift went through all 34 chains (41,042 flops, against 42,298). The abstract equals the 1.0625 GHz partition's (760 pins, 7 memories in place). All 16 bench runs passed at 800 ps with the assertions and with the partition probe, and all 14 passed at depth 8, ``dbru_bank`` and ``dbru_overlap`` among them. Flat timing of the grade gave func setup +17.5 ps at SS and hold +3.6 ps at FF, and shift +599.9 ps and +3.6 ps, against +16.7 ps, +2.7 ps, +582.5 ps and +2.7 ps in ``release_7``. The register means that ``release_7`` gives were not in this run's step log and were not read. In both grades, every planted fault of the own checks failed as it must.
