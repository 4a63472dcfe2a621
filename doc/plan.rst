Burst correlator plan
=====================

The burst correlator takes the upstream traffic of the eight PON ports of an OLT MAC after FEC decoding, ties every burst to the grant that the bandwidth map gave it, checks the burst and XGEM headers, pulls out the DBRu reports for the DBA engine and forwards the XGEM frames to the switch in grant order. It runs on one core clock of 941 ps (1.0625 GHz) at the SS corner (0.63 V, 100 C) of ASAP7.

The design has two levels. Each port has its own copy of the hardened partition ``port_correlator``, and the top level ``burst_correlator`` holds the eight copies (``u_port0`` to ``u_port7``, port n at position n from the west) with the logic that they share: the APB register file, the bandwidth-map fan-out, the PON-time broadcast, the DBRu collector and the frame output buffers. Ports, registers and the outcome of every collision are given in the interface specification (``Interface``). This page covers how the block is built and why.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - name
   * - top level, module and sign-off level
     - ``burst_correlator``
   * - partition, module and sign-off level
     - ``port_correlator``, instances ``u_port0`` to ``u_port7``
   * - core clock
     - ``clk``, 941 ps
   * - APB clock
     - ``pclk``, 10 ns, asynchronous to ``clk``, top only
   * - resets
     - ``rst_n`` (core), ``presetn`` (APB, top only)
   * - modes
     - ``func``, and ``shift`` for scan shift with every clock at 10 ns
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode`` (top only)
   * - sizing parameter
     - ``GRANT_LOOKAHEAD``, 4 in this build, legal from 2 to 8; the window keeps 2 x ``GRANT_LOOKAHEAD`` grants, the window and its read-ahead

Time units
----------

PON time counts upstream word slots of 1.286 ns, one 64-bit word at 49.77 Gb/s. Start times, guard tolerance and arrival stamps all use this unit, so the datapath has no unit conversion. Grant sizes count FEC-decoded words instead, because that is what the partition receives and counts: with the upstream LDPC code a 270-slot codeword carries 228 data words, and counting slots would put every allocation boundary after the first codeword too late. Where the partition needs the length of a grant on the line (for the grant overlap check) it adds the parity slots with the configured ratio ``cfg_fec_ratio``.

Words reach a partition some hundreds of slots after their arrival stamp, because FEC decoding takes that long. The partition therefore expires grants on PHY time, which is PON time less the configured ``cfg_phy_latency``. The bank swap and the frame base stay on PON time, so a new frame's first grants enter the window before their bursts arrive.

The core clock is 1.37 times the word rate. The PHY lane therefore shows idle cycles, but no unit may rely on them: every unit takes one word in every cycle, which gives 68.0 Gb/s a port against the line's 49.77 Gb/s.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - unit
     - job
     - planned cells
   * - ``phy_input``
     - registers the PHY lane at the south pins, walks each burst through its allocations by grant size, finds the DBRu, and feeds the lane stream to the header check
     - 1,500
   * - ``sched_store``
     - the two schedule banks, their write checks, the bank states and frame bases, and the prefetch register that refills the window
     - 1,500
   * - ``grant_window``
     - the ``GRANT_LOOKAHEAD`` next grants, the one-cycle arrival compare and window advance, expiry, and the missing, early, late and overlap decisions
     - 4,500
   * - ``header_check``
     - HEC of the burst header and of the XGEM headers, with two checkers a word, one for each 4-byte alignment
     - 3,500
   * - ``dbru_extract``
     - DBRu CRC-8, the report, and the 512-bit pending vector for refused reports
     - 2,000
   * - ``alloc_state``
     - the per-ID state in two banks, the clear after reset, read-modify-write with queue and bypass, and the debug read port
     - 3,500
   * - ``frame_stage``
     - the 128-word frame buffer, cut-through forwarding in grant order, and cut and dropped frames
     - 2,000
   * - ``ds_pass``
     - the 144-bit downstream pass-through with its one register stage
     - 400
   * - ``status_counters``, clock gates
     - sixteen saturating status counters and their read port
     - 2,100

