top_signoff_1: the first whole sign-off of the top
==================================================

``signoff run signoff/burst_correlator.toml`` on the routed top of ``make gds-top``, built on the partition's views from ``port_signoff_1``, with the top's ``scan_en`` repaired at a 20% slew margin and the partitions' PHY and pass-through inputs held 20 ps longer inside. It took 32 minutes at eight jobs. Every check that judged the design passed but these: the static drop, the ports without a buffer, the partition's own verdict (levels) and the record. The other failures were only stale rows of the pending list, which have been removed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.717 % (at most 2), 40 mV at u_port2 (246.972, 72.714)
         fail drop/VSS: 4.6764 % (at most 2), 32.7 mV at u_port5 (547.932, 72.33)
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 3162 ports meet logic with no buffer or pad between: ds_in[0], ...
   OPEN  levels       0 of 1 items passed
         fail port_correlator: build/signoff/port_correlator/report.json says FAIL

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``top_route_4`` (``--only`` checks)
     - ``top_signoff_1``
   * - setup slack at SS
     - +18.1 ps
     - +35.6 ps
   * - hold slack at FF
     - -8.5 ps (104 ``phy_`` inputs)
     - +10.3 ps
   * - ``scan_en`` slew
     - 3 ps over on 15 pins
     - within the limit
   * - clock latency, skew, port-register skew
     - 445.4, 31.2, 11.1 ps
     - 464.0, 26.7, 9.9 ps
   * - power at the workload
     - not run
     - 263 mW, eight partitions included
   * - lines, branches covered; mutants (all, control)
     - 
     - 98.8%, 95.6%; 90%, 95%
   * - router violations, DRC
     - 0, not run
     - 0, 0

The first drop figure fed each rail at one point a bump. A second run of ``--only power,ir`` with each bump as four points along 12 um of its strap, which is closer to a real pad, read 4.08% on VDD and 3.04% on VSS, still over the top's 2%. The worst points are at mid-height of the partitions, the farthest from the M9 straps along the 25 um M8 pitch, so the next layout widens the M8 and M9 straps. The ports without a buffer are the PHY lanes and ``ds_out`` on the south edge, where the partitions stand on the die edge and the top has no rows, and ``ds_in``, whose buffers crowded the band in ``top_route_3``. A row band along the south edge is the next step. Neither change has been run.
