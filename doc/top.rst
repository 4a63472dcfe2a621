Top level
=========

``burst_correlator`` is a thin band of logic above the row of eight ``port_correlator`` partitions. It holds the register file, the bandwidth-map fan-out, the PON-time broadcast, the DBRu collector and the frame output buffers. Everything but the APB side of the register file runs on ``clk``. Logic that serves one port (its schedule register, its DBRu queue and its frame buffer) sits above that port's partition, and the pin registers, the register file and the central DBRu merge sit at the middle of the north edge.

All edges below are ``clk`` edges unless they are marked as ``pclk`` edges. Edge k is the edge that takes a value at the top's pins. The ``phy_`` and ``ds_`` buses go straight between the top's pins and the partitions, with no register in the top.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - contents
   * - ``reset_pipeline``
     - ``rst_n`` synchronizer, the top's reset register and one reset register above each partition
   * - ``apb_regs``
     - APB slave on ``pclk``, ``presetn`` synchronizer, request side of the handshake
   * - ``apb_core_regs``
     - acknowledge side of the handshake, configuration registers, STAT and STATE_SEL reads
   * - ``bwmap_fanout``
     - map write pipeline to the ``sched_`` ports and the ``bwmap_ready`` outputs
   * - ``pon_broadcast``
     - ``bwmap_time`` and ``bwmap_frame`` to every ``pon_time`` and ``pon_frame``
   * - ``dbru_collect``, ``dbru_queue``
     - one queue per port, pair merge, central merge and the output register
   * - ``frame_out``
     - two-entry skid buffer per port
   * - ``gated_register``
     - a register group behind one kit clock gate

Every wide register group with a common enable is a ``gated_register``, so its clock stops while it holds. The groups are the map pipeline, the DBRu queue entries, the frame buffer entries, the held APB fields and the captured state words.

Resets
------

``rst_n`` enters ``reset_sync`` on ``clk``. Its output is the only asynchronously reset signal in the core domain, and it feeds one register (``top_reset_n``), which resets the top's own logic synchronously. A second register above each partition drives that partition's ``rst_n``, and the partition registers it once more. The top therefore enters reset one edge before the partitions and leaves it one edge before them, so the top's ports close before the logic behind them is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - edge after the change of ``rst_n``
     - ``rst_n`` falls
     - ``rst_n`` rises
   * - at once
     - synchronizer output low
     -
   * - 1
     - ``top_reset_n`` low
     - first synchronizer flop high
   * - 2
     - top logic in reset, ``bwmap_ready``, ``dbru_valid`` and ``frame_valid`` low, partition ``rst_n`` pins low
     - synchronizer output high
   * - 3
     - partitions' own reset register low
     - ``top_reset_n`` high
   * - 4
     -
     - top logic runs, partition ``rst_n`` pins high
   * - 5
     -
     - partitions' own reset register high, their state clear begins

``rst_n`` low for the specified 4 cycles holds ``top_reset_n`` low for at least 6 edges and every partition pin low for as long, which clears every pipeline in the top. After release the top spends 4 edges before the partition pins and 2 more edges after ``sched_ready`` rises (its sampling register and the ``bwmap_ready`` register). Of the 270 cycles the specification allows until ``bwmap_ready`` rises, 264 are left to the partition for its reset register, the 256-cycle state clear and ``sched_ready``.

``presetn`` enters its own ``reset_sync`` on ``pclk``, followed by one register so that the raw reset reaches only the synchronizer, and resets only the APB side. ``test_mode`` makes both synchronizers pass the raw reset, so scan controls them. The reset registers themselves are ordinary scan flops.

Register file
-------------

``apb_regs`` decodes every access in the ``pclk`` domain. ID is answered there, and so is every access that ends in an error: an address that maps to no register (including a STAT address whose two low bits are not zero), and a write to ID, STATE_LO, STATE_HI or STAT. These answer with one wait state, or 2 or 3 when they directly follow a core access, whose acknowledge must fall first. Every other access crosses into the core domain. ``apb_regs`` loads the write flag, the word address ``paddr[11:2]`` and ``pwdata[15:0]`` (no core register is wider than 16 bits) into held registers and raises ``request`` on the same ``pclk`` edge. ``apb_core_regs`` sees ``request`` through a ``sync_bit``, captures the held fields, does the access, holds the read data in ``response_rdata`` and only then raises ``acknowledge``. ``apb_regs`` sees ``acknowledge`` through its own ``sync_bit``, takes the read data, drops ``request`` and raises ``apb_pready`` for one cycle. The core lowers ``acknowledge`` when it sees ``request`` low, and ``apb_regs`` takes no new access until it sees ``acknowledge`` low.

