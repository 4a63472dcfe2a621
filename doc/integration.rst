Integration
===========

The burst correlator is handed to chip integration as the routed top level ``burst_correlator``, a block of 794.934 x 180.9 um that holds eight copies of the hardened partition ``port_correlator`` (88.344 x 142.56 um) in one row along its south edge. The late change to the DBRu rule is made as an ECO on the routed partition, and the ECO partition takes the place of all eight copies without a change to the top's layout. A further change on failed DBRu reports is made on the ECO partition in metal only, by connecting spare cells of the base layout, and that metal-only partition can take the same places. ``make handoff`` builds every view of the frozen partition, the ECO partition, the metal-only partition and the top into ``build/handoff`` with a manifest, and beside them the views of both levels of the 1.25 GHz speed grade (800 ps core clock). Nothing built is committed. The design is not signed off yet. *Burst correlator* (Status) and ``signoff/pending`` list what is open.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - folder in ``build/handoff``
     - contents
   * - ``port_correlator``
     - the frozen partition: GDS, LEF, Liberty at SS, TT and FF with the registers' mean clock arrival behind ``clk`` at each, netlist, SPEF at SS, TT and FF, the routed database (ODB and DEF), and the SDC files (``common.sdc``, ``func.sdc``, ``shift.sdc``)
   * - ``port_correlator_eco``
     - the same views of the ECO partition
   * - ``burst_correlator``
     - the top with the frozen partition: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, ODB, DEF and SDC files
   * - ``burst_correlator_eco``
     - the top's GDS with the ECO partition in all eight places, and the top's Liberty views timed with the ECO partition's views; everything else of the top is unchanged and stands in ``burst_correlator``
   * - ``port_correlator_metal``
     - the same views of the metal-only partition
   * - ``burst_correlator_metal``
     - the top's GDS with the metal-only partition in all eight places, and the top's Liberty views timed with its views
   * - ``port_correlator_1250``
     - the partition of the 1.25 GHz grade: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, and the SDC files (``common.sdc``, ``func_1250.sdc``, ``shift.sdc``)
   * - ``burst_correlator_1250``
     - the top of the 1.25 GHz grade with that partition in all eight places: GDS, netlist, SPEF at SS, TT and FF, and the SDC files (``common.sdc``, ``func_1250.sdc``, ``shift_1250.sdc``)
   * - ``flat``, ``flat_eco``, ``flat_metal``
     - flat timing of both levels, with the frozen, the ECO and the metal-only partition, in ``func`` and ``shift`` at SS and FF
   * - ``flat_1250``
     - flat timing of both levels of the 1.25 GHz grade with the grade's constraints, in ``func`` and ``shift`` at SS and FF
   * - ``metal_layers``
     - the layer comparison of the metal-only partition against the ECO partition (``compare.log``) and the layers that differ (``layers.txt``)
   * - ``MANIFEST.tsv``
     - every file with its size, SHA-256, origin and source, and the commit

The partition's GDS, LEF, Liberty views and netlist are those of its own flow (``make views-port``), and the top's GDS, netlist and routed database those of ``make gds-top``. The views of the ECO and metal-only partitions and the top's GDS with each come from the make targets of those changes. The 1.25 GHz grade's views come from the same targets with ``GRADE=1250``, which builds in ``build/port_correlator_1250`` and ``build/burst_correlator_1250``, and its SDC files keep their names in the checkout. The hand-off writes the rest itself. The top's LEF and Liberty views come from ``flow/handoff/abstract.tcl``, one corner a session, with the partition's view of the same corner and the functional constraints. The SPEF of each level comes from ``flow/handoff/parasitics.tcl``, which extracts the routed DEF in OpenROAD with the kit's RC rules and the kit's via resistances, as sign-off does. The kit's rules hold a single RC model, so the SS, TT and FF files are one extraction under three names (their checksums differ only by the date in the header). Flat timing is run by ``make check-flat`` on the handed-off netlists and SPEF (*Project checks*, Flat timing), for the 1.25 GHz grade with ``GRADE=1250``, which makes it read the top's ``func_1250.sdc`` and ``shift_1250.sdc``. The grade's routed databases are not handed off, so its SPEF files are extracted from the routed DEFs in the build folders.

