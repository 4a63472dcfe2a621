release_4: make signoff from a clean checkout of release 4.0
============================================================

A fresh clone of commit ``9fc2cd5`` with an empty build folder, and then::

   make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release

It rebuilt both levels from synthesis to GDS with the memory clock gates and the hold repair at its causes, took the late ECO on the routed partition and the metal-only change on the late ECO's, ran every own check, the sign-off command on all six configurations under the release bars, and flat timing of both levels with the frozen, the late ECO's and the metal-only partition in all eight copies. It took 175 minutes and ended with exit status 2, because one own check's planted-fault target failed: ``make check-hold-buffers-fault`` required each planted delay cell to stand in the partition's table by master with a count of exactly 1, which held only while the partition had no delay cells. The count itself failed on the planted copy as it must (``hold buffers: 411 (limit 408)``). Commit ``28b82e3`` compares each planted master with the partition's own count (HB1 16 to 17, HB4 61 to 62), and the target passed on the same build. Every other step passed. The routed DEFs of both levels are byte for byte those of run ``record_4``, whose figures ``runs/signoff.csv`` holds. CI (``.ci/run`` with an empty ``HOME`` and 4 sign-off jobs) passed on the same commit in 25 minutes beside it.

Own checks
----------

.. code-block:: text

   pass: 352 spare cells in 32 groups, 1.69% of 20791 cells with the design's 20439
   pass: 121 spare cells in 11 groups, 0.78% of 15487 cells with the design's 15366
   RESET XCHECK PASS
   pass: SLVT is 3.8% of the cells of burst_correlator, within 35.0%
   pass: 8 partitions in one row on the south edge, channels at most 12.0 um and empty
   SCAN SHIFT PASS: 34 chains, 41714 flops, 5661 clocks
   pass: 6 clock pins of 5 memories in port_correlator, each behind a clock gate of its own   (frozen, late ECO, metal-only)
   workload: BENCH PASS, no assertion failed   (and the eleven other runs)
   single gate held open: testbench checks pass, the assertion in sram_sp_256x64.sv fired 421967 times
   hold buffers: 301 (limit 1000)
   hold buffers: 408 (limit 2000)
   ABSTRACT CHECK PASS: 760 pins, outline 88.344 x 142.56 um, obstructions on 12 layers, 5 memories in place
   35 layers compared in 106 s, 7 differ, 0 of them base layers
   LAYER COMPARE PASS: every base layer is the same

The planted faults of the bump, abstract, layer, memory gate and hold buffer checks failed as they must. The metal-only change took spare group ``g29``, 1.1 um from the report's valid flop, and redrew M1 to M4 and V1 to V3.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS port_correlator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burst_correlator: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS port_correlator_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS burst_correlator_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS port_correlator_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS burst_correlator_metal: 31 passed; not applicable: antenna, rebuilt, faults

The goals of release 4.0 passed in every configuration: partition power at most 18.0 mW (15.57 mW) and setup slack at least 19 ps (+40.3 ps, +39.1 ps with either change), and at the tops own cells at most 21,121 with the spares (20,212), setup slack at least 19 ps (+58.4 ps) and power at most 155 mW (131.4 mW).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - ``release_3`` partition
     - ``release_4`` partition
     - ``release_3`` top
     - ``release_4`` top
   * - setup slack, SS
     - +53.1 ps
     - +40.3 ps
     - +0.5 ps
     - +58.4 ps
   * - hold slack, FF
     - +4.1 ps
     - +1.9 ps
     - +9.9 ps
     - +1.4 ps
   * - routed cells with spares
     - 23,591
     - 22,401
     - 24,267
     - 20,212
   * - hold cells
     - 1,635
     - 408
     - 4,176
     - 301
   * - power at the workload
     - 32.44 mW
     - 15.57 mW
     - 266.52 mW
     - 131.39 mW
   * - static IR drop
     - 0.70%
     - 0.63%
     - 1.40%
     - 0.69%
   * - memory clock lead on the registers' mean at the tree stage, SS / FF
     - 41.6 to 52.1 / 21.6 to 27.5 ps
     - 69.9 to 82.1 / 40.9 to 51.3 ps
     - 
     - 
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Flat timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flat timing (func; shift passes too)
     - frozen
     - late ECO
     - metal-only
   * - setup WNS, SS
     - +39.1 ps
     - +38.8 ps
     - +38.8 ps
   * - hold WNS, FF
     - +3.2 ps
     - +3.2 ps
     - +3.2 ps
   * - hold WNS, SS
     - +17.6 ps
     - +17.6 ps
     - +17.6 ps

The registers' mean arrival by flat timing is 472.6 ps at the top and 473.0 ps in the partitions at SS, and 283.4 and 287.1 ps at FF (0.4 and 3.6 ps apart, against a window of 47.1 ps). In ``release_3`` flat timing gave +17.8 / +9.9 ps (frozen), +17.5 / +9.9 ps (late ECO) and +15.8 / +9.9 ps (metal-only).

Hand-off
--------

``make handoff HANDOFF_AS_BUILT=1`` then ran on the same build at ``28b82e3`` in 4.6 minutes and ended with exit status 0: 162 files, 1,851.7 MB, in ``build/handoff`` with ``MANIFEST.tsv``. Flat timing on the handed-off netlists and SPEF passed 4 of 4 sessions for each of the three partitions, the layer comparison passed with M1 to M4 and V1 to V3 differing, and every sign-off report was PASS, with every input that it judged the same file as the one handed off.
