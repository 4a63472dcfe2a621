Project checks
==============

Sign-off judges function, timing, power and layout of both levels, but some targets of the requirements lie outside what it measures: that no control output is unknown after reset, the share of SLVT cells, the channels between the partitions, the scan chains, which it does not trace, and timing across both levels at once, since it times the top with the partition's Liberty view. The project holds these with short checks of its own, run by make. Each check has a second target that plants a fault in a copy of its input, and that target passes only when the check fails on the copy with the expected message. The make targets are in ``tools/checks.mk``, which also holds the simulator's and the timer's command lines, and ``Tools`` says which tool runs each step.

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
   * - scan shift
     - With ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns, each of the 34 ``scan_out`` pins of the top repeats its ``scan_in`` stream after as many clocks as its chain has flops in the stitched netlists, inverted when that count is odd. Every scan flop of each level is on one of its chains, except the spare flops (``spare_*``), which are counted apart and must be on none.
     - the chain lengths of the layout
     - plan, Test; ``Floorplan``, Scan
     - ``make check-scan`` (``make check-scan-port`` for the partition alone)
     - ``make check-scan-fault`` runs the top with a copy of the partition in which chain 1 skips its first flop and chain 2 has its first scan input tied low. It printed ``FAIL: chain 1: scan_out[1] follows scan_in[1] after 1105 flops, inverted, the layout has 1106 flops, not inverted`` and ``FAIL: chain 2: scan_out[2] is stuck at 1, the layout has 1105 flops``, the same for the other seven copies, and ``SCAN SHIFT FAIL: 16 of 34 chains``. Chain tracing on that copy printed ``FAIL: the chain from scan_in[1] forks after the port scan_in[1]``.
   * - flat timing
     - Setup and hold of both levels together, each copy of the partition linked to its netlist and its SPEF, in ``func`` and ``shift`` at SS and FF. The 20 worst paths across a partition boundary are listed. With a built tree, the mean clock arrival of the top's registers and of the partitions' registers must agree.
     - no negative slack; means within the larger of 5% of the period or 30 ps
     - requirements, Subsystem I/O budgets; plan, Clocks and resets
     - ``make check-flat``
     - ``make check-flat-fault`` times ``func`` at SS with the core clock cut to 500 ps in a copy of the top's SDC. It printed ``FAIL: setup WNS is -333.8 ps`` and ``FLAT TIMING FAIL: func_ss``.
   * - hold buffers
     - Every cell that hold repair added to the routed layout of a level (instances named ``hold*`` and delay cells ``HB1xp67`` to ``HB4xp67`` of any name), with a breakdown by master, chain start, chain end and the stage that added it
     - 1,000 at the top, 2,000 in the partition (report only)
     - ``HOLD_BUFFER_MAX`` and ``HOLD_BUFFER_PORT_MAX``, not yet in the plan
     - ``make check-hold-buffers`` (``make check-hold-buffers-port`` for the partition)
     - ``make check-hold-buffers-fault`` counts a copy of the routed partition with three cells planted in front of one register's D pin, against a limit of the partition's own count. It printed ``hold buffers: 1638 (limit 1635)`` and ``FAIL: port_correlator has 1638 hold buffers, over the limit of 1635``. A stage DEF cut short inside its components stopped the count.

   * - bench assertions
     - Every bench run (sign-off's twelve and ``dbru_bank``, ``dbru_overlap``, ``bank_reads``, ``dbru_order``, ``restart`` and ``overdue``) passes in the simulator with four states and with the RTL's assertions, and no assertion fails in any of them
     - none fails
     - plan, Memory clock gates; ``Verification``, Assertions
     - ``make check-assertions``
     - ``make check-gates-held-open`` holds each kind of memory gate open in a scratch copy of its wrapper. The testbench's own checks passed each time, and the wrapper's assertion fired (``the assertion in sram_sp_256x64.sv fired 421967 times``, and 98,573 times for each port of the frame buffer), which the target requires.
   * - partition bound and depth 8
     - The same runs with a probe of each partition's ``phy_`` and ``dbru_`` ports, which holds every judged report to the partition's own bound, and all but ``window`` and ``depth`` again with every partition and the model at ``GRANT_LOOKAHEAD`` 8
     - none fails
     - ``Interface``, DBRu and per-ID state; ``Verification``, Runs of DBRus of one state bank
     - ``make check-partition-probe``, ``make check-depth8``
     - ``make check-depth8`` on the RTL before the two-port state banks (commit ``8d9210f``) fails in ``dbru_overlap`` and ``dbru``: ``dbru_ latency in a run: port 0 index 8 word taken at cycle 1503, report at cycle 1512, allowed up to cycle 1511`` (run record ``state_banks_1``). On the RTL of release 7.0 ``make check-depth8`` fails in ``bank_reads`` with ``partition dbru_ latency: port 5 index 154 word registered at the partition at cycle 2080, no report, allowed up to cycle 2084`` and in ``dbru_order`` with ``partition dbru_ port 0 cycle 7310: no new report of index 20 bufocc 700000 status 1000 expected`` (``Verification``, sections Skipped grants on one bank and A younger grant of the DBRu's index).
   * - memory clock gates
     - Every memory clock pin of the routed partition is driven through buffers by a clock gate of its own, whose enable comes from the same driver as the memory's enable pin and whose test enable is tied low, and whose clock comes from ``clk``
     - all six clock pins
     - plan, Memory clock gates
     - ``make check-memory-gates``
     - ``make check-memory-gates-fault`` moves the frame buffer's ``wclk`` onto the ungated tree and the read gate's enable onto the write enable in a copy of the routed DEF. It printed two ``FAIL:`` lines and ``fail: 2 of 6 memory clock pins in port_correlator``.

``make checks`` runs the first five checks and ``make checks-fault`` their demonstrations. ``make signoff`` runs every check and demonstration of this table, the memory clock gate check on the frozen, late ECO and metal-only partitions, and CI runs the bench assertions and the held-open gates. The logs are in ``build/checks``. A check passes only when its run ends normally and prints its pass line, so a missing input, a crash or an unread report fails it.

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

The cases in ``tests/cases/channels`` are small tops of the project's own with a partition abstract that has only its outline (88.344 x 138.24 um). ``good.def`` puts the eight partitions 11.928 um apart with three cells in the band, one of them straight above a channel. ``wide_channel.def`` moves ``u_port4`` to ``u_port7`` 2 um east and puts a buffer between ``u_port1`` and ``u_port2``. ``broken_row.def`` swaps ``u_port5`` and ``u_port6``, mirrors ``u_port6`` and raises ``u_port7`` by 5.4 um.

Scan shift simulation
---------------------

The testbench ``tests/scan_shift/scan_shift_tb.sv`` runs the top's netlist with the partition's netlist compiled as the module ``port_correlator``, so all eight copies and the top's two chains shift in one run of a few seconds. The cell models are written by Yosys from the functions in the kit's SS Liberty (``build/checks/scan/cells.v``, not committed), because the kit's own Verilog models cover RVT only. Liberty gives no function for the clock gate, so ``sim/models/ICGx1_ASAP7_75t_R.v`` stands in for it, with the memory models beside it. The models have no delays. Registers start unknown.

``scripts/scan_chains.tcl`` first traces every chain in the netlists, from ``scan_in[N]`` through scan flops (SI to QN), buffers, inverters and, at the top, the partition's chain of the same number, to ``scan_out[N]``. It writes each chain's flop count and whether the chain inverts as plusargs for the bench, and it fails if a chain is broken, forks, loops, ends at another ``scan_out``, or leaves a scan flop of its level off every chain. Spare flops are not counted among the level's scan flops, so one that a chain passes makes the counts differ and fails the check too. The chains as traced are:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - flops
     - inverts
     - level
   * - 0, 2 of each partition (top 4n, 4n+2)
     - 1,132
     - no
     - ``port_correlator``
   * - 1, 3 of each partition (top 4n+1, 4n+3)
     - 1,133
     - yes
     - ``port_correlator``
   * - 32 (``clk``)
     - 5,405
     - yes
     - ``burst_correlator``
   * - 33 (``pclk``)
     - 69
     - yes
     - ``burst_correlator``

These agree with the stitching stage's own log. The bench then holds ``scan_en`` and ``test_mode`` at 1, drives a different random stream into every ``scan_in`` for the longest chain plus 256 clocks, and checks that from the chain's first full pass on, ``scan_out`` equals the input of L clocks before, inverted when the chain inverts. A chain that fails is searched over every other length and both polarities, and the message says what the chain does instead: a different length, a constant level, or no relation to its input (a chain wired to another pin gets this, since every pin has its own stream).

The netlists are ``CHECK_PORT_NETLIST`` and ``CHECK_TOP_NETLIST``. By default they are written by ``scripts/write_netlist.tcl`` from the placed DEFs (``CHECK_PORT_DEF`` and ``CHECK_TOP_DEF``), because the top's layout writes no netlist yet, and they should point at the routed final netlists once the layout writes them.

The fault target (``tests/scan_shift/plant_fault.tcl``) picks the pins to change from the partition's chains as traced, which the tracing script lists stage by stage beside the plusargs, so it needs no net names of its own. It gave the same messages on the routed partition, whose ``scan_in`` pins have port and hold buffers, as on the placed one. It stops with ``the fault was not planted`` when an edit would not hit exactly one pin.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the kit's Liberty for one corner with the SRAMs' typical views, the partition's netlist and the top's netlist, and links ``burst_correlator`` so that ``u_port0`` to ``u_port7`` take the partition's gates, not its Liberty view. Each SPEF is read with ``read_spef``, the partition's once for each copy with ``-path``. The link keeps the hierarchy (``link_design -hier``), because the router's timer refuses ``-path`` on a flattened link where a net leaves the copy by a port. The top's SDC for the mode gives the clocks, port budgets, 28 ps and 8 ps of uncertainty and the 5% derates on cells and nets. The partitions' own SDC is not read, so the script sets the SRAMs' 10% derate again. Every mode and corner runs in a session of its own, because several corners in one session mix their clock latencies.

``make check-flat`` runs ``func`` and ``shift`` at SS and FF and writes ``build/checks/flat/summary.txt``, one row a session, with the worst paths of each session in ``MODE_CORNER.setup.rpt`` and ``.hold.rpt`` and the boundary paths in ``MODE_CORNER.boundary_setup.rpt`` and ``.boundary_hold.rpt``. A boundary path has one end on a register inside a copy and the other on a register of the top's own or on a top port. The check fails on a negative WNS, on a session that ends early or finds no timed or boundary path, and on a missing row.

Parasitics come from ``FLAT_PORT_SPEF`` and ``FLAT_TOP_SPEF``, both or neither. With neither, the wires are ideal. Such a session can fail, but it prints ``FLAT TIMING INCOMPLETE`` where it would otherwise pass, and ``make check-flat`` then fails.

When a clock tree is built, clocks are propagated and the top's SDC takes its budgets from the mean arrival, as sign-off does. The script takes the tree as built when no net carries more than 200 clock pins of flops and clock gates. The placed netlists have one net with 16,187, and the routed partition's widest leaf has 58. With ``FLAT_ARRIVAL`` at 1, which is the default once SPEF files are given, it also reports the clock arrival, midway between early and late, at the top's flops and at the partitions' flops on ``clk``, with mean and spread, and fails when the two means differ by more than the larger of 5% of the period or 30 ps (47.1 ps). It fails as well when that report is asked for and no tree is found.

The timer is the router's by default (``FLAT_TIMER``). It takes about 4 seconds a session at this size, against 112 seconds in OpenROAD. On the placed netlists at SS in ``func`` it gave 107.2 ps of setup slack where OpenROAD gave 115.9 ps, on the same path (``u_port0/u_sched_store.write_entry[48]`` to ``store_product[24]``). The router's timer adds 8.2 ps to an ``OA332x1`` whose inputs switch together, which OpenROAD does not do, so its setup figures can be somewhat pessimistic against sign-off's. Hold was the same in both (-10.3 ps), and the planted 500 ps clock failed in both (-333.8 ps and -325.1 ps of setup slack).

Hold buffer count
-----------------

The layout repairs hold three times: after the clock tree, on the global routes and on the extracted wires after detailed routing (*Floorplan*, section Clock trees and routing). Every buffer that repair adds is named ``hold`` with a number, and sign-off judges the hold slack that results but gives no count of the cells it took. At the top these buffers are much of the difference between the plan's 14,000 cells and the layout. ``scripts/count_hold_buffers.tcl`` counts them on a level's DEF, read with the kit's LEFs and, at the top, the partition's abstract.

A cell is counted when its instance name starts with ``hold`` or its master is a delay cell ``HB1xp67`` to ``HB4xp67`` of any flavour. The name covers the repair's own buffers and any cell that the project's scripts add as ``hold_*``. The delay cells are counted whatever their name, because they serve nothing but hold. At the top the partitions are abstracts, so the count is the top's own cells, and the partition's count comes from its own DEF. Counted once, it stands for each of the eight copies.

Counted cells that drive one another form chains. A chain starts at the pin that drives its first cell and ends at one load outside the counted cells, so a counted cell with two loads outside ends two chains. The classes are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - class
     - as a start
     - as an end
   * - register
     - output of a flop
     - ``SI`` of a scan flop, ``D``, or any other pin of a flop or clock gate, each a class of its own
   * - partition
     - output pin of ``port_correlator``
     - input pin of ``port_correlator``
   * - memory
     - output pin of an SRAM
     - input pin of an SRAM
   * - port
     - input port of the level
     - output port of the level
   * - port buffer
     - ``port_buffer*`` at the top, ``input*`` and ``output*`` in the partition
     - the same
   * - other buffer or inverter
     - repair's ``rebuffer*``, ``load_slew*`` and synthesis inverters, for example
     - the same
   * - logic gate
     - any other cell, tie cells apart
     - any other cell

The report gives the count by master, chains by start, by end and by both, chains by length, and the partition pins, ports and memory pins at the ends by bus name. A port buffer is named by the port it serves. With ``HOLD_STAGES`` naming the DEFs of earlier stages in flow order, it also gives the first of them that holds each counted cell, matched by instance name. Only the components of those DEFs are read, as text.

The last lines are ``hold buffers: N (limit L)`` and then ``pass:`` or ``FAIL:``. The count fails when N is over the limit. It also stops with an error when the DEF, a LEF or a stage DEF cannot be read, when a stage DEF is of another design or its component count disagrees with its header, when a counted cell has other than one input and one output, and when ``HOLD_LIMIT`` is not a whole number. The make targets pass only on exit 0 with both lines printed.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - variable
     - default
     - used by
   * - ``HOLD_TOP_DEF``
     - ``build/burst_correlator/11_finish.def``
     - ``check-hold-buffers``
   * - ``HOLD_PORT_DEF``
     - ``build/port_correlator/11_finish.def``
     - ``check-hold-buffers-port`` and the fault
   * - ``HOLD_TOP_STAGES``, ``HOLD_PORT_STAGES``
     - ``8_clock_tree``, ``9_global_route`` and ``10_detail_route`` beside the DEF
     - the breakdown by stage, left out when empty
   * - ``HOLD_BUFFER_MAX``
     - 1000
     - ``check-hold-buffers``
   * - ``HOLD_BUFFER_PORT_MAX``
     - 2000
     - ``check-hold-buffers-port``
   * - ``CHECK_PORT_LEF``
     - the partition's abstract
     - ``check-hold-buffers``

The DEFs have variables of their own rather than ``CHECK_TOP_DEF`` and ``CHECK_PORT_DEF``, which default to the placed stage, where no hold buffer exists yet. The partition's limit only reports, since the plan gives no figure for it, and stops the target only if repair runs away.

For the fault, the script's test mode (``HOLD_PLANT_DEF``) writes a copy of the partition's DEF with three cells in front of the D pin of the first register, by name, whose data net is driven by a gate and which is no spare: ``hold_planted_0`` (``BUFx2``), ``hold_planted_1`` (``HB1xp67``) and ``planted_delay_2`` (``HB4xp67``). The last has no hold prefix, so only the master rule can find it. ``make check-hold-buffers-fault`` counts the partition, then the copy with the limit set to the partition's own count, and passes only when the copy fails with exactly three cells more and both delay cells in the table by master. It then counts the partition with its first stage DEF cut off at the end of the components, which must stop the count.

Memory clock gates
------------------

Each of the partition's seven memories takes its clock through a kit clock gate (``ICGx1_ASAP7_75t_R``) in its wrapper, ``sram_sp_256x64`` for the schedule banks and ``sram_2p_128x64`` for the frame buffer and for the four register files of the state banks (inside ``sram_2p_256x64``), with one gate for each port of a register file. The gate's ``ENA`` is the net that drives the memory's enable, and its ``SE`` is tied low, unlike the register gates, whose test enable is ``scan_en``. In the layout each gate's ``GCLK`` drives one ``BUFx16f`` (``clkbuf_memory_*``), which drives the memory's clock pin. A memory that is clocked in every cycle with the same enable behaves exactly like a gated one, so a clock pin left on the ungated tree, or a gate whose ``ENA`` is tied high or taken from another net, costs power but passes the testbench and the equivalence proof. A check on the layout holds the structure instead.

``scripts/check_memory_gates.tcl`` reads a DEF (``MEMORY_GATES_DEF``) with the kit's LEFs and takes every instance of a block master as a memory. Each clock pin is checked against the enable pin that belongs to it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - memory
     - master
     - clock pin
     - enable pin
   * - schedule banks
     - ``fakeram_256x64``
     - ``clk``
     - ``ce_in``
   * - frame buffer and state bank register files, write port
     - ``fakeregfile_128x64``
     - ``wclk``
     - ``wen_in``
   * - frame buffer and state bank register files, read port
     - ``fakeregfile_128x64``
     - ``rclk``
     - ``ren_in``

From each clock pin the script walks back through buffers (``BUFx*``, ``HB*``) and inverters (``INVx*``, ``CKINVDCx*``) and fails the pin unless all of the following hold:

* The walk ends at the ``GCLK`` pin of an ICG cell, after an even number of inverters.
* The gate's ``SE`` is driven by a ``TIELO`` cell or lies on a ground net, with only buffers between.
* The gate's ``ENA`` and the memory's enable pin have the same driver once the buffers and inverters on both are passed, with as many inverters on each modulo two, because repair can buffer either of them, also with a pair of inverters. That driver must not be a tie cell.
* The gate's ``CLK`` leads back through buffers and an even number of inverters to the port ``clk``, so the gate hangs on the tree and not behind another gate.
* No clock pin of another memory is on the same gate.

It prints one line for each clock pin, ``gated:`` with the gate, the common enable driver and the number of buffers, or ``FAIL:`` with every fault found on that pin, and then a last line ``pass:`` or ``fail:``. It exits with 1 on any fault, on a DEF without memories, on an unconnected pin, on a net with no driver or with several, on a block whose clock pins it does not know, and on a DEF or LEF that cannot be read. Cells are told apart by the kit's names, so a clock gated by any other cell (an AND gate, for example) fails.

``make check-memory-gates`` reads the routed partition, ``build/port_correlator/11_finish.def``, unless ``CHECK_PORT_DEF`` is given on the command line or in the environment. The other checks read the placed layout by default, but the memory clock pins get their drivers from the clock tree stage and repair. The logs are in ``build/checks/memory_gates``. ``make check-memory-gates-fault`` plants two faults on the frame buffer in a copy of that DEF with ``sed``. ``wclk`` moves from its ``clkbuf_memory`` net onto the net of the write gate's ``CLK`` on the ungated tree, and the read gate's ``ENA`` moves onto the write enable. The target passes only when the check fails on exactly these two pins with the expected messages, and it stops with ``the fault was not planted`` when either pin is not found once.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - layout
     - result
     - run
   * - routed partition with the two-port state banks
     - ``pass: 12 clock pins of 7 memories in port_correlator, each behind a clock gate of its own``. One read enable of a state bank register file reaches ``ren_in`` through a pair of inverters that repair put in, which the walk before this change failed (``ENA comes from _21591_/Y (OR3x2_ASAP7_75t_L) but ren_in from rebuffer2452/Y (INVx1_ASAP7_75t_L)``).
     - ``make check-memory-gates`` on ``11_finish.def`` of a development build of commit ``c79ce2d``
   * - planted faults on that partition
     - ``FAIL: u_frame_stage.u_buffer.u_ram/wclk: driven by port clk through 1 buffer, not by a clock gate``, ``FAIL: u_frame_stage.u_buffer.u_ram/rclk: ENA comes from _22948_/Y (NOR2x1_ASAP7_75t_L) but ren_in from _22954_/Y (OR2x2_ASAP7_75t_SL)`` and ``fail: 2 of 12 memory clock pins``. The branch for an enable that reaches one pin inverted against the other has not been seen to fail.
     - ``make check-memory-gates-fault`` on the same build
   * - routed partition with the gated wrappers, single-port state banks
     - ``pass: 6 clock pins of 5 memories in port_correlator, each behind a clock gate of its own``. Every gate drives its memory through one buffer and takes ``CLK`` one buffer from ``clk``.
     - ``make check-memory-gates`` on ``11_finish.def`` of a development build with the gated wrappers, not yet a recorded run
   * - placed partition with its first clock tree, built with the gated wrappers before the final layout settings
     - pass, with the same enable drivers as the routed partition
     - ``make check-memory-gates`` on that build's clock tree DEF
   * - routed partition of release 3.0, without gates
     - ``fail: 6 of 6 memory clock pins``, each ``driven by port clk through 4 buffers, not by a clock gate``
     - ``make check-memory-gates`` on ``11_finish.def`` of ``release_3``
   * - planted faults on the routed partition
     - ``FAIL: u_frame_stage.u_buffer.u_ram/wclk: driven by port clk through 1 buffer, not by a clock gate``, ``FAIL: u_frame_stage.u_buffer.u_ram/rclk: ENA comes from _22099_/Y (INVx1_ASAP7_75t_SL) but ren_in from _22105_/Y (INVx4_ASAP7_75t_L)`` and ``fail: 2 of 6 memory clock pins``. The same on the clock tree DEF.
     - ``make check-memory-gates-fault`` on both gated layouts above

The other branches were run once on scratch copies of the routed DEF and are not part of the make target. A schedule bank's ``ENA`` on a ``TIEHI`` net, the other schedule bank's ``SE`` on a ``TIEHI`` net, a state bank's ``clk`` on the other bank's gate, an open ``rclk``, one inverter before ``wclk``, the read gate's ``CLK`` behind the write gate and a DEF without memories each failed with their own message. Buffers added on a gate's ``ENA`` and on its memory's ``ce_in`` and two inverters before ``wclk`` passed.

The check is structural. It does not time the gate's enable, which sign-off's setup and hold checks cover, and it does not look at what else a gate's ``GCLK`` drives.

Partition abstract after the ECO
--------------------------------

The ECO partition replaces all eight copies without a change to the top, so it must keep the frozen partition's abstract and leave its memories where they were. Sign-off's frozen check compares the ECO's DEF with the database it started from, but the top reads the LEF, which a later step writes. ``scripts/check_abstract.py`` therefore compares the two LEF files and the two routed DEF files exactly. From each LEF it takes the macro's size, class, origin and symmetry, every pin with its direction, use and shapes layer by layer, and the obstructions. From each DEF it takes the die area and the name, master, placement status, location, orientation and halo of every ``fakeram_256x64`` and ``fakeregfile_128x64``. Coordinates are compared as numbers, without rounding, and every difference is printed as a ``FAIL:`` line with both values. A LEF statement that the script does not know, a component that it cannot read, or a frozen layout without memories stops it with ``ABSTRACT CHECK FAIL``. The log also lists the frozen abstract's pins by interface, edge and layer.

``make check-abstract`` compares ``FROZEN_LEF`` and ``FROZEN_DEF`` (the partition's views and ``11_finish.def``) with ``ECO_LEF`` and ``ECO_DEF``, which default to the files that the ECO's make include writes under ``build/eco``. The target is in ``flow/handoff.mk``, and its logs are in ``build/checks/abstract``. ``make check-abstract-fault`` first compares the frozen partition with itself, which must pass. It then moves the pin ``cfg_fec_ratio[0]`` east by one M5 track (0.048 um) in a copy of the LEF, and the second state bank up by one row (0.27 um) in a copy of the DEF, and the check must fail on each copy with the expected message.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - result
     - run
   * - frozen against frozen
     - ``ABSTRACT CHECK PASS: 760 pins, outline 88.344 x 142.56 um, obstructions on 12 layers, 7 memories in place``
     - ``make check-abstract-fault`` on a development build of commit ``c79ce2d``
   * - moved pin
     - ``FAIL: pin cfg_fec_ratio[0]: frozen has M5 RECT (11.952 142.476 11.976 142.560), ECO has M5 RECT (12.000 142.476 12.024 142.560)``
     - the same
   * - moved state bank register file
     - ``FAIL: memory u_alloc_state.g_bank\[1\].u_bank.u_ram.g_slice\[0\].u_ram.u_ram: frozen fakeregfile_128x64 + FIXED ( 60768 38640 ) FN + HALO 2000 2000 2000 2000, ECO fakeregfile_128x64 + FIXED ( 60768 38910 ) FN + HALO 2000 2000 2000 2000``
     - the same
   * - ECO partition
     - pass, with the same figures as frozen against frozen
     - ``make check-abstract`` on a development database of the ECO, not its final one

The check reads only the LEF and the DEF. It does not compare the Liberty views or the GDS, and it does not look at the standard cells.

Hand-off checks
---------------

Two more checks guard what the hand-off gives to chip integration, and their targets are in ``flow/handoff.mk``. ``make check-top-views`` shows that the top's Liberty views lose nothing by leaving out the exceptions between ``clk`` and ``pclk``, and ``make check-metal-layers`` that the metal-only partition keeps every base layer of the ECO partition. *Integration* describes both (sections Top views and clock exceptions, and Base layers of the metal-only change), with their planted faults in ``make check-top-views-fault`` and ``make check-metal-layers-fault``.

Checks of the 1.25 GHz grade
----------------------------

The 1.25 GHz grade runs the same checks with ``GRADE=1250``. The targets then read the grade's build folders (``build/port_correlator_1250`` and ``build/burst_correlator_1250``), its patched sources in ``build/grade_1250/src`` and the top's ``func_1250.sdc`` and ``shift_1250.sdc``, and they write their logs to ``build/checks_1250``. Without ``GRADE`` every target reads what it read before. ``make grade-checks GRADE=1250`` runs each check and each planted fault below in a make call of its own, and fails at the end, naming every target that failed. It belongs after the grade's sign-off, because flat timing reads the SPEF files that sign-off extracts. ``GRADE_LAYOUT`` and ``GRADE_ABSTRACT`` in ``flow/grade.mk`` hold the paths of the layouts, netlists, SPEF files and the other grade's abstract, as ``FINAL_LAYOUT`` does for the 1.0625 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - what the grade's run reads
     - limit
   * - floorplan, with turned state banks and fewer spares as faults
     - ``7_detail_place.def`` of both levels
     - partition utilization 48% to 56%
   * - four-state reset
     - the patched RTL
     - as for the other grade
   * - SLVT share
     - the routed DEFs of the top and the partition, counted over the whole chip
     - 35%
   * - channels
     - the routed top
     - 12 um
   * - scan shift
     - the partition's final netlist in all eight places and the top's ``11_finish.v``
     - all 34 chains at the top's pins
   * - flat timing
     - the grade's final netlists and the SS SPEF of both levels from sign-off, with the top's ``func_1250.sdc`` and ``shift_1250.sdc``
     - no negative slack
   * - hold cells
     - the routed DEFs of both levels and their stage DEFs
     - 1,000 at the top, 2,000 in the partition (report only)
   * - memory clock gates
     - the routed partition
     - all six clock pins
   * - bench assertions and held-open gates
     - the patched RTL and bench at ``+period_ns=0.800``
     - all twelve runs pass with no assertion failed
   * - bumps
     - the routed top, against ``signoff/burst_correlator.bumps.toml``
     - every feed point on its rail's M9 strap
   * - abstract
     - the grade's partition LEF and routed DEF against the 1.0625 GHz grade's (``build/port_correlator/views/port_correlator.lef`` and ``build/port_correlator/11_finish.def``)
     - equal outline, pins, obstructions and memory places

The simulations run inside ``build/grade_1250/src``. The simulator looks for an include file in the working folder before the ``+incdir`` folders, and the bench includes ``tb/burst_correlator_tests.svh``, which the two changes patch, so a run from the checkout would have taken the unpatched tests. The four-state reset bench keeps its clock of 941 ps. It runs the RTL without delays, where only the number of cycles matters.

The abstract check compares the grade's partition with the frozen partition of the other grade, because the top of the 1.25 GHz grade must keep the same die, floorplan and bumps. Its planted faults go into copies of the grade's own LEF and DEF, which are then compared with the originals, so a moved pin or memory is seen even where the grade differs from the other one already.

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
   * - scan shift, both levels
     - pass on all 34 chains (40,850 flops in 5,661 clocks). Every scan flop of each level is on a chain.
     - ``make check-scan`` on netlists written from both levels' placed DEFs (``7_detail_place``)
   * - scan shift, routed partition
     - pass on all 34 chains, and on the partition's 4 chains alone
     - ``make check-scan`` and ``make check-scan-port`` with ``CHECK_PORT_NETLIST`` set to the partition's routed netlist (``11_finish.v``) and the placed top
   * - flat timing
     - not passed. Setup WNS in ``func`` was 107.2 ps at SS and 299.5 ps at FF, in ``shift`` 734.4 ps at SS and 841.7 ps at FF, with no setup TNS. Hold WNS was -10.3 ps at SS and -11.3 ps at FF in both modes (TNS -15,225 ps and -22,747 ps in ``func``), on ``scan_in`` pins straight to the first flop of a partition chain, as no hold repair has run before the tree. The worst setup path across a boundary had 337.8 ps. No parasitics were read and the clocks were ideal, so the clock arrival was not measured.
     - ``make check-flat`` on netlists written from both levels' placed DEFs, before either level had SPEF or the top a clock tree
   * - flat timing, partition parasitics only
     - a trial, not a pass. With the routed partition's netlist and a SPEF extracted from its final database in the same way as the layout's parasitics stage, read for each copy, and the placed top with ideal wires, ``func`` at SS gave 44.6 ps of setup slack and -10.3 ps of hold. The reader warned that 2,613 loads of 753 nets in that SPEF are not joined to their drivers by resistors.
     - ``scripts/flat_timing.tcl`` in a scratch copy that accepts a partition SPEF without a top SPEF, which the check itself refuses

   * - hold buffers, top
     - fail: 4,176 cells over the limit of 1,000 (3,161 ``BUFx2`` and 1,014 ``BUFx4`` RVT, 1 ``BUFx2`` LVT). 872 came from the clock tree stage, 1,319 from global routing and 1,985 from the repair after detailed routing.
     - ``make check-hold-buffers`` on the release 3.0 build (run ``release_3``), run ``hold_count_1``
   * - hold buffers, partition
     - reported: 1,635 cells (1,056 ``BUFx2``, 579 ``BUFx4``), 1,144 from the clock tree stage and 491 from global routing
     - ``make check-hold-buffers-port``, the same run
   * - hold buffers, top, release 4.0
     - pass: 301 cells within the limit of 1,000 (294 delay cells ``HB1xp67`` to ``HB4xp67``, 7 ``BUFx2``), 300 from the clock tree stage and 1 from global routing; none behind a partition output
     - ``make signoff``, run ``release_4``
   * - hold buffers, partition, release 4.0
     - reported: 408 cells (356 delay cells, 52 buffers), 357 from the clock tree stage, 48 from global routing and 3 on extracted wires; 358 of them behind inputs
     - ``make signoff``, run ``release_4``
   * - memory clock gates, release 4.0
     - pass on the frozen, the late ECO's and the metal-only partition: 6 clock pins of 5 memories, each behind a clock gate of its own; the planted faults failed
     - ``make signoff``, run ``release_4``
   * - bench assertions and held-open gates, release 4.0
     - all twelve runs pass with no assertion failed; each kind of gate held open fired its assertion (421,967 and twice 98,573 times)
     - ``make signoff``, run ``release_4``, and CI on ``9fc2cd5``
   * - hold buffers, release 8.0 (commit ``b32b9b7``)
     - pass at the top: 213 cells within the limit of 1,000; reported in the partition: 658 cells; at 1.25 GHz 205 and 467
     - ``make signoff``, run ``release_9``
   * - bench assertions, partition probe, depth 8 and held-open gates, release 8.0 (commit ``b32b9b7``)
     - all 18 runs pass with no assertion failed, again with the partition probe, and the 16 runs of ``make check-depth8`` at a window of eight; each kind of gate held open fired its assertion
     - ``make signoff``, run ``release_9``, and CI on ``b32b9b7``

   * - 1.25 GHz grade, first build
     - pass, but for three targets. Flat timing of the grade's top with eight of its partitions passed in both modes at SS and FF (setup WNS +21.5 ps in ``func`` at SS, hold WNS +2.8 ps at FF), scan shift through all 34 chains, SLVT 6.4% of the whole chip, partition utilization 55.2%, 259 hold cells at the top. The abstract check failed on 341 pins that moved along their edges, the ``dbru`` bench run at 800 ps did not reach its cases, and the channel check's planted cases failed on their good case.
     - ``make grade-checks GRADE=1250``, run ``grade_checks_1``, with the top's SPEF from a partial sign-off run
   * - 1.25 GHz grade, final build
     - pass, but for ``check-assertions``, whose ``dbru`` run misses two of its cases at 800 ps with no assertion failed (*Verification*, section Bench of the 1.25 GHz grade); the other eleven runs pass with no assertion failed. Abstract equal to the 1.0625 GHz grade's (760 pins, outline, obstructions on 12 layers, 5 memories). Flat timing passes in both modes at SS and FF: setup WNS +8.6 ps in ``func`` at SS (``frame_ready[5]`` into a frame output clock gate), hold WNS +2.3 ps at FF, register means 5.7 ps apart at SS and 6.8 ps at FF. Scan shift through all 34 chains (41,714 flops). SLVT 5.6% of 200,395 cells. Partition utilization 55.1% after placement. Hold cells 301 at the top and 433 in the partition. Channels 11.976 um and empty. Every planted fault failed as it must, the channel check's cases included.
     - ``make grade-checks GRADE=1250`` on the builds of commit ``3dc1708`` with sign-off's parasitics of both levels (runs ``grade_port_1`` and ``grade_top_1``)

The floorplan check (``scripts/check_floorplan.tcl``) also measures the width and contents of the top's channels, with the same limit.

Open points
-----------

* The top's limit of 1,000 hold buffers and the partition's report-only limit are targets of release 4.0, not figures of the plan.
* The scan shift simulation is zero-delay, so it shows the chains' order and polarity but not shift timing, which sign-off's ``shift`` mode covers.
* The simulation knows two clock gates, ``ICGx1_ASAP7_75t_R`` and its LVT twin ``ICGx1_ASAP7_75t_L``, which the 1.25 GHz top uses on its frame outputs. A netlist with another gate cell stops at compilation, which fails the check.
* The chain tracing reads netlists as OpenROAD writes them. A netlist with ``assign`` statements stops it with an error.
* The memory clock gate check fails on the layout of release 3.0, whose memories have no gates, as it must.
* The floorplan check holds each interface's pins to a region and would not see pins that move within it. Between the grades, the abstract check compares every pin.
* The test tops of ``make check-channels-fault`` stood their partitions 2.16 um above the south edge from the time the south band was added until the 1.25 GHz grade's checks, so that target failed on its good case and was not part of ``make signoff``. They now stand on the band, and ``make signoff`` runs it.
