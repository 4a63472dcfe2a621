Floorplan
=========

Each ``port_correlator`` partition is a core of 84.024 x 138.24 um (1,556 sites by 512 rows, 1.65:1) inside a 2.16 um margin, so its die is 88.344 x 142.56 um. Seven memories stand in a column on the west and a back-to-back pair at mid-height, the 144-bit pass-through has a strip of its own along the east side, and the logic fills the centre. The top level ``burst_correlator`` puts the eight partitions in one row above a band of port buffers along the south edge of a 794.934 x 180.9 um die, with its own logic in a band above them. The stage scripts are in ``flow/port_correlator`` and ``flow/burst_correlator``, and ``make place-port`` and ``make place-top`` run them.

.. figure:: ../runs/port_correlator_placed.png
   :width: 40%

   The placed partition, from ``make picture-port`` on the database of ``make place-port`` for the netlist of 18,224 cells described below. North is up. The schedule banks and the frame buffer are on the west, the state banks back to back at mid-height, and the pass-through fence is the shaded box at mid-height of the strip.

Partition outline
-----------------

The partition is sized from the synthesized area at 54% utilization, counted as cells, taps and macros over the core. The macro columns fix the width, so only the height follows from the area.

The width is the sum of what stands side by side at mid-height:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - width (um)
     - x in the core (um)
   * - west column (256 x 64 SRAM, mirrored)
     - 16.72
     - 0 to 16.72
   * - row keep-out
     - 2.0
     - 16.72 to 18.72
   * - centre logic
     - 29.42
     - 18.72 to 48.14
   * - row keep-out
     - 2.0
     - 48.14 to 50.14
   * - state banks, two register files back to back, 0.104 um apart
     - 16.82
     - 50.14 to 66.97
   * - row keep-out
     - 2.0
     - 66.97 to 68.97
   * - pass-through strip rows
     - 15.05
     - 68.97 to 84.02

The strip rows must be at least 14 um wide, because narrower rows beside a macro get no taps. With 15.05 um they keep a tap in every row and leave room for the fence. The width was set with two 16.72 um SRAMs in the state banks' place. Their two-port register files are 8.36 um wide each and stand back to back in the same place, so the widths hold. The core is 1,556 sites (84.024 um) wide.

The height comes from the area after the flow has added what synthesis does not see. The figures are from ``make place-port`` on the partition's synthesized netlist of 18,224 cells and 4,422 registers, with ``GRANT_LOOKAHEAD`` at 8.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - area (um2)
   * - cells after synthesis
     - 2,620
   * - scan flops in place of plain flops (4,422 x 0.073)
     - +323
   * - 391 taps and 1,024 row ends (0.029 each)
     - +41
   * - buffers and sizing of placement and electrical repair
     - +155
   * - cells and taps, placed
     - 3,139
   * - four 256 x 64 SRAMs and one 128 x 64 two-port, as planned at the outline
     - 3,090

At 54%, (3,139 + 3,090) / 0.54 = 11,535 um2, which is 137.3 um at the fixed width. The core takes 512 rows (138.24 um), which gives 1.65:1 and 53.6% at placement. The outline was 496 rows while the window was 4 entries deep; moving to 8 entries added about 1,870 cells, and the 16 extra rows keep the utilization at the plan's 54%. Since the read-ahead went in, the window keeps 4 grants and 4 more behind them in the same 8 entries (*Plan*), so the outline still fits. With an expiry compare in every entry as well, the netlist has 19,382 cells and 4,530 registers against 19,123 and 4,530 before, and places at 54.6% (``port_signoff_4``). The ECO's cells beside the state banks fit in what is left. The floorplan check fails above 56% and below 48%, the second because the outline would then be too large for the logic.

Regions
-------

Coordinates are from the core's lower left corner (add 2.16 um for die coordinates).

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - region
     - x (um)
     - y (um)
     - contents
   * - west column
     - 0 to 16.72
     - 0 to 117.6
     - schedule banks 0 and 1 from the south, the frame buffer above them, all mirrored (MY) so that their pins face east
   * - state banks
     - 50.14 to 66.97
     - 36.48 to 103.78
     - bank 0's two register files stacked with pins facing west (R0), bank 1's beside them mirrored (MY) with pins facing east, the low half of each word below the high half
   * - pin bands
     - 44.64 to 47.64 and 69.47 to 72.47
     - 36.48 to 103.78
     - no cells, so that the register files' pins, one every three M4 tracks, can be reached. The late ECO lifts the bands and places its gates there
   * - centre
     - 18.72 to 48.0
     - full height
     - input, window and header logic to the south, state and DBRu logic in the middle, frame output and report registers to the north
   * - pass-through strip
     - 68.97 to 84.02
     - full height
     - rows for any logic, bank 1's datapath beside its pins, with the ``ds_pass`` fence
   * - ``ds_pass`` fence
     - 72.47 to 84.02
     - 62.1 to 71.82 (rows 230 to 266)
     - the 144 pass-through registers alone (exclusive region)

