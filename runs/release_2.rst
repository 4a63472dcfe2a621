release_2: make signoff from a clean checkout of release 2.0
============================================================

A fresh clone of commit ``9ac92f4`` with an empty build folder, and then::

   make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--record

It rebuilt both levels from synthesis to GDS, took the ECO on the routed partition, ran every own check, the sign-off command on all four configurations with ``--record`` (which wrote ``runs/signoff.csv``), and flat timing of both levels, first with the frozen partition and then with the ECO partition in all eight copies. It took 110 minutes and ended with exit status 0.

A first attempt on commit ``e4da843`` was stopped after 6 minutes, because the four-state reset check failed: the grant window's new slot-order assertion saw unknown values before the first reset, which that check leaves out on purpose (48 failures at 771 ns). Commit ``9ac92f4`` makes the assertion judge only known values, and the synthesized logic is the same.

Own checks
----------

.. code-block:: text

   floorplan check of port_correlator: passed
   floorplan check of burst_correlator: passed
   RESET XCHECK PASS
   pass: SLVT is 3.2% of the cells of burst_correlator, within 35.0%
   pass: 8 partitions in one row on the south edge, channels at most 12.0 um and empty
   SCAN SHIFT PASS: 34 chains, 41714 flops, 5661 clocks
   every feed point lies on an M9 strap of its net in build/burst_correlator/11_finish.def
   ABSTRACT CHECK PASS: 760 pins, outline 88.344 x 142.56 um, obstructions on 12 layers, 5 memories in place

The planted faults of the floorplan, bump and abstract checks failed as they must.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS port_correlator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS burst_correlator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS port_correlator_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS burst_correlator_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``--record`` makes the record check not applicable, so the runs after this one compare with the figures it wrote.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``port_correlator``
     - ``port_correlator_eco``
     - ``burst_correlator``
     - ``burst_correlator_eco``
   * - setup slack at SS
     - +45.0 ps
     - +24.4 ps
     - +28.2 ps
     - +28.2 ps
   * - hold slack at FF
     - +8.6 ps
     - +7.3 ps
     - +9.2 ps
     - +9.2 ps
   * - static drop, VDD (limit)
     - 0.70% (1%)
     - 0.70% (1%)
     - 1.40% (2%)
     - 1.40% (2%)
   * - power at the workload
     - 32.5 mW
     - 32.5 mW
     - 267.1 mW
     - 267.1 mW
   * - cells placed
     - 23,533
     - 23,822
     - 23,759
     - 23,759
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The ECO added 289 cells and removed, resized or moved none: 1.23% of the frozen partition's 23,533 instances against the 2% limit. The frozen check of the ECO partition found no change to ports, pins, pin order, outline, clock tree or placement, and that of the ECO top no change to its netlist, placement or any layer.

Flat timing
-----------

.. code-block:: text

   frozen partition in all eight copies
   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  parasitics result
   func   FF          211.7          0.0        6.4          0.0  read       pass
   func   SS           39.2          0.0       25.4          0.0  read       pass
   shift  FF          830.2          0.0        6.4          0.0  read       pass
   shift  SS          705.8          0.0       25.4          0.0  read       pass

   ECO partition in all eight copies
   func   FF          211.3          0.0        6.1          0.0  read       pass
   func   SS           24.0          0.0       23.3          0.0  read       pass
   shift  FF          830.2          0.0        6.1          0.0  read       pass
   shift  SS          705.8          0.0       23.3          0.0  read       pass

Not covered by this run
-----------------------

The top's mutant check left a survivor in port 5 (the first live entry never reported in position 3), which no run drove. The bench then gained the deep-position cases on every port in run ``depth`` (commit ``fd9850d``), after this run. The partition's design, bench, coverage and mutant checks were run again on that commit (``signoff run signoff/port_correlator.toml --only lock,design,bench,coverage,mutants``), with the same figures as above. The top's are in *Verification*, section Mutant check. The ECO partition's passed too, with 30 of 30 and 18 of 20 mutants, and so did the ECO top's, with 27 of 30 and 19 of 20 and the same survivors as the frozen top.
