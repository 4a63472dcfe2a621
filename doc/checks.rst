Project checks
==============

Sign-off judges function, timing, power and layout of both levels, but three targets of the requirements lie outside what it measures: that no control output is unknown after reset, the share of SLVT cells, and the channels between the partitions. We hold these with three short checks of our own, run by make. Each check has a second target that plants a fault in a copy of its input, and that target passes only when the check fails on the copy with the expected message. The make targets are in ``tools/checks.mk``, which also holds the simulator's command line, and ``Tools`` says which tool runs each step.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 14 12 22

   * - check
     - what it holds
     - limit
     - source
     - target
     - failing demonstration
   * - four-state reset
     - From an unknown start, with both resets at their minimum lengths, ``bwmap_ready``, ``dbru_valid``, ``frame_valid``, ``frame_sop``, ``frame_eop``, ``frame_error``, ``apb_pready`` and ``apb_pslverr`` are never X or Z. ``bwmap_ready`` rises for every port in time, and the first reads of ``ID`` and ``GUARD`` return their reset values.
     - 270 ``clk`` cycles to ``bwmap_ready``
     - requirements, Verification and sign-off; ``Interface``, Resets
     - ``make check-reset-x``
     - ``make check-reset-x-fault`` removes the reset of the frame output flags in a copy of ``frame_out.sv``. It printed ``frame_sop is xxxxxxxxxxxxxxxx after reset`` (and the same for ``frame_eop`` and ``frame_error``), then ``RESET XCHECK FAIL: 1341 problems in 6 kinds``.
   * - SLVT share
     - SLVT cells over all standard cells of the whole design, counting the top's own cells and each copy of the partition
     - 35%
     - requirements, Targets; plan, Budgets
     - ``make check-vt`` (``make check-vt-port`` for the partition alone)
     - ``make check-vt-fault`` turns every RVT cell of a copy of the partition's DEF into its SLVT twin. On the partition placed by the layout's make stages it printed ``FAIL: SLVT is 88.2% of the cells of port_correlator, over the limit of 35.0%``.
   * - channels
     - The eight partitions stand in one row on the south edge in one orientation, ``u_port0`` to ``u_port7`` from the west. Each gap between neighbours is at most the limit and holds no cell.
     - 12 um
     - requirements, Floorplan and Targets; plan, Floorplan
     - ``make check-channels``
     - ``make check-channels-fault`` runs three small tops in ``tests/cases/channels``. The good one passes. The others printed ``FAIL: channel between u_port3 and u_port4 is 13.928 um, over 12.0 um``, ``FAIL: channel between u_port1 and u_port2 holds 1 cell: u_channel_buffer``, and a failure each for orientation, row, height above the south edge and order.

``make checks`` runs the three checks and ``make checks-fault`` the three demonstrations. The logs are in ``build/checks``. A check passes only when its run ends normally and prints its pass line, so a missing input, a crash or an unread report fails it.

Four-state reset check
----------------------

The testbench ``tests/reset_xcheck/reset_xcheck_tb.sv`` instantiates ``burst_correlator`` and leaves every register and memory at X, which is the simulator's default. The inputs are held at idle: no PHY word, no map write, no APB access, ``frame_ready`` high, ``scan_en`` and ``test_mode`` low, and ``bwmap_time`` counting. ``rst_n`` is then held low for exactly 4 ``clk`` cycles of 941 ps, and ``presetn`` for 2 ``pclk`` cycles of 10 ns, as ``Interface`` (Resets) gives them.

Core outputs are sampled at every falling edge of ``clk`` from the second rising edge after ``rst_n`` falls, and the APB outputs at every falling edge of ``pclk`` from the first rising edge after ``presetn`` falls. Besides being known, ``bwmap_ready`` must be low while ``rst_n`` is low and high for every port once the core is out of reset, and ``dbru_valid`` and ``frame_valid`` must stay low throughout, because no map and no PHY word is given. The bench waits for ``bwmap_ready`` to rise for every port, at most 270 ``clk`` cycles after ``rst_n`` rises, then reads ``ID`` (0x4243_0100) and ``GUARD`` (4) and runs 64 more cycles. It fails if every control output is already known before the first reset, since a simulator that starts registers at 0 would make the check pass on anything. Giving the simulator its option for a zero start made it fail with that message.

