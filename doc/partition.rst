Partition control
=================

The control units of ``port_correlator`` turn the PHY lane into a stream of classified words, match each burst to its grant, keep the per-ID state and report DBRus. ``phy_input`` registers the lane at the pins and follows each matched burst through its allocations. ``grant_window`` holds the next ``GRANT_LOOKAHEAD`` grants and matches the first word of each burst against them. ``sched_store`` holds the two schedule banks and refills the window. ``alloc_state`` keeps the 512 state words in two banks of its own (one ``state_bank`` each). ``dbru_extract`` takes the DBRus out of the words and registers the reports, and ``status_counters`` counts the events. The header check and the frame stage sit behind the lane and are described with their own units.

All times are PON-time slots compared as signed 32-bit differences, as the interface specification (Interface, opening section) says. Because the burst header takes half 0 of the first word and grant sizes are whole words, every allocation starts in half 1 and ends in half 0. A word therefore holds at most one allocation boundary, and a DBRu is always in half 1.

Pipeline
--------

Edges count from the edge that registers a word at the PHY pins.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - registers loaded
     - work in the cycle before the edge
   * - 1
     - PHY pin registers (``phy_input``)
     - none: the pins feed the registers directly
   * - 2
     - window status, grant in progress, classified word, DBRu read address at the state bank
     - arrival compare and window advance, allocation tracking, CRC-8 of half 1, DBRu read issued
   * - 3
     - lane registers, DBRu report (normal case)
     - first word takes its grant's fields, DBRu state word returns, report composed and state written back, resolved read of a first word issued
   * - 4
     - DBRu report after a resolved read
     - as edge 3, one cycle later

The lane to the header check leaves at edge 3. A DBRu report leaves at edge 3 when the speculative read was right, and at edge 4 when the read was repeated for the entry that won or the speculative read gave way to a queued update of its bank, which is within the 4 cycles that the interface specification (Interface, section DBRu and per-ID state) allows.

Lane stream
-----------

Every signal of the lane is a register output of ``phy_input``. Bit h of a two-bit field refers to half h, where half 0 is ``lane_data[63:32]`` and comes first.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - width
     - meaning
   * - ``lane_valid``
     - 1
     - a word of a matched burst is presented (words of unmatched bursts, words after the trailer and words outside bursts are not)
   * - ``lane_data``
     - 64
     - the word as received
   * - ``lane_burst_first``
     - 1
     - first word of the burst, whose half 0 holds the burst header
   * - ``lane_burst_last``
     - 1
     - last presented word of the burst (the trailer word, or the word with ``phy_end``)
   * - ``lane_keep``
     - 2
     - half h lies in an allocation's XGEM area (not the burst header, a DBRu or the trailer)
   * - ``lane_alloc_first``
     - 2
     - half h is the first XGEM-area half of an allocation (half 0 of the next word when the allocation begins with a DBRu)
   * - ``lane_alloc_last``
     - 2
     - half h is the last half of an allocation as received, by its size or because ``phy_end`` cut it, and it can sit on a DBRu half that is not kept
   * - ``lane_alloc_id0``, ``lane_alloc_id1``
     - 14 each
     - Alloc-ID of the allocation that half 0 or half 1 belongs to
   * - ``lane_cut``
     - 1
     - a ``phy_start`` two cycles earlier ended the burst of the word in the header check's hold stage

Grant window
------------

Each entry holds the grant's bounds (``lower`` = start - guard, ``upper`` = start + guard, both from the prefetch), Alloc-ID, local index, size, the DBRu and continuation flags, and a status. The status is one of live, matched (its allocation is in progress), missing, ended (its allocation ended and its state update is still to go), done, or empty. Entries are kept in grant order from position 0, in 2 x ``GRANT_LOOKAHEAD`` positions (8 in this build).

