Integration
===========

The block is handed over as the routed top level ``burst_correlator`` with eight copies of the routed partition ``port_correlator``. ``make signoff`` rebuilds both from the checkout and writes every view under ``build/``. Nothing built is committed.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - where ``make`` writes it
   * - partition abstract (LEF)
     - ``build/port_correlator/views/port_correlator.lef``
   * - partition timing views (Liberty at SS, TT and FF)
     - ``build/port_correlator/views/port_correlator_{ss,tt,ff}.lib``, each written in a session of its own from the functional constraints without the driving cell
   * - partition GDS, netlist and SPEF
     - ``build/port_correlator/views/``
   * - top GDS, netlist and routed database (DEF)
     - ``build/burst_correlator/``
   * - constraints
     - ``constraints/<level>/func.sdc`` and ``shift.sdc``, committed

Ports and budgets
-----------------

The top's ports and their subsystem budgets are in the interface specification (``Interface``) and the plan (``Budgets``). Every budget counts from the mean clock arrival at the registers, so the chip's clock must reach the top's ``clk`` pin with its own latency accounted for by the chip-level budget. The top's ``phy_`` and ``ds_out`` pins are on the south edge, every other pin on the north edge, and each port's pins stand directly above or below its partition.

The partition's own budgets are set by the project and are checked by the flat timing of both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - partition ports
     - budget outside
     - reason
   * - ``phy_`` inputs
     - 396 ps
     - the subsystem's 376 ps and 20 ps of the top's wire from the die pin below
   * - ``ds_in``
     - 453 ps
     - the subsystem's 423 ps and 30 ps of wire from the north die pin through the band
   * - ``ds_out``
     - 396 ps
     - the subsystem's 376 ps and 20 ps of wire to the south die pin
   * - every other port
     - 423 ps
     - 0.45 of the period on the top's side of each register path between the levels

Clocks, resets and test
-----------------------

``clk`` and ``pclk`` are asynchronous. ``rst_n`` and ``presetn`` are asserted asynchronously and released through synchronizers in the top. ``rst_n`` must be low for at least 4 ``clk`` cycles and ``presetn`` for at least 2 ``pclk`` cycles. The core takes traffic, and every ``bwmap_ready`` bit rises, 264 ``clk`` cycles after ``rst_n`` rises (the four-state reset check), within the 270 that the interface allows.

There are 34 scan chains at the top's pins: four for each partition (``scan_in[4n]`` to ``scan_in[4n+3]`` for port n, 1,105 or 1,106 flops each), one for the top's ``clk`` registers (``scan_in[32]``, 5,405 flops) and one for its ``pclk`` registers (``scan_in[33]``, 69 flops). The kit's scan flop has only an inverted output, so a chain of odd length inverts its data. ``scan_en`` high shifts, with both clocks at 10 ns. ``test_mode`` high makes the reset synchronizers transparent. The four flops of the two reset synchronizers have an asynchronous clear and are on no chain.

Power
-----

Each partition's supply pins are its M6 straps (``VDD`` and ``VSS``). The top joins them through M7 to its own mesh on M8 and M9, which is fed from bumps on a 50 um pitch for each rail. The static drop budget is 1% inside a partition and 2% in the top. Every SRAM is counted at 2 mW.

Known limits
------------

* The frame buffer holds 128 words and at most 16 frames. With 20-byte frames a stall of ``frame_ready`` longer than about 40 words drops frames whole.
* Each per-ID state bank drains one update every two cycles. Traffic that stays within the line rate cannot fill its queue, but a long run of minimum continuation grants on one bank at one word a cycle can hold the window for a few cycles.
* Figures that rest on the SRAMs' typical-only timing view are estimates.