The data outputs ``frame_data``, ``frame_alloc_id``, ``dbru_port``, ``dbru_index``, ``dbru_bufocc``, ``dbru_status`` and ``apb_prdata`` may be X while their valid is low, and are not checked. ``ds_out`` follows ``ds_in`` with no reset, and ``scan_out`` matters only in shift mode, so neither is checked either.

``RESET_X_FILES`` holds the sources, by default ``rtl/common``, ``rtl/port``, ``rtl/top`` and the memory and clock-gate models in ``sim/models``. For the synthesized and final netlists it is set to the netlist and the kit's cell models, with the simulator's option to ignore specify blocks in ``RESET_X_OPTIONS``. The netlist runs have not been made yet.

Note that RTL in four states is optimistic. An ``if`` on an unknown condition takes its else branch, so an X can stop at a branch that a netlist would pass on. When the reset of the occupancy count in ``dbru_queue`` was removed, the count stayed X after reset, yet ``dbru_valid`` stayed low and the check passed. The netlist runs are the ones that can see such a fault.

SLVT share
----------

``scripts/check_vt_share.tcl`` reads a DEF, or a netlist with ``VT_DESIGN_TOP`` naming its module, together with the kit's LEFs. It takes the flavour from the end of the cell name (``_SL`` for SLVT, ``_L`` for LVT, ``_R`` for RVT). Every standard cell with a logic function is counted: gates, flops, clock gates, buffers and inverters of the clock tree and of repair, and tie cells. Taps and end caps (``CORE WELLTAP``), fill and decap (``CORE SPACER``) and macros (SRAMs and partitions) are left out. A counted cell whose name carries no flavour stops the check with an error.

At the top the check counts the top's own cells from ``VT_DESIGN``, reads the partition's DEF from ``VT_PARTITION``, and adds the partition's counts once for every instance of it in the top. The partition's abstract (``VT_LEFS``) is needed to read the top. The limit is judged on the whole design, and the table also shows each level's own share. A top that holds a partition but is given no ``VT_PARTITION`` stops with an error rather than counting the top alone.

The layouts are set by ``CHECK_PORT_DEF``, ``CHECK_TOP_DEF`` and ``CHECK_PORT_LEF`` in ``tools/checks.mk``, which default to the placed stages of both levels and the partition's abstract. After routing they should point at the final DEFs, since repair can still change flavours there.

Channel widths
--------------

``scripts/check_channels.tcl`` reads the top's placed DEF (``CHANNEL_DEF``) with the partition's abstract as a macro (``CHANNEL_LEFS``) and finds ``u_port0`` to ``u_port7``. They must be placed, be of one block, share one orientation and one bottom edge, stand no more than 3 um above the die's south edge (the die margin is 2.16 um), and stand in port order from the west. For each pair of neighbours it measures the gap from the east edge of one to the west edge of the next, and lists every instance that overlaps that gap over the height the two share. A failure names the pair.

The height is taken from the die and not from the core, because the core read back from a DEF is the extent of the rows, and the top has rows only in the band above the partitions.

The cases in ``tests/cases/channels`` are small tops of our own with a partition abstract that has only its outline (88.344 x 138.24 um). ``good.def`` puts the eight partitions 11.928 um apart with three cells in the band, one of them straight above a channel. ``wide_channel.def`` moves ``u_port4`` to ``u_port7`` 2 um east and puts a buffer between ``u_port1`` and ``u_port2``. ``broken_row.def`` swaps ``u_port5`` and ``u_port6``, mirrors ``u_port6`` and raises ``u_port7`` by 5.4 um.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - result
     - run
   * - four-state reset
     - pass. ``bwmap_ready`` rose for every port 264 ``clk`` cycles after ``rst_n`` rose, 6 within the limit, and ``ID`` and ``GUARD`` read 0x42430100 and 0x00000004.
     - ``make check-reset-x`` on the RTL
   * - SLVT share, partition
     - pass at 5.3% of 17,117 cells (904 SLVT, 2,027 LVT, 14,186 RVT)
     - ``make check-vt-port`` on the partition placed by the layout's make stages (``7_detail_place.def``)
   * - SLVT share, whole design
     - pass at 5.3% of 152,187 cells (top's own cells 5.9% of 15,251)
     - ``make check-vt`` with that partition and a development placement of the top, since ``make place-top`` had not yet written a DEF
   * - channels
     - pass, every channel 11.928 um and empty
     - ``make check-channels`` on a development placement of the top, not yet on a DEF written by ``make place-top``

The floorplan check (``scripts/check_floorplan.tcl``) also measures the width and contents of the top's channels, with the same limit.