An access starts in its first access cycle (``psel`` and ``penable`` high), not in its setup cycle. A master that was in the middle of an access when ``presetn`` ended is therefore still served.

A read of GUARD, with ``pclk`` at 10 ns and ``clk`` at 0.941 ns, goes as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - ``pclk`` edge
     - APB
     - handshake
   * - 0
     - end of the setup cycle
     -
   * - 1
     - first access cycle sampled
     - ``request`` rises and the fields are held
   * -
     -
     - ``clk`` edges 1 and 2 after it: ``request`` passes ``sync_bit``
   * -
     -
     - ``clk`` edge 3: fields captured, access decoded
   * -
     -
     - ``clk`` edge 4: register read into ``response_rdata`` (or written)
   * -
     -
     - ``clk`` edge 5: ``acknowledge`` rises
   * - 2
     -
     - ``acknowledge`` in the first synchronizer flop
   * - 3
     -
     - ``acknowledge`` seen by ``apb_regs``
   * - 4
     - ``apb_pready`` rises
     - ``apb_prdata`` taken, ``request`` falls
   * - 5
     - transfer complete
     - ``acknowledge`` falls 3 ``clk`` edges after ``request`` falls

A core access therefore takes 4 wait states, or 5 when a synchronizer samples its input one edge late. A core access that directly follows another waits 1 or 2 more ``pclk`` cycles for the previous acknowledge to fall.

``apb_core_regs`` serves nothing until every partition has shown ``sched_ready`` high since reset (``ports_ready`` from ``bwmap_fanout``). Until then a core access waits with ``apb_pready`` low. The configuration, ``stat_read``, ``stat_addr``, ``state_req`` and ``state_index`` pass through one register stage for each port (``control_fanout``) on their way to the partitions, because the wire from the centre of the band to ``u_port0`` and ``u_port7`` is about 400 um long and left those paths with a few picoseconds of slack at placement. A STAT read raises ``stat_read`` of its port for one cycle with ``stat_addr``. That stage passes it on one cycle later, the partition answers in the second cycle after that, the top registers ``stat_data`` above the partition one edge later, and the read data is held one edge after that. A write of STATE_SEL stores the port and index and raises ``state_req`` of that port for one cycle with ``state_index``. Each port's ``state_data`` is captured above the partition with ``state_ack``, and STATE_LO and STATE_HI take it one edge after the registered ``state_ack`` is seen. The write is acknowledged only then, so a read of STATE_LO that follows it returns the new word.

``stat_addr`` and ``state_index`` are one bus each to all eight partitions. Only the addressed port's ``stat_read`` or ``state_req`` is raised.

Each reset alone:

* ``presetn`` alone resets ``apb_regs``. Its request register falls. After reset ``apb_regs`` waits two cycles for its synchronizer to refill, then for ``acknowledge`` to be low. A core access that had started is finished in the core (so it may or may not take effect) but is not acknowledged, because the core notices that ``request`` fell first. The configuration is not touched.
* ``rst_n`` alone resets ``apb_core_regs`` and the configuration. A request that is up stays up, and the core serves it once ``ports_ready`` is high again. ``response_rdata`` has no reset, so read data that was already on its way to ``pclk`` stays stable.

Bandwidth map and bwmap_ready
-----------------------------

A write counts when ``bwmap_valid`` and ``bwmap_ready[bwmap_port]`` are high at edge k. The pin register takes it at edge k, the port is decoded into a one-hot valid at edge k+1, and the register above the partition drives ``sched_valid``, ``sched_index``, ``sched_entry`` and ``sched_last`` from edge k+2. ``sched_last`` is only high together with ``sched_valid``. The entry is passed whole, with its reserved bits.

``bwmap_ready[p]`` is a register. It falls at edge k when the write at edge k carries ``bwmap_last`` for port p. This is the only path from the pins to ``bwmap_ready``, a four-input AND into each port's register. From edge k+1 a counter per port holds ``bwmap_ready[p]`` low for 6 more edges, after which the register follows ``sched_ready`` as sampled one edge earlier. The earliest edge at which it can rise again is k+8, and it then reflects ``sched_ready`` of the cycle after edge k+6.

The partition must therefore lower ``sched_ready`` no later than the fourth cycle after the write with ``sched_last`` is at its pins. For example, a partition that registers the write at edge k+3, updates its bank state at edge k+4 and registers ``sched_ready`` at edge k+5 meets this with one cycle to spare. The same counter runs for 6 edges after ``top_reset_n`` rises, so a ``sched_ready`` that has not yet fallen in the partition's reset pipeline is never read as an open bank.

When a strobe closes an open map, the top does not lower ``bwmap_ready``. It follows ``sched_ready`` two edges later, and writes taken meanwhile are dropped and counted by the partition (Interface, section Bandwidth map).

