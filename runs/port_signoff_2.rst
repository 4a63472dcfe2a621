port_signoff_2: the partition with its scan-enable tree, signed off
==================================================================

The partition as commit ``57c6de3`` builds it (RTL of ``aac43a8``), from synthesis on at eight threads. The scan-enable net now gets its buffer tree at detailed placement: the functional constraints hold ``scan_en`` at 0, so repair never saw it, and the stage lifts the case and repairs with the slew limit tightened by 25%. The stage's own report gives the tree's worst pin at placement.

.. code-block:: text

   scan_en tree: 4860 pins, worst slew 160.8 ps, 0 over 320 ps

``signoff run signoff/port_correlator.toml`` ran three times on this layout. The first (``--only electrical,slack``) showed the slew mended. The second, with ``--record``, wrote ``runs/signoff.csv`` and failed only on the pending row of the record, which it had just closed. The third, with that row gone, gave the verdict below in 15 minutes at eight jobs. It used the twelve-run bench as it stood before the two directed cases of ``window`` and ``long_alloc`` were added.

.. code-block:: text

   PASS  electrical   14 of 14 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS port_correlator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``port_signoff_1``
     - ``port_signoff_2``
   * - scan_en pins over 320 ps at SS
     - 11 (worst 361 ps)
     - 0
   * - setup slack at SS
     - +45.4 ps
     - +30.4 ps
   * - hold slack at FF
     - +13.1 ps
     - +8.5 ps
   * - clock latency, skew, port-register skew at SS
     - 213.2, 52.4, 25.3 ps
     - 206.2, 35.9, 20.2 ps
   * - static IR drop
     - 0.70%
     - 0.70% (4.9 mV, limit 1%)
   * - power at the workload
     - 32.4 mW
     - 32.4 mW, 27.8 mW of it in the five memories
   * - lines, branches covered; mutants caught (all, control)
     - 98.6%, 94.3%; 100%, 90%
     - the same
   * - cells placed, utilization
     - 23,449, 57.0%
     - 23,004, 56.6%

Setup is 15 ps less than in ``port_signoff_1`` and hold 4.6 ps less, on a layout rebuilt with another scan-enable tree and at another thread count. Both stay inside their limits. The hold figure is the one to watch, since flat timing reads hold inside a block a few picoseconds worse than the block alone.

Once the bench gained its case of a burst right after a deep match, run ``window`` fails on this design (see *Verification*, section Window after a deep match), so bench, gate-level simulation, coverage and mutants of this configuration are open until the design is mended. They stand in ``signoff/pending``.