Macros are found by their module path and master: the two ``fakeram_256x64`` under ``sched_store`` (in name order from the south), the ``fakeregfile_128x64`` under ``frame_stage`` and the four ``fakeregfile_128x64`` under ``alloc_state``. Each has a 2 um halo, and rows are cut 2 um short of every macro. Every origin is a multiple of 0.048 um in y, so the memories' M4 pins sit on M4 tracks, and on the 1 nm manufacturing grid.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - instance
     - master
     - origin in the core (um)
     - orientation
   * - ``u_sched_store.g_bank[0].u_ram.u_ram``
     - ``fakeram_256x64``
     - (0, 0)
     - MY
   * - ``u_sched_store.g_bank[1].u_ram.u_ram``
     - ``fakeram_256x64``
     - (0, 42.096)
     - MY
   * - ``u_frame_stage.u_buffer.u_ram``
     - ``fakeregfile_128x64``
     - (0, 84.192)
     - MY
   * - ``u_alloc_state.g_bank[0].u_bank.u_ram.g_slice[0].u_ram.u_ram``
     - ``fakeregfile_128x64``
     - (50.144, 36.48)
     - R0
   * - ``u_alloc_state.g_bank[0].u_bank.u_ram.g_slice[1].u_ram.u_ram``
     - ``fakeregfile_128x64``
     - (50.144, 70.176)
     - R0
   * - ``u_alloc_state.g_bank[1].u_bank.u_ram.g_slice[0].u_ram.u_ram``
     - ``fakeregfile_128x64``
     - (58.608, 36.48)
     - MY
   * - ``u_alloc_state.g_bank[1].u_bank.u_ram.g_slice[1].u_ram.u_ram``
     - ``fakeregfile_128x64``
     - (58.608, 70.176)
     - MY

A memory stacked on another stands two M4 tracks (0.096 um) above it. Its lowest pin is 0.048 um from its edge, and the lower memory's obstruction counts as wide metal, which needs 0.072 um of space, so with the memories abutted the router left three spacing markers (``port_route_1``).

The frame buffer is only 8.36 um wide and stands flush with the west edge. Placed against the schedule banks' pin edge instead, it would leave a strip of rows 6.3 um wide against the core edge with no taps.

Bank 0's x origin keeps the old SRAMs' alignment to the M3 and M5 tracks, in steps of 0.144 um, and bank 1, mirrored, keeps the frame buffer's, a multiple of 0.144 um in die coordinates, so that both pin edges stand as the tracks stood at pins that routed cleanly. A first trial 8 nm off that grid left 558 router violations at the pins. Each pin edge also stands inside a 0.57 um gcell with most of that gcell in the halo, so that its M2 and M4 tracks serve the pins. A column of all four register files over the full height was tried first: the strip east of it reached the centre only over the column on M6, and gcell edges overflowed there in most runs (run record ``state_banks_1``).

The compare loop stays in the south centre, between the schedule banks and the PHY pins. The state banks sit at mid-height, between the DBRu source in the south and the report pins in the north, and the rows above and below them join the centre and the strip. Each half of the pass-through (north pins to the fence, fence to the south pins) is about 65 um long.

Pins
----

All signal pins are on M5 on the north and south edges, two tracks (0.096 um) apart at least. The side edges hold no pins. ``clk`` and the pass-through bits are placed one by one, and the rest by interface into the regions below (die coordinates).

.. list-table::
   :header-rows: 1
   :widths: 36 12 22 30

   * - ports
     - edge
     - x (um)
     - reason
   * - ``phy_*``
     - south
     - 22 to 50
     - below the input registers and the compare loop
   * - ``ds_out[k]``
     - south
     - 71.68 to 85.40, 0.096 apart
     - straight below ``ds_in[k]``
   * - ``ds_in[k]``
     - north
     - 71.68 to 85.40, 0.096 apart
     - above the strip
   * - ``sched_*``, ``pon_*``, ``cfg_*``
     - north
     - 2.2 to 20
     - above the schedule banks' column
   * - ``dbru_*``, ``frame_*``, ``stat_*``, ``state_*``
     - north
     - 22 to 62
     - above the report and frame output registers
   * - ``clk``
     - north
     - 44.172
     - middle of the edge, the same point on every copy
   * - ``scan_*``, ``rst_n``
     - north
     - 62.4 to 68.6
     - the free stretch between the centre and the strip

Signals route on M2 to M6 (clocks on M4 to M6), and nothing of the partition goes above M6.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 18 34

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.27 (rows)
     - cell rails
   * - M5
     - vertical
     - 0.12, pair 0.072 apart
     - 5.4
     - straps over the logic and over the memories, joined to their M4 supply bars
   * - M6
     - horizontal
     - 0.288, pair 0.096 apart
     - 5.4
     - straps, which are the partition's supply pins

The M5 straps start 2.7 um into each 5.4 um step, so that no strap pair straddles a memory's edge. At an offset of 0.3 um one pair fell on the mirrored column's edge and left 110 vias between M4 and M5 unmade. The grid stage checks that every shape of VDD and VSS joins its net's grid and that every supply pin of every instance is on its net.

Top level
---------

