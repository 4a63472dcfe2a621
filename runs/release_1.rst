release_1: make signoff from a clean checkout of release 1.0
============================================================

A fresh clone of commit ``4f5edfa`` with an empty build folder, and then::

   make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--record

It rebuilt both levels from synthesis to GDS, took the ECO on the routed partition, ran every own check, the sign-off command on all four configurations with ``--record`` (which wrote ``runs/signoff.csv``), and flat timing of both levels, first with the frozen partition and then with the ECO partition in all eight copies. It took 82 minutes. Synthesis and layout gave the same figures as the working builds of ``port_signoff_2``, ``top_signoff_2`` and ``eco_1``, cell for cell.

Own checks
----------

.. code-block:: text

   floorplan check of port_correlator: passed
   floorplan check of burst_correlator: passed
   RESET XCHECK PASS
   pass: SLVT is 2.7% of the cells of burst_correlator, within 35.0%
   pass: 8 partitions in one row on the south edge, channels at most 12.0 um and empty
   SCAN SHIFT PASS: 34 chains, 41714 flops, 5661 clocks
   every feed point lies on an M9 strap of its net in build/burst_correlator/11_finish.def
   ABSTRACT CHECK PASS: 760 pins, outline 88.344 x 142.56 um, obstructions on 12 layers, 5 memories in place

The planted faults of the floorplan, bump and abstract checks failed as they must.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN port_correlator (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL burst_correlator (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL port_correlator_eco (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL burst_correlator_eco (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults

Every open item is run ``window`` (see *Verification*, section Window after a deep match), and the top's levels item follows the partition's open verdict. The three record failures are only the pending rows of records that this run wrote: ``--record`` makes the record check not applicable, so those rows had nothing left to fail under. They were removed with the commit of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``port_correlator``
     - ``port_correlator_eco``
     - ``burst_correlator``
     - ``burst_correlator_eco``
   * - setup slack at SS
     - +30.4 ps
     - +30.2 ps
     - +68.8 ps
     - +68.8 ps
   * - hold slack at FF
     - +8.5 ps
     - +8.0 ps
     - +8.4 ps
     - +8.4 ps
   * - static drop (limit)
     - 0.70% (1%)
     - 0.70% (1%)
     - 1.40% (2%)
     - 1.40% (2%)
   * - power at the workload
     - 32.4 mW
     - 32.4 mW
     - 265.9 mW
     - 265.9 mW
   * - cells placed
     - 23,004
     - 23,293
     - 23,747
     - 23,747
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The ECO added 289 cells and removed, resized or moved none: 1.26% of the frozen partition's 23,004 instances against the 2% limit, with ports, pins, pin order, outline, clock tree and placement unchanged (the frozen check), and the abstract unchanged.

Flat timing
-----------

``make check-flat`` reads both netlists and sign-off's extracted parasitics of both levels (``read_spef -path`` for each partition copy) and times the flat design in every mode and corner, in ps:

.. code-block:: text

   frozen partition in all eight copies (build/checks/flat)
   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  parasitics result
   func   FF          219.8          0.0        2.6          0.0  read       pass
   func   SS           30.1          0.0        7.9          0.0  read       pass
   shift  FF          836.7          0.0        2.6          0.0  read       pass
   shift  SS          721.9          0.0        7.9          0.0  read       pass

   ECO partition in all eight copies (build/checks/flat_eco)
   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  parasitics result
   func   FF          219.9          0.0        2.7          0.0  read       pass
   func   SS           30.0          0.0       11.4          0.0  read       pass
   shift  FF          836.7          0.0        2.7          0.0  read       pass
   shift  SS          721.9          0.0       11.4          0.0  read       pass

Flat hold at FF is +2.6 ps, against +8.5 ps in the partition alone and +8.4 ps at the top with the partitions by their views: hold inside a partition reads some 6 ps worse once the top's clock tree and wires are in front of it. It passes, but with little to spare. ``flat_1`` read +6.3 ps with the router's extraction of the partition, where this run reads sign-off's at both levels.

``make handoff`` then collected 110 files (1.4 GB) into ``build/handoff`` with their manifest. The manifest lists the ECO top's GDS as differing from the one its sign-off read: the ECO's make rule merges that GDS again on every call.

Release bars
------------

With ``runs/signoff.csv`` committed (``4aff93b``), ``signoff run signoff/NAME.toml --release -j 8`` ran on the same build for each configuration in turn, about 75 minutes in all. The record check passed at every level, so the figures of ``release_1`` were met again. Each run failed on run ``window`` alone, and on the checks that wait for it:

.. code-block:: text

   SIGNOFF FAIL port_correlator (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL burst_correlator (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL port_correlator_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL burst_correlator_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults
