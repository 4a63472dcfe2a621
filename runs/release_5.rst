release_5: make signoff with both speed grades
==============================================

``make signoff THREADS=6 SIGNOFF_RUN_FLAGS=--record`` ran from a clean checkout of commit ``3587db0``, with an empty build folder, at 8 build threads as always. It built the 1.0625 GHz grade (partition, top, late ECO, metal-only change), then the 1.25 GHz grade from its patched sources, ran the own checks of the 1.0625 GHz grade, the sign-off command on all eight configurations, flat timing of the 1.0625 GHz grade with each of its three partitions, and ``make grade-checks GRADE=1250``. It took 321 minutes and ended with exit status 2, on one step: ``make grade-checks GRADE=1250`` failed ``check-assertions`` (``GRADE CHECKS FAIL: check-assertions``), whose ``dbru`` run at 800 ps misses the same two cases as sign-off's bench, with no assertion failed. An earlier start at commit ``4aaeafd`` was stopped after its 1.25 GHz top overflowed at global route: the parent make had exported the 1.0625 GHz partition's view into the 1.25 GHz top's synthesis, which commit ``6703ee5`` fixed, and a second start was stopped for the scan model of the LVT clock gate (commit ``3587db0``).

Builds
------

Every routed DEF of the 1.0625 GHz grade (``port_correlator``, ``burst_correlator``, ``port_correlator_eco``, ``port_correlator_metal``) is equal byte for byte to release 4.0's (``release_4``), and every routed DEF of the 1.25 GHz grade to that of the development build judged in runs ``grade_port_1`` and ``grade_top_1``. The figures that ``--record`` wrote into ``runs/signoff.csv`` for the six 1.0625 GHz configurations are the ones already there, and those of the 1.25 GHz grade equal the development build's.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - configuration
     - verdict
   * - ``port_correlator``
     - PASS: 28 passed
   * - ``burst_correlator``
     - PASS: 29 passed
   * - ``port_correlator_eco``
     - PASS: 29 passed
   * - ``burst_correlator_eco``
     - PASS: 30 passed
   * - ``port_correlator_metal``
     - PASS: 29 passed
   * - ``burst_correlator_metal``
     - PASS: 30 passed
   * - ``port_correlator_1250``
     - OPEN: 24 passed; open: bench, coverage, mutants, gatesim
   * - ``burst_correlator_1250``
     - OPEN: 24 passed; open: bench, coverage, mutants, gatesim, levels

``record`` is written, not judged, under ``--record``, which is why each configuration counts one check fewer than in ``release_4``. The open checks of the 1.25 GHz grade are the ``dbru`` bench run at 800 ps and the checks that need it (*Verification*, section Bench of the 1.25 GHz grade).

Own checks
----------

Every own check of the 1.0625 GHz grade passed, with every planted fault failing as it must: the floorplan and spare checks, the four-state reset check, SLVT 3.8%, channels (and now their planted cases), scan shift through all 34 chains, bumps, the memory clock gates on all three partitions, the twelve bench runs with the RTL's assertions, the gates held open, the hold counts (301 at the top, 408 in the partition), the abstract of the late ECO and the metal-only partition, and the metal-only change's base layers. Flat timing passed in both modes at SS and FF with each partition: ``func`` setup +39.1 ps at SS and hold +3.2 ps at FF with the frozen partition, +38.8 ps and +3.2 ps with the late ECO's and with the metal-only partition, as in ``release_4``.

``make grade-checks GRADE=1250`` ran its 25 targets. All passed but ``check-assertions``: floorplan 55.1% after placement, SLVT 5.6% of the whole chip, scan shift through all 34 chains (41,714 flops), hold cells 301 at the top and 433 in the partition, the abstract equal to the 1.0625 GHz partition's, and flat timing with ``func`` setup +8.6 ps at SS and hold +2.3 ps at FF, every mode and corner passing.

Not run here: ``--release``, which cannot pass at the 1.25 GHz configurations while their ``dbru`` rows are open, and whose verdicts for the 1.0625 GHz grade stand from ``release_4`` on the same layouts; ``make handoff``, which ran on copies of the same builds in run ``handoff_1250_1``.