The die is 794.934 x 180.9 um. From the south, the core holds a band of 16 rows (4.32 um) for port buffers, a gap of 8 rows (2.16 um, over the partitions' 2 um halo), the row of partitions, and the top's band of 94 rows (25.38 um) above them. The partitions stand at y = 8.64 um, port n at x = 2.16 + n x 100.32 um, all in R0. The pitch is the largest whole number of M5 tracks (2,090) that keeps the channels within 12 um, so the pins of every copy fall on the top's tracks, and the channels are 11.976 um wide. Rows narrower than 14 um are dropped, so the channels have no rows, and a placement blockage covers each channel over the partitions' height as well.

Every top port has a buffer of its own (``BUFx4``), which the clock tree stage inserts beside the pin it serves and keeps out of timing repair. A partition has 243 pins on its south edge (99 ``phy_*`` and 144 ``ds_out``), spread over 63 um. Their buffers stand in the south band straight below the pins. At 0.486 um a buffer, the 243 buffers take about 118 um of row, which is 7% of the 16 rows under one partition pitch (1,605 um of row). That leaves room for the hold buffers that the router's repair adds on the PHY lanes, next to their pins rather than in the top's band 150 um away, and leaves the band's routing to the 486 vertical wires between die pins, buffers and partition pins. The ``ds_in`` buffers of each partition stand in a fence of 20 rows straight above its ``ds_in`` pins (the pins' x range with 1 um on each side), which no other cell of the top may enter, because the column already carries 144 wires to the north edge. Nets of ``ds_in`` take no further cell. Global placement runs with the south band blocked, so the top's logic stays in its own band, and the blockage is lifted before the port buffers go in.

The core-side register file (``u_apb_core_regs``, about 900 cells) gathers the 640 read-data bits of all eight partitions (``stat_data`` and ``state_data``) at the middle of the die and sends the configuration back. Placed freely it sat just above the partitions, and its wires then ran along the band's lowest rows beside the partitions' own pin wires, which left one gcell edge over capacity at global routing (``top_route_5``). It therefore has a region of its own in the band's upper rows, 320 um wide at the middle of the die, from 10 um above the ``ds_in`` fences to the core's top edge. Other cells may enter it. Like the fences, the region leaves the database in the finish stage, after a check that its cells are inside.

.. figure:: ../runs/burst_correlator_placed.png
   :width: 100%

   The placed top, from ``make picture-top`` on the database of ``make place-top``. Cells at this scale are below a pixel, so the band shows placement density.

Every top port whose net reaches a partition pin (``phy_*``, ``ds_in``, ``ds_out``, and the partitions' ``scan_in`` and ``scan_out``) is placed straight above or below that pin, on M5. Port n's ``frame_*`` pins stand on the north edge within partition n's width. The shared interfaces (``bwmap_*``, ``dbru_*``, ``apb_*``, the clocks, resets and test pins, and the top's own scan chains) stand on the north edge within 120 um of the middle, where ``clk`` is.

The top grid has the partition's rails and M5 and M6 straps in both bands, M7 straps 0.544 um wide on a 10.8 um pitch over the whole die, and a mesh of M8 and M9, whose M9 straps are the top's supply pins. M7 reaches the partitions' M6 pins through vias of a macro grid. The M7 straps take one M7 track in twelve over the partitions, where the top routes on M7 alone. The V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, because pdngen's default arrays break the kit's via spacing there. M8 and M9 have no resistance in the kit's RC settings, so the flow gives them the extraction rules' values (8.4e-3 and 8.9e-3 ohm per square). Sign-off's drop analysis uses its own, 0.401 ohm per square on M7 to M9.

Power mesh
~~~~~~~~~~

Each rail is fed from bumps on a 50 um pitch in x and y, with 16 um pads. VDD bumps stand at x = 25 + 50 i and y = 15.45 + 50 j um, VSS bumps at x = 28.125 + 50 i and y = 40.45 + 50 j um, so the rails' rows alternate 25 um apart and every pad stays 7 um inside the die. That gives 64 VDD and 48 VSS bumps. ``scripts/bump_sources.py`` writes their feed points into the top's sign-off configuration: four points along each strap of the bump's own net under its pad.

The mesh is sized from the top's 2% (14 mV of the 0.7 V at which sign-off runs the drop). A partition took 32.4 mW (``port_signoff_1``), 46 mA at 0.7 V over 12,594 um2, which is 3.7 mA for every 1,000 um2. One bump of a rail serves 50 x 50 um, 9.2 mA. Along the strap that runs through a bump, half of that current flows each way and is drawn off evenly over the 25 um to the midpoint between bumps, so the strap drops I x R / 2, with I = 4.6 mA and R the strap's resistance over 25 um. With the memory clock gates a partition takes 15.6 mW (``release_4``), so the mesh sized for 32.4 mW has room to spare.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - M9, per rail
     - straps of 1.6 um every 50 um (first cut)
     - straps of 1.8 um every 6.25 um
   * - current along one strap next to a bump
     - 4.6 mA
     - 0.58 mA (eight straps share it)
   * - resistance of 25 um of strap (0.401 ohm per square)
     - 6.3 ohm
     - 5.6 ohm
   * - drop to the midpoint
     - 14.4 mV (2.1%)
     - 1.6 mV (0.23%)

The first cut lost its whole budget on M9 alone and measured 4.08% (``top_signoff_1``). The kit limits M8 and M9 to straps of 2 um (rules M8.W.5 and M9.W.5), so wider straps were no way out. The mesh now gives each rail a 1.8 um strap every 6.25 um on both layers, 1.325 um from the other rail's strap, which takes 58% of each layer. M8 runs the same way in x and adds about as much again, which leaves most of the budget for M7, the vias and the current's spreading from the pads. The M9 offset puts a VDD strap on every VDD bump's centre and a VSS strap on every VSS bump's centre, and ``make check-bumps`` confirms on the routed layout that every feed point lies on a strap of its own net (``make check-bumps-fault`` swaps the rails and must fail).

