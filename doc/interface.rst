Interface
=========

The burst correlator has two levels. The top level ``burst_correlator`` holds the APB register file, the bandwidth-map fan-out, the PON-time broadcast, the DBRu collector, the frame output buffers and eight copies of the partition ``port_correlator`` (``u_port0`` to ``u_port7``). This page gives every port and register of both levels and the outcome of every collision between requests. Timing budgets are in the plan, section Budgets.

All times on the PHY lane, the bandwidth map and the PON-time broadcast are counts of upstream word slots (1.286 ns each) modulo 2^32. Where two such times are compared, the comparison is on their difference taken as a signed 32-bit number, so a comparison stays right across the wrap. ``a`` is after ``b`` when ``a - b`` is positive.

Bytes are numbered in order of transmission. Byte 0 of a 64-bit word is bits [63:56]. A word has two 4-byte halves: half 0 is bits [63:32] and comes first, half 1 is bits [31:0].

Top level ports
---------------

Buses of the eight ports are packed, port n in bits n*W to n*W+W-1. All signals but the APB group are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``phy_data``
     - in
     - 8x64
     - PHY lane word, FEC decoded
   * - ``phy_valid``
     - in
     - 8x1
     - word is present
   * - ``phy_start``
     - in
     - 8x1
     - first word of a burst, with ``phy_valid``
   * - ``phy_end``
     - in
     - 8x1
     - last word of a burst, with ``phy_valid``
   * - ``phy_time``
     - in
     - 8x32
     - arrival stamp of the word, PON time
   * - ``ds_in``
     - in
     - 8x144
     - downstream framer bus
   * - ``ds_out``
     - out
     - 8x144
     - ``ds_in`` one clock later, to the port's SerDes
   * - ``bwmap_valid``
     - in
     - 1
     - bandwidth-map write
   * - ``bwmap_ready``
     - out
     - 8
     - port n takes map writes
   * - ``bwmap_port``
     - in
     - 3
     - port of the write
   * - ``bwmap_index``
     - in
     - 8
     - position of the entry in its map
   * - ``bwmap_entry``
     - in
     - 64
     - map entry, below
   * - ``bwmap_last``
     - in
     - 1
     - this write closes the port's map
   * - ``bwmap_frame``
     - in
     - 1
     - frame strobe, one cycle at the start of each downstream frame
   * - ``bwmap_time``
     - in
     - 32
     - PON time, in every cycle
   * - ``dbru_valid``
     - out
     - 1
     - one DBRu report, one cycle
   * - ``dbru_port``
     - out
     - 3
     - port of the report
   * - ``dbru_index``
     - out
     - 9
     - local Alloc-ID index of the report
   * - ``dbru_bufocc``
     - out
     - 24
     - buffer occupancy
   * - ``dbru_status``
     - out
     - 4
     - report status, below
   * - ``frame_data``
     - out
     - 8x64
     - XGEM frame word
   * - ``frame_valid``
     - out
     - 8x1
     - word is present
   * - ``frame_ready``
     - in
     - 8x1
     - the switch takes the word
   * - ``frame_sop``
     - out
     - 8x2
     - a frame starts in half h (bit h)
   * - ``frame_eop``
     - out
     - 8x2
     - a frame ends in half h (bit h)
   * - ``frame_error``
     - out
     - 8x1
     - the frame that ends in this word was cut short; 0 in a word without a ``frame_eop`` bit
   * - ``frame_alloc_id``
     - out
     - 8x14
     - Alloc-ID of the frame that starts in this word
   * - ``apb_psel`` ... ``apb_pslverr``
     - 
     - 
     - APB slave on ``pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34
     - scan chains: bits 4n to 4n+3 are port n's, bit 32 the top's ``clk`` chain, bit 33 the top's ``pclk`` chain

Partition ports
---------------