PON-time broadcast
------------------

``bwmap_time`` and ``bwmap_frame`` take the same three registers as a map write: the pin register at edge k, a central register at edge k+1 and a register above each partition at edge k+2. ``pon_time`` and ``pon_frame`` at every partition are thus exactly in step with ``sched_`` at that partition. A write and a strobe in the same cycle at the pins reach the partition in the same cycle, and a strobe one cycle after a write reaches it one cycle after the write.

DBRu collection
---------------

Each port has a four-entry queue above its partition. ``dbru_ready`` to the partition is a register that is high when the queue held at most two reports in the previous cycle. A report may be in flight in the cycle in which the partition sees ``dbru_ready`` high, and the two free entries cover it. An uncontended report goes through four edges.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - the report
   * - 0
     - the partition drives ``dbru_valid`` with ``dbru_ready`` high
   * - 1
     - written into a queue entry
   * - 2
     - taken by the pair merge of ports 2i and 2i+1
   * - 3
     - taken by the central merge
   * - 4
     - in the output register, ``dbru_valid`` high for one cycle
   * - 5
     - ``dbru_valid`` low unless another report follows

The pair merge has two entries, so it takes a report whenever it had space at the last edge. The central grant, which comes from the middle of the die, then only moves the pair's read side. Both merges are round robin: the pair merge alternates between its two queues when both wait, and the central merge starts its search after the pair it served last. With every port offering a report in the same cycle, the eight reports leave on eight consecutive cycles, 4 to 11 edges after they were offered. The top sends at most one report a cycle and ``dbru_valid`` has no flow control.

``dbru_port`` is built from the pair number and the side within the pair. ``dbru_index``, ``dbru_bufocc`` and ``dbru_status`` are the partition's fields unchanged.

Frame output
------------

Each port has a two-entry skid buffer above its partition, between the partition's ``frame_`` stream and the top's ``frame_`` pins. The output entry drives the pins, so every ``frame_`` output is a register. ``frame_ready`` into the partition is a register that is high while the skid entry is empty.

* While the pins take every word, each word passes through the output entry and the stream runs at one word a cycle.
* When ``frame_ready`` at the pins is low and the partition sends a word in the same cycle, the word goes into the skid entry and ``frame_ready`` to the partition falls at the next edge.
* When the pins take the held word, the skid word moves into the output entry and ``frame_ready`` to the partition rises again.

``frame_sop``, ``frame_eop`` and ``frame_error`` are reset to 0. ``frame_data`` and ``frame_alloc_id`` have no reset and are meaningful only with ``frame_valid``.

Scan
----

``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]`` connect to port n. Bits 32 (``clk``) and 33 (``pclk``) are the top's own chains. They are stitched after placement, so the RTL leaves ``scan_in[33:32]`` unread and ties ``scan_out[33:32]`` to 0. ``scan_en`` goes to every partition and to the test enable of every clock gate.

Clock-domain crossings
----------------------

Every signal that crosses between ``pclk`` and ``clk`` is listed here. The held fields may change only while their qualifying level is low, and the core takes them no earlier than the third ``clk`` edge after ``request`` rises. A bound of one ``clk`` period on every crossing path (maximum delay, data path only) therefore leaves at least one ``clk`` period of margin.

.. list-table::
   :header-rows: 1
   :widths: 28 26 22 24

   * - signal
     - from, to
     - scheme
     - bound
   * - ``request``
     - ``u_apb_regs``, ``u_apb_core_regs.u_request_sync``
     - two-flop synchronizer
     - 0.941 ns
   * - ``request_write``, ``request_address[9:0]``, ``request_wdata[15:0]``
     - ``u_apb_regs.u_request``, ``u_apb_core_regs.u_access``
     - held while ``request`` is high, captured by a clock gate enabled from the synchronized ``request``
     - 0.941 ns
   * - ``acknowledge``
     - ``u_apb_core_regs``, ``u_apb_regs.u_acknowledge_sync``
     - two-flop synchronizer
     - 0.941 ns
   * - ``response_rdata[31:0]``
     - ``u_apb_core_regs``, ``u_apb_regs.apb_prdata``
     - held while ``acknowledge`` is high, loaded at least one edge before it rises, taken when the synchronized ``acknowledge`` is seen
     - 0.941 ns
   * - ``rst_n``
     - pin, ``u_reset.u_sync``
     - reset synchronizer
     - asynchronous
   * - ``presetn``
     - pin, ``u_apb_regs.u_reset_sync``
     - reset synchronizer
     - asynchronous

``scan_en`` and ``test_mode`` are static in functional mode. Assertions in the RTL check that the held request fields and ``response_rdata`` do not change while their request or acknowledge is up.