Over the partitions, M7 carries current from the M8 straps (one of each rail every 6.25 um) to the partitions' M6 pins (5.4 um pitch), so no M7 segment runs more than about 3 um between an M8 via and an M6 via.

Clocks
------

Placement times ideal clocks. ``clk`` enters each partition at the middle of its north edge, which is the same point on all eight copies, and each partition builds its own tree after placement. At the top, ``clk`` enters at the middle of the north edge (x = 397.452 um) and its tree in the band reaches the eight partition ``clk`` pins at x = 46.332 + n x 100.32 um, y = 146.88 um. The memories' clock pins are to be taken about 60 ps early from the register tree, which is a step of the clock tree stage, not of placement.

Scan
----

The kit's scan flop ``SDFHx*`` is swapped in for every ``DFFHQNx*`` flop after the floorplan, keeping the instance name, its connections and its fence. Its only output is QN, and in shift it gives the inverse of SI, so every chain inverts at each flop. Scan enable goes to every SE pin. Flops with an asynchronous clear have no scan twin and keep their cell.

The chains are stitched by location after the first global placement. In the partition the flops are cut into four bands of equal count from west to east. Each chain runs down the west half of its band and back up the east half, snaking in bins of 2.7 um, so it starts and ends near the scan pins on the north edge. The netlist ties each ``scan_out`` to a constant through a port buffer, and the last flop of the chain takes that constant's place on the buffer's input. The chains hold 1,132, 1,133, 1,132 and 1,133 flops (4,530 in all), and no flop of the partition is left out. Once the partition's tree is built, its four chains are stitched again by clock leaf in the same way as the top's (see Top tree below), with the same ends, lengths and polarity. Chain 3 then changes leaf 77 times where it changed 527 times, and the hold cells that end at a scan input fell from 234 chains to 37 (``port_gates_1`` against the final build of release 4.0).

At the top, one chain serves each clock: ``scan_in[32]`` to ``scan_out[32]`` for ``clk`` and ``scan_in[33]`` to ``scan_out[33]`` for ``pclk``. A chain never ends on the first stage of a synchronizer, because that stage would then feed a port. The clock chain holds 5,405 flops and the APB chain 69. The four flops of the reset synchronizers have an asynchronous clear and are left out. The partitions' chains pass through the top without logic. Once the clock tree is built, the top's chains are stitched again by clock leaf (see Top tree below), with the same ends, lengths and polarity.

Placement results
-----------------

Figures are from ``make place-port`` and ``make place-top`` on the synthesized netlists of both levels (18,224 and 12,188 cells), at SS with the functional constraints, ideal clocks and the kit's wire values. The top is placed with the partition's views from the same placed partition.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``port_correlator``
     - ``burst_correlator``
   * - cells after placement (taps left out)
     - 19,165
     - 15,950
   * - utilization
     - 53.6% (cells, taps and macros over the core)
     - 14.7% of the band's rows
   * - worst setup slack
     - +53.6 ps
     - +94.5 ps
   * - setup TNS
     - 0
     - 0
   * - SLVT share of cells
     - 4.8%
     - 0.8%

The partition meets the placement goal (no worse than -47 ps, 5% of the period) with 53.6 ps to spare. The worst slack of every unit is written to ``reports/placed_timing_units.rpt`` beside the database, with the full paths in ``placed_timing_paths.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - slack (ps)
     - worst path
   * - ``u_sched_store``
     - 53.6
     - ``write_entry[48]`` to ``store_product[24]``
   * - ``u_alloc_state``
     - 84.9
     - ``dbru_index[7]`` to the state bank's write data
   * - ``u_grant_window``
     - 87.1
     - ``u_phy_input.pin_time[8]`` to ``ev_missing[0]``
   * - ``u_dbru_extract``
     - 90.3
     - ``pending[54]`` to ``repeat_index[0]``
   * - ``u_frame_stage``
     - 98.4
     - ``frame_ready`` (port) to ``frame_count[4]``
   * - ``u_header_check``
     - 107.4
     - ``u_phy_input.lane_data[57]`` to ``u_hec_half1.parity``
   * - ``u_phy_input``
     - 146.5
     - ``pin_time[8]`` to ``ev_bursts_short[0]``
   * - ``u_status_counters``
     - 145.1
     - ``clear_addr[1]`` to ``g_counter[14].count_q[4]``
   * - ``u_ds_pass``
     - 361.0
     - ``ds_in[119]`` to its register
   * - outputs
     - 258.7
     - ``u_dbru_extract.report_index[7]`` to ``dbru_index[7]``

Placement repair is free to use SLVT cells. In a trial on the previous netlist (16,319 cells) with SLVT barred during placement, the partition placed at -101.4 ps, in ``grant_window`` (``u_phy_input.pin_time[8]`` to ``ev_overlaps[0]``), against +33.0 ps with 5.3% SLVT. The placement therefore keeps SLVT, well under the limit of 35%, and every run reports the share.

The top's worst paths were first the configuration broadcast from ``u_apb_core_regs`` at the middle of the band to the outermost partitions, about 400 um of wire, which placed between -46.6 and +7.2 ps from one run to the next. A register stage above each partition (``control_fanout``) now carries the configuration and the read requests, and the top's worst path is an output (``u_frame_out`` to ``frame_alloc_id[26]``, +94.5 ps). The top's figures rest on the partition's placed views, so they are estimates.

Spare cells
-----------