The plan was 21,000 cells at a depth of 4. Most of the window's cost grows with each entry (about 470 cells an entry), so ``GRANT_LOOKAHEAD`` is the knob that sets the size, within what the compare loop allows at 941 ps. The first synthesis gave 16,356 cells at depth 4, and depth 8, the largest legal value, gives 18,224, still the nearest to 21,000. The compare loop placed with +87 ps at depth 8, so the build used 8 up to release 1.0. A directed case of the bench then showed that a window which retires and refills one entry a cycle is short for a few cycles after a deep match (*Verification*, section Window after a deep match). The window now keeps a read-ahead of ``GRANT_LOOKAHEAD`` grants behind it in as many entries again. The partition's outline was fixed at the RTL freeze for eight entries, so the build now uses a depth of 4, the plan's figure, in eight entries: 19,382 cells from synthesis, with an expiry compare in every entry, against 19,123 for depth 8 without the read-ahead. A depth of 8 would need 16 entries, about 3,700 cells more, which the fixed outline cannot hold within the floorplan check's 56%. The depth bounds the traffic. A grant that a burst does not match stays in the window until PHY time passes its upper bound, so when a burst arrives on time for grant Y (its stamp as early as Y's start less the guard g, with PHY time a margin m behind the stamp), every grant that starts in the m + 2g slots before Y can still be live ahead of it. Y is compared only if at most ``GRANT_LOOKAHEAD - 1`` grants start in that span, which the interface specification makes a rule for the DBA engine (section Grant window and bursts). At depth 4 that is three grants. For example, a silent ONU with five allocations 3 slots apart whose last one starts 4 slots before another ONU's grant needs m + 2g below 13 slots. At depth 8 the rule allowed seven. The figures are in the run records (``Runs``). The unit descriptions are in the partition and frame path documents (``Partition control`` and ``Frame path``).

The grant window holds each grant with its bounds already computed (start less guard, start plus guard), so the loop has only two compares an entry. Every cycle, each entry is compared with the registered stamp of a new burst and the head is compared with PHY time. The oldest matching entry wins, older entries leave as missing, and the window shifts and refills from the prefetch register in the same cycle. The loop begins at flops (the registered stamp and the entries) and ends at the entries, so the one-cycle requirement is a register-to-register path of the placed design. A burst that matches nothing is late while a grant that expired since the last match is still unclaimed, and early otherwise.

The schedule banks are 256 x 64 single-port SRAMs. The top writes the next frame's map into the bank that is open, and ``bwmap_last`` closes it. The next ``bwmap_frame`` strobe arms the closed bank with its frame base, and the prefetch moves to it once the last entry of the old bank has been read into the window or its read-ahead. The old bank is then empty and opens for the map after next. ``bwmap_ready`` tells the DBA engine when a port has an open bank, because the interface has no room to hold writes while a partition still reads the old bank hundreds of cycles after the strobe.

The per-ID state is 512 words of 64 bits in two 256 x 64 banks, interleaved on the index LSB. Every grant makes exactly one read-modify-write: at DBRu time for a matched grant with a DBRu, at the end of its allocation for a matched grant without one, and at expiry for a missing grant. Each bank is two-port, a read and a write in every cycle, so an update takes one cycle of each port and a bank takes one update a cycle. The speculative read of a DBRu in a burst's first word gives way to a queued update of its bank, so a read that the burst does not use never takes an update's cycle, and every grant costs its bank exactly one read. Grants enter and leave the window at most one a cycle, so one bank keeps up with every grant that the window takes, even if every grant falls on it. Grants mostly start one a slot or less (0.73 a cycle at 1.0625 GHz, 0.62 at 1.25 GHz), but the map accepts equal start offsets, and then the window's one grant a cycle is the limit. A single-port bank would take one update every two cycles, and a map whose grants overlap can bring DBRus of one bank in nearly every slot for as long as the map lasts, which no queue of a fixed depth holds. No SRAM of the kit has two ports at 256 words, so each bank is two of the kit's 128 x 64 two-port register files, one for each half of the word. A four-entry queue a bank absorbs expiries that come together and the DBRu reads of grants that match ahead of them. A read of a word that is written in the same cycle takes the written word from a bypass register, so two bursts of one ONU back to back never see a stale word. After reset the two banks are cleared in parallel in 256 cycles, which counts as part of reset.

The DBRu path is counted in clock edges from the edge that registers the word at the partition's PHY pins. At edge 1 the word is registered. At edge 2 the DBRu is located, its CRC is checked and the state read is issued. A DBRu can sit in the burst's first word, whose grant is known only inside the compare loop, so the read is issued from the registered index of the oldest window entry (the usual match), unless that entry's bank has a queued update, and is issued for the winner one cycle later when another entry wins or the first read was not issued. At edge 3 the state word returns and the report is registered at the ``dbru_`` outputs, or at edge 4 after a repeated read. The top adds 4 edges, so an uncontended report leaves the top at most 8 cycles after its word entered the top's pins.

A report that the top refuses (``dbru_ready`` low) marks its index pending, and the partition reports pending indexes again from their state words when the top has room. The state word holds the newest BufOcc, so the DBA engine always ends with the newest value of every index, however many reports were refused.

Frames are forwarded cut-through once their header HEC has passed or been corrected. The two-port 128 x 64 buffer covers the header check's latency and stalls of ``frame_ready``, not whole frames: a 1,518-byte Ethernet frame is a 191-word XGEM frame and would never fit. A frame cut short by the end of its allocation, by ``phy_end`` or by a buffer held full is closed with ``frame_eop`` and ``frame_error``. Frames leave as they arrived, one output word for each input word, and are not realigned, because realigning short frames would need more than one output word a cycle. ``frame_sop`` and ``frame_eop`` therefore mark each 4-byte half.

The 144-bit downstream bus from the framer to each port's SerDes crosses its partition from north to south, because the SerDes column leaves no other route, and it has exactly one register stage in the partition. Its flops are fenced at mid-height of a strip of their own on the east side, so the bus claims no tracks where the state banks and the buffer stand.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - unit
     - job
     - planned cells
   * - ``apb_regs``
     - APB slave on ``pclk``, the request and acknowledge crossing into the core domain, and the core-domain configuration, state and counter reads
     - 3,000
   * - ``bwmap_fanout``
     - input registers at the north pins, port decode, two pipeline stages to each partition, and ``bwmap_ready``
     - 3,000
   * - ``pon_broadcast``
     - registers PON time and the frame strobe and delivers both to all eight partitions with the write path's depth
     - 1,000
   * - ``dbru_collect``
     - a four-entry queue for each port, a two-level round-robin merge and the output register at the north pins
     - 4,500
   * - ``frame_out``
     - a two-entry skid buffer for each port at its north pins
     - 2,500

The plan is 14,000 cells, so the whole block is about 182,000 cells with 56 memories: 16 single-port 256 x 64 SRAMs for the schedules and 40 two-port 128 x 64 register files, 32 for the per-ID state and 8 for the frame buffers. A port's queue drops ``dbru_ready`` when fewer than two entries are free, which covers the one report in flight. The uncontended report takes 4 edges in the top: queue bypass register, pair merge, central merge, output register. Configuration written over APB crosses by handshake into core-domain registers that only ``rst_n`` resets, so ``presetn`` alone never changes what the partitions see.

Clocks and resets
-----------------

``clk`` enters at the middle of the top's north edge. A balanced H-tree in the top band carries it to the eight partitions' ``clk`` pins, which stand at the same point of every partition, and each partition builds its own tree below its pin. Port budgets count from the mean clock arrival at the registers, as sign-off times them. The insertion delay therefore drops out only if every register on a port path arrives near that mean, so the top's tree is built to give the top's registers and the partitions' internal registers one mean arrival, within sign-off's window for port registers (the larger of 5% of the period or 30 ps in ASAP7). Flat timing of both levels checks it.

The SRAM clock pins are taken from the register tree about 60 ps early. This covers the SRAMs' 50 ps input hold without a delay buffer on every input, and gives the read path the same 60 ps.

Memory clock gates
~~~~~~~~~~~~~~~~~~

The kit's memory views book energy on every edge of a clock pin, whether the memory is enabled or not (1.345 pJ an edge, 2.86 mW for a 256 x 64 SRAM clocked at 1.0625 GHz). Each memory clock therefore runs through a clock gate of its own, inside the memory's wrapper, and the gate opens exactly in the cycles where the memory is enabled.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - memory
     - clock pin
     - gate enable, the net on
     - gate (in the wrapper)
   * - state banks 0 and 1, write port of each register file
     - ``wclk``
     - ``wen_in`` (``ram_write`` of ``state_bank``)
     - ``u_ram.g_slice[s].u_ram.u_write_gate``
   * - state banks 0 and 1, read port of each register file
     - ``rclk``
     - ``ren_in`` (``ram_read`` of ``state_bank``)
     - ``u_ram.g_slice[s].u_ram.u_read_gate``
   * - schedule banks 0 and 1
     - ``clk``
     - ``ce_in`` (``bank_write | bank_read``)
     - ``u_ram.u_clock_gate``
   * - frame buffer, write port
     - ``wclk``
     - ``wen_in`` (``buffer_write``)
     - ``u_buffer.u_write_gate``
   * - frame buffer, read port
     - ``rclk``
     - ``ren_in`` (``issue``)
     - ``u_buffer.u_read_gate``

The gate takes the very net that drives the memory's enable pin. No enable is rebuilt from a list of cases, because ``state_bank`` writes its memory on three conditions (the clear after reset, the DBRu write and the update write) and reads it on three (DBRu read, update read and plain read), and a shorter list would lose a write. A memory that is not enabled at a rising edge does nothing, so a gated memory behaves exactly like one clocked in every cycle, at every port and in every word.

The gate is the kit's integrated gate (``ICGx1``), whose latch is open while the clock is low, so the enable counts only at the rising edge. Its test enable is tied low, unlike that of the register gates. In scan shift and capture each memory gate therefore opens when its memory's enable is high, as in function. The memories are not on the chains. In shift their enables are decoded from scan flops and take arbitrary values, as they did while the memories were clocked in every cycle, so a memory's contents after a scan test are undefined, and a functional reset must follow. The frame buffer and the schedule banks are read only at words written since reset.

During reset the enables come from registers whose synchronous reset takes a clock edge, so a gate passes or blocks each edge exactly as the memory would have sampled its enable. After ``rst_n`` is released the clear enables each state bank in 256 consecutive cycles, so the gate is open in each of them and every state word is written with zero.

In the layout each gate stands beside its memory's clock pins and drives one BUFx16f, which drives the pins (an ICGx1 alone would give the 25 fF pin an edge of about 330 ps at SS). The gate's clock pin is hung on the register tree early enough that the memory clock pin keeps its lead of at least 60 ps at SS, so it arrives earlier still by the branch's own delay of about 80 ps at SS. The gate's enable is timed against that earlier clock, in both modes at every corner. The IR analysis still counts every memory as active (2 mW each), as the requirements state. The assertions in the wrappers check at every falling edge of ``clk`` that each gated clock is high exactly when its enable was high at the rising edge before.

``rst_n`` is asserted asynchronously at the top pin and released through a reset synchronizer. Two register stages carry it to each partition, which registers it once more before its own fan-out. Partitions reset control state synchronously and leave wide data registers without reset, so every partition flip-flop can be a scan flop. ``presetn`` resets the APB domain alone. What each reset does, and its minimum length, are in the interface specification (``Resets``).

The crossings between ``pclk`` and ``clk`` are the request and acknowledge of the APB handshake, each through a two-stage synchronizer, and the address, write data and read data, which are held stable while the request is up. The held buses are bounded by a maximum delay of one ``clk`` period rather than left free.

Test
----

Scan is full. Each partition has four chains and the top one chain for each clock, 34 in all at the top's pins. The chains are stitched by location after a first global placement, and again by clock leaf once the clock tree is built. ASAP7's scan flop has only an inverted output, so a chain inverts at each flop, which the shift simulation allows for. Every clock gate is the kit's integrated gate. The register gates have their test enable on ``scan_en``, so their registers shift. The memory gates have it tied low (``Memory clock gates``). ``test_mode`` bypasses the top's reset synchronizers. The memories, clock gates and synchronizers stand behind wrappers (``sram_sp_256x64``, ``sram_2p_128x64``, ``sram_2p_256x64``, ``clock_gate``, ``sync_bit``, ``reset_sync``).

Floorplan
---------

The partition core is 84.0 um wide and 138.2 um tall (1.65:1). The outline is set from the placed area at depth 8 and is frozen at RTL freeze. The two 256 x 64 SRAMs (16.72 x 42.0 um) and the five 128 x 64 two-port register files (8.36 x 33.6 um) have all their pins on one side, and every macro faces the logic.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - region
     - x (um)
     - y (um)
     - contents
   * - west column, mirrored, pins east
     - 0 to 16.7
     - 0 to 118
     - schedule banks A and B from the south edge, the frame buffer above them
   * - state banks, back to back
     - 50.1 to 67.0
     - 36.5 to 103.8
     - bank 0 (two register files, low half of the word below) with pins west, bank 1 mirrored with pins east
   * - pass-through strip
     - 67.0 to 84
     - full height
     - bank 1's logic beside its pins, ``ds_pass`` flops fenced at mid-height, wires on M5 and M3
   * - centre
     - 17 to 50
     - full height
     - input, window and header logic in the south, state and DBRu logic in the middle, frame output and report registers in the north

The compare loop stays in the south centre, between the schedule banks and the PHY pins. The state banks sit at mid-height, between the DBRu source in the south and the report pins in the north, and the rows above and below them join the centre and the strip. The strip is 17 um wide because the flow keeps rows 2 um from a macro and rows under 14 um beside a macro get no taps.

Pins: the PHY lane at the south centre, ``ds_out`` at the south of the strip and ``ds_in`` at its north, ``sched_``, ``pon_`` and ``cfg_`` at the north-west, ``dbru_``, ``frame_``, ``stat_`` and ``state_`` at the north centre, ``clk`` at the middle of the north edge. The partition routes signals on M1 to M6 only.

The top die is about 792 x 170 um. The eight partitions stand in one row along the south edge, all in one orientation, above the SerDes. The channels between them are 12 um wide and hold no cells. The top's logic is a band about 24 um tall above the row, with each port's queue, skid buffer and write pipeline above its own partition, and the APB, the merge and the input registers at the centre. Each port's top pins stand straight above or below its partition's pins, so the pass-through and the PHY lane go straight down. The top routes signals on M1 to M7, and over the partitions on M7 only. The floorplan as built is described in ``Floorplan``.

Power
-----

The partition grid has M1 and M2 rails, M5 straps (also over the SRAMs, whose supply pins are on M4) and M6 straps, which are the block's supply pins. The top adds a mesh on M8 and M9, joined to the partitions' M6 pins and to its own band through M7, and fed from bumps on a 50 um pitch for each rail. The 3% static drop of the requirements is shared out as 1% inside a partition and 2% in the top, because the two drops add. Every SRAM is counted at 2 mW, all active.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - budget
     - value
     - derivation
   * - register to register at SS
     - about 735 ps of logic
     - (941 less 28 uncertainty, 38 setup and 10 clock variation) / 1.05, less 89 clock-to-Q of a scan flop
   * - SRAM read
     - 240 ps clock to data, 55 ps setup
     - the macro's typical-only view (218 ps and 50 ps) with a 10% derate
   * - PHY input
     - 537 ps for the first register
     - 941 less 376 less 28, counted from the mean arrival; the inputs are registered at the pins
   * - pass-through
     - 490 ps into the flop, 537 ps out
     - over about 170 um in all, so the flop sits near mid-height
   * - partition port budgets (first cut)
     - 423 ps on each side
     - 0.45 of the period on each side of every register path between top and partition, checked by flat timing
   * - DBRu latency
     - 8 edges, uncontended
     - 3 in the partition (4 with a repeated read) and 4 in the top
   * - partition area
     - about 11,300 um2
     - about 3,000 um2 of cells after the flow and 3,090 um2 of macros at 54% utilization (cells, taps and macros over the core), as planned at the outline; the two-port state banks bring the macros to 2,809 um2
   * - cells
     - 21,000 a partition, 14,000 top
     - the sign-off ceilings are twice these
   * - SLVT
     - at most 35% of cells
     - the flow maps to LVT and RVT and uses SLVT only on failing paths
   * - IR drop
     - 1% partition, 2% top
     - sums to the 3% of the requirements
   * - ECO
     - at most 2% of partition instances, about 420
     - the change is about 320 cells with the two-port state banks, so bands beside the state banks' pins are kept free for it
   * - setup slack, release 4.0
     - at least 19 ps at SS at both levels
     - 2% of the period
   * - power at the workload, release 4.0, raised in release 7.0
     - at most 22.0 mW a partition and 187 mW in all, at TT
     - with the memory clock gates a partition needs 14 mW for the seven memories' fixed figure (10 mW for five before the two-port state banks), under 2 mW for their clock pins and leakage and about 4.5 mW of logic; eight partitions and the top's 7 mW stay under 187 mW
   * - top cells, release 4.0
     - at most 21,000 of its own and 1,000 hold cells
     - 4,070 port buffers, about 12,200 synthesized cells and the tree, with hold repaired at its causes
   * - hold margins of the flow
     - the constraints' 8 ps of uncertainty, and beyond it only a measured difference
     - partition: none after the tree, 3 ps on extracted wires (the router's extraction read 2.1 ps better than sign-off's in ``release_3``); top: 4.2 ps after the tree and 2.5 ps on extracted wires (``top_hold_1``)

Late change
-----------

After closure the DBRu rule changes: a report that fails its CRC leaves the stored BufOcc as it was and adds one to an 8-bit saturating counter in the spare bits [63:56] of the state word. This is taken as an ECO on the routed partition beside the state banks: a patch to ``alloc_state`` and a script on the routed database, with the outline, pins and macro placement kept. The patched partition replaces all eight instances, and flat timing is run again.

1.25 GHz speed grade
--------------------

The second speed grade closes the same partition and top at an 800 ps core clock at SS (0.63 V, 100 C). One word a cycle then carries 80 Gb/s a port. The 1.0625 GHz grade keeps its frozen database and takes its late ECO and its metal-only change on it by their scripts. The frozen database is the one built for release 8.0, with the two-port state banks and the mended state update path, and ``make signoff`` builds and judges both grades.

The faster grade changes no RTL. It is synthesized afresh from a copy of the RTL, testbench and constraints with the late ECO's and the metal-only change's patches applied (``build/grade_1250/src``), so it carries the DBRu rule that the other grade ships after both changes. ``GRANT_LOOKAHEAD`` stays at 4, and so do both cycle bounds (arrival-to-grant compare and window advance in one cycle, a DBRu report within 8 cycles). Every bench run takes ``+period_ns=0.800``.

One flow serves both grades. ``make TARGET GRADE=1250`` selects the grade's build folders (``build/port_correlator_1250``, ``build/burst_correlator_1250``), its constraints (``func_1250.sdc`` at both levels and the top's ``shift_1250.sdc``; the partition's shift constraints are shared) and its patched sources, and the layout scripts read the grade from the environment where a stage differs. The configurations are ``port_correlator_1250`` and ``burst_correlator_1250``, and the top of the grade places eight copies of the grade's partition views.

The grade keeps the partition's outline of 88.344 x 142.56 um, its pins, layers and macro placement, the spare grid, the memory clock gates, the scan architecture (34 chains at the top's pins), the clock and reset structure, and the top's die, floorplan, grid and bumps. Uncertainty stays at 28 ps for setup and 8 ps for hold with 5% OCV, and scan shift and APB stay at 100 MHz. Its partition abstract therefore differs from the other grade's in timing alone, which ``make grade-checks GRADE=1250`` checks against the other grade's LEF and DEF.