Entries that have left the live set (matched, missing, ended, done) always come before the live ones, and the live entries stand together. The window is the first ``GRANT_LOOKAHEAD`` live entries: a live entry is in it unless the entry ``GRANT_LOOKAHEAD`` positions earlier is live too, one gate an entry from the status registers. The live entries behind the window are the read-ahead. When a burst matches the last entry of the window and no earlier entry still waits to retire, the window at the next edge is the read-ahead, while the entries that left retire one a cycle. An assertion in ``grant_window`` checks the order of the positions, on which the window's rule rests.

When the word at the pins starts a burst, every live entry in the window that is not a continuation is compared with its stamp T, two signed differences an entry (``T - lower`` and ``upper - T`` both not negative). The oldest hit wins. In the same cycle the winner becomes matched (done if it has a DBRu, because the DBRu path makes its update), every older live entry becomes missing, and the winner's fields are loaded into the registers of the grant in progress (``current_*``). The loop runs from the pin registers and the window registers back into the status bits and ``current_*``, and nothing wide moves in it. An assertion in ``grant_window`` checks that a matched burst takes the winner and all older live entries out of the live set at the next edge.

The wide fields move only when the head retires. The head retires when it is done, or when it is missing or ended and its bank's update queue takes its update, so updates leave the window in grant order, one a cycle. The prefetch register refills the first free position when the last position was free at the start of the cycle.

The head of the window (the first live entry, wherever it stands) expires when PHY time has passed its upper bound and no burst starts in that cycle. Only a continuation is kept back, and only while ``phy_input`` is inside an allocation (``alloc_open``), because the allocation in progress can still take it. Every other head expires also during a burst, so a long burst, one that runs past its trailer, or an unmatched one holds back no other ONU's grant. A grant that expires gives one late credit, which a matched burst clears and an unmatched burst claims (it is then late, and without the credit it is early). Grants skipped by a match give no credit, because a later burst cannot be late for a grant older than one that was just matched.

The window also keeps the stamp of the last word of the previous burst. A burst whose stamp is not after it is an overlap, and its winner is marked overlapped.

Allocation tracking
-------------------

``phy_input`` keeps a state (idle, in an allocation, after the trailer), a word count and the grant in progress. When the count reaches the grant's size in a word, half 0 ends the allocation. If the first live window entry is a continuation, ``phy_input`` takes it in the same cycle and half 1 starts its allocation. Otherwise half 1 is the trailer and the rest of the burst is dropped. A ``phy_end`` inside an allocation cuts it and counts the burst as short. A ``phy_start`` inside a burst ends the burst before it in the same way. The word before it has already left the tracker, so a one-cycle marker (``lane_cut``) follows it two stages behind and meets it in the header check's hold stage, which releases it at once and marks its last kept half as the allocation's last. The first word is classified with its grant one stage later, at the lane registers, because the grant is only known at edge 2.

Schedule banks
--------------

Each bank is in one of the following states.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - meaning
   * - empty
     - no map, open for writes when it is the write bank
   * - open
     - a map is being written
   * - closed
     - ``sched_last`` closed the map, which waits for the strobe
   * - armed
     - the strobe took the map and stored ``pon_time`` as its frame base, and it waits for the active bank to run out
   * - active
     - the prefetch reads its grants into the window

Writes are checked one stage after the input registers (index equal to the map's count, start offset not below the previous kept entry's, size at least 2) and counted in ``map_errors`` when they are dropped. The strobe is handled in the same stage, after the write of its cycle. The armed bank becomes active once the active bank's last grant has been read into the window's positions, and the old bank becomes empty. ``sched_ready`` is registered, and is high while the write bank is empty or open and the state clear has finished.

The overlap mark of a grant is computed as it is written, one stage after the checks, and stored in bit 59 of its entry, a reserved bit. The start offset is compared with the previous grant's end, the offset plus ``s + ((s * cfg_fec_ratio + 255) >> 8)``. The frame base adds to both sides, so the result is the same as a check when the grant is read into the window. The 17 x 8 product is registered before the sum.