Both levels carry spare cells in their base layout, so that a later change can be made in metal alone. The spares are placed in groups by ``flow/common/spares.tcl`` at the start of detailed placement, after global placement has shown where the units are and before the clock tree. Each group sits in one row, fixed on legal sites, and every cell is named ``spare_gNN_KIND``, marked dont_touch and so kept out of timing repair and buffer removal. All inputs of a group go to its own ``TIELOx1`` in the middle of the row, and every output is left open. No spare is on a clock tree or a scan chain. The spare flop's clock is tied low, so it needs no tree until a change uses it.

The mix comes from the partition's own netlist. After routing it is made of scan flops (4,456 ``SDFHx1``), inverters (about 4,700, most of them ``INVx1``), buffers (``BUFx2`` is the most common with 2,215), the ``AO32`` and ``OA331`` gates of its multiplexers, and two-input gates (191 ``NAND2x1``, 218 ``NOR2x1``, 170 ``XOR2x2``, 152 ``XNOR2x2``, 90 ``OAI21x1``, 45 ``AOI21x1``). A change in metal alone is mostly a gate or two in front of a register, so a group holds the two-input and compound gates that build any such function from inverted register outputs, an ``XOR`` for parity or compare terms, two inverters, a buffer for a long net and one scan flop for a new state bit. All are RVT in the drive strengths listed, which is what the design uses most.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - cell
     - per group
     - use
   * - ``NAND2x1``
     - 2
     - AND and OR terms with an inverter
   * - ``NOR2x1``
     - 1
     - AND of inverted register outputs
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a gated term or a two-way select in one cell
   * - ``XOR2x2`` or ``XNOR2x2``
     - 1
     - alternating between groups
   * - ``INVx1``
     - 2
     - polarity
   * - ``BUFx2``
     - 1
     - a long or heavy net
   * - ``SDFHx1``
     - 1
     - a new register bit
   * - ``TIELOx1``
     - 1
     - ties the group's inputs

In the partition the groups stand on a grid of 5 by 7 points over the core (16.8 by 19.75 um, the finest division of the core that is no coarser than 20 um). A point whose nearest free row stretch is more than half a pitch away, inside a memory or the pass-through fence, gets no group, since its neighbours cover that area. Four more groups stand beside the two state banks' address and control pins (at the lower register file of each bank, since both files of a bank share those nets), at the middle of the grant window and at the middle of the DBRu extraction. The banks' groups stay clear of the write data pins, because the late ECO puts its cells there: with the groups at the middle of the banks' pin edges, the late ECO's global route left one gcell edge over capacity beside bank 1 (``spares_1``). The top has 11 groups in a line along the middle row of its north band, above the ``ds_in`` fences and away from the south band's port buffer rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run ``spares_1``)
     - ``port_correlator``
     - ``burst_correlator``
   * - spare cells, groups
     - 352, 32
     - 121, 11
   * - share of the routed cells (taps and fill left out)
     - 1.49% of 23,591
     - 0.50% of 24,267
   * - utilization after placement
     - 55.0%, 54.6% without the spares
     - 
   * - farthest register or memory pin from a group
     - 13.4 um
     - 

The spares add 39 um2 to the partition, which moves its utilization after placement from 54.6% to 55.0%, inside the frozen outline. Cells are counted without the spares wherever they are compared with the plan.

Checks
------

Every stage that reads the constraints stops when a constraint query matches nothing or when a register, memory or output endpoint has no required time. The stages stop as well when a supply pin of any instance is off its supply net, when a macro is unfixed, outside the core, off the manufacturing grid or overlapping another, and (after the grid and after detailed placement) when a shape of VDD or VSS is cut off from its grid.

``make check-floorplan-port`` and ``make check-floorplan-top`` run ``scripts/check_floorplan.tcl`` on the placed DEF. For the partition it checks the outline, utilization between 48% and 56%, each macro's origin (within 0.25 um) and orientation from the table above, that no cell or row lies within 2 um of a macro, the width of the strip's rows, the fence and its 144 registers, the edge and x range of every pin by interface, that each ``ds_in[k]`` stands above ``ds_out[k]``, that no pin, supply wire or routing setting of the flow goes above M6, the four chains traced from ``scan_in`` to ``scan_out`` with every flop on one of them and their lengths within one flop, and the spare groups: each whole, fixed, with its inputs on its own tie cell and its outputs open, 250 to 360 spare cells in all, no spare flop on a chain, and every register and memory signal pin within 15 um of a group. For the top it checks the die, the row of partitions with their order, orientation and channels of 12 um at most with no cell in them, the pins in line with the partitions' pins, layers up to M7 for signals and M9 for supplies, the two top chains, and 90 to 150 spare cells, all in the north band and none in a ``ds_in`` fence.

``make check-floorplan-fault`` turns bank 0 of the state banks to MY in a copy of the placed DEF and must see the check fail on it (on a development build of commit ``c79ce2d``):

.. code-block:: text

   FAIL: macro u_alloc_state.g_bank\[0\].u_bank.u_ram.g_slice\[0\].u_ram.u_ram at (50.144, 36.480) MY, expected (50.1, 36.5) R0
   FAIL: macro u_alloc_state.g_bank\[0\].u_bank.u_ram.g_slice\[1\].u_ram.u_ram at (50.144, 70.176) MY, expected (50.1, 70.2) R0

``make check-spares-fault`` renames the ten groups ``g10`` to ``g19`` in a copy of the placed DEF, so that they no longer count as spares, and must see the reach fail (``spares_1``):