``port_correlator`` has one port's ``phy_``, ``ds_in``, ``ds_out`` and ``frame_`` signals as above (``frame_sop`` and ``frame_eop`` two bits, ``frame_alloc_id`` 14 bits), and ``clk``. Its other ports:

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - function
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top, active low
   * - ``sched_valid``
     - in
     - 1
     - schedule write
   * - ``sched_index``
     - in
     - 8
     - position of the entry in its map
   * - ``sched_entry``
     - in
     - 64
     - map entry
   * - ``sched_last``
     - in
     - 1
     - this write closes the map
   * - ``sched_ready``
     - out
     - 1
     - a bank is open for writes
   * - ``pon_time``
     - in
     - 32
     - PON time
   * - ``pon_frame``
     - in
     - 1
     - frame strobe
   * - ``cfg_guard``
     - in
     - 8
     - guard tolerance in slots
   * - ``cfg_phy_latency``
     - in
     - 16
     - PHY latency in slots
   * - ``cfg_fec_ratio``
     - in
     - 8
     - FEC parity slots per data word, unsigned fraction with 8 bits after the point
   * - ``dbru_valid``, ``dbru_index``, ``dbru_bufocc``, ``dbru_status``
     - out
     - 1, 9, 24, 4
     - DBRu report, as at the top
   * - ``dbru_ready``
     - in
     - 1
     - the top takes a report in this cycle
   * - ``stat_read``
     - in
     - 1
     - read and clear one status counter
   * - ``stat_addr``
     - in
     - 4
     - counter number
   * - ``stat_data``
     - out
     - 16
     - counter value, in the second cycle after ``stat_read``
   * - ``state_req``
     - in
     - 1
     - one-cycle request to read a per-ID state word
   * - ``state_index``
     - in
     - 9
     - local index to read, with ``state_req``
   * - ``state_ack``
     - out
     - 1
     - one cycle, with ``state_data``; its delay after ``state_req`` is free
   * - ``state_data``
     - out
     - 64
     - the state word
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

The top connects ``bwmap_`` to ``sched_`` through its fan-out, ``bwmap_time`` and ``bwmap_frame`` to ``pon_time`` and ``pon_frame`` through its broadcast, and the core-side configuration registers to ``cfg_``. The write path and the PON-time path have the same number of register stages from the pins to every partition, so the order of writes and strobes at the pins is their order at each partition.

Bandwidth map
-------------

An entry describes one grant, which is one allocation in an upstream burst.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - bits
     - field
     - meaning
   * - [13:0]
     - Alloc-ID
     - carried with the allocation's frames on ``frame_alloc_id``
   * - [22:14]
     - local index
     - selects the per-ID state word, 0 to 511
   * - [39:23]
     - start offset
     - start time of the grant in line slots from the frame base
   * - [56:40]
     - grant size
     - length of the allocation in FEC-decoded 64-bit words, at least 2
   * - [57]
     - DBRu flag
     - the allocation begins with a DBRu
   * - [58]
     - continuation
     - the allocation follows the previous grant in the same burst, with no burst header between them
   * - [63:59]
     - reserved
     - ignored

The DBA engine writes the map of frame n+1 into port p while port p works on earlier frames. Port p has two schedule banks of 256 entries. A bank is open for writes when it is empty and the other bank holds no map that waits for its strobe. ``bwmap_ready[p]`` is high while port p has an open bank, and a write counts only when ``bwmap_valid`` and ``bwmap_ready[bwmap_port]`` are both high. ``bwmap_ready[p]`` falls in the cycle after the pins take a write with ``bwmap_last`` for port p, and stays low until port p opens a bank again, which is never before the next ``bwmap_frame``. It is low while the core is in reset.

