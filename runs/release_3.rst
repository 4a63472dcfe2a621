release_3: make signoff from a clean checkout of release 3.0
============================================================

A fresh clone of commit ``ebe0d36`` with an empty build folder, and then::

   make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release

It rebuilt both levels from synthesis to GDS with the spare cells, took the late ECO on the routed partition and the metal-only change on the late ECO's, ran every own check, the sign-off command on all six configurations under the release bars, and flat timing of both levels with the frozen, the late ECO's and the metal-only partition in all eight copies. It took 133 minutes and ended with exit status 2, because the top's record check failed.

The record runs that wrote ``runs/signoff.csv`` at ``ebe0d36`` ran the top's checks with ``--out`` folders and no whole partition run beside them, so the top's power was recorded as its own 7.0 mW, without the eight partitions' 32.44 mW each. The top's run failed on that figure alone:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 266.52, recorded as 7.0012 (within 0.14)

While the run went on, the power of both tops was recorded again on this build (``signoff run signoff/burst_correlator.toml --only lock,design,bench,power,record --record``, and the same for the ECO top), with the partitions' reports of this run beside them: 266.52 mW for both. Commit ``033f07a`` holds that file and changes nothing else. The ECO top's run, which was still going, compared with the new file and passed. The top was then run again whole on the same build with the new file (``signoff run signoff/burst_correlator.toml --release -j 8`` in the clone, pulled to ``033f07a``).

Own checks
----------

.. code-block:: text

   pass: 352 spare cells in 32 groups, 1.70% of 20705 cells with the design's 20353
   pass: spare reach: 5371 registers and memory pins, each within 15.0 um of a group (farthest 13.4 um, register u_dbru_extract.pending\[462\]$_SDFFE_PP0P_)
   floorplan check of port_correlator: passed
   pass: 121 spare cells in 11 groups, 0.77% of 15648 cells with the design's 15527
   floorplan check of burst_correlator: passed
   RESET XCHECK PASS
   pass: SLVT is 3.5% of the cells of burst_correlator, within 35.0%
   pass: 8 partitions in one row on the south edge, channels at most 12.0 um and empty
   SCAN SHIFT PASS: 34 chains, 41714 flops, 5661 clocks
   every feed point lies on an M9 strap of its net in build/burst_correlator/11_finish.def
   ABSTRACT CHECK PASS: 760 pins, outline 88.344 x 142.56 um, obstructions on 12 layers, 5 memories in place
   35 layers compared in 83 s, 11 differ, 0 of them base layers
   LAYER COMPARE PASS: every base layer is the same

The abstract check passed for the late ECO's partition and for the metal-only one, and the metal-only partition's LEF equals the late ECO's. The planted faults of the bump, abstract and layer checks failed as they must (the layer comparison of the frozen partition against the late ECO's found 16 base layers changed). The shares in the floorplan check are of the placed cells, before the tree and repair. Of the routed cells the spares are 1.49% of the partition's 23,591 and 0.50% of the top's 24,267.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS port_correlator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL burst_correlator (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS port_correlator_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS burst_correlator_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS port_correlator_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS burst_correlator_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS burst_correlator: 30 passed; not applicable: frozen, antenna, rebuilt, faults    (run again on 033f07a)

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - partition
     - late ECO
     - metal-only
     - top
     - top, late ECO
     - top, metal-only
   * - setup slack at SS
     - +53.1 ps
     - +35.9 ps
     - +35.9 ps
     - +0.5 ps
     - +0.5 ps
     - +0.5 ps
   * - hold slack at FF
     - +4.1 ps
     - +4.2 ps
     - +4.2 ps
     - +9.9 ps
     - +9.9 ps
     - +9.9 ps
   * - static drop
     - 0.70%
     - 0.70%
     - 0.70%
     - 1.40%
     - 1.40%
     - 1.40%
   * - power at the workload
     - 32.4 mW
     - 32.4 mW
     - 32.4 mW
     - 266.5 mW
     - 266.5 mW
     - 266.5 mW
   * - cells placed (spares included)
     - 23,591
     - 23,880
     - 23,880
     - 24,267
     - 24,267
     - 24,267
   * - cells added, removed, resized, moved
     - 
     - 289, 0, 0, 0
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 598
     - 5
     - 
     - 0
     - 0
   * - mutants, all and control
     - 30/30, 18/20
     - 30/30, 18/20
     - 30/30, 18/20
     - 27/30, 19/20
     - 27/30, 19/20
     - 27/30, 19/20

Flat timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - partition in all eight copies
     - setup, ``func`` SS
     - hold, ``func`` FF
     - every mode and corner
   * - frozen
     - +17.8 ps
     - +9.9 ps
     - pass
   * - late ECO
     - +17.5 ps
     - +9.9 ps
     - pass
   * - metal-only
     - +15.8 ps
     - +9.9 ps
     - pass

Flat hold at FF is +9.9 ps with every partition, better than the partition's +4.1 ps alone, whose worst hold paths start at its inputs with a minimum input delay of 0. Flat setup is 17 ps better than the top's own figure, which times the partitions by their views.

The late ECO on the new base took 1.23% of the partition's 23,591 cells, against the limit of 2%. Its new cells are new instances in free sites, and the frozen check's placement item shows that no cell of the base moved, the spares included. The metal-only change connected two spares and changed five nets.

Hand-off
--------

``make handoff HANDOFF_AS_BUILT=1 THREADS=8`` then ran on the same build, in the clone pulled to ``4b4ca65`` (a clean tree), in 4 minutes with exit status 0. It took the results as built and wrote the views of all six configurations, flat timing of the three partitions and the layer comparison. Its manifest says:

.. code-block:: text

   # flat timing	flat: 4 of 4 sessions pass
   # flat timing	flat_eco: 4 of 4 sessions pass
   # flat timing	flat_metal: 4 of 4 sessions pass
   # metal layers	LAYER COMPARE PASS: every base layer is the same; layers that differ: 19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6
   # signoff	burst_correlator_metal: PASS in build/signoff/burst_correlator_metal/report.json; 8 of 8 of its inputs held here are the same files

Every level's sign-off report is PASS, and each one's inputs that the hand-off holds are the same files, the top's GDS with the metal-only partition among them.