.. code-block:: text

   FAIL: register removed_g10_flop has no spare group within 15.0 um (nearest 19.6 um)
   FAIL: 1064 more registers or memory pins have no spare group within 15.0 um

Clock trees and routing
-----------------------

Both levels go on from their placed databases through four more stages, each of which writes one database and one DEF: ``8_clock_tree``, ``9_global_route``, ``10_detail_route`` and ``11_finish``. ``make route-port`` and ``make route-top`` run them, ``make gds-port`` and ``make gds-top`` stream the GDS, and ``make views-port`` writes the partition's hand-off views. Repair after the tree runs with the SS and FF corners loaded together, and the constraints are read again once the tree is built, so that the port budgets count from the new mean arrival.

Partition tree
~~~~~~~~~~~~~~

The partition's tree starts at its ``clk`` pin and uses LVT buffers, a BUFx24 at the root and BUFx12 down to BUFx4 below it. Its skew is bounded at 30 ps and the slew at the registers at 50 ps, because the port budgets count from the mean register arrival and a tree that spends skew on data paths moves the port registers away from it. Clock wires are priced on M5.

Each of the five memories' clocks runs through a clock gate of its own (``Memory clock gates`` in the plan). Before the tree is built the six gates come off ``clk``, since the tree builder would otherwise give them a tree of their own. Afterwards each gate is placed about 5 um from its memory's clock pins and drives a BUFx16f 2 um from them. A memory clock pin loads about 25 fF, and smaller buffers or a bare leaf net gave edges of 120 to 160 ps (``port_cts_1``). The gate's clock pin goes on the latest tree net within 40 um (the reach doubles where none is found) whose driver leaves the memory clock pin at least 60 ps ahead of the registers' mean at SS. The branch's own delay, gate and buffer, is first taken as 45 ps and then measured on the placed branch (78 to 84 ps at SS), and each gate is hung again with that figure. A later net would cut the lead, and with it the memories' input hold at FF, where the lead is about two thirds of that at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - memory clock lead on the registers' mean
     - SS
     - FF
   * - release 3.0, BUFx16f on a tree net (``port_route_2``)
     - 37 to 60 ps
     - 19 to 32 ps
   * - gate and BUFx16f on the root net (``port_gates_1``)
     - 70 to 82 ps
     - 41 to 51 ps

The tree's upper levels sit either at the root (65 ps) or at the leaves (110 ps and later), so every gate ends on the root net and the lead comes out 10 to 22 ps over the 60 ps asked for. The earlier memory clock costs the memories' input setup what it gives their hold, and the gate's enable has about 75 ps of setup slack at the tree stage.

Every input and output of the partition gets a port buffer before the tree, as sign-off asks for a buffer at each port that switches.

Top tree
~~~~~~~~

At the top the eight partition ``clk`` pins are sinks whose Liberty views carry the partition's own tree, so the builder delays the top's registers to meet the partitions' registers. The views are written from the routed partition, one corner to a session, from the constraints without ``set_driving_cell``. Each view's session also writes the mean arrival of the partition's registers behind its ``clk`` pin (193.2 ps at SS and 117.0 ps at FF in ``release_4``), and the top's clock tree stage adds it to each pin's arrival to compare the two levels.

The builder meets the latest register behind each partition pin, not the mean, so it left the partitions' registers ahead of the top's, and every path out of a partition started early and was padded for hold. The clock tree stage therefore reads the mean from each view and delays each partition's ``clk`` pin with one LVT buffer beside the pin (``clkbuf_u_portN_delay`` and a number), sized among BUFx2 to BUFx8 so that the partition's register mean meets the top's at FF, where hold is judged, and the edge at the pin stays within the tree's 50 ps. The stage reports the arrivals before and after. By the stage's estimate the partitions had been 28 to 36 ps ahead of the top at SS and 7 to 18 ps at FF, and they now stay 4 to 12 ps ahead at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - mean register arrival (ps)
     - SS, ``release_3``
     - SS, ``top_hold_1``
     - FF, ``release_3``
     - FF, ``top_hold_1``
   * - the top's own registers, stage estimate
     - 464.0
     - 464.0
     - 276.4
     - 276.4
   * - the partitions' registers, stage estimate
     - 427.8 to 435.8
     - 451.9 to 460.0
     - 258.0 to 269.6
     - 271.6 to 277.5
   * - the top's own registers, flat timing
     - 443.3
     - 440.7
     - 264.5
     - 263.3
   * - the partitions' registers, flat timing
     - 423.3
     - 448.2
     - 257.2
     - 270.4

Flat timing, on extracted wires and with the partitions' own netlists, puts the partitions 7.5 ps after the top at SS and 7.1 ps after it at FF. The stage's placement estimate makes the top's tree slower than extraction does by a few ps more than the partitions' pins, which the balance cannot see. Both figures are well inside sign-off's window for port registers (47 ps).

The top's scan chains are stitched by location before the tree exists, so 2,186 of the 5,404 hops of the clock chain went from one clock leaf to another and most of them needed hold cells for the skew between the leaves. After the tree the stage stitches both chains again: from the first flop the chain takes every flop of its leaf, nearest first, then moves to the leaf with the flop nearest to where it stands. The first and the last flop keep their places, so the scan ports, the lengths and the polarity stay, and buffers that served only the old hops are taken out. The clock chain then changes leaf 320 times, once for each of its 321 leaves, and the distance from pin to pin along it falls from 13.2 mm to 11.5 mm. There are no lockup latches, since each chain has one clock.