The prefetch reads one entry at a time. The entry's offset is added to the active bank's base less and plus the guard (computed when the bank becomes active) straight from the memory's output, so a read at one edge fills the prefetch register at the next. Reads stream at one a cycle: a second register behind the prefetch register takes a grant that lands while the window is full, and a read issues whenever at most one grant will be held after the cycle's refill. The window can therefore take a new grant in every cycle, as back-to-back one-word bursts need. PHY time is the registered PON time less the registered ``cfg_phy_latency``. The three ``cfg_`` inputs are registered at the pins because they are quasi-static.

DBRu path
---------

The state read for a DBRu in the first word is taken from the oldest live non-continuation entry, which is the normal winner. Its DBRu flag and index are register outputs, so the read address does not wait for the compare.

#. Edge 1: the word is registered at the pins.
#. Edge 2: CRC-8 of half 1 is checked. The state read is issued for the oldest candidate (first word), unless its bank has a queued update, or for the continuation that the tracker takes (later words). The compare registers whether the oldest candidate won.
#. Edge 3: the state word returns. If the read was for the winner, the update is written back at this edge and the report is registered. If another entry with a DBRu won, or the winner's read was not issued, its read is issued now.
#. Edge 4: the report of a repeated read is registered.

Each state bank takes a read and a write in every cycle, and DBRu reads go first, so no resolved or continuation read waits for its bank and every report leaves within the 4 cycles, also when one-word bursts in consecutive slots bring DBRus of one bank in consecutive cycles. Only one state read is issued a cycle. A resolved read at edge 3 and a continuation read never meet, because no allocation ends in the second word of a burst. The speculative read of a first word gives way to either, and to a queued update of its bank, and is then issued as a resolved read one cycle later if its entry won. A speculative read that goes to a grant the burst skips, or to a burst that matches nothing, is wasted, and without the give-way it would take the cycle of a queued update. With it, every grant costs its bank exactly one read. For example, with a grant in every slot on one bank and a one-word burst for every other grant, each burst skips one grant, and the bank then takes two reads every two slots (the resolved read and the skipped grant's update) instead of three.

The report carries the received BufOcc and CRC result, the grant's overlap mark and the state word's missed bit before the update.

State banks
-----------

Each bank is a two-port memory of 256 words, built from two 128 x 64 register files that hold the low and the high half of every word. A row of either file holds its half of two words, the even address in columns [31:0], and the write mask picks the column. Every update reads its word at one edge and writes it back at the next: a DBRu update, or a queued update (missing, or end of a matched grant without a DBRu) from the head of the bank's four-entry queue. The read port is given out in this order each cycle, and each read's write follows in the next cycle, so two writes never meet.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - order
     - read
     - note
   * - 1
     - DBRu read
     - in any cycle, also while the bank writes back the DBRu before it
   * - 2
     - queued update read
     - not of the word that the DBRu write of the same cycle takes in
   * - 3
     - plain read
     - ``state_`` request or repeated report, only with an empty queue

The write port takes the clear in the 256 cycles after reset, then the write of each update in the cycle after its read. A read of the word that is written in the same cycle would return the old word, so the bank keeps the written word in a bypass register and the update or plain read takes it instead of the memory's data.

A DBRu update must see every update of its word from an older grant and none from a younger one. The older ones can be in three places: the write of the cycle of its read (through the bypass), the bank's queue, and window entries that are missing or ended. When its word returns, the DBRu update adds the missing and overlap increments of every queued update of the same index and of every such window entry that stands at or ahead of its own grant, takes the missed bit from the newest of them, and writes the result. Those updates are then cancelled. Queue entries are marked invalid and popped without a read, and window entries become done. A window head that is handed to the queue in that same cycle enters the queue already invalid. The window keeps the position of the grant that began an allocation for the two edges that follow, moved down as entries retire, and the update uses the position of one edge later for a read issued at edge 2 and of two edges later for a resolved read issued at edge 3. A younger grant of the same index can leave the window while a resolved read is in flight, because a burst in the next slot can skip it, and its update then follows the DBRu's. No queued update is younger than the DBRu, because such a grant reaches the queue only after the DBRu's word has returned.

For example, a grant of index 20 is skipped by a burst that matches the next grant, also of index 20, whose DBRu is in the first word. The skipped grant is still marked missing in the window when the DBRu's state word returns, so the DBRu write adds one to the missing count, clears missed, and the report's missed bit is 1. In the other order, the grant with the DBRu comes first and the grant of index 20 without one starts in the same slot. A burst matches the first after the speculative read went to an older grant, so its read is issued at edge 3, and a burst in the next slot skips the second. The DBRu write leaves that younger entry in the window, the report's missed bit is the stored one, and the younger grant's update then sets missed and adds one to the missing count.

A plain read waits for a free read port and an empty queue. If, when its word returns, an update of the same index has reached the queue or is marked in the window, the word is dropped and the read is issued again. The ``state_`` port goes first and holds one request. A new ``state_req`` replaces a waiting one.

After ``rst_n`` both banks are written with zeros for 256 cycles. Until then ``init_done`` is low, the PHY words are ignored, the schedule writes and strobes are ignored, ``sched_ready`` is low, and ``state_`` reads wait.

Pending reports
---------------

A report that is offered while ``dbru_ready`` is low sets its index in the 512-bit pending vector, and a report that is taken clears it. When the repeat logic is idle, ``dbru_ready`` is high and an index is pending, the lowest pending index is found in one cycle (groups of 16) and read through the plain read port. Its report is registered in the cycle after the word returns, unless a new report takes the report register in that cycle. The repeat is then dropped and tried again. The repeat logic waits one more cycle so that the next search sees the updated vector.

Status counters
---------------

Each counter adds the events of its cycle, all of them, and saturates at 65535. A read is registered at the pins and puts the value on ``stat_data`` at the edge after that, so the data is there in the second cycle after ``stat_read``. The clear follows one cycle later from registered address bits and loads the events of the read's cycle and of its own cycle, so an event in the read's cycle counts toward the new value. A second read of the same counter in the next cycle returns those first-cycle events. Every event input is registered in its unit, so counts land one cycle after the event.

Reset and clock gating
----------------------

The partition registers ``rst_n`` once and resets only control state, synchronously. Wide data registers (window fields, ``current_*``, prefetch, state bank bypass, DBRu report, state read data, frame base and bank bounds) have no reset and are clocked through ``clock_gate`` with their load enable. The counters use one gate each, whose enable includes reset. ``scan_out`` is tied to zero and ``scan_in`` is left open, because the chains are stitched after placement.

Choices and limits
------------------

Where the interface specification leaves the behaviour open, the units do the following:

- Only the expiry of the head gives a late credit, and only one credit is kept (the last expired grant).
- Every position has its own expiry compare, so the head expires wherever it stands, one grant a cycle, while marked entries wait for a full queue.
- Entries that wait to retire (matched, ended, missing) take positions of the read-ahead, which refills one grant a cycle. A deep match leaves the window full only if no earlier entry still waits to retire, and the read-ahead refills one grant a cycle. A burst that follows a deep match within a few slots can therefore find its grant not yet in the window.
- A continuation taken in the word with ``phy_end`` still gets its DBRu processed, because its DBRu half was received.
- Words ignored during the state clear are not counted in ``words_dropped``, and strobes in that time are not counted in ``frames_without_map``.

A state bank takes one update a cycle, every grant costs it exactly one read, and DBRu reads go first. Grants leave the window at most one a cycle, but a DBRu read comes when its grant matches, ahead of the older grants that still wait to retire, so a bank's queue can fill for a few cycles when a burst skips several grants of the bank and the bursts after it bring DBRus of the same bank in consecutive slots, or when grants with equal start offsets leave the window nearly one a cycle. Grants that leave the window then wait at its head. The data outputs ``dbru_index``, ``dbru_bufocc``, ``dbru_status``, ``stat_data`` and ``state_data`` have no reset and are unknown until their first use.
