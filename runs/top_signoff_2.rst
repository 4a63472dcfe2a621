top_signoff_2: south band, port buffers and the new power mesh
==============================================================

The top as commit ``85a6cb2`` builds it, on the partition of ``port_signoff_2``. Three changes since ``top_signoff_1``, each made at the cause of one open item:

* Ports without a buffer. A band of 16 rows now runs along the south edge under the partitions, and every top port gets a ``BUFx4`` beside the pin it serves: the 1,944 ``phy_*`` and ``ds_out`` buffers in that band, the 1,152 ``ds_in`` buffers in fences of 20 rows over their partitions' pins, and the rest at the band's north edge. A first build left four ports bare (``rst_n``, ``presetn``, ``apb_paddr[1:0]``), because timing repair took out buffers where it saw no gain. The port buffers are now kept out of repair.
* Static drop. The M8 and M9 mesh went from 1.6 um straps every 25 and 50 um to 1.8 um straps every 6.25 um for each rail, with bumps of each rail on a 50 um pitch and four feed points on each strap under a pad (see *Floorplan*, section Power mesh). 
* The partition's scan-enable tree (``port_signoff_2``).

``signoff run signoff/burst_correlator.toml`` took 25 minutes at eight jobs. The bench of this run already held the case of a burst right after a deep match, so bench, coverage, mutants and gate-level simulation are open on run ``window`` (see *Verification*, section Window after a deep match).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.3973 % (at most 2), 9.78 mV at u_port2 (246.972, 79.194)
           drop/VSS: 1.3677 % (at most 2), 9.57 mV at u_port5 (547.932, 78.81)
   PASS  drc          3 of 3 items passed
   ERROR placement    3 of 4 items passed
           error legal: check_placement gave no verdict
   SIGNOFF FAIL burst_correlator (not signed off): 23 passed; failed: placement, levels; open: bench, coverage, mutants, gatesim, record

The placement check stopped inside OpenROAD's ``check_placement`` on a vector range error (index 572 of 112). The same database with its eight ``ds_in`` fences taken out passed, so the check indexes a fence's rows from the core's bottom while the rows under the partitions are missing. The fences are placement constraints, and nothing is placed after the finish stage, so that stage now checks every ``ds_in`` buffer inside its fence and then takes the fences out of the database. ``--only placement`` then passed (4 of 4). The levels item failed only on a stale pending row: the partition's report said PASS at the time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``top_signoff_1``
     - ``top_signoff_2``
   * - ports with no buffer of the top's
     - 3,162
     - 0
   * - static drop, VDD and VSS (limit 2%)
     - 5.72%, 4.68%
     - 1.40%, 1.37%
   * - setup slack at SS
     - +35.6 ps
     - +68.8 ps
   * - hold slack at FF
     - +10.3 ps
     - +8.4 ps
   * - clock latency, skew, port-register skew at SS
     - 464.0, 26.7, 9.9 ps
     - 437.0, 28.6, 12.4 ps
   * - power at the workload
     - 263 mW
     - 265.9 mW
   * - top cells placed, band utilization
     - 18,729
     - 23,747, 74.8%
   * - die
     - 794.934 x 174.42 um
     - 794.934 x 180.9 um
   * - router violations, DRC
     - 0, 0
     - 0, 0

The drop read 0.61% in the first ``--only`` run and 1.40% here. The whole run counts every partition at its own run's power, 32.4 mW. The ``--only`` run had no partition report to take it from and counted the partitions at 0 W (its script gives ``u_port0`` a power of 0.0), so its 0.61%, which the commit of the mesh quotes, is the top's own logic alone and does not count. The worst point is in the middle of a partition, at its M6 pins, so the partition's own 0.70% adds to it for 2.1% in all against the 3% of the requirements.

The top now has 23,747 cells against its plan of about 14,000 and its ceiling of 28,000. The port buffers (4,070) and the router's hold buffers make up most of the difference.