Entries of one map must be written in start-time order, at ``bwmap_index`` 0, 1, 2 and so on, and no grant may start before the last grant of the map before it. The partition checks each write against the map written so far and drops a write that breaks a rule, counting it in ``map_errors``. Dropping a write does not close the map, and the following write must carry the index that the dropped one should have had.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - index differs from the number of entries in the map
     - dropped, counted
   * - start offset less than the previous entry's
     - dropped, counted
   * - grant size less than 2
     - dropped, counted
   * - write with ``bwmap_last``
     - the entry is checked as any other; whether or not it is kept, the map is closed
   * - write in the same cycle as ``bwmap_frame``
     - taken into the open map first; the strobe then acts as below
   * - ``bwmap_frame`` while a map is open and not closed
     - the map is closed as it stands and is taken by this strobe; writes that follow it find the map closed
   * - write that reaches a closed or active bank (it was taken at the pins before ``bwmap_ready`` fell, after a strobe closed the map)
     - dropped, counted
   * - write with ``bwmap_ready[bwmap_port]`` low
     - no effect
   * - ``bwmap_frame`` with no map written since the previous strobe, or with every write of the open map dropped and no ``bwmap_last``
     - a frame with no grants; counted in ``frames_without_map``
   * - ``bwmap_frame`` after a map closed by ``bwmap_last`` with every write dropped
     - a frame with no grants; not counted, because the map was closed. Its bank is held like any map's, so the port opens a bank again only once the active map's last entry has been read into the window or its read-ahead.

A closed map is taken by the next strobe, which stores ``pon_time`` of the strobe's cycle as the map's frame base. The start time of a grant is the frame base plus its start offset. The partition starts reading the new map once the last entry of the old map has been read into the grant window or its read-ahead (below), so the grants at the end of a frame are kept while their bursts are still in the PHY. The old bank then becomes empty and opens for the map after next. The strobe acts on PON time, not PHY time, so the first grants of a frame are in the window before their bursts arrive.

Grant window and bursts
-----------------------

The PHY delivers a word some fixed time after its arrival stamp. The partition's PHY time is ``pon_time - cfg_phy_latency``, and the DBA engine sets ``cfg_phy_latency`` to at least that delay. Each grant in the window has the bounds ``start - cfg_guard`` and ``start + cfg_guard``, which are computed when the grant is read from its bank, and ``cfg_guard`` must not change while traffic flows, while ``cfg_phy_latency`` and ``cfg_fec_ratio`` may. The window holds the next ``GRANT_LOOKAHEAD`` grants in start-time order (4 in this build). Behind it the partition reads up to ``GRANT_LOOKAHEAD`` further grants from its bank (the read-ahead). After a burst matches the last grant of the window, the next ``GRANT_LOOKAHEAD`` grants are in the window from the next cycle, provided that no grant that left the window earlier still waits for its state update. Grants leave for the state banks one a cycle, and the read-ahead refills one a cycle, so a burst that follows a deep match within a few slots can find its grant not yet in the window, and is then early.

Only the grants in the window are compared. A grant that a burst does not match stays in the window until it expires, so the DBA engine must not start more than ``GRANT_LOOKAHEAD - 1`` grants (3 in this build), continuations included, in the ``m + 2 * cfg_guard`` slots before the start of any grant, where m is the margin of ``cfg_phy_latency`` over the PHY's delay. Otherwise an on-time burst can find its grant behind the window, and it is early. For example, with ``cfg_guard`` at 4 and a margin of 4 slots, three grants may start in the 12 slots before a grant, and a fourth may not.

A burst is the words from ``phy_start`` to ``phy_end``, counting only words with ``phy_valid``. Its first word carries the burst header in half 0 (ONU-ID [31:22], indication [21:13], HEC [12:0]), and its first allocation starts in half 1. An allocation of grant size s takes 2s halves. Further allocations follow without a gap, each the grant that follows the previous one in the map with its continuation flag set. The half after the last allocation is the burst trailer, so a burst of allocations of sizes s1 to sk is 1 + s1 + ... + sk words long, and its trailer is half 1 of its last word.

When a burst starts with stamp T (``phy_time`` of its first word), the partition compares T with every grant in the window that is not a continuation.

