top_hold_1: the top's hold cells cut at their causes
====================================================

The top of ``release_3`` carried 4,176 hold buffers in 24,146 cells of its own, against about 14,000 planned, and its worst setup path (``bwmap_port[2]`` to ``u_bwmap_fanout.pin_valid``) spent 108.5 ps at SS in four of them for +0.5 ps of slack. Only 12 ends failed hold before the routed repair, by 0.18 ps at most. This run rebuilt the top from ``release_3``'s placed database (``7_detail_place``) and partition views, from the clock tree stage to fill, with the stages' own scripts and environment at 8 threads (about a minute from tree to fill). It was judged by ``signoff run signoff/burst_correlator.toml --only slack,electrical -j 4`` and ``--only clocks,placement,routing -j 4``, each with its own ``--out`` folder, by ``make check-flat`` with the new top's extracted wires and the partition's from ``release_3``, and by ``make check-scan`` and ``make check-scan-fault`` on the routed netlist.

Causes and fixes
----------------

The partitions' registers ran ahead of the top's, because the tree builder meets the latest register behind each partition pin. So every path out of a partition started early: 1,598 hold buffers sat on partition outputs, 1,023 of them on ``frame_data``. The clock tree stage now delays each partition's ``clk`` pin with one sized LVT buffer until the registers' means meet at FF, reading the means from the views when it runs:

.. code-block:: text

   partitions at ff: register means 258.0 to 269.6 ps (115.0 ps behind the pin)
   partition u_port5: BUFx4_ASAP7_75t_L adds 13.5 ps at ff, 4.9 ps left
   partition u_port7: BUFx6f_ASAP7_75t_L adds 7.3 ps at ff, -0.5 ps left
   clock clk at ff: 5407 registers, insertion 269.5 to 286.8 ps, mean 276.4, skew 17.4, farthest from mean 10.4
   partitions at ff: register means 271.6 to 277.5 ps (115.0 ps behind the pin)

The top's scan chain was stitched by location before the tree, so 2,186 of its 5,404 hops crossed from one clock leaf to another, and 1,582 hold buffers followed the top's own flops, as many as ended at SI pins. After the tree the chains are stitched again leaf by leaf, with the same ends, lengths and polarity (``scan chain scan_in[32]: 5405 flops on 321 leaves, hops between leaves 2186 before and 320 after``). Hold repair after the tree may use the kit's delay cells HB1xp67 to HB4xp67.

The three repairs padded far past what sign-off needs. The global route stage repaired hold on estimates that put the tree 36 ps later at SS and spread its registers over 56 ps, where the clock tree stage saw 17.6 ps and extraction gives 23.1 ps, so it saw ``slack hold: worst -38.5 ps, total -7417.9 ps`` and added 1,319 buffers. That stage now repairs setup alone. The other two stages kept 10 ps beyond the constraints' 8 ps of hold uncertainty, and the router's repair also pads ends that meet its margin narrowly. On ``release_3``'s routed top every end was timed at FF with the clock tree stage's estimate, with the router's extraction and with sign-off's extraction and constraints. Over the 283 ends within 20 ps of failing at sign-off, the estimate read at most 4.2 ps more slack than sign-off and the extraction 2.5 ps more, which are the new margins. Only ends below them now get a cell. The constraints are read again once each stage's wires are estimated, because the reference register of the port budgets is chosen when they are read. Read on the bare tree it sat 4.5 ps ahead of the mean at FF.

A hold cell on a net that a short path shares with a long one costs the long one setup. In a first try a delay cell on a ``frame_ready`` branch left that port's clock gate enable 4.7 ps of setup by the stage's estimate, so hold repair after the tree must leave 20 ps of setup. With the delay cells free in the routed repair as well, its slew repair took HB1 cells as buffers and turned a buffer of the ``scan_en`` tree into one, and sign-off failed slew at 0.506 ns against 0.32 ns. They stay barred there.

Results
-------

