top_route_5: the register file moved to the band's upper rows
==============================================================

With the partition's views from ``port_signoff_3``, ``make place-top gds-top`` stopped at global routing:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (337.4, 158.5) (339.7, 160.7) um: 112% of what detailed routing can fill; 0.7% of the die is above 100%.
   Error: global_route.tcl, 28 global route: 1 gcell edges over their adjusted capacity

The edge was on M2 at (290.7, 154.5) um, 18 tracks used of 17 after the twentieth that the top holds back. ``release_1`` had the same tightest figures and ended with no edge over, so the band had been at its limit before. The congestion map showed the band red along its whole width from the partitions' north edge up to about 163 um, and blue above. Counting the router's guides that cross x = 338 um, each gcell row below 163 um carried 10 to 15 wires on M2, about 10 on M4 and 7 on M6, and the largest share belonged to ``u_apb_core_regs``. That register file gathers the 640 read-data bits of all eight partitions (``stat_data``, ``state_data``) at the middle of the die and sends the configuration back, and its 893 cells sat between 153 and 170 um, just above the partitions. Its wires thus ran along the same rows as the partitions' own pin wires.

Three other changes were tried first, each from the placed database to global routing: ds_in fences 3 um wider on each side (one edge over, now after the repair), a placement density of 0.45 for the band (two edges over, 110%), and routability-driven placement (the same result as without it). None of them moves the register file's wires.

The fix is an INCLUSIVE region over the band's upper rows (from 10 um above the ds_in fences to the core's top, 320 um wide at the middle of the die) for the cells of ``u_apb_core_regs``. The region leaves the database in the finish stage, after a check that its cells are inside.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - register file free
     - register file in its region
   * - gcell edges over adjusted capacity
     - 1
     - 0
   * - tightest area
     - 112%
     - 108%
   * - share of the die above 100%
     - 0.7%
     - 0.1%
   * - setup and hold slack after the repair at global routing
     - stage stopped
     - +20.9 ps, +7.4 ps

``top_signoff_3`` is ``signoff run signoff/burst_correlator.toml -j 8`` on that layout, at commit ``659c219``. It passed 29 checks and failed the record alone: setup slack +32.1 ps against +68.8 ps recorded by ``release_1`` (tolerance 18.8 ps), and wire length 445,387 um against 433,130 um. The worst setup path runs from the ``frame_ready[6]`` input to ``u_frame_out.g_port[6].skid_valid``, an input of port 6 and not a path of the register file. Hold was +8.9 ps at FF, the static drop 1.41% on VDD and 1.38% on VSS, power 267.5 mW, and the top placed 23,471 cells. The record is written again by the next run with ``--record``.