Every file copied into the hand-off is a prerequisite of its copy, and ``make handoff`` first builds both levels in the order of ``make signoff`` and the ECO and the metal-only change with their own make targets (``ECO_TARGETS``, by default ``eco``, and ``METAL_TARGETS``, by default ``metal``), and then both levels of the 1.25 GHz grade in the same order with ``GRADE=1250``. ``make handoff`` itself takes no ``GRADE`` and stops if one is given, because the 1.0625 GHz grade's rules would then copy the other grade's files. Before the manifest it runs ``make check-top-views`` (see Top views and clock exceptions). From a clean checkout this takes as long as those flows. A missing file for which make has no rule stops the target with that file's name. These variables change what is built:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - variable
     - effect
   * - ``HANDOFF_ECO=0``
     - leaves the ECO partition and the top with it out, and says so in the manifest
   * - ``HANDOFF_METAL=0``
     - leaves the metal-only partition, the top with it and the layer comparison out, and says so in the manifest
   * - ``HANDOFF_1250=0``
     - leaves the 1.25 GHz grade out, and says so in the manifest
   * - ``HANDOFF_AS_BUILT=1``
     - takes the results as they stand without building them, stops with the name of every missing file, and marks in the manifest each source that make would have rebuilt
   * - ``ECO_BUILD``, ``ECO_DEF``, ``ECO_LEF`` and the other ``ECO_`` names
     - where the ECO's results are, by default as its make include writes them under ``build/eco``
   * - ``METAL_BUILD``, ``METAL_DEF``, ``METAL_LEF`` and the other ``METAL_`` names
     - where the metal-only change's results are, by default under ``build/metal`` (``port_correlator_metal.odb``, ``.def`` and ``.v``, ``views/``, ``burst_correlator_metal.gds``)

The manifest is a tab-separated table with one row a file: the path in the hand-off, its bytes and SHA-256, its origin (the make target or stage, the script and its input), the file that it was copied from, and in an as-built hand-off whether make had that file up to date. Lines starting with ``#`` above the table give the commit from ``git rev-parse HEAD``, whether the working tree was clean, whether the ECO, the metal-only partition and the 1.25 GHz grade are included, the verdict of each flat timing folder, the verdict of the layer comparison with the layers that differ, the SHA-256 of the 1.25 GHz grade's routed DEFs from which its SPEF was extracted, and, for each level's last sign-off report under ``build/signoff``, its verdict and which of its input files are the same as the ones handed off or those DEFs. In an as-built hand-off the rows of the two DEFs also say whether make had them up to date.

Top views and clock exceptions
------------------------------