* The oldest grant with ``start - cfg_guard <= T <= start + cfg_guard`` matches. Grants older than it leave the window as missing. The matched grant leaves the window and its allocation begins.
* A burst that lies inside the bounds of two grants matches the older one. The younger one stays.
* With no match, the burst is late if a grant has expired at the head of the window (below) since the last matched burst and no late burst has claimed it yet; the burst then claims it. Otherwise it is early. Only the last such grant is kept, so one late burst at most follows any number of expiries, and grants that leave as missing because a younger grant matched give no claim. An unmatched burst is not forwarded and updates no state.
* A burst whose stamp is not after the stamp of the previous burst's last word is an overlap. Its grant, if any, is marked overlapped.

When the grant at the head of the window has ``PHY time > start + cfg_guard``, it leaves the window as missing, unless it is a continuation and the burst in progress is inside an allocation of its matched grant, which can still take it. Any other head expires also while a burst is in progress, matched or not, so one ONU's long burst holds back no grant of another. Only the head expires, at most one grant a cycle. A grant that matches a burst in the same cycle in which it would expire is matched.

When an allocation has taken its 2s halves and the burst goes on, the next allocation is the grant at the head of the window if it has the continuation flag. If it does not, the rest of the burst up to its trailer is ignored. A burst that ends (``phy_end``) before its last allocation is complete is short: the allocation in progress is cut and counted in ``bursts_short``, and continuation grants that were not reached stay in the window and expire as missing. Words after the trailer and before ``phy_end`` are ignored and counted in ``words_dropped``, as are words outside any matched burst. A ``phy_start`` inside a burst ends that burst as if ``phy_end`` had come with the word before it, so the burst counts as short if its allocations were not complete, and starts a new burst.

PHY time is taken from ``pon_time`` a few cycles after it reaches the partition, so an expiry that falls within a few slots of the arrival of a burst that could match the grant may be judged either way. The DBA engine's ``cfg_phy_latency`` must leave a margin of a few slots.

When a grant is read into the window or its read-ahead, the partition also checks it against the previous grant of the same map. Unless it is a continuation, it is marked overlapped if its start is before the previous grant's end. The end is the start plus the line length, and the line length of a grant of s words is ``s + ((s * cfg_fec_ratio + 255) >> 8)`` slots, with ``cfg_fec_ratio`` as it was when the grant was written, which adds the FEC parity slots.

Headers and frames
------------------

The burst header and every XGEM header carry a 13-bit HEC: a BCH(63,12) code with generator x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 and an even parity bit. For a 64-bit XGEM header h, the codeword is h[63:1], with h[63] as the coefficient of x^62, and h[0] makes the parity of h[63:0] even. The burst header is the same code shortened to 32 bits, with h[31:1] as the codeword and h[0] as parity. A header is decoded as follows, with s the remainder of the codeword divided by the generator and p the parity of all its bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - s, p
     - result
   * - s = 0, p = 0
     - good
   * - s = 0, p = 1
     - corrected: the parity bit was wrong
   * - s != 0, p = 1, s = x^i mod g for a bit i of the codeword
     - corrected: bit i is inverted
   * - any other
     - uncorrectable

An XGEM header has PLI [63:50] (payload length in bytes), key index [49:48], XGEM port-ID [47:32], options [31:14], last fragment [13] and HEC [12:0]. Its payload takes ``(PLI + 3) / 4`` halves, rounded down, right after the header's two halves. XGEM frames begin at the first half of each allocation, or at the second half if the allocation begins with a DBRu, and follow each other without gaps. A header with PLI 0 is an idle frame and is not forwarded. A header position with only one half left in the allocation is padding.