The nets that reach the partitions' ``clk`` pins keep the default routing rule. The pin is reached through a gap of two tracks at the partition's north edge, and the tree's double-spaced rule left two gcell edges over capacity there at ``u_port0`` and ``u_port7`` (``top_route_1``).

Every top port that does not run straight to a partition pin gets a BUFx4 at the band's north edge. The 3,160 ports that do (``phy_*``, ``ds_in``, ``ds_out`` and the partitions' scan ports) keep none, and their nets are marked so that no later repair puts a cell on them. On the south edge the row of partitions leaves no row between their pins and the die edge, so a hold buffer on a ``phy_data`` net stood in the band and its 280 um detour cost 21 ps of setup. On the north edge a buffer for every ``ds_in`` bit and partition scan port crowded the band over its routing capacity above the pass-through strips (``top_route_3``). Sign-off's ``port_buffers`` item asks that no port meet logic without a buffer or pad between. These ports meet a partition pin, and behind every pin the partition has its own port buffer, so none of them meets logic and the item passes (0 ports). Their hold at the partition pins now rests on the partition alone (``top_route_4``).

``scan_en`` is held by case analysis in the functional constraints, and repair leaves such a net alone. The top's clock tree stage repairs it once with the case lifted, because the same net must meet its slew limit in shift mode.

Routing
~~~~~~~

The partition routes signals on M2 to M6 and clocks on M4 to M6, the top on M2 to M7 and M4 to M7. Global routing holds back a quarter of every layer in the partition and a twentieth at the top, and writes its congestion report to ``reports/congestion.rpt``. The stage stops on any gcell edge in that report. The router itself goes on where free tracks remain, so the check is the project's own. In the top's band a quarter, a seventh and a tenth all left gcell edges over the reduced capacity, near the partitions' north pins and at the band's centre (``top_route_3``).

Repair on the global routes runs inside an incremental global route. At the top it repairs setup alone and skips ``repair_design``. On these routes ``repair_design`` buffered 4,600 nets that run over or into the partitions to sharpen their edges, which no limit asks for, and the band went over its capacity. Slew and load limits are judged on the routed layout, where the router's repair mends them. The global routes also put the tree's registers 36 ps later at SS than the placement estimate and spread them over 56 ps. Hold repaired on them took 1,319 cells in ``release_3``, and without that step the top still meets hold at sign-off (``top_hold_1``).

The kit's technology LEF has no antenna rules, so ``check_antennas`` finds nothing, and the stage stops if it ever does, since the kit has no diode cell. After detailed routing the router's own repair on extracted wires runs with a hold margin of 5 ps in the partition and 2.5 ps at the top, and the router's violation report is read.

The top's hold margins come from a comparison with sign-off on the routed top of ``release_3``. Over the 283 ends within 20 ps of failing hold at FF in sign-off, the placement estimate of the clock tree stage read at most 4.2 ps more slack than sign-off, and the router's extraction at most 2.5 ps more. Those are the two margins, on top of the constraints' 8 ps of hold uncertainty, and only ends below the margin get a cell. Hold repair after the tree uses the kit's delay cells HB1xp67 to HB4xp67, and leaves 20 ps of setup, the 19 ps that the top keeps at sign-off with the estimate's largest optimism on setup (0.7 ps). The routed repair keeps them barred, because its slew repair took them as buffers. Before each repair the constraints are read again on the stage's wires, since the reference register of the port budgets is chosen when they are read. The finish stage fills every gap with filler cells of the neighbouring flavour (decap cells placed after routing can break spacing to the wires) and writes the final DEF before anything is extracted.

The GDS is streamed by ``flow/common/merge_gds.py`` in KLayout with the kit's layer map. Every LEF is named by its own path, because the technology file's LEF list counts from the DEF's folder. Cell layouts come from the kit's GDS files, and the top takes the partition's GDS for its eight copies. The kit's memories have no layout and stay black boxes.

Results
~~~~~~~

Timing figures are sign-off's, on the routed layouts with extracted parasitics (runs ``port_route_2`` and ``top_route_4``, with the top's clock figures from ``top_route_3``, which has the same tree). Paths through the memories rest on their typical-only views and are estimates. The top's figures rest on the partition's views and leave out paths inside the partitions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``port_correlator``
     - ``burst_correlator``
   * - worst setup slack at SS (TNS)
     - +46.8 ps (0)
     - +18.1 ps (0)
   * - worst hold slack at FF (TNS)
     - +7.6 ps (0)
     - -8.5 ps (-239.5 ps)
   * - clock latency at SS, skew of the registers
     - 209.7 ps, 40.8 ps
     - 445.4 ps, 31.2 ps
   * - largest clock pin slew at TT
     - 33.1 ps
     - 34.5 ps
   * - gcell edges over capacity after global route
     - 0
     - 0
   * - router violations
     - 3
     - 0
   * - cells (taps and fill left out), SLVT share
     - 22,618, 4.1%
     - 18,941, 0.6%
   * - cell and tap area, utilization
     - 3,454 um2, 56.3%
     - 3,306 um2
   * - signal wire
     - 163,376 um
     - 428,027 um

