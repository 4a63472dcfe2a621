top_place_2: register stage above each partition
================================================

In ``top_place_1`` the top's worst paths were the configuration broadcast from the register file at the middle of the band to ``u_port0`` and ``u_port7``, about 400 um of wire. The same paths placed at -46.6, -18.1 and +7.2 ps in three runs, so they were not under control. ``control_fanout`` was added, one register stage for each port that carries the configuration, ``stat_read``, ``stat_addr``, ``state_req`` and ``state_index``, and the register file waits one more cycle for a counter read.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``top_place_1``
     - ``top_place_2``
   * - worst setup slack
     - +7.2 ps (``cfg_guard[1]`` to ``u_port7``)
     - +94.5 ps (``u_frame_out`` to ``frame_alloc_id[26]``)
   * - cells after placement
     - 15,567
     - 15,950
   * - SLVT share
     - 2.7%
     - 0.8%

The partitions are placed from views written from the placed partition with ideal clocks, so the top's figures are estimates until the routed partition's views exist.