The top's constraints bound every path between ``clk`` and ``pclk`` to 941 ps and drop its hold check (*Top level*, Clock-domain crossings). The router's abstract writer can't carry an exception with ``-to`` or ``-through`` and warns that it leaves them out, so the four lines are missing from the top's Liberty views. They would change an arc only where a path between the clocks starts at an input or ends at an output. ``make check-top-views`` shows that there is none, and ``make handoff`` runs it on its own files. It writes the views of all three corners again from a copy of the constraints without those four lines and compares them with the handed-off views pin by pin and arc by arc (``scripts/compare_liberty_arcs.py``), and it counts in the router's timer, with the same copy, the paths between the two clocks that start at an input or end at an output.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check on the layouts of ``release_2``
     - result
   * - arcs with and without the exceptions
     - the same in all 8,146 arcs and 4,121 pin groups at SS, TT and FF
   * - ``pclk`` to ``clk``
     - no path from an input or to an output, 56 endpoints inside the top
   * - ``clk`` to ``pclk``
     - no path from an input or to an output, 66 endpoints inside the top
   * - paths of one clock (the queries' own test)
     - ``clk``: 4,352 from inputs and 3,812 to outputs, ``pclk``: 132 and 70

The APB inputs and outputs are registered on ``pclk`` and the crossings lie between registers inside the top, so the views are exact without the exceptions. ``make check-top-views-fault`` must fail twice: on a copy of the SS view with one setup value of ``apb_psel`` raised by 0.01 ps, and on constraints that launch ``apb_psel`` on ``clk`` as well, which gives 76 paths from an input to ``pclk`` registers.

Abstracts and pins
------------------

The partition's LEF blocks M1 to M6 and the threshold layers over its whole outline. The top routes over the partitions on M7 only. Every signal pin is one M5 shape of 0.024 x 0.084 um on the north or south edge, and the supply pins are the M6 straps, 27 for each of ``VDD`` and ``VSS`` on a 5.4 um pitch. The pins' places are given in *Floorplan* (Pins).

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - partition pins
     - edge
     - count
     - layer
   * - ``phy_data``, ``phy_valid``, ``phy_start``, ``phy_end``, ``phy_time``
     - south
     - 99
     - M5
   * - ``ds_out``
     - south
     - 144
     - M5
   * - ``ds_in``
     - north
     - 144
     - M5
   * - ``sched_``
     - north
     - 75
     - M5
   * - ``pon_``
     - north
     - 33
     - M5
   * - ``cfg_``
     - north
     - 32
     - M5
   * - ``dbru_``
     - north
     - 39
     - M5
   * - ``frame_``
     - north
     - 85
     - M5
   * - ``stat_``
     - north
     - 21
     - M5
   * - ``state_``
     - north
     - 75
     - M5
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 9
     - M5
   * - ``clk``, ``rst_n``
     - north
     - 2
     - M5
   * - ``VDD``, ``VSS``
     - over the die
     - 2
     - M6

The top's LEF blocks M1 to M9 over its whole outline. Its 4,090 signal pins are on M5, and its supply pins are the M9 straps of ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 50 16 14 20

   * - top pins
     - edge
     - count
     - layer
   * - ``phy_`` of all eight ports
     - south
     - 792
     - M5
   * - ``ds_out``
     - south
     - 1,152
     - M5
   * - ``ds_in``
     - north
     - 1,152
     - M5
   * - ``frame_``
     - north
     - 680
     - M5
   * - ``bwmap_``
     - north
     - 118
     - M5
   * - ``dbru_``
     - north
     - 41
     - M5
   * - ``apb_``
     - north
     - 81
     - M5
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - north
     - 70
     - M5
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - north
     - 4
     - M5
   * - ``VDD``, ``VSS``
     - over the die
     - 2
     - M9

Each port's ``phy_``, ``ds_in`` and ``ds_out`` pins stand straight above or below the partition pins that they feed, and its ``frame_`` pins within its partition's width. The shared pins stand within 120 um of the middle of the north edge, where ``clk`` is (x = 397.452 um).

Partition port budgets
----------------------

The partition's budgets are set by the project. Each value is the input or output delay outside the partition, counted from the mean clock arrival at the partition's registers, and flat timing of both levels checks them (*Project checks*, Flat timing). The top's own budgets are those of the requirements, and their derivation is in *Burst correlator plan* (Budgets).

.. list-table::
   :header-rows: 1
   :widths: 36 8 16 16 24

   * - ports
     - dir
     - ``func`` max, min (ps)
     - ``shift`` max, min (ps)
     - reason in ``func``
   * - ``phy_data``, ``phy_valid``, ``phy_start``, ``phy_end``, ``phy_time``
     - in
     - 396, -20
     - 4000, 0
     - the subsystem's 376 ps and 20 ps of the top's wire and buffer from the die pin
   * - ``ds_in``
     - in
     - 453, -20
     - 4000, 0
     - the subsystem's 423 ps and 30 ps of wire from the north die pin
   * - ``ds_out``
     - out
     - 396, 0
     - 4000, 0
     - the subsystem's 376 ps and 20 ps of wire to the south die pin
   * - ``rst_n``, ``sched_valid``, ``sched_index``, ``sched_entry``, ``sched_last``, ``pon_time``, ``pon_frame``, ``cfg_``, ``dbru_ready``, ``stat_read``, ``stat_addr``, ``state_req``, ``state_index``, ``frame_ready``, ``scan_in``
     - in
     - 423, 0
     - 4000, 0
     - 0.45 of the period on the top's side of a register path between the levels
   * - ``sched_ready``, ``dbru_valid``, ``dbru_index``, ``dbru_bufocc``, ``dbru_status``, ``stat_data``, ``state_ack``, ``state_data``, ``frame_`` outputs, ``scan_out``
     - out
     - 423, 0
     - 4000, 0
     - the same
   * - ``scan_en``
     - in
     - held at 0
     - held at 1
     - selects the mode

``clk`` has a period of 941 ps in ``func`` and 10 ns in ``shift``. Both modes take 28 ps of setup and 8 ps of hold uncertainty and derate cells and nets by 5% early and late, and the memories by 10% because their views are typical only. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The timing views are written without the driving cell, which would otherwise count into every arc. The -20 ps minimum on the PHY lane and on ``ds_in`` makes the partition hold those inputs 20 ps longer, beside its own pins. The top now has a port buffer in front of each of these pins, which adds a little delay, but flat timing reads hold inside a partition some 6 ps worse than the partition alone (+2.6 ps flat against +8.5 ps, ``release_1``), so the 20 ps stay. The ``ds_in`` nets take no cell at the top beyond their port buffers. The sign-off configuration of the partition holds the same budgets, and the ECO keeps them.

Speed grades
------------

The block comes in two speed grades of the same function, pins and footprint. The 1.0625 GHz grade is the released design with its late ECO and metal-only change. The 1.25 GHz grade was synthesized from the RTL with both changes' patches and closed at 800 ps at SS, so it sends no report for a DBRu that fails its CRC, like the other grade after its metal-only change. At one word a cycle it carries 80 Gb/s a port, against 68 Gb/s. Chip integration picks a grade by taking that grade's views: the partition's LEF is the same in both (outline, pins and obstructions, checked by ``make grade-checks GRADE=1250``), and the top keeps its die, pins, grid and bumps, so the floorplan and the power connection do not change. What changes is timing.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - 
     - 1.0625 GHz
     - 1.25 GHz
   * - core clock at SS
     - 941 ps
     - 800 ps
   * - subsystem budgets: PHY, downstream in and out, bandwidth map, DBRu and frames
     - 376, 423, 376, 470, 518 ps
     - 320, 360, 320, 400, 441 ps
   * - partition budgets: top's side, PHY and ``ds_out``, ``ds_in``
     - 423, 396, 453 ps
     - 360, 340, 390 ps
   * - clock crossings and resets at the top
     - 941 ps
     - 800 ps
   * - constraints
     - ``func.sdc``, ``shift.sdc`` of each level
     - ``func_1250.sdc`` of each level, the top's ``shift_1250.sdc``, the partition's ``shift.sdc``; the partition's ``func_1250_pre_tree.sdc`` is the flow's own, for the stages before its clock tree, and is not handed off
   * - views built in
     - ``build/port_correlator``, ``build/burst_correlator``
     - ``build/port_correlator_1250``, ``build/burst_correlator_1250``
   * - power at the workload, TT
     - 19.98 mW a partition, 166.86 mW in all
     - 20.80 mW a partition, 174.69 mW in all
   * - signed off
     - yes, in releases 4.0 to 7.0 (release 7.0: commit ``18ec122``, run ``release_8``); release 8.0 (commit ``b32b9b7``) passed at both of its configurations in ``release_9``, whose late ECO top was killed for want of memory
     - yes, in releases 5.0 to 7.0 (commit ``18ec122``, run ``release_8``); release 8.0 passed at both configurations in ``release_9``

The uncertainty (28 ps setup, 8 ps hold), the 5% derates, scan shift and APB at 100 MHz and the IR split are the same in both grades. The faster grade's memories run 52 to 64 ps ahead of the partition's registers at SS instead of 71 to 80 ps (``release_9``), which matters only inside the partition. A chip that mixes the grades in one top is not built or checked: the top of each grade places eight copies of its own partition.

Clocks and resets
-----------------

``clk`` (941 ps at SS) and ``pclk`` (10 ns) are asynchronous. ``clk`` enters the top at the middle of its north edge and reaches each partition's ``clk`` pin at the middle of the partition's north edge. Every budget counts from the mean clock arrival at the registers, so the chip's clock must reach the top's ``clk`` pin with its own latency accounted for in the chip-level budget. The top's tree gives the top's registers the same mean arrival as the partitions' registers, whose mean arrival behind ``clk`` at each corner is in the handed-off ``.clock`` files. Flat timing fails when the mean arrivals at the two levels' registers differ by more than the larger of 5% of the period or 30 ps. In ``shift`` both clocks run at 10 ns.

Inside each partition the five memories are clocked through clock gates of their own, which open only in cycles where the memory is enabled (*Plan*, section Memory clock gates). The gates' test enable is tied low, so in scan shift a memory is clocked whenever the logic before it enables it, and its contents are undefined after a scan test. A functional reset must follow scan before the block carries traffic, which the reset's clear of the state words already requires.

``rst_n`` and ``presetn`` are asserted asynchronously and released through reset synchronizers in the top. ``rst_n`` must be low for at least 4 ``clk`` cycles and ``presetn`` for at least 2 ``pclk`` cycles. The top carries ``rst_n`` to each partition through two register stages, and the partition registers it once more. The core takes traffic, and every ``bwmap_ready`` bit rises, 264 ``clk`` cycles after ``rst_n`` rises, within the 270 that *Interface* (Resets) allows. ``presetn`` alone never changes what the partitions see. ``test_mode`` high makes the reset synchronizers transparent for scan, and must be low in normal operation, as must ``scan_en``.

Power
-----

Each partition's supply pins are its M6 straps. The top joins them through M7 to its own mesh of M8 and M9 straps, which is fed from bumps of each rail on a 50 um pitch (*Floorplan*, Power mesh). The 3% static drop of the specification is shared out as 1% inside a partition and 2% in the top on each rail, because the two drops add. Every SRAM is counted at 2 mW, all active. Power at the workload is 20.0 mW a partition and 166.9 mW for the whole block at TT (``release_9``), of which 14 mW a partition is that fixed figure for the seven SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 24 30

   * - level
     - rail
     - budget
     - measured
     - run
   * - ``port_correlator``
     - ``VDD``, ``VSS``
     - 1%
     - 0.70%
     - ``release_1``
   * - ``port_correlator_eco``
     - ``VDD``, ``VSS``
     - 1%
     - 0.70%
     - ``release_1``
   * - ``burst_correlator``
     - ``VDD``
     - 2%
     - 1.40%
     - ``release_1``
   * - ``burst_correlator``
     - ``VSS``
     - 2%
     - 1.37%
     - ``release_1``

The worst point of the top lies at the middle of a partition, at its M6 pins, where the partition's own drop adds to it, so the two levels together stay at 2.1% of the 3% on each rail.

Scan
----

There are 34 scan chains at the top's pins. Port n's partition has chains ``scan_in[4n]`` to ``scan_in[4n+3]``, and the top has one chain for each clock. ``scan_en`` high shifts, with both clocks at 10 ns. The kit's scan flop has only an inverted output, so a chain of odd length inverts its data. The ECO adds no register, so the chains of the ECO partition are those of the frozen one.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - chains
     - flops
     - inverts
     - clock
   * - ``4n`` and ``4n+2``, for ports 0 to 7
     - 1,132
     - no
     - ``clk``, inside partition n
   * - ``4n+1`` and ``4n+3``, for ports 0 to 7
     - 1,133
     - yes
     - ``clk``, inside partition n
   * - 32
     - 5,405
     - yes
     - ``clk``, the top's registers
   * - 33
     - 69
     - yes
     - ``pclk``, the top's APB registers

The four flops of the two reset synchronizers have an asynchronous clear and are on no chain. The lengths are those of *Floorplan* (Scan), and ``make check-scan`` shifts every chain in simulation (*Project checks*, Scan shift simulation).

The ECO
-------

After closure the rule for a DBRu that fails its CRC-8 changed. Such a report now leaves the stored report of its index untouched and adds one to an 8-bit saturating count in bits [63:56] of the state word, which a ``state_`` read returns and the top shows in ``STATE_HI`` [31:24]. Bit 48 is written only by a report that passed, so it reads 0. A repeated report is read from the state word and carries the BufOcc of the last report that passed. *Interface* (ECO: failed DBRu reports) gives the rule in full, with the outcome of every update.

The frozen design's RTL and scripts stay as they are. The change to the RTL is ``eco/rtl.patch``, which make applies to a copy of the sources for the ECO's synthesis and bench runs. ``eco/port_correlator_eco.tcl`` makes the change on the frozen partition's routed database: it adds the new gates next to the pins that they are wired to, which are by the state banks, moves no other cell while it legalizes them into free sites, and routes again only the nets whose pins changed. Its limit is 2% of the partition's instances. ``make eco`` runs these steps, writes the ECO partition's views and merges the top's GDS with the ECO partition in all eight places. The top's own layout does not change, so chip integration takes the ECO design as the top's LEF, netlist, SPEF and SDC from ``burst_correlator`` with its GDS and Liberty views from ``burst_correlator_eco``, and the ECO partition's own views wherever the partition itself is needed. ``make check-abstract`` confirms that the ECO partition's pins, outline, obstructions and memory places are exactly the frozen ones (*Project checks*, Partition abstract after the ECO), and ``flat_eco`` holds flat timing of both levels with the ECO partition.

The ECO top's layout is a copy of the frozen top's routed DEF (``build/eco/burst_correlator_eco.def``), and its GDS (``build/eco/burst_correlator_eco.gds``) is merged from that copy with the ECO partition's GDS and LEF. Both are files with those inputs as prerequisites, so they are made again only when an input changes, and the hand-off copies the same GDS that the ECO top's sign-off read. ``make signoff`` and ``make handoff`` route the top before they call ``make eco``, so none of the top's flow runs again there. A lone ``make eco`` on a stale top brings the top up to date first, as it does the frozen partition. ``make eco-gds-top`` is kept as a name for the GDS.

Base layers of the metal-only change
------------------------------------

The metal-only change connects spare cells that the base layout already holds, so only the metals and vias may change. ``make check-metal-layers`` compares the ECO partition's GDS (``build/eco/views/port_correlator.gds``) with the metal-only partition's (``build/metal/views/port_correlator.gds``) in KLayout (``scripts/compare_gds_layers.py``). It flattens both top cells and, for every layer and datatype, counts the area and shapes of their XOR, the labels that differ and the change in the number of shapes. The layer names come from the kit's KLayout layer properties.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - class
     - ASAP7 GDS layers
     - reason
   * - may differ
     - M1 to M9 (19, 20, 30, 40, 50, 60, 70, 80, 90) and V1 to V9 (21, 25, 35, 45, 55, 65, 75, 85, 95), every datatype
     - the masks that a metal-only change may redraw. M1 is among them because the router's V1 vias land on the cells' M1 pins.
   * - base
     - well (1), fin (2), P_SUB (3), gate (7), dummy (8), gate cut (10), active (11), N and P select (12, 13), LIG (16), LISD (17), V0 (18), SDT (88), SLVT (97), LVT (98), SRAMDRC (99), boundary (100), text (101), SRAMVT (110), die area (235)
     - the front end, the local interconnect under M1, the cells' marker layers and the outline, which only a change of cells or placement can alter
   * - base
     - any layer that the kit does not name, such as the one that the DEF reader makes for the placement region ``ds_pass_fence``
     - a layer that can't be classed must not change either

The check fails if any base layer differs. A filler replaced by a cell of the same outline leaves a merged well or fin unchanged, which is why a changed shape count counts as a difference too. The layers that differ are listed in ``build/checks/metal_layers/layers.txt``, beside the full table in ``compare.log``, and the hand-off copies both into ``metal_layers`` and gives the verdict in the manifest. ``make check-metal-layers-fault`` must pass the ECO partition against itself and fail the frozen partition against the ECO partition, whose added cells changed 16 base layers (on the layouts of ``release_2``). Each comparison of two partitions took about 2 minutes on one core.

The metal-only change of ``release_9`` differs from the late ECO's partition in M1 to M5 and V1 to V4, and in no other mask layer. The table gives the figures of ``release_7``, which redrew the same layers. In ``release_4`` it redrew M1 to M4 and V1 to V3. Release 3.0 (``metal_1``) redrew M1 to M6 and V1 to V5, because its spares stood farther from the valid flop.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - layers
     - GDS layer/datatype
     - difference
   * - M1
     - 19/0
     - shapes cut differently (two more), no area of difference
   * - M2, M3, M4, M5
     - 20/0, 30/0, 40/0, 50/0
     - 0.11, 0.25, 0.10 and 0.16 um2 of XOR
   * - V1, V2, V3, V4
     - 21/0, 25/0, 35/0, 45/0
     - 26, 14, 8 and 2 via shapes

M6 to M9, V5 to V9 and every base layer are the same. The top's GDS with the metal-only partition is merged from the same routed top DEF as the top's GDS with the late ECO's partition, so the two differ only inside the eight copies. That was not compared with KLayout.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - result
     - run
   * - partition timing
     - setup +29.3 ps (SS), hold +4.2 ps (FF), extracted
     - ``release_9``
   * - ECO and metal-only partition timing
     - setup +29.6 and +29.6 ps (SS), hold +4.5 and +4.4 ps (FF), extracted
     - ``release_9``
   * - top timing, partitions by their views
     - setup +23.5 ps (SS), hold +3.0 ps (FF), extracted
     - ``release_9``
   * - flat timing, both levels
     - setup +26.5 ps (func, SS), hold +3.0 ps (func, FF), every mode and corner passes
     - ``release_9``
   * - flat timing, ECO or metal-only partition in all eight copies
     - setup +24.3 ps with the late ECO's partition and +28.5 ps with the metal-only one (func, SS), hold +3.0 ps (func, FF), every mode and corner passes
     - ``release_9``

The hand-off repeats flat timing on its own files and gives each folder's verdict in the manifest. Those figures belong to the layouts of that hand-off and are not recorded here.

Known limits
------------

* Release 7.0 (commit ``18ec122``, run ``release_8``) signed off both grades at all eight configurations. Release 8.0 (commit ``b32b9b7``, run ``release_9``) passed at seven, and its late ECO top's run was killed for want of memory, so it is not yet signed off. ``signoff/pending`` holds no row.
* The grant window holds 4 grants (``GRANT_LOOKAHEAD``) and reads 4 more ahead of it, and it retires and refills one entry a cycle. After a burst matches the last entry of the window, the next 4 grants are in the window at the next edge (run ``window`` of the bench, *Verification*, section Window after a deep match). A burst that follows a deep match within a few slots, while an earlier grant still waits for its state update, can find the window short, and is then classed early. The DBA engine must start at most three grants in the ``m + 2 * cfg_guard`` slots before any grant, where m is the margin of ``cfg_phy_latency`` over the PHY's delay (*Interface*, section Grant window and bursts), or an on-time burst can find its grant behind the window.
* The ODB files are in the router's own database format, which OpenROAD cannot read. The DEF files hold the same layouts in a portable form.
* The kit's RC rules hold one model, so the SPEF files of the three corners are the same extraction, and the corners differ only in their cell views.
* The partition's Liberty views were written with the router's own extraction, which carries more capacitance on the same layout than the OpenROAD extraction that sign-off times with and that the hand-off's SPEF holds, so the views are somewhat pessimistic.
* The SDC files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which ties each budget to the mean register arrival. Outside this project that file must be provided, or each budget given its clock and reference pin by hand.
* The top's timing views hold no exception between ``clk`` and ``pclk``. No boundary path runs between the two clocks, so no arc changes (see Top views and clock exceptions), but a change to the APB interface could add one, and ``make handoff`` then stops at ``make check-top-views``.
* The memories have typical views only, so every figure that rests on them is an estimate, and they stand in the GDS as empty cells because the kit has no layout for them.
* The frame buffer holds 128 words and at most 16 frames. With 20-byte frames a stall of ``frame_ready`` longer than about 40 words drops frames whole.
* Each per-ID state bank takes one update a cycle, every grant costs it exactly one read, and its DBRu reads go first. Its queue can fill for a few cycles when a burst skips several grants of the bank and the next bursts bring DBRus of the same bank in consecutive slots, or when grants with equal start offsets leave the window nearly one a cycle, and the window's head then waits. A burst that follows a deep match in that time can find the window short, as above.