Hold cells are counted in the DEF of each stage as every instance named ``hold*`` and every HB cell, by a count of the project's own. A cell that feeds ends of two kinds counts under both.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - hold cells
     - ``release_3``
     - ``top_hold_1``
   * - added after the clock tree
     - 872
     - 235
   * - added on global routes
     - 1,319
     - 1
   * - added on extracted wires
     - 1,985
     - 0
   * - in all
     - 4,176
     - 236
   * - behind partition outputs
     - 1,598
     - 0
   * - behind the top's own flops
     - 1,582
     - 26
   * - behind port buffers of top inputs
     - 676
     - 189
   * - behind logic gates, other buffers and ports
     - 320
     - 21
   * - ending at D pins
     - 2,422
     - 206
   * - ending at SI pins
     - 1,582
     - 27
   * - ending at partition inputs, clock gate enables and outputs
     - 351
     - 3
   * - cells by kind
     - 3,161 BUFx2, 1,014 BUFx4, 1 other
     - 51 HB1, 48 HB2, 89 HB3, 41 HB4, 6 BUFx2, 1 BUFx4

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (sign-off, extracted, unless named)
     - ``release_3``
     - ``top_hold_1``
   * - the top's own cells, and with the 121 spares as sign-off counts them
     - 24,146, 24,267
     - 20,173, 20,294
   * - worst setup slack, SS
     - +0.5 ps
     - +31.8 ps
   * - worst hold slack, FF / TT / SS
     - +9.9 / +20.3 / +32.7 ps
     - +1.9 / +5.1 / +12.5 ps
   * - flat timing of both levels, setup SS / hold FF
     - +17.8 / +9.9 ps
     - +24.1 / +3.0 ps
   * - electrical, clocks, placement, routing
     - pass
     - pass
   * - the top's register mean, SS / FF, stage estimate
     - 464.0 / 276.4 ps
     - 464.0 / 276.4 ps
   * - the partitions' register means, SS, stage estimate
     - 427.8 to 435.8 ps
     - 451.9 to 460.0 ps
   * - the partitions' register means, FF, stage estimate
     - 258.0 to 269.6 ps
     - 271.6 to 277.5 ps
   * - register means, top and partitions, SS, flat timing
     - 443.3, 423.3 ps
     - 440.7, 448.2 ps
   * - register means, top and partitions, FF, flat timing
     - 264.5, 257.2 ps
     - 263.3, 270.4 ps

The inputs keep their minimum input delay of 0 from the mean arrival. With the 5% derates on the whole clock latency and no common path to credit, such an input still falls about 38 ps short of hold at FF after its port buffer, at a register near the mean. The worst input paths, timed by sign-off's extraction and constraints:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - path
     - ``release_3``
     - ``top_hold_1``
   * - ``bwmap_valid`` to ``u_bwmap_fanout.pin_valid`` (hold, FF)
     - 4 buffers, 50.2 ps, hold +48.5 ps, so 1.7 ps was needed
     - BUFx2 and BUFx4 from the setup repair, 27.2 ps, hold +22.1 ps, so 5.1 ps was needed
   * - ``bwmap_port[2]`` to ``u_bwmap_fanout.pin_valid`` (setup, SS), through the same cells
     - 108.5 ps in the cells, setup +0.5 ps
     - 67.8 ps in the cells, setup +31.8 ps
   * - ``bwmap_time[28]`` to ``u_pon_broadcast.pin_time[28]``
     - 7 buffers, 106.4 ps at FF for 37.3 ps needed, 263 ps at SS, setup +56.6 ps
     - HB3 and HB1, 44.2 ps at FF for 38.3 ps needed, 111.8 ps at SS, setup +205.4 ps
   * - ``frame_ready[3]`` to its skid buffer's clock gate enable
     - 2 buffers for a branch, 66.1 ps at SS, setup +8.5 ps, hold +103.5 ps
     - none, setup +38.0 ps, hold +87.8 ps

Tries and what stays open
-------------------------

Three earlier tries went through all the stages. With the margins but the router still padding ends that meet them, the routed repair added 388 cells for one end 0.07 ps short (680 in all, setup +39.1 ps, hold +8.1 ps). With the delay cells free in the routed repair, sign-off failed slew as above. Matching the means at SS instead of FF gave 251 cells, setup +52.9 ps and hold +0.5 ps, and flat timing then put the partitions 11.7 ps after the top at SS and 9.2 ps at FF, against 7.5 and 7.1 ps here.

The worst hold end is now ``scan_in[16]`` to ``u_port4/scan_in[0]`` at +1.9 ps (FF), on a net that runs straight from a top port to a partition pin and takes no cell at the top. With the partitions' clocks later, the least hold slack at the partitions' ``scan_in`` pins fell from 29.8 to 1.9 ps, at ``phy_data`` from 38.8 to 20.2 ps and at ``ds_in`` from 34.1 to 19.9 ps. Flat timing with the partition's gates gives 10.6 ps on the worst ``scan_in`` path. A new partition view that asks for more hold at these pins fails here first. The two cells on ``pin_valid`` come from the hold step inside setup repair, before the delay cells are freed and without the setup margin. The margins rest on one routed layout and must be measured again when the flow changes. The stitching by clock leaf stops when a chain ends short of a ``scan_out`` port, and it did in a session on the placed top whose APB chain was cut after its tenth flop (``chain from scan_in[33] ends at _03814_ without reaching a scan_out port``).

Only the checks named above were run. Design, bench, equivalence, crossings, power, IR drop, DRC, LVS and the record were not. The record check will fail on the top's setup and hold slack, cell area, wire length and power until ``runs/signoff.csv`` is recorded again from a whole run, and so will those of the late ECO's and the metal-only top, which keep this top's layout and were not run again.