A frame is forwarded from its header to its last payload half, with the header as corrected. Forwarding is cut-through: the first word may leave before the frame has arrived. Frames leave in the order in which they arrived, one output word for each input word that holds a forwarded half, with each half in its place. Halves that belong to no forwarded frame (burst header, DBRu, trailer, padding, idle frames, dropped frames) are not data, and a word that holds none of a forwarded frame is not sent.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - burst header HEC uncorrectable
     - the whole burst is dropped, counted in ``hec_uncorrectable``; its DBRu and state updates still happen, and its XGEM headers are neither checked nor counted
   * - XGEM header HEC uncorrectable
     - the rest of the allocation is dropped, counted in ``hec_uncorrectable``
   * - header corrected
     - counted in ``hec_corrected``, the frame goes on
   * - allocation ends, or the burst ends, inside a frame
     - the frame ends at the last half received; that half has ``frame_eop`` and the word ``frame_error``; counted in ``frames_cut``
   * - frame buffer full (``frame_ready`` low for long) while a frame arrives
     - halves that find no room are lost; the frame ends at the last half stored, with ``frame_eop`` and ``frame_error``, counted in ``frames_cut``. A frame whose header finds no room is dropped whole and counted in ``frames_dropped``

The buffer holds 128 words and up to 16 frames, so a frame whose header arrives while 16 frames wait is dropped whole even if words are free (with 20-byte frames this happens after about 40 words of stall). ``frame_valid``, ``frame_data``, ``frame_sop``, ``frame_eop``, ``frame_error`` and ``frame_alloc_id`` hold while ``frame_valid`` is high and ``frame_ready`` low. A word can end one frame in half 0 and start the next in half 1. ``frame_alloc_id`` is the Alloc-ID of the frame that starts in the word and is meaningful only with a ``frame_sop`` bit.

DBRu and per-ID state
---------------------

A DBRu is the first half of an allocation whose grant has the DBRu flag: BufOcc [31:8] and CRC [7:0]. The CRC is CRC-8 with polynomial x^8 + x^2 + x + 1 over the three BufOcc bytes, first byte first and most significant bit first, with initial value 0 and no final inversion.

Each of 512 local indexes has one 64-bit state word.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [23:0]
     - BufOcc
     - last DBRu received
   * - [35:24]
     - missing count
     - grants that left the window as missing, saturating at 4095
   * - [47:36]
     - overlap count
     - matched grants marked overlapped, saturating at 4095
   * - [48]
     - CRC error
     - the last DBRu failed its CRC
   * - [49]
     - missed
     - the last grant of this index was missing
   * - [50]
     - reported
     - a DBRu has been received since reset
   * - [55:51]
     - reserved
     - read zero
   * - [63:56]
     - spare
     - read zero

Every grant updates its state word exactly once. A matched grant with the DBRu flag does so when its DBRu arrives: BufOcc takes the received value (also when the CRC fails), CRC error takes the CRC result, missed is cleared, reported is set and the overlap count grows by one if the grant is overlapped. A matched grant without the flag does so when its allocation ends or is cut: missed is cleared and the overlap count grows as before. A grant that leaves the window as missing sets missed and adds one to the missing count.

Updates of one index take effect in the order of their grants. An update or a report that follows another update of the same index sees that update, however close together they come.