What the grade does differently:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - 1.25 GHz grade
   * - constraints
     - the budgets below; before the tree, the memory gates' clock pins carry -160 ps and the memories' clock pins -75 ps of latency, so that placement times the gate enables, the memory inputs and the read paths against the clocks that the tree will give them. These latencies stand in ``func_1250_pre_tree.sdc``, which synthesis and the layout stages read after the functional constraints, and which sign-off and the hand-off do not read
   * - partition, floorplan
     - every pin takes its layer and shape from the 1.0625 GHz floorplan (``build/port_correlator/1_floorplan.def``), because the pin placer orders pins within a group by the netlist and had moved 341 of them
   * - partition, detailed placement
     - setup repair with no margin, which the other grade leaves to the tree stage; without it the state banks' write data stood at -44.1 ps before the tree (run ``grade_port_1``)
   * - top, clock tree
     - the 16 frame output clock gates take the LVT ``ICGx1`` before the tree is built; their enables come from ``frame_ready`` (run ``grade_top_1``)
   * - top, routed repair
     - setup repaired to 16 ps, the grade's goal of 2% of the period

Budgets of the grade:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - budget
     - value
     - derivation
   * - register to register at SS
     - about 600 ps of logic
     - (800 less 28 uncertainty, 38 setup and 10 clock variation) / 1.05, less 89 clock-to-Q of a scan flop; 735 ps at 1.0625 GHz
   * - SRAM read to a register
     - about 450 ps of logic, plus the memory clock lead
     - 689 ps less the 240 ps clock-to-data of the typical-only view with a 10% derate
   * - SRAM inputs
     - about 585 ps of logic, less the memory clock lead
     - (800 less 28, the macro's 55 ps setup and 10) / 1.05, less 89 clock-to-Q
   * - memory clock gate enables
     - about 425 ps of logic
     - (800 less 28, the gate's 60 ps setup and 10) / 1.05, less 89 clock-to-Q, less the 155 ps by which a gate on the root runs ahead of the registers' mean at SS
   * - subsystem inputs and outputs
     - PHY 320, downstream in 360 and out 320, bandwidth map 400, DBRu and frames 441 ps; APB 5 ns
     - the other grade's share of the period, rounded up to the next ps (376, 423, 376, 470 and 518 ps at 941 ps)
   * - partition port budgets
     - 360 ps on the top's side; PHY and ``ds_out`` 340 ps, ``ds_in`` 390 ps
     - 0.45 of the period, and the top's subsystem budget plus its wire allowance of 20 ps (PHY, ``ds_out``) or 30 ps (``ds_in``)
   * - PHY input
     - 432 ps to the first register
     - 800 less 340 less 28
   * - pass-through
     - 382 ps into the flop, 432 ps out of it
     - 800 less 390 or 340, less 28
   * - clock crossings and resets at the top
     - one core period, 800 ps
     - as at 1.0625 GHz; each mode's constraints set the grade's period
   * - SLVT
     - at most 35% of all cells of the chip
     - LVT on failing paths first, SLVT where LVT is not enough
   * - setup slack
     - at least 16 ps at SS at both levels
     - 2% of the period, as in release 4.0
   * - power at the workload
     - at most 22.0 mW a partition and 187 mW in all, at TT, raised in release 7.0 as in the other grade
     - release 4.0's dynamic power times 941/800 gives about 16.6 mW and 141 mW, and the two memories more of the two-port state banks add 4 mW a partition at 2 mW each; SLVT leaks about 10 nW a cell at TT
   * - partition area
     - at most 56% after placement
     - as in the other grade; flavour swaps keep the footprint, and the rolled-in late ECO takes about 35 um2
   * - top cells
     - at most 21,000 of its own and 1,000 hold cells
     - as in release 4.0