The three router violations of the partition are M4 spacing between the lowest pin of a stacked memory and the obstruction of the memory below it. The two memories touch, and the technology LEF asks 0.072 um from wide metal, which the pin's 0.048 um above the edge does not give. A trial with the upper memories 0.096 um higher routed clean (``port_gap_trial``), but the floorplan is left as it is here.

Partition views
~~~~~~~~~~~~~~~

``make views-port`` writes these to ``build/port_correlator/views``. They come from ``11_finish`` once it exists, and from the placed database before that.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``port_correlator.lef``
     - abstract with every layer up to M6 blocked over the die, the signal pins on M5 and the supply pins on M6
   * - ``port_correlator.gds``
     - the routed partition with the kit's cell layouts, the memories as empty cells
   * - ``port_correlator_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, each written in a session of its own with the extracted parasitics and the built tree
   * - ``port_correlator_ss.clock``, ``_tt.clock``, ``_ff.clock``
     - the registers' mean clock arrival behind ``clk`` at that corner
   * - ``port_correlator.v``, ``port_correlator.spef``
     - the final netlist without taps and fill, and its extracted parasitics, for flat timing

1.25 GHz grade
--------------

The faster grade keeps every item of this page: the partition's outline, pins, macro places, fence, spare grid and grid, and the top's die, row of partitions, bands, grid and bumps. Its partition takes each pin's layer and shape from the 1.0625 GHz floorplan (``1_floorplan.def``), because the pin placer orders pins within a group by the netlist it places and had moved 341 of the 758 for the faster grade's netlist. Four stages differ, chosen by ``GRADE=1250`` in the environment.

The partition repairs setup at detailed placement, before the tree, with no margin. On the first build the state banks' write data missed by 44.1 ps at placement, where every unit is to come within 5% of the period. After the repair every unit has at least +30.8 ps at placement (run ``grade_port_1``), and utilization after placement is 55.1%.

The partition's tree is built as in the other grade, with the memory gates on the root net. The tree's mean at SS came out at 225.8 ps, so the memories lead the registers by 51 to 66 ps at the tree stage and by 50.0 to 61.6 ps at sign-off (29.8 to 41.4 ps at FF), 10 to 16 ps less than in the other grade. The frame buffer gets the least lead, because no tree net comes earlier than the root. The gate enables keep +65.2 ps or more of setup, and the memory inputs +5.4 ps of hold at FF.

At the top the 16 frame output clock gates take the LVT ``ICGx1`` before the tree. Their enables come from ``frame_ready``, whose budget across the die (441 ps) leaves about 130 ps once the gate's clock runs some 140 ps ahead of the mean, and the RVT gate's 64 ps of setup left +13.4 ps at sign-off. The LVT gate needs 43 to 46 ps. The routed repair of the top keeps the grade's 16 ps setup goal. The top's global route stage repairs setup on the cells of failing paths alone, without pin swaps. Its estimate reads the register block's state word capture, an eight-way mux of words that cross the band from the partitions, up to 56 ps short where the tree stage met, and the stock repair, which sizes every cell together, added 1,114 cells there for those few paths, taking the top 30 cells over its goal (``release_6``). The narrowed repair resizes 144 cells and adds 39 hold cells, and the routed top has 20,152 cells of its own with the spares (run ``grade_top_2``). With pin swaps as well, one gcell edge at the band's tightest area stayed a track over its adjusted capacity. The top's tree is shorter than in the other grade (mean insertion 417.2 ps at SS, against 496.6 ps), and the partitions' clock pins are balanced to the top's registers at FF as before: partition means 248.5 to 260.6 ps against the top's 250.6 ps.

Hold is repaired at the same stages and margins as in the other grade. The top has 301 hold cells (limit 1,000) and the partition 433, against 301 and 408 at 1.0625 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - threshold flavours, routed cells
     - 1.0625 GHz, ``release_4``
     - 1.25 GHz
   * - partition: SLVT, LVT, RVT
     - 4.2%, 10.7%, 85.1% of 22,401
     - 5.8%, 15.5%, 78.7% of 22,421
   * - top's own cells with the spares: SLVT, LVT, RVT
     - 0.3%, 3.5%, 96.2% of 20,212
     - 3.4%, 7.2%, 89.4% of 21,027
   * - whole chip, SLVT (``make check-vt``)
     - 3.8% of 199,420
     - 5.6% of 200,395

Open points
-----------

* The tap rule (every cell within 30 um of a tap) is left to the sign-off run with ``--early``; the floorplan check does not measure it.
* The top band has no fences for each port's logic. Timing-driven placement pulls each port's queue and skid buffer over its partition, but nothing checks it.
* The partition's views come from the placed database with ideal clocks until the partition is routed. The top's floorplan, placement and tree depend on them, so a new routed partition places the top again.
* The memories are clocked 10 to 22 ps more than the planned 60 ps ahead of the partition's registers (70 to 82 ps at SS, ``port_gates_1``), because the tree has no net between its root and its leaves near them. In the 1.25 GHz grade the same rule leaves the frame buffer 10 ps short of the 60 ps (50.0 ps at SS at sign-off).
* The partition's three M4 spacing markers at the stacked memories stay until the floorplan leaves a gap of 0.096 um between stacked memories.
* The top balances the partitions' clock pins on the clock tree stage's estimate. By flat timing the partitions' registers arrived about 7 ps after the top's in ``top_hold_1`` and 0.4 ps at SS and 3.6 ps at FF in ``release_4``.
* The via cut pitches of the top grid follow the kit's known spacing faults and have not been through the deck yet.