Each DBRu gives one report to the top.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bit
     - name
     - meaning
   * - [0]
     - crc_error
     - the DBRu failed its CRC
   * - [1]
     - repeated
     - the report is repeated from the state word, after a refusal
   * - [2]
     - overlap
     - the grant was marked overlapped
   * - [3]
     - missed
     - the previous grant of this index was missing (the state word's missed bit before the update)

``dbru_bufocc`` is the received BufOcc. The report leaves the partition at most 4 cycles after the word that carries the DBRu is registered at the partition's PHY pins, and leaves the top at most 8 cycles after the word enters the top's pins, when no other report contends for the top's output. Each report that leaves the top ahead of it adds at most one cycle. The bounds hold for every DBRu, also when DBRus of one state bank (the even or the odd local indexes) arrive in consecutive cycles, because a bank takes one DBRu a cycle.

The partition offers a report for one cycle. If ``dbru_ready`` is low in that cycle, the report is refused and the index is marked pending. While no new report is due and ``dbru_ready`` is high, the partition reports pending indexes again from their state words, lowest index first, with repeated set, BufOcc and crc_error from the state word, overlap 0 and missed from the state word. A report that is taken clears its pending mark. Reports of one index leave in the order of their state reads, so the last report of an index carries its newest BufOcc. A repeated report whose state read was chosen while its index was pending may still leave after a newer report of the index has been taken and has cleared the mark; it then carries the newest state word, so the rule above still holds. The order of reports of different indexes is not defined.

The top keeps a four-entry queue for each port and offers ``dbru_ready`` while it has two or more free entries. It merges the eight queues by round robin in two levels and sends one report a cycle at most. ``dbru_valid`` is a one-cycle pulse with no flow control.

ECO: failed DBRu reports
~~~~~~~~~~~~~~~~~~~~~~~~

After the RTL freeze the rule for a DBRu that fails its CRC-8 was changed, and the change is made as an ECO on the routed partition. The ECO partition stands in all eight copies at the top. Where this section and the rest of this page differ, this section holds for the ECO design.

A DBRu that passes its CRC updates its state word as before. A DBRu that fails its CRC leaves the stored report untouched and adds one to a count of failed reports in bits [63:56]. The stored report is therefore always the last one that passed. Both kinds of update change the missing and overlap counts, the missed bit and the pending marks exactly as before. The ECO adds no register, because the new write data is formed from the word that the update already reads.

The fields with a new meaning:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [23:0]
     - BufOcc
     - last DBRu that passed its CRC, 0 until one has
   * - [48]
     - CRC error
     - written only by a DBRu that passed, so it reads 0 in every word
   * - [50]
     - reported
     - a DBRu that passed its CRC has been received since reset
   * - [63:56]
     - failed count
     - DBRu that failed their CRC since reset, saturating at 255

The outcome of each update of a word:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - update
     - BufOcc [23:0], CRC error [48], reported [50]
     - failed count [63:56]
   * - DBRu passes its CRC
     - received BufOcc, 0, 1
     - kept
   * - DBRu fails, count below 255
     - kept
     - count + 1
   * - DBRu fails, count at 255
     - kept
     - stays 255
   * - grant without DBRu, or missing
     - kept
     - kept
   * - clearing sweep after ``rst_n``
     - 0, 0, 0
     - 0

A kept field takes its value from the same base as the counts: the word that the bank wrote in the cycle of the DBRu's read when that write was to the same word, else the word read. Updates of one index still take effect in the order of their grants, so close updates are counted exactly once each, also when DBRus of one index come in consecutive cycles. For example, three DBRu of one index in back-to-back grants, with BufOcc 0x000100 (passes), 0x000200 (fails) and 0x000300 (passes), leave BufOcc 0x000100 with count 1 after the second and BufOcc 0x000300 with count 1 after the third.

The clearing sweep after ``rst_n`` zeroes every word, so the count reads 0 after reset, and a reset in the middle of traffic restarts it from 0. A ``state_`` read returns the whole word with the count, which the top shows in ``STATE_HI`` [31:24].

Reports to the top keep their form. A new report of a failing DBRu carries the received BufOcc with ``crc_error`` set, and the status counter of CRC errors counts it as before. A repeated report is read from the state word, so it carries the stored BufOcc of the last DBRu that passed and ``crc_error`` from bit 48, which is 0. The repeat of a refused failing report therefore carries the BufOcc of the last passing DBRu of its index (0 if none has passed since reset) with ``crc_error`` 0.

Metal-only change: failed DBRu give no report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DBA engine acts on no report whose DBRu failed its CRC, so after the late ECO the partition stops sending them. The change is made in metal only, on the late ECO's routed partition, by connecting spare cells of the base layout. The metal-only partition stands in all eight copies at the top. Where this section and the sections above differ, this section holds for the metal-only design.

A DBRu that fails its CRC gives no report. The partition does not offer it on ``dbru_``, so it is never refused, never counted in ``dbru_refused``, and neither sets nor clears a pending mark. An index that is already pending when a failing DBRu of it arrives stays pending, and its repeat is read from the state word as before. Everything else that the late ECO specifies for a failing DBRu stands: ``dbru_crc_errors`` counts it, the state word keeps BufOcc, CRC error and reported, the failed count in [63:56] goes up and saturates at 255, and the missing and overlap counts and the missed bit change exactly as for a passing DBRu. Reports of passing DBRus and repeated reports are unchanged.

This changes the rules above in these points:

* Each DBRu that passes its CRC gives one report, with the latency bounds given above. A grant with the DBRu flag therefore gives one report or none, and the engine keeps the last BufOcc of an index when none comes.
* ``dbru_status`` [0] (``crc_error``) is 0 in every report. A new report is sent only for a passing DBRu, and a repeated report carries bit 48 of the state word, which only a passing DBRu writes.
* ``dbru_refused`` counts refused new reports of passing DBRus.
* Since a failing DBRu never marks its index pending, a pending index always has a passing report behind it, and its state word has reported [50] set. Its repeat carries the BufOcc of the last DBRu that passed.
* ``dbru_crc_errors`` counts every failing DBRu, whatever ``dbru_ready``, the pending marks and the repeats do. It is a 16-bit counter cleared by its read, while the failed count of a state word is 8 bits wide and cleared only by the sweep after ``rst_n``, so the two can differ.

The overlap and missed indications of a grant whose DBRu fails reach the top only through the state word's counts and the status counters. Its update clears the missed bit as any DBRu update does, so a later passing report of the index shows missed 0.

The ``dbru_`` data lines carry a report only in a cycle with ``dbru_valid`` high. The partition still loads its report register for a failing DBRu, so ``dbru_index``, ``dbru_bufocc`` and ``dbru_status`` may change while ``dbru_valid`` is low. A failing DBRu also takes the report slot of its cycle. A repeat whose state read returns in that cycle is not offered then, and its index is read again, as when a passing DBRu takes the slot.

For example, with index 5 pending after a refused report of BufOcc 0x000100, a failing DBRu of index 5 with ``dbru_ready`` high gives no report. The top then sees one repeat of index 5 with BufOcc 0x000100 and ``crc_error`` 0, ``dbru_refused`` stays at 1 and ``dbru_crc_errors`` reads 1.

Status counters
---------------

Each partition has sixteen 16-bit counters, which saturate at 65535. A read returns the value and clears the counter. An event in the cycle of the read counts toward the new value. Events that occur together all count.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - number
     - name
     - counts
   * - 0
     - ``bursts_matched``
     - bursts that matched a grant
   * - 1
     - ``grants_missing``
     - grants that left the window as missing
   * - 2
     - ``bursts_early``
     - unmatched bursts classed early
   * - 3
     - ``bursts_late``
     - unmatched bursts classed late
   * - 4
     - ``overlaps``
     - bursts that overlap the previous burst, and grants marked overlapped on entry
   * - 5
     - ``hec_corrected``
     - headers corrected, burst and XGEM
   * - 6
     - ``hec_uncorrectable``
     - headers that could not be corrected
   * - 7
     - ``dbru_crc_errors``
     - DBRus that failed the CRC
   * - 8
     - ``dbru_refused``
     - new reports refused by ``dbru_ready``; a repeated report that is refused stays pending and is not counted again
   * - 9
     - ``frames_forwarded``
     - frames sent whole
   * - 10
     - ``frames_cut``
     - frames sent with ``frame_error``
   * - 11
     - ``frames_dropped``
     - frames lost whole to a full buffer
   * - 12
     - ``map_errors``
     - dropped schedule writes
   * - 13
     - ``words_dropped``
     - PHY words outside matched bursts and allocations
   * - 14
     - ``frames_without_map``
     - strobes that found no map
   * - 15
     - ``bursts_short``
     - bursts that ended before their last allocation was complete

Registers
---------

The APB port is on ``pclk``. Configuration and the indirect reads live in the core domain, and every access to them crosses into it by a request and acknowledge handshake, so an access takes several ``pclk`` cycles with ``apb_pready`` low. Registers are 32 bits wide, byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 12 38

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x4243_0100
     - identifies the block; answered in the ``pclk`` domain
   * - 0x004
     - ``GUARD``
     - RW
     - 4
     - [7:0] to every ``cfg_guard``
   * - 0x008
     - ``PHY_LATENCY``
     - RW
     - 0
     - [15:0] to every ``cfg_phy_latency``
   * - 0x00C
     - ``FEC_RATIO``
     - RW
     - 0
     - [7:0] to every ``cfg_fec_ratio``
   * - 0x010
     - ``STATE_SEL``
     - RW
     - 0
     - [11:9] port, [8:0] local index; a write reads that state word into ``STATE_LO`` and ``STATE_HI``, and the write completes when the read has
   * - 0x014
     - ``STATE_LO``
     - RO
     - 0
     - state word [31:0]
   * - 0x018
     - ``STATE_HI``
     - RO
     - 0
     - state word [63:32]
   * - 0x400 + 0x40 p + 4 c
     - ``STAT``
     - RO, clear on read
     - 0
     - [15:0] counter c of port p

Unused bits read zero and ignore writes. An access to any other address, to an address that is not a multiple of 4, and a write to a read-only register, completes with ``apb_pslverr`` high and no effect. ``ID`` and these errors are answered in the ``pclk`` domain with one wait state, or 2 or 3 when they directly follow a core access, whose acknowledge must fall first. Accesses complete in order, one at a time. A configuration write has reached every partition when it completes.

A ``state_`` read and a state update that meet on one bank in one cycle are served update first, and the read returns the word with that update. A read returns the state word with every update that a grant made before the read was served.

Resets
------

Each reset clears its own domain only. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - reset
     - clears
     - meanwhile
   * - ``rst_n``
     - all ``clk`` logic: both schedule banks emptied, the window, bursts in progress, the frame buffer, the pending marks, the counters, the top's queues and buffers, and the configuration registers to their reset values. After release the per-ID state words are cleared to zero.
     - PHY words are ignored, ``bwmap_ready``, ``dbru_valid`` and ``frame_valid`` are low from the second ``clk`` edge after ``rst_n`` falls, and APB accesses to the core registers wait with ``apb_pready`` low. Writes taken in the cycle before the outputs fall are lost with the rest of the core state. ``ds_out`` carries ``ds_in`` on, since the pass-through has no reset.
   * - ``presetn``
     - the APB side of the register file and of its handshake
     - the core keeps its configuration and traffic goes on. An access cut by ``presetn`` may or may not take effect in the core.

``rst_n`` must be low for at least 4 ``clk`` cycles, which covers the reset synchronizer and the pipeline that carries the reset to the partitions. The core is out of reset, with the state words cleared, at most 270 ``clk`` cycles after ``rst_n`` rises; ``bwmap_ready`` then rises for every port. PHY words count from the fifth cycle before ``bwmap_ready`` is first high (the third before ``sched_ready`` at a partition), and earlier ones are ignored. ``presetn`` must be low for at least 2 ``pclk`` cycles. Both resets may be asserted in any cycle, also in the middle of an APB access or a burst, and a port accepts its next transfer in the first cycle after its reset ends. An APB access that waits for the core during ``rst_n`` is served once the core is out of reset. If ``rst_n`` cuts an acknowledge before the ``pclk`` side has seen it, the access is served a second time after reset; a ``STAT`` read served so returns the cleared counter.

Scan
----

``scan_en`` high shifts every chain by one bit a ``clk`` (or ``pclk``) edge; both clocks run at 10 ns in shift mode. ``test_mode`` high makes the reset synchronizers transparent so that ``rst_n`` and ``presetn`` reach the registers directly. In functional use both are 0.
