Verification
============

The top-level testbench ``burst_correlator_tb`` drives ``burst_correlator`` through its ports only and compares every output with a reference model that was written from the interface specification (``Interface``), without reference to the RTL. It instantiates the design once as ``dut``, overrides no parameter, uses no DPI and writes no file. Two defines that only the simulator's own runs set make exceptions to this, a window depth other than the build's and a probe of the partitions' own ports (section Runs of DBRus of one state bank). Each run is chosen with ``+test=NAME`` (and ``+seed=N`` for the random runs), takes the core clock period from ``+period_ns`` and prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with a message that names the port, the cycle and both values.

The bench has three parts:

* ``model/burst_correlator_model_pkg.sv``, the reference model: one ``port_model`` for each partition and a ``correlator_model`` for the top level and its register file.
* ``tb/burst_correlator_tb_pkg.sv``, the stimulus: grants, bursts, XGEM frames with chosen header errors, and the words of each burst with their arrival stamps.
* ``tb/burst_correlator_tb.sv`` with ``tb/burst_correlator_tests.svh``, the top module: clocks and resets, the drivers, the checkers and one task for each run.

How a run works
---------------

``clk`` is generated from ``+period_ns`` and ``pclk`` at 10 ns, started 3.2 ns later so that their edges do not meet. All inputs change on the falling edge of their clock and all outputs are sampled on it, so the bench never races the design. At each rising edge of ``clk`` the model is given exactly what the design samples at that edge, including ``bwmap_ready`` as it stood before the edge.

PON time runs like a real PON clock against the core clock. ``bwmap_time`` advances by one slot for every 1.286 ns of simulated time, which is on about 73% of the cycles at 941 ps. Every run sets ``PHY_LATENCY`` to 300 slots, and the lanes deliver each word 280 slots after its stamp (``phy_time``), so a grant is still in the window when its burst arrives and expires about 20 slots after the latest burst that could match it. Bursts are delivered at the line rate, one word for each slot of their stamps, except where a run asks for one word a cycle. Frames are shorter than the 97,200 slots of a real PON frame, because the partition uses the strobe only to take the map and fix the frame base. A run that needs an exact position in the frame computes it from the frame base that the strobe took.

A run builds a plan for each port: bursts made of grants and their continuations, XGEM frames inside each allocation, and grants with no burst. The bench writes every port's map entries (waiting for ``bwmap_ready``), waits for the PON time of the frame, raises ``bwmap_frame``, and then queues the words of every burst on its lane, each word held back until PON time reaches its stamp plus the PHY delay. Map entries, stamps and the overlap checks use the same line length as the specification (``s + ((s * FEC_RATIO + 255) >> 8)`` slots for a grant of ``s`` words).

The reference model
-------------------

``port_model`` follows one partition cycle by cycle, in the order the specification gives, and keeps what each output stream must show.

* Map writes are checked against the map written so far (index, start order, minimum grant), closed by ``bwmap_last`` or by the strobe, and taken by the strobe with the frame base of its cycle. A write that meets a closed bank in the cycles after a strobe is counted in ``map_errors``.
* Taken grants form one queue in map order. The window is its first four entries (``GRANT_LOOKAHEAD`` in this build), and the next four are the read-ahead. A grant is checked for overlap with its predecessor in the same map when it enters the window or the read-ahead, and a map's bank counts as free once its last grant has entered either.
* A burst is compared with every window grant that is not a continuation. The oldest match wins, older grants leave as missing, and an unmatched burst is late when a missing grant is left to claim and early otherwise. The head grant expires on PHY time (PON time less ``PHY_LATENCY``), at most one a cycle and never in the cycle of an arrival. During a burst only a continuation at the head is held, while the burst is inside an allocation of its matched grant.
* The walk through a burst decodes the burst header, steps through each allocation half by half, takes the DBRu, parses XGEM headers (HEC decode with correction), places each forwarded half in its output word and closes frames that an allocation end or ``phy_end`` cuts short. A ``phy_start`` inside a burst ends the burst at its last word (section Bursts ended by a phy_start).
* Per-ID state words are updated once for every grant, in grant order, and every version of every word is kept with the cycle it was made in. Each DBRu gives one expected report.
* ``correlator_model`` holds the configuration registers, ``STATE_SEL`` and the state word last read, and answers every register read with its expected data and ``apb_pslverr``.

The HEC is computed bit by bit from the generator x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 and the CRC-8 from x^8 + x^2 + x + 1, as the specification defines them. The stimulus uses the same functions to build good headers and then inverts one bit (a chosen one or a random one), the parity bit or two bits, and checks that the decoder gives the class it was built for.

Checkers
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - output
     - check
   * - ``frame_``
     - Every word taken (``frame_valid`` and ``frame_ready``) must be the next expected word of its port: data of every half that belongs to a forwarded frame, both ``frame_sop`` and ``frame_eop`` bits, ``frame_error`` and, with a ``frame_sop`` bit, ``frame_alloc_id``. Halves that carry no frame are not compared. While ``frame_valid`` is high and ``frame_ready`` low, every output of the port must hold.
   * - ``dbru_``
     - A new report (``repeated`` clear) must equal an expected report of its port and index, and reports of one index must leave in order. A repeated report must carry the BufOcc, CRC error and missed bits of one version of its state word, made at or after its last report, with overlap clear, and its index must have a report that was not seen. Each such report allows one repeat. At the end every index must have shown its newest BufOcc.
   * - status counters
     - A read after traffic has settled must equal the model's count since the last such read, less what was read in between. ``dbru_refused`` must equal the number of new reports that were never seen. The ``random`` runs also read the counters while traffic flows, and there only the sum of the reads is known, because an event may fall before or after the read. A counter that misses a clear or loses an event makes the sum wrong.
   * - state words
     - A ``STATE_SEL`` read must return a version of the word that was current at some cycle between 16 cycles before the access started and the cycle it ended. At the end of ``random`` and ``depth`` each port has one even and one odd index read, chosen among the words with the most updates, a nonzero overlap count first and a nonzero missing count next.
   * - registers
     - Read data and ``apb_pslverr`` of every access, including writes to read-only registers, unused addresses and bits that read zero.
   * - ``bwmap_ready``
     - Low from the cycle after a write with ``bwmap_last`` up to the next strobe. Never high while both banks hold grants, except in the cycles just after a strobe closed an open map. High once the port has had no closed map and no grant for 64 cycles, plus two cycles for each grant of its last busy spell, because the state updates of missing grants can hold the window for up to two cycles each.
   * - reset
     - ``frame_valid``, ``dbru_valid`` and ``bwmap_ready`` low while ``rst_n`` is low (from the second falling edge after it falls), and every ``bwmap_ready`` bit high at most 270 cycles after ``rst_n`` rises. ``frame_valid`` and ``dbru_valid`` also stay low from the rise of ``rst_n`` until every ``bwmap_ready`` bit is high, because the reset emptied every buffer and no word has been driven since.
   * - ``ds_out``
     - Equal to ``ds_in`` of the cycle before, in every cycle and through every reset.

What the model leaves free
--------------------------

The model predicts the order of each stream, not the cycle of each output. It tolerates exactly the freedoms that the specification leaves:

* The cycle of every output, within the stated bounds.
* The order of reports of different indexes, and of reports of different ports at the top.
* Which new reports ``dbru_ready`` refuses, and when a refused index is reported again.
* Where a frame is cut when the buffer is full, and which frames are then dropped whole. The bench marks the halves that arrive while it holds ``frame_ready`` low long enough to fill the buffer. Only a frame with such halves may end early, with ``frame_eop`` and ``frame_error`` on a marked half, or be missing whole.
* Whether an access cut by ``presetn`` took effect, and whether an access met by ``rst_n`` was served before or after the reset. The bench reads the register back and continues from what it reads.

The pins do not fix how many cycles lie between the PHY lane and the PON time inside a partition. The model therefore refuses, as ambiguous stimulus, any burst whose outcome would change if an expiry moved by up to 8 cycles, and a run that meets one fails with ``stimulus is ambiguous``. It does the same for the few cases where the specification can be read two ways (listed below), so that no run depends on one reading.

Assertions
----------

Three assertions are in the bench. All are immediate assertions, and a failure of any makes the run end in ``BENCH FAIL``.

The first holds every uncontended DBRu report to 8 cycles. For each new report the model records the cycle in which the design sampled its word at the ``phy_`` pins. Nine cycles later the bench decides whether the report was uncontended: no other DBRu word on any lane within 8 cycles of it, no other report at ``dbru_`` in that span, and no refused report anywhere that could still be repeated. An uncontended report must then have been seen at ``dbru_`` at most 8 cycles after its word (``dbru_ latency`` in the message). The runs ``window``, ``dbru``, ``workload`` and ``random`` each check some uncontended reports. ``window`` fails if none was checked, and ``dbru`` fails unless all 32 of its isolated reports (four on each port) were checked. A report that this assertion takes as contended only because of DBRus of its own port is held to the bound of a run instead (section Runs of DBRus of one state bank).

The second shows that the arrival compare and the window advance complete in one cycle. In run ``window``, port 4 gets 24 grants of two words, two slots apart, each with a DBRu and its own index, and 24 bursts of one word each (``phy_start`` and ``phy_end`` in the same word) on 24 consecutive cycles, stamped at the grants' start times. With a guard of 4 slots every burst lies inside the bounds of the grants up to two places before and after its own. If the window has not dropped the grant matched in the cycle before, the next burst matches that grant again or a later one, so a grant is counted missing, a burst early, or a report carries the wrong index. A window that compares and advances in one cycle matches every burst to its own grant. The run asserts 24 matched bursts, no missing grant and no early burst on port 4, and the model checks each report's index and BufOcc. One-word bursts are the only way to start a burst in every cycle. Each is short, so the run also expects 24 in ``bursts_short``.

The third, also in run ``window``, holds the window to the next ``GRANT_LOOKAHEAD`` grants right after a deep match. On port 6, three grants (``LOOKAHEAD - 1``) end their bounds one slot before a burst, so they are still live when it arrives, and it matches the last window entry, entry 3. All three leave as missing in that cycle, and the next burst then needs a grant that sat behind the matched one. The next burst comes in four ways:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - first burst
     - next burst
     - its grant
   * - one word
     - in the cycle after
     - the next grant
   * - three words, one a cycle
     - in the cycle after, one a cycle
     - three grants further on, the three between leaving as missing
   * - three words at line rate
     - one slot after, at line rate
     - the next grant
   * - three words at line rate
     - at its stamp, eight slots after the first
     - three grants further on

Every grant has its own index and the matched ones a DBRu, so the model checks each report's index. The run then asserts 8 matched bursts, 18 missing grants (six times ``LOOKAHEAD - 1``) and no early burst on port 6, and reads three of the state words.

Port 7 of the same run drives grants that stand deep in the window's eight positions, where entries that left the live set wait at the front (*Partition control*, section Grant window). All three cases follow from the rules of the interface specification, section Grant window and bursts, whatever positions the grants take.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - case (offset)
     - stimulus
     - rule checked
   * - read-ahead grant (60)
     - Seven grants end their bounds one slot before a burst, so they are still live when it arrives. Only the eighth, with a DBRu, holds the stamp, and it stands in the read-ahead, position 7.
     - Only window grants are compared. The burst is early, its words are dropped, no report is given, and all eight grants later expire as missing.
   * - match behind a deep match, overlapped (200)
     - A one-word burst matches window entry 3. In the next cycle a second burst matches the third grant behind it, which has a DBRu and a continuation. The entries that left with the first burst still wait to retire, so the matched grant stands in position 6 and its continuation in position 5 when it is taken. The second skipped grant is 10 words long and overlaps the matched one.
     - The window after a deep match holds the next four grants, skipped grants leave as missing, the continuation at the head is taken, and the overlapped grant adds one to its overlap count and reports overlap 1.
   * - match behind a deep match, plain (320)
     - The same with a skipped grant of 2 words.
     - As above, with overlap 0.
   * - plain match (370)
     - One matched burst, so that no skipped grant stands behind the early burst of the next case, which the model would refuse as ambiguous.
     - 
   * - silent chain (400)
     - A grant and four continuations of 3 words (start offsets 400 to 412), none of them sent. Another ONU's grant with a DBRu starts at 416, and its burst comes on time.
     - The grant is the sixth live grant, behind the window of four, so the burst is early and gives no report (*Design review*, row W1). All six grants then expire as missing.
   * - overdue grants (470)
     - A matched grant of 120 words keeps its burst going from stamp 470 to 590. Six grants that are never sent start at 490 to 540, so they fall due during the long burst. The next grant (DBRu) starts 4 slots after the long burst's last word, and its burst comes on time. Every index is even, so all updates go through one bank's queue.
     - The six grants expire during the long burst, each once it is the head and has fallen due, so the last grant is in the window long before its burst, which matches (*Design review*, row W2). Before the mend of the expiry rule they expired one a cycle from the cycle after ``phy_end``, and the burst matched in the fifth cycle.

The first four cases break the DBA engine's rule on purpose (at most ``GRANT_LOOKAHEAD - 1`` grants in the ``m + 2 * cfg_guard`` slots before any grant, 28 slots in this bench). The specification gives the outcome for the read-ahead grant and the silent chain, an early burst, and in the two matches behind a deep match the second burst's grant is among the next four grants after a deep match that no earlier entry waits behind. The overdue grants keep the rule. The run asserts 7 matched bursts, 2 early bursts, no late burst and 30 missing grants on port 7, checks the overlap counts and the reports through the model, and reads seven state words.

The next paragraph describes the design before the mend of the expiry rule, when the overdue case left one cycle of margin. On scratch copies of the bench with a probe of port 7's window, the current RTL expired the six grants in the first four cycles after ``phy_end`` and had the last grant in the window from cycle 4. The grant window of commit ``659c219``, before every position got its expiry compare, expired them in cycles 2, 4 and 6, had the grant in the window only from cycle 7, and classed the burst late. With that grant window run ``window`` fails, in Verilator:

.. code-block:: text

   BENCH FAIL dbru_ latency: port 7 index 498 word taken at cycle 1986, no report within 8 cycles (at 1879.0 ns)
   BENCH FAIL stat port 7 bursts_matched: expected 7, read 6 (at 2918.2 ns)
   BENCH FAIL stat port 7 bursts_late: expected 0, read 1 (at 3078.2 ns)
   BENCH FAIL stat port 7 grants_missing: expected 30, read 31 (at 3158.2 ns)

The silent chain passes on both, since neither compares more than the first four live entries. Its checks were seen failing on a scratch copy whose compare takes every live entry (``no report of index 482 expected``, then 9 of 7 bursts matched and none early on port 7).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 34 30 22

   * - run
     - drives
     - checks beyond the streams and counters
     - covers
   * - ``workload``
     - All eight lanes at one word a cycle for about 1,000 cycles, with bursts of one to three allocations carrying 20-byte, 76-byte and 1,518-byte XGEM frames and DBRus, and ``frame_ready`` high.
     - Prints ``FIGURE port_gbps``, measured over the window in which every lane carried a word in every cycle. Its activity is the one for power.
     - R1 (1,518-byte frames at full rate), R3, throughput target
   * - ``window``
     - Matched, early, missing and late bursts, a burst overlapping the last one and a grant overlapping its predecessor, a burst inside the bounds of two grants, a grant that falls due during a slow burst before it (port 2, below), and a DBRu in word 0 matched by the oldest and by a later entry. Also 24 back-to-back one-word bursts, a grant at offset 0, a last burst of six allocations across the strobe, and PON time across 2^32. On port 6, four bursts that each follow a burst matched at the last window entry, so that three older grants leave as missing at once (described under Assertions). On port 7, a burst inside the bounds of a read-ahead grant only, two matches right behind a deep match (in position 6, with a continuation taken from position 5), a grant behind a silent chain of five, and overdue grants that expire during a long burst. Then the cases of run ``overdue``.
     - All three assertions. A late burst whose grant expired must be late. State words.
     - R2, R5, grant window rules, the window after a deep match
   * - ``frames``
     - Burst and XGEM headers corrected (one bit, parity bit) and uncorrectable, a DBRu CRC failure, frames cut by an allocation end and by ``phy_end``, a padding half and words after the trailer. Also two updates of one index back to back after a missing grant, allocations of a burst that end at their size in words with ``FEC_RATIO`` 32, a grant that overlaps only by its FEC parity, and ``frame_ready`` low on 20% of cycles.
     - State words. Then the cases of run ``restart``, with ``FEC_RATIO`` 32.
     - Headers and frames, DBRu rules, grant size in decoded words
   * - ``stall``
     - 1,518-byte frames at one word a cycle on all lanes. ``frame_ready`` is held low for 400 cycles from the 40th word on four lanes, and ``phy_end`` comes inside the long frame on another. Then the bank runs of ``dbru_bank``, because sign-off's bench takes twelve runs at most.
     - Halves lost to a full buffer on each stalled lane, and cut frames that end with ``frame_eop`` and ``frame_error``. The checks of ``dbru_bank``.
     - R1, buffer full, DBRu bound of a run
   * - ``long_alloc``
     - One allocation of 19,440 words at one word a cycle with frames across each 4,096-word boundary, then another burst. Meanwhile, over 17 maps, port 2 gets 4,159 grants of one index that are never sent and leave as missing, two slots apart. Port 3 gets 4,176 grants of one index two slots apart, each (but the first of its map) overlapping the one before, and each matched by a two-word burst that carries a 12-byte frame and no DBRu. The allocation is cut after the frame, so the update comes from the allocation's end.
     - That a frame crosses each boundary. Both state words when each count has just reached 4,095, and again when 64 more grants have gone past it.
     - R4, saturation of the missing count and of the overlap count of grants without a DBRu
   * - ``map``
     - A map kept open past the strobe, with a write in the strobe's cycle and writes after it. Writes out of order, with a wrong index and below the minimum grant, a bad last write, a write with ``bwmap_ready`` low and strobes with no map. Register accesses that must end in ``apb_pslverr``.
     - That the kept entries serve bursts and the dropped ones do not.
     - Map collisions, registers
   * - ``dbru``
     - Eight ports with 20 back-to-back grants of two and three words each, three times over the same indexes. Two grants in three carry a DBRu, some fail their CRC, and the grant without one shares its index with the DBRu grant before it. The first round keeps every port to even indexes, the second to odd ones, so the updates of the grants without a DBRu meet the DBRu reads and the repeated reports of their own bank. One index updated every other cycle while ``STATE_SEL`` reads it, and four isolated DBRus on each port. Then the cases of ``dbru_overlap``, and those of ``bank_reads`` and ``dbru_order`` with 16 state words read back and four ports.
     - Newest BufOcc of every index, refusals seen, first assertion on every port.
     - R7, refused then newer report, state read against updates
   * - ``reset_core``
     - ``rst_n`` for 4 cycles in mid-traffic, with a ``STATE_SEL`` access waiting through it, and a burst and a map write in the first cycle after the clear. ``frame_ready`` is low from a cycle in which port 0 has frame words on their way until well after the core is out of reset, so a word held at the reset would still be there to leave. Later ``rst_n`` and ``presetn`` together at their minimum lengths, from random traffic.
     - The access completes with a cleared word, the burst is counted and the map write serves a burst.
     - R6, core reset
   * - ``reset_apb``
     - ``GUARD`` 6 with bursts five and six slots off their grants, and ``presetn`` for 2 ``pclk`` cycles in mid-traffic with an access in the first ``pclk`` cycle after. Then ``presetn`` started in each ``pclk`` cycle of a ``STATE_SEL`` write, and ``rst_n`` started in each ``clk`` cycle of one.
     - Classification and counters unchanged by ``presetn``. ``STATE_SEL`` takes the old or the new value, with a state word to match.
     - R8, APB reset, resets across a transfer
   * - ``random +seed=1``, ``random +seed=2``
     - Four frames of random grants, continuations, missing grants, early bursts, header errors, CRC errors, short bursts, trailing words and ``frame_ready`` gaps, with ``FEC_RATIO`` 0 or 16. Each port makes its own choices, and the first burst of each port and frame takes one of five cases in turn (missing grant, burst header error, short burst, trailing words, XGEM header error), so that over the two seeds every port meets each of them. The status counters are read while the traffic flows.
     - Sums of the counter reads. Two state words a port.
     - The rules above in combination, on every port
   * - ``depth``
     - On every port, a match at each window position 0 to 3, twice: the k older grants end their bounds one slot before the burst, so they are still live when it arrives and leave as missing. Each matched grant has a DBRu, some failing their CRC, some marked overlapped, and a continuation behind it. Then 32 bursts whose headers have one bit inverted at each position 0 to 31, each with four 20-byte frames whose XGEM headers have one bit inverted, so that every position 0 to 63 is inverted once in half 0 and once in half 1 of a word. Uncorrectable burst and XGEM headers in both halves with more of the allocation after them, among them two-bit errors of the parity bit and each of bits 1 to 12, whose remainder is a single power of x, in burst headers and in XGEM headers of both halves. The second and third maps are armed while the map before has more grants left than the window holds, so each bank starts several hundred slots after its strobe. A burst of 24 DBRus on every port leaves reports refused, and 160 grants right behind it then leave as missing and keep both state banks busy while those reports are repeated. Then port 0 takes the overlap count of one even index past 4,095 with 4,335 overlapped grants, each matched by a one-word burst with a DBRu, while the other ports settle and are read. A last frame drives the deep-position cases of run ``window`` on every port, with four more matches behind a deep match whose continuations are taken from positions 4, 3, 2 and 1, and asserts 16 matched, 2 early, no late and 50 missing grants on each port.
     - Two state words a port, including the saturated count.
     - Window depth, HEC correction at every position, bank start after a strobe, saturation of the overlap count
   * - ``restart``
     - A ``phy_start`` inside a burst on every port, in eight ways (section Bursts ended by a phy_start), then one burst a port in the next map.
     - Seven counters of every port against fixed counts. State words.
     - A ``phy_start`` inside a burst
   * - ``overdue``
     - Grants that fall due during a long burst on ports 0 to 4, in five ways (section Grants due during a burst).
     - Six counters of ports 0 to 4 against fixed counts, the model's skew guard. State words.
     - Expiry during a burst
   * - ``dbru_bank``
     - Runs of one-word bursts one slot apart, each with a DBRu, whose DBRus reach one state bank in consecutive cycles, at every length up to 2 x guard + 1 (section Runs of DBRus of one state bank).
     - Latency of every report against the bound of a run. State words of the longest runs. Not in sign-off's list, where ``stall`` carries the same cases.
     - DBRu bound of a run, a DBRu read in the cycle of its bank's write-back
   * - ``bank_reads``
     - On port 5, 200 overlapped grants with a DBRu, one a slot on bank 0, and a one-word burst for every second grant, so the grant before each burst takes the speculative read and leaves as missing (section Skipped grants on one bank).
     - Class counts and overlaps against fixed counts, latency of every report at the top and at the partition, every state word of the map.
     - Bank read throughput with wasted speculative reads (*Design review*, row T2)
   * - ``dbru_order``
     - On every port, a DBRu whose read is issued at edge 3 and a younger grant of its index that leaves as missing while the read is in flight (section A younger grant of the DBRu's index).
     - The report's missed bit and the state word against fixed results, class counts, latency of every report.
     - Order of updates of one index (*Design review*, row T1)

Window after a deep match
-------------------------

Up to release 1.0, run ``window`` failed on the design at both levels, in its third assertion. The window was then 8 entries deep and retired and refilled one entry a cycle, so for a few cycles after a match at a deep entry it held entries that had already left and lacked the grants behind them. After a match at entry 7 the whole window was short, and a burst that arrived in those cycles was classed early while its grant later left as missing. On port 6 this happened to the first two of the four cases:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - case
     - bursts at cycles
     - outcome in the design up to release 1.0
   * - one-word burst, then the next grant in the cycle after
     - 1858, 1859
     - early, index 360 missing
   * - three words one a cycle, then seven grants further on
     - 1995, 1998
     - early, index 367 missing
   * - three words at line rate, then the next grant
     - 2131, 2137
     - matched
   * - three words at line rate, then seven grants further on
     - 2268, 2279
     - matched

The first failures printed then (the RTL in Verilator, and the same in the simulator):

.. code-block:: text

   BENCH FAIL stat port 6 bursts_matched: expected 8, read 6 (at 2688.2 ns)
   BENCH FAIL port 6: 6 of 8 bursts matched around deep matches (at 2688.2 ns)
   BENCH FAIL stat port 6 grants_missing: expected 42, read 44 (at 2768.2 ns)
   BENCH FAIL stat port 6 bursts_early: expected 0, read 2 (at 2838.2 ns)
   BENCH FAIL state port 6 index 360: read 0002000001000000, expected 00040000006dc37e (at 3688.2 ns)
   BENCH FAIL state port 6 index 367: read 0002000001000000, expected 0004000000e3334d (at 3898.2 ns)

The RTL change that followed has this failure as its reason. The window now keeps ``GRANT_LOOKAHEAD`` grants and a read-ahead of as many more in 2 x ``GRANT_LOOKAHEAD`` entries, and the window is the first ``GRANT_LOOKAHEAD`` live entries (*Partition control*, section Grant window). The outline was fixed for 8 entries, so the depth went from 8 to 4. The depth alone does not mend the case: before the change went in, the old RTL with the depth and the model's ``LOOKAHEAD`` set to 4 failed the run the same way in Verilator (6 of 8 bursts matched, 20 grants missing against 18, 2 early, indexes 360 and 367 wrong), in a scratch build that is not kept.

The model moved with the design in one rule. With the read-ahead, a map's last grant leaves its bank up to four grants earlier, so the model now counts a bank as free once its last grant has entered the window or the read-ahead (the interface specification, section Bandwidth map, says the same). Before that change to the model, runs ``long_alloc`` and ``depth`` failed on the new RTL with ``bwmap_ready high while both schedule banks hold grants`` at every frame of ports 0 and 2, in Verilator.

With both changes all twelve runs pass, in Verilator and in sign-off's bench check of the partition. The assertion ``slots_in_order`` in ``grant_window`` stands with the read-ahead (*Partition control*, section Grant window). It was seen failing in run ``window`` on a scratch copy of the RTL in Verilator with refills written only into the last entry, at 755 ns on port 0.

Bursts ended by a phy_start
---------------------------

Up to commit ``6faec3a`` the model refused a ``phy_start`` inside a burst as ambiguous stimulus, so no run drove one, and the design got it wrong. The interface specification, section Grant window and bursts, has no condition on the rule: the ``phy_start`` ends the burst before it as if ``phy_end`` had come with that burst's last word, and a burst counts only words with ``phy_valid``, so idle cycles between the last word and the ``phy_start`` change nothing. The model now keeps the last word of the burst in progress as its previous word. At the ``phy_start`` it ends a frame in flight in half 1 of that word with ``frame_eop`` and ``frame_error`` (Interface, section Headers and frames), counts the burst in ``bursts_short`` if an allocation is still open, and takes a lone first half of an XGEM header there as padding, neither decoded nor counted. The state update of an allocation without a DBRu comes from the cut, as for ``phy_end``.

Run ``restart`` drives one case on each port in one map. Grant A starts at offset 40 with 12 words, and its 88-byte frame (PLI 80) has its header in half 1 of the first word, so the frame is in flight when the burst is cut. Grant B starts at offset 80 with one 20-byte frame.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - port
     - stimulus
     - expected
   * - 0
     - A's burst stops after two words without ``phy_end``, and B's ``phy_start`` comes in the next cycle. Two more grants of the map follow at 140 and 200.
     - A's second word ends the frame in half 1 with ``frame_error``. ``frames_cut`` and ``bursts_short`` count one. B's frame leaves whole with its own ``frame_sop`` and ``frame_eop``, and so do the later grants.
   * - 1
     - The same, with B's first word at its stamp, about 50 idle cycles after A's last word.
     - As on port 0.
   * - 2
     - A carries a 16-byte frame and then the 88-byte one, and stops after three words, so the second header's first half is alone in half 1. B follows at once.
     - The lone half is padding: ``hec_uncorrectable`` stays 0, no frame is cut, ``bursts_short`` counts one.
   * - 3
     - The same with idle cycles, and B with a DBRu.
     - As on port 2, and B's report.
   * - 4
     - A's burst is ended by an unmatched burst of three words, and the lane then stays quiet.
     - A's last word leaves with ``frame_error``, ``bursts_early`` counts one.
   * - 5
     - A grant of 4 words whose burst is complete, with three words after its trailer and no ``phy_end``.
     - Not short, ``words_dropped`` counts three.
   * - 6
     - A grant of 6 words and a continuation with a DBRu, cut after two words inside the first allocation.
     - The continuation stays in the window and leaves as missing when B matches a younger grant.
   * - 7
     - A burst of one word, its burst header and a DBRu.
     - A's report, ``bursts_short`` counts one.

Once the lanes are done, the run reads seven counters of every port (matched, early, missing, short, cut, uncorrectable headers, dropped words) and compares each with its fixed count as well as with the model, then reads three state words and sends one burst a port in the next map. On the design of commit ``6faec3a``, in the simulator, with a scratch copy of the bench that keeps one port's case at a time (``+only_port=N``), the first lines printed were:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - port
     - first failure
   * - 0
     - ``frame_ port 0 cycle 5873``: expected data 6843b4651410ff2a (halves 11) sop 00 eop 10 error 1, seen the same data with sop 00 eop 00 error 0 alloc_id 8000, and then B's words as payload of A's frame
   * - 1
     - ``frame_ port 1 cycle 5926``: the same, then ``stat port 1 frames_cut``: expected 1, read 0
   * - 2, 3
     - ``stat port 2 hec_uncorrectable``: expected 0, read 1, and the same on port 3
   * - 4
     - ``stat port 4 frames_cut``: expected 1, read 0, then traffic did not settle in 4000 cycles, one word expected at ``frame_`` of port 4
   * - 6
     - ``frame_ port 6 cycle 5873``: expected eop 10 error 1, seen eop 00 error 0 alloc_id 8060
   * - 5, 7
     - none: these cases pass on that design

The cases of ports 5 and 7 check that the rule holds where the old design already followed it.

Grants due during a burst
-------------------------

The interface specification, section Grant window and bursts, now lets the head of the window expire while a burst is in progress. Only a continuation is held, while the burst is inside an allocation of its matched grant, since that burst can still take it. Any other head expires in every cycle without an arrival once PHY time has passed its upper bound, during a matched burst, past its trailer or during an unmatched burst. Up to commit ``6faec3a`` the design and the model held every expiry during a burst, so one ONU's long burst held back the grants of others, and an on-time burst after it found its grant behind the window.

The model's skew guard moved with the rule. An arrival right after a burst used to be exempt from the check on the head's slack, because no expiry could happen during that burst. It is now exempt only if the head was held in the cycle before, by an arrival, by a continuation that the lane took in that cycle, or as a continuation of the allocation in progress. An expiry during a burst is marked sensitive as any other when it falls within ``SKEW`` cycles of its grant falling due.

Run ``overdue`` delivers words at the line rate 290 slots after their stamps, so the margin m of ``PHY_LATENCY`` is 10 slots, and every map keeps the DBA engine's rule of at most ``LOOKAHEAD - 1`` grants in the m + 2 x ``GUARD`` slots before any grant. Grant G starts at offset 60, eight grants of silent ONUs of 2 words each start at 90, 105 and so on to 195, and grant H (3 words, DBRu) starts at 362, two slots after the last word of the long burst, and its burst comes on time.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - port
     - stimulus
     - expected
   * - 0
     - G has 20 words, and its ONU goes on for 280 words past the trailer, to the word stamped 360.
     - The silent grants expire during G's burst. H matches, with its frame and report. 2 matched, 8 missing, 280 words dropped.
   * - 1
     - G has 300 words, so the silent grants start inside it and the first is marked overlapped.
     - As on port 0, with one overlap and no dropped word.
   * - 2
     - As port 0, with four silent chains of a grant and a continuation at 90, 120, 150 and 180.
     - The continuations at the head past G's trailer expire too. 8 missing.
   * - 3
     - A matched burst at 20, then an unmatched burst of 301 words from stamp 60 in place of G.
     - The silent grants expire during the unmatched burst. 1 early, 8 missing, 301 words dropped.
   * - 4
     - G has 20 words and a continuation of 10, its burst comes three slots a word slower than the line, a silent grant starts at 100 and H at 200.
     - The continuation falls due inside G's allocation and is still taken, with its frames and report. The silent grant expires once it is the head. 2 matched, 1 missing.

The run reads six counters of ports 0 to 4 (matched, missing, late, early, dropped words, overlaps) against fixed counts and the model, and the state words of H, of the silent grants and of port 4's grants. On the design of commit ``6faec3a`` ports 0 to 3 fail in the same way, port 0 alone here:

.. code-block:: text

   BENCH FAIL dbru_ latency: port 0 index 282 word taken at cycle 4157, no report within 8 cycles (at 3924.1 ns)
   BENCH FAIL stat port 0 bursts_matched: expected 2, read 1 (at 4278.2 ns)
   BENCH FAIL stat port 0 grants_missing: expected 8, read 9 (at 4348.2 ns)
   BENCH FAIL stat port 0 bursts_late: expected 0, read 1 (at 4428.2 ns)
   BENCH FAIL stat port 0 words_dropped: expected 280, read 284 (at 4588.2 ns)
   BENCH FAIL traffic did not settle in 4000 cycles

Port 4 passes on that design, which held the continuation as the rule still asks. Before the traffic the run checks the skew guard on a private port model, which sees a grant at offset 100, an unmatched burst of one word a cycle from stamp 50, and in the cycle after it a one-word burst stamped inside the grant's bounds. The model must accept the burst when it arrives 14 slots before the grant falls due, and must refuse it four cycles after the grant expired during the unmatched burst, and four slots before the grant falls due. The model of commit ``6faec3a`` accepts all three (``expiry guard: an arrival four cycles after an expiry inside a burst was not refused``).

The rule changes the outcome of one older case. Port 2 of run ``window`` matches a grant of 20 words with a burst that comes four slots a word slower than the line, and the next grant starts at 230 and its burst follows the slow one at once. That grant now falls due during the slow burst and expires, so the next burst is late and its grant counts as missing, where it matched before. The model predicts it, and ``window`` fails on the design of ``6faec3a`` with ``dbru_ port 2 cycle 1592: no report of index 34 expected``. The rule that a grant which matches a burst in the cycle in which it would expire is matched can now be met only within the skew of an expiry, which the model refuses, so no run checks it.

Sign-off takes twelve runs at most, so ``frames`` runs the cases of ``restart`` after its own, and ``window`` those of ``overdue``. The two runs stand alone only in the simulator's checks. The runs below were made on commit ``6e83ec5``, the merge of the mended design and of the bench of runs of DBRus of one state bank, with ``THREADS=4`` or ``-j 4``, and the coverage and mutant checks on commit ``a45a4f5``, which has the same RTL and this bench without ``dbru_bank``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - command
     - result
   * - ``make check-assertions`` (the twelve runs, ``dbru_bank``, ``restart`` and ``overdue``)
     - all pass, no assertion failed
   * - ``make check-partition-probe`` (``restart``, ``overdue``, ``frames``, ``window``) and ``make check-depth8`` (``restart``, ``overdue``, ``frames``)
     - all pass
   * - ``signoff run signoff/burst_correlator.toml --only lock,design,bench``
     - PASS, 27.8 s of simulation for the twelve runs. ``frames`` takes 25,117 cycles and ``window`` 25,860.
   * - ``signoff run signoff/port_correlator.toml --only lock,design,bench``
     - PASS
   * - ``make eco-bench`` and ``make metal-bench``
     - PASS. Both bench patches apply as they stand, with offsets only.
   * - ``make check-assertions`` on ``build/eco/src`` and ``build/metal/src`` (``restart``, ``overdue``, ``frames``, ``window``)
     - all pass
   * - ``make check-assertions GRADE=1250`` (the same four) and ``signoff run signoff/port_correlator_1250.toml --only lock,design,bench``
     - all pass, PASS
   * - ``signoff run signoff/port_correlator.toml --only coverage,mutants`` (``-j 2``), on ``a45a4f5``
     - PASS. Lines 99.5% (930 of 935), branches 98.5% (327 of 332), mutants 30 of 30 and 17 of 20 in control logic.
   * - ``signoff run signoff/burst_correlator.toml --only coverage,mutants`` (``-j 2``), on ``a45a4f5``
     - PASS. Lines 99.4% (1,227 of 1,234), branches 98.7% (445 of 451), mutants 27 of 30 and 19 of 20 in control logic, the four survivors of the table under Mutant check.

With the expiry rule above, ``window`` passes again, where section Runs of DBRus of one state bank reports it failing on the bench of ``e91ca18``.

Some things stay unchecked:

* The specification gives no bound on a frame word's latency, so the bench checks that the last word of a cut burst leaves, and in order, but not how soon after the ``phy_start``. A word that waits until the next burst releases it passes, unless the lane stays quiet, as on port 4.
* The model takes the lone header half before a ``phy_start`` as padding, while it still refuses a burst that ``phy_end`` cuts in the same place (below). The two readings differ in that one case only.
* The model holds a continuation at the head through the cycle of the burst's last word, and expires it from the next. The specification does not fix that cycle, so the model refuses an arrival right after a burst that held an overdue continuation in its last cycle, and a ``phy_start`` after idle cycles in which it held one. No run reaches either.
* On the bench of ``a45a4f5``, before the bank runs joined it, the partition's draw had a third survivor in control logic beside the two of the grant window, mutant 95, the load condition of the second entry of the DBRu read queue inverted (``dbru_extract``), whose shift lines no run reached. With the bank runs (commit ``6baf9dd``, ``make function-port``) that mutant is caught, the partition's draw keeps only the two survivors of the grant window, and sign-off's coverage passes.
* The bench never changes ``FEC_RATIO`` while grants wait in a bank. The interface specification now takes the ratio of a grant's overlap check as it was when the grant was written, and the model takes it as it is when the grant is read, so a run that changed it between the two would fail on a correct design.

Runs of DBRus of one state bank
-------------------------------

A state bank takes one DBRu a cycle (Interface, section DBRu and per-ID state), so every report must meet the same bound, 4 cycles at the partition and 8 at the top, also when one-word bursts bring DBRus of one bank in consecutive cycles. The DBRus of one burst are at least two words apart, so DBRus of one bank come closer only from one-word bursts of different grants. Two runs drive them: ``dbru_bank`` with runs of grants two slots apart, and ``dbru_overlap`` with grants that overlap, in every slot the DBA rule leaves. ``bank_reads`` adds a skipped grant before every DBRu, whose missing update the same bank must take, and ``dbru_order`` checks the order of a DBRu update against a younger grant of its index.

The bank runs
~~~~~~~~~~~~~

Each run is k grants of two words with a DBRu, two slots apart, and k one-word bursts (``phy_start`` and ``phy_end`` on the same word, the burst header in half 0 and a DBRu with a good CRC in half 1). Burst j is stamped one slot after burst j - 1, and k - 1 - guard - j slots after the start of its own grant, so the first burst is late in its bounds and the last one early. Every burst matches the grant at the head of the window, and each is short. Each burst lies within the guard of its own grant, so a run is at most 2 x guard + 1 bursts long.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - parameter
     - values
   * - length k
     - every length from 2 to 2 x guard + 1
   * - indexes
     - all different and even, all one even index, or even with every third one odd, so that the other bank's DBRus come in between
   * - delivery
     - at the line rate (up to three bursts in consecutive cycles, then an idle cycle), or the first burst at its stamp and the others one a cycle
   * - guard
     - ``LOOKAHEAD - 1``, and at a window deeper than four also ``LOOKAHEAD - 3``
   * - placement
     - one run every 100 slots, the ports in turn, so that no report of one run meets a report of another port at the top

At the build's depth that is 36 runs with 162 DBRus in one frame. Afterwards the run reads the state word of every index of the longest runs and the last index of every other run. It fails as not reached unless some port showed 2 x guard + 1 DBRus of one bank each less than two cycles after the one before, and unless every report of the runs was judged for latency.

The runs keep the bench's PHY delay of 280 slots, a margin of 20 slots below ``PHY_LATENCY``. At that margin their grants are closer together than the DBA engine's rule allows (at most ``GRANT_LOOKAHEAD - 1`` grants in the m + 2 x ``cfg_guard`` slots before a grant), as in the deep-position cases of ``window``. No outcome depends on the rule here, because every burst matches the head of the window. A margin small enough to keep the rule (at most one slot at depth 4 with guard 3) would put the first burst of each run within a few slots of its grant's expiry, and the model refuses that as ambiguous stimulus.

The overlap run
~~~~~~~~~~~~~~~

``dbru_overlap`` keeps the DBA rule. Its grants have two words and a DBRu, and start in groups of ``LOOKAHEAD - 1`` consecutive slots, one group every m + 2 x guard slots, the densest that the rule allows. Every grant but the first of its group starts before the end of the one before it, so it is marked overlapped, and each has a one-word burst stamped at the start of its guard. The PHY delivers each word m slots before PHY time reaches its stamp, so words come at the line rate within a group.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 54

   * - frame
     - port
     - guard
     - m
     - grants
   * - 1
     - 0
     - 3
     - 3
     - 120, indexes 0, 2, 4 and so on, seven in nine slots at depth 8 and three in nine at depth 4
   * - 2
     - 0
     - 3
     - 3
     - 120, indexes 1, 3 and 5 in turn, so that each report must carry the newest BufOcc of its index
   * - 3
     - 1
     - 0
     - 8
     - 60, even indexes, seven in eight slots at depth 8 and three in eight at depth 4

Every DBRu has its own BufOcc. The run checks the plan against the DBA rule before it sends it, and fails unless every burst matched, every DBRu gave one report, the overlapped reports are exactly the overlapped grants, and every report was judged for latency at the top and, with the probe, at the partition. It then reads back the state word of every index used. Sign-off takes twelve runs at most, so ``dbru`` runs these cases after its own.

A guard of 0 with a margin of 3 slots at depth 4 would put each grant's expiry 3 slots after its burst, and the specification leaves such an expiry open (either judgement is allowed), so the model refuses it as ambiguous. The third frame therefore has a margin of 8 slots, the least that the model takes, and at depth 4 the densest legal pattern is three DBRus of one bank in 8 or 9 slots. A bank that took one DBRu every two cycles keeps up with that, so at depth 4 the run passes on such a design too. At depth 8 it fails there (run record ``state_banks_1``).

Skipped grants on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_reads`` gives port 5 one map of 200 grants of two words, each with a DBRu, starting one a slot from offset 60, with local indexes 0, 2, 4 and so on, so that every update goes to bank 0. Every grant but the first starts before the end of the one before it and is marked overlapped. Only grants 1, 3, 5 and so on get a burst: one word with ``phy_start`` and ``phy_end``, the burst header in half 0 and a DBRu with a good CRC in half 1, stamped at the grant's start. The guard is 0 and the margin m is ``LOOKAHEAD - 1`` slots (3 at depth 4, 7 at depth 8), so ``LOOKAHEAD - 1`` grants start in the m slots before every grant, the most that the DBA rule allows.

When a word arrives, the grant before its own is still the oldest live grant, so the speculative read goes to that grant, which then leaves as missing when the burst matches. The bursts come two slots apart (2.7 cycles at 941 ps), and each brings bank 0 one DBRu update and one missing update. Every skipped grant leaves by a match and none expires, so the model takes guard 0 with a margin of 3 here, unlike the third frame of ``dbru_overlap``.

The run fails unless port 5 counts 100 matched bursts, 100 missing grants, no early and no late burst, 199 overlaps and 100 short bursts, both in the model and in the design's counters, which are read before the frame and compared with those fixed counts after it. Every burst must give a report with overlap set, every report must be judged for latency at the top and, with the probe, at the partition, and the state word of every index of the map is read back and compared with the model's. Run ``dbru`` repeats the case after the overlap cases and reads back the 16 words of grants 40 to 55, where the fault below first shows at depth 4.

On the RTL of release 7.0 the speculative read of the skipped grant is spent, so every burst costs bank 0 three reads. The update queue fills and holds the window, and the bursts behind it are classed early and then late (*Design review*, row T2). ``make check-assertions ASSERT_RUNS=bank_reads`` and ``make check-depth8 DEPTH8_RUNS=bank_reads`` failed there, at 941 ps:

.. code-block:: text

   depth 4
   BENCH FAIL dbru_ latency in a run: port 5 index 102 word taken at cycle 2049, no report within 8 cycles, allowed up to cycle 2057 (at 1938.4 ns)
   BENCH FAIL stat port 5 bursts_matched: expected 100, read 25 (at 2248.2 ns)
   BENCH FAIL stat port 5 grants_missing: expected 100, read 175 (at 2318.2 ns)
   BENCH FAIL stat port 5 bursts_late: expected 0, read 71 (at 2478.2 ns)
   depth 8, with the probe
   BENCH FAIL partition dbru_ latency: port 5 index 154 word registered at the partition at cycle 2080, no report, allowed up to cycle 2084 (at 1966.6 ns)
   BENCH FAIL stat port 5 bursts_matched: expected 100, read 38 (at 2248.2 ns)

At 800 ps the bursts are 3.2 cycles apart, the bank keeps up with three reads a burst, and the run passes on that RTL too. The run therefore shows the fault only at the 1.0625 GHz grade's period.

A younger grant of the DBRu's index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dbru_order`` sets guard 2 and a margin of 4 slots and gives every port one map of four grants of two words. On port 0 they are:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - offset
     - index
     - DBRu
     - what happens
   * - 61
     - 200
     - yes
     - the oldest live grant when the first burst arrives, so it takes the speculative read, then leaves as missing
   * - 64
     - 20
     - yes
     - matched by a one-word burst stamped 66 with BufOcc 0x700000, whose state read is issued one cycle late
   * - 64
     - 20
     - no
     - leaves as missing when the second burst matches, while the read of the grant before it is in flight
   * - 67
     - 300
     - yes
     - matched by a one-word burst stamped 67

Updates of one index take effect in the order of their grants, so the DBRu of index 20 must report missed 0 (status 0000), and the word must end with missed set by the younger grant and one more in the missing count, 0x0006000001700000 from a cleared word. The run reads each port's word of index 20 before the frame, derives the expected report status and word from it, and checks both, besides the model's checks. It also checks the class counts (2 matched, 2 missing, none early or late, 1 overlap, 2 short) against fixed counts and the latency of every report, and reads the words of the other two indexes.

The ports differ in bank and timing. Ports 1, 3, 5 and 7 use indexes one higher (201, 21, 21, 301), on bank 1. On ports 2, 3, 6 and 7 the second burst's word follows the first in the next cycle, and on the others it comes one slot later, at the line rate. The word in the next cycle arrives with a margin of 5 slots instead of 4, and the map keeps the DBA rule at that margin as well. Each port's map starts 100 slots after the last one's, so no two ports' reports meet at the top. At the line rate the two words are one or two cycles apart, depending on where the slot falls against the clock, and only one cycle reaches the fault. The strobe is therefore placed so that port 0's frame base puts its second word in the cycle after the first, at any period. The run prints, for each port, the cycles from the DBRu word to the younger grant's missing update in the model, and fails unless each is 1 or 2 and one is 1. In run ``dbru`` the case runs on ports 0 to 3 only.

On the RTL of release 7.0 the DBRu update takes in the younger grant's missing update from the window (*Design review*, row T1). ``make check-assertions ASSERT_RUNS=dbru_order`` and ``make check-depth8 DEPTH8_RUNS=dbru_order`` failed there at 941 ps, and with the probe at 800 ps too. At depth 4 and 941 ps:

.. code-block:: text

   BENCH FAIL dbru_ port 0 cycle 7314: expected index 20 bufocc 700000 status 0000, seen index 20 bufocc 700000 status 1000 (at 6889.5 ns)
   BENCH FAIL dbru_ latency in a run: port 0 index 20 word taken at cycle 7307, no report within 8 cycles, allowed up to cycle 7315 (at 6891.4 ns)
   BENCH FAIL dbru_ port 1 cycle 7450: expected index 21 bufocc 700001 status 0000, seen index 21 bufocc 700001 status 1000 (at 7017.6 ns)

The run stops after ten failures, before its state reads. A scratch copy of the bench that stops after 1,000 failures also printed ``state port 0 index 20: read 0004000001700000, expected 0006000001700000``. In that copy the state word was wrong on exactly the ports with a distance of one cycle, at both depths: seven ports at 941 ps (distances 1 1 1 1 1 2 1 1) and six at 800 ps (1 2 1 1 2 1 1 1). At depth 8 the probe fails first, at the partition's own ``dbru_``: ``partition dbru_ port 0 cycle 7310: no new report of index 20 bufocc 700000 status 1000 expected``.

Runs on the mended state update path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two runs were made on a scratch copy of this bench with the RTL of the mended state update path (commit ``05fd412``), with ``THREADS=4``, at most two simulations at a time:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - command
     - result
   * - ``make check-assertions``, ``make check-partition-probe`` and ``make check-depth8``, the full lists
     - all pass, no assertion failed, in 1.4, 1.5 and 1.4 minutes. These lists ran while ``dbru`` still carried the full cases, and ``dbru``, ``bank_reads`` and ``dbru_order`` then passed again in all three on this bench.
   * - ``bank_reads`` and ``dbru_order`` at depth 8 without the probe, and at 800 ps at depth 4 with and without the probe and at depth 8 with it
     - all pass
   * - ``make check-assertions GRADE=1250 ASSERT_RUNS="bank_reads dbru_order dbru"`` and ``make check-depth8 GRADE=1250 DEPTH8_RUNS="bank_reads dbru_order"``, on the grade's patched sources
     - all pass
   * - ``make eco-src``, ``make metal-src`` and ``make grade-1250-src``, then ``signoff run signoff/burst_correlator.toml --only design,bench`` and ``signoff run signoff/port_correlator_metal.toml --only design,bench`` (``-j 2``)
     - all pass. Each bench patch applies with no offset and no fuzz. The twelve runs take 54 s of simulation in all at the top and 64 s on the metal-only sources, and sign-off notes both as over its 40 s. ``dbru`` takes 11.9 s and 21.0 s of that.

``bank_reads`` takes 58,577 cycles at depth 4, most of them in its 200 state reads, and ``dbru_order`` 28,546. Run ``dbru`` grew from 62,580 to 78,047 cycles. The worst report latency in both runs was 7 cycles at the top and 2 at the partition. The distances of ``dbru_order`` were 1 1 1 1 1 2 1 1 on ports 0 to 7 at 941 ps.

The lock check of sign-off was not run in that copy. In the tree, CI on ``b32b9b7`` and the own checks of ``make signoff`` (run ``release_9``) ran both runs in ``make check-assertions``, ``make check-partition-probe`` and ``make check-depth8``, at both grades, and all passed with no assertion failed. These points stay open:

* The pins show neither the bank's update queue nor which read a speculative read gave way to, so ``bank_reads`` sees the fault only through the classes, reports and state words. At 800 ps it passes on the RTL of release 7.0 as well.
* In ``dbru_order`` only port 0's timing is placed. Whether the other line-rate ports meet the fault depends on where their slots fall, which changes with the period and with the traffic before the case (port 1 had two cycles in run ``dbru``, port 5 in the run of its own). The ports whose second word follows in the next cycle meet it at every period.
* Run ``dbru`` reads back 16 of the 200 words of the bank read case and drives the order case on four ports, so sign-off's coverage and mutant checks see only those shorter forms. ``bank_reads`` and ``dbru_order`` in full are the simulator's runs.
* Sign-off's bench took 54 s for the twelve runs at the top and 64 s on the metal-only sources, over the 40 s that the command asks for, so its gate-level and mutant checks take longer. The run without the new cases was not timed in Verilator on this machine. In the simulator the cases add 15,467 cycles to ``dbru``.
* The probe's summary line prints the PHY delay of port 0, which carries no traffic in ``bank_reads``, so it reads -1 there. The delay itself is checked on port 5.

The bound of a run
~~~~~~~~~~~~~~~~~~

The first assertion skips every report with another DBRu word within 8 cycles, so it never judges a report in a run. The model judges those reports as well, 8 cycles after their word. A report in a run meets another report at the top when another port's DBRu word is taken, or another port's report or any repeat reaches ``dbru_``, from 8 cycles before its word to 8 cycles after it, or when a refused report still waits for its repeat. A report that meets none of these must reach ``dbru_`` at most 8 cycles after its word. A report whose bound comes from a report of its port that met another report and left less than one cycle before this report's bound counts as contended too. Contended reports keep the checks of value and order that they had, and the first assertion is unchanged for every report that it judges. A late or missing report prints ``dbru_ latency in a run``.

With ``BENCH_PARTITION_PROBE`` the bench also reads each partition's own ``phy_`` and ``dbru_`` ports, which only the simulator may reach inside ``dut``. A burst's first word is registered at the partition one cycle after the top takes it, and the probe measures that delay and fails if it ever changes. Each new report that a partition offers must be an expected report of its port with the same index, BufOcc and status. Every report that a check at the top judged must leave the partition at most 4 cycles after its word is registered there. ``make check-partition-probe`` runs every run of ``make check-assertions`` with the probe. This is the only check of the partition's own bound. CI and ``make signoff`` run it.

Depth 8
~~~~~~~

``BENCH_LOOKAHEAD=8`` sets ``GRANT_LOOKAHEAD`` of all eight partitions by a hierarchical defparam and the model's ``LOOKAHEAD`` with it. Verilator refuses that defparam (``Unsupported: defparam with more than one dot``), so the depth-8 runs are the simulator's only. Sign-off's bench runs the bank runs at the build's depth only, in ``stall``, and the overlap, bank read and order cases in ``dbru``. ``make check-depth8`` runs ``dbru_bank``, ``dbru_overlap``, ``bank_reads``, ``dbru_order`` and every run but ``window`` and ``depth`` at depth 8, with the probe and the RTL's assertions, in CI and in ``make signoff``. ``window`` and ``depth`` are left out because their deep-position cases count the grants of a window of four: ``window`` then finds 8 of 7 bursts matched on port 7 and ``depth`` meets ambiguous stimulus. At depth 8 ``dbru_bank`` has 84 runs with 714 DBRus at guard 7 (lengths up to 15) and 60 runs with 390 DBRus at guard 5 (lengths up to 11), and ``dbru_overlap`` 300 DBRus.

Checks seen failing
-------------------

Every checker was seen to fail on a bad input. For most of them the design under test was a stand-in built from the reference model itself, which drives the outputs the model predicts, with one fault put in at a time. The stand-in is scratch work and is not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - fault
     - run
     - first failure printed
   * - one data bit of one frame word inverted
     - ``workload``
     - ``frame_ port 3``: expected and seen data differ in one bit
   * - a frame word changed while ``frame_ready`` is low
     - ``frames``
     - ``frame_ port 0``: word changed while frame_ready was low
   * - every report held back 12 cycles
     - ``window``
     - ``dbru_ latency``: no report within 8 cycles
   * - one BufOcc bit of one report inverted
     - ``window``
     - ``dbru_ port 1``: expected and seen BufOcc differ, then newest BufOcc never reached ``dbru_``
   * - ``bwmap_ready`` left high after ``bwmap_last``
     - ``window``
     - bwmap_ready high after bwmap_last and before the next strobe
   * - one status counter read one too high
     - ``window``
     - ``stat port 0 bursts_matched``: expected 4, read 5
   * - ``STATE_SEL`` reading the neighbouring index
     - ``window``
     - ``state port 0 index 2``: read and expected words differ
   * - ``apb_pslverr`` never set
     - ``map``
     - ``apb read 01c``: pslverr expected 1, seen 0
   * - one ``ds_out`` bit inverted in one cycle
     - ``window``
     - ``ds_out``: differs from ``ds_in`` of the cycle before
   * - ``frame_valid`` high during ``rst_n``
     - ``reset_core``
     - frame_valid high while rst_n is low
   * - a frame buffer that never fills, and no refusals
     - ``stall``, ``dbru``
     - the run did not reach its case (no halves lost, no report refused)
   * - port 4's ``bwmap_ready`` falling at every port's ``bwmap_last``
     - ``window``
     - ``port 4``: bwmap_ready low though the port has had an open bank and no grant for 224 cycles
   * - a partition's ``frame_valid`` kept through ``rst_n``
     - ``reset_core``
     - frame_valid 10101101 dbru_valid 0 after rst_n rose and before the core is out of reset
   * - a read of counter 0 of port 7 that does not clear it
     - ``random +seed=2``
     - ``stat port 7 bursts_matched``: expected 7, read 11
   * - a saturated overlap count written back as 4,087 by the DBRu path
     - ``depth``
     - ``state port 0 index 402``: read 0004ffc0503c0978, expected 0004fff0503c0978
   * - a zero remainder found in the burst header whenever the remainder is x^2
     - ``depth``
     - ``stat port 1 hec_uncorrectable``: expected 40, read 39
   * - a parked state write that writes a word made from the bank's last read instead of the parked word
     - ``dbru``
     - ``dbru_ port 0``: repeated report matches no refused report and state word
   * - a missing count that the state queue's update adds to without saturating
     - ``long_alloc``
     - ``state port 2 index 200``: read 000200003f000000, expected 0002000fff000000
   * - the same for the overlap count of a grant without a DBRu
     - ``long_alloc``
     - ``state port 3 index 201``: read 000003e000000000, expected 0000fff000000000
   * - the window's mask taken out, so that every live entry is compared
     - ``window``
     - ``dbru_ port 7``: no report of index 427 expected, seen index 427; then ``port 7``: 5 of 4 bursts matched behind deep matches
   * - position 7 compared when it is not a window candidate (mutant 20)
     - ``window``
     - the same as the row before
   * - the overlap mark of a grant matched in position 6 inverted (mutant 3)
     - ``window``
     - ``dbru_ port 7``: expected index 447 with status 0100, seen status 0000
   * - a continuation that is first live in position 5 never taken (mutant 99)
     - ``window``
     - traffic did not settle in 20000 cycles, 6 words expected at ``frame_`` of port 7
   * - refills written only into the last entry
     - ``window``
     - assertion ``slots_in_order`` in ``grant_window`` failed on port 0
   * - a DBRu read queue of two entries (the RTL of ``6faec3a``)
     - ``dbru_bank``, ``stall``
     - ``dbru_ latency in a run``, ``partition dbru_ latency`` and the partition's unexpected report, at both depths (section Runs of DBRus of one state bank)
   * - the bank runs' bursts two slots apart and none one a cycle
     - ``dbru_bank``
     - the run did not reach its case: a streak of 7 DBRus of one bank at guard 3
   * - the probe's record of port 3's first words one cycle late after the fifth word
     - ``dbru_bank`` with the probe
     - ``partition probe port 3 cycle 2960``: a first word took 0 cycles to the partition, earlier ones 1
   * - the probe's summary line renamed
     - ``make check-partition-probe``
     - the target failed on a run that printed ``BENCH PASS``

The second assertion and the ``dbru_refused`` comparison were first seen failing on the RTL itself, in runs ``window`` and ``dbru``, and the third on the RTL of release 1.0 (see Window after a deep match). The six rows after the first eleven were seen on mutants of the RTL taken from sign-off's mutant check, each run alone with its number. The next two were seen on copies of the RTL with the saturation taken out of the state queue's update, in the simulator. The last five were seen on scratch copies of the RTL after the read-ahead went in, with the change made by hand, in Verilator. The row of the two-entry queue is the RTL before its mend, and the last three are scratch copies of the bench of ``e91ca18``, all in the simulator.

Mutant check
------------

Sign-off's mutant check draws 30 mutants of all modules and 20 of the control logic at each level, and a mutant counts as caught when any run fails on it. The partition is tested where it stands in the top's bench, and at the top each mutant sits in one instance of the partition or in the top's own logic. Before the read-ahead the check was run with the eleven runs and then with the twelve runs of this page (``signoff run signoff/NAME.toml --only mutants``). The last column is ``release_2``.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - level and draw
     - eleven runs
     - twelve runs
     - ``release_2``
     - needed
   * - top, all modules
     - 22 of 30
     - 27 of 30
     - 26 of 30 (27 on ``fd9850d``)
     - 26
   * - top, control logic
     - 15 of 20
     - 19 of 20
     - 19 of 20
     - 14
   * - partition, all modules
     - 24 of 30
     - 30 of 30
     - 30 of 30
     - 26
   * - partition, control logic
     - 16 of 20
     - 18 of 20
     - 18 of 20
     - 14

With the read-ahead in, the first draw of the partition left five survivors in the grant window (28 of 30 and 17 of 20). The cases on port 7 of run ``window`` (Assertions) catch three of them, a match in position 6, a continuation taken from position 5 and a compare of position 7 outside the window. Most of the mutants caught only by the twelve runs sit in a port or a window entry that the eleven runs never drove into the case: a CRC failure read for a later window entry, a continuation taken from a deep entry, HEC correction at a given bit and alignment, a saturated count, a parked state write, a state read that meets a queued update, and a bank that starts long after its strobe.

``release_2`` also left a survivor at the top in port 5, the first live entry never reported in position 3. The cases on port 7 took continuations only from position 5, and no case drove port 5 at all. Run ``depth`` now drives the deep-position cases on every port in a last frame, with four more matches behind a deep match whose continuations are taken from positions 4, 3, 2 and 1. On a scratch copy with position 3 forced off, ``depth`` fails on every port, in Verilator (``frame_ port 0 cycle 23943``: expected data of alloc_id 3556, seen that of 3572). The top's check on that bench (``signoff run signoff/burst_correlator.toml --only lock,design,bench,coverage,mutants`` at commit ``fd9850d``) then caught 27 of 30 and 19 of 20, and the partition's 30 of 30 and 18 of 20 as before. The half of that mutant that delays an expiry in position 3 by a retire or two is not seen at the ports, because the model leaves open any outcome that an expiry up to 8 cycles later would change.

The remaining survivors are below. None of them changes anything that the specification fixes at the ports, and no test at the ports can catch them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - why no test at the ports catches it
   * - top: clock gate enable of status counter 4 of port 4 stuck at 1
     - With the gate always open, the counter loads its own value whenever no event and no clear is due, so no output changes. Sign-off's proof did not finish in its time on the full design.
   * - top: first flop of the ``pclk`` reset synchronizer never reset
     - After ``presetn`` the APB side leaves reset one ``pclk`` cycle earlier. Only the number of cycles before the first access completes changes, and the specification gives no APB latency.
   * - top: ``state_ack`` of port 4 without its reset
     - The top's logic enters and leaves reset one edge before the partitions. ``state_ack`` can differ only in the first cycle of the partition's reset, when the top is already in reset and ignores it.
   * - top: port 6 takes non-first words as first words for the DBRu read
     - The speculative state read for a DBRu in a burst's first word is never issued, so the report takes the repeated read and leaves one cycle later. The isolated reports of run ``dbru`` then leave 7 cycles after their word instead of 6, within the specification's 8.
   * - partition: position 4 never taken as the oldest window candidate
     - The same as the previous row, for a burst whose oldest candidate sits in position 4. The report leaves at edge 4 instead of edge 3, within the partition's 4 and the top's 8, and the specification fixes no exact latency.
   * - partition: the first-live search ignoring positions 0 and 1 from position 3 on
     - Entries that left the live set always stand ahead of the live ones, and the live ones stand together (the assertion ``slots_in_order`` holds it in every run). If position 0 or 1 and a later position are live, position 2 is live too, so the changed term never matters. ``make prove-window`` proves it by k-induction (SBY, ``formal/window_order.sby``) on ``grant_window`` as committed, with every input free after reset and every register behind a clock gate, the entry fields among them, free in every cycle. It asserts that the occupied positions form a prefix, that the live entries stand together behind those that left, and that ``first_live`` with the mutated term equals ``first_live``. It passes, with the induction closing in one step in under 2 seconds (run ``window_proof_1``), and fails on scratch copies that break the order or the term. It runs outside CI.

Run time
--------

On release 1.0, before the read-ahead and the cases on port 7, the twelve runs (``random`` with seeds 1 and 2) took 17.1 seconds together on the RTL in sign-off's bench check of the top (``signoff run signoff/burst_correlator.toml --only lock,design,bench``), one after another, with ``window`` stopping at its tenth failure 12 us into the run. ``long_alloc`` is the longest (2.9 s, 33,429 cycles), because its saturation traffic adds the state reads and the counters of two ports to the time of the long allocation, which hides the traffic itself. Then come ``reset_apb`` (2.6 s, 42,134 cycles, most of them in the ``rst_n`` sweep, where every reset is followed by the 256-cycle clear) and ``depth`` (1.9 s, 22,824 cycles). Before these cases, the mutant check, which simulates the RTL as Yosys reads it with every mutant built in, took 32.6 seconds for the twelve runs. Reading all 128 status counters at the end of a run takes about 9,500 cycles, because every read crosses into the core domain. ``depth`` hides most of its saturation traffic behind these reads: port 0 runs its 17 frames while the other ports settle and are read. Each run has a watchdog of 250,000 core cycles, and every wait inside a run has its own limit. ``+trace`` adds a line for every map write, strobe, burst start and report, which helps to read a failing run. With the cases of the read-ahead (commit ``fd9850d``), ``window`` takes 16,911 cycles and ``depth`` 44,543, the longest run, and the twelve runs took 28.2 seconds in sign-off's bench check of the partition. The bank runs add about 19,000 cycles to ``stall`` (32,219 cycles), most of them in the 60 state reads after the frame, and the twelve runs took 32.0 seconds together in sign-off's bench check of the top on the scratch tree of section Runs of DBRus of one state bank. ``dbru_bank`` at depth 8 takes 87,081 cycles.

What is not checked
-------------------

* Scan and ``test_mode`` are held at 0. The scan shift simulation is a separate script.
* ``ds_out`` is checked for its value one cycle later. A path with no register at all would also pass.
* The cycle at which a status counter counts an event is not checked. Reads while traffic flows are checked only through their sum.
* The exact cycle of an expiry is not checked, only its outcome, for the reason given above.
* A read of a state word that meets an update on its bank is checked against every version current during the access, because the bench does not know the cycle in which the read was served.
* The buffer depth is checked only as far as some halves must be lost when ``frame_ready`` stays low for 400 cycles of arriving words.
* Run ``depth`` takes the overlap count of one index past 4,095 through the DBRu path, and run ``long_alloc`` takes a missing count and the overlap count of grants without a DBRu past it, each through the state queue. No run reaches the saturation of a status counter (65,535).
* Sign-off's bench checks the DBRu report bound only at the top, as 8 cycles for an uncontended report and as the bound of a run for a report that meets only reports of its own port. The partition's own bound is not visible at the top's pins. Only the simulator's runs with the probe check it (``make check-partition-probe``, ``make check-depth8``), which CI and ``make signoff`` run.
* ``bwmap_ready`` is required high only once a port has had no grant for the time given in the checker table. A port whose ``bwmap_ready`` rises late within that time passes.
* The lane has no flow control, so ``port_gbps`` counts the words driven in the window. It shows that the design kept up only together with the checkers, which compare every forwarded half at ``frame_`` and find no frame cut or dropped in that run.
* A map write that meets a closed bank after a strobe can happen only while ``bwmap_ready`` still shows high at the pins. Run ``map`` drives such writes, and how many of them the design takes depends on how late its ``bwmap_ready`` falls.
* Reports that meet a report of another port or a repeat, from 8 cycles before their word to 2 x ``LOOKAHEAD`` + 7 cycles after it, are checked for value and order, not for latency.
* The bound of a run takes the last new report of the port that left before the report, whichever index it had. A report that a later one overtook therefore gets its bound from the later one, which the specification's wording allows.
* The bank runs keep the bench's PHY margin of 20 slots and so break the DBA engine's rule on the grants before a grant (section Runs of DBRus of one state bank). Runs at a margin that keeps the rule are not driven, because the model refuses their first bursts as ambiguous.
* In every bank run each burst matches its own grant at the head of the window. Runs that also skip, expire or overlap grants, or carry failing DBRus, are not driven.
* After the metal-only change a failing DBRu gives no report but still takes its bank for two cycles. The bound of a run counts only reports, so a passing report of one bank right behind a failing one could be judged late by a cycle or two. No run drives such a mix.
* The depth-8 runs are the simulator's only. Of the runs of ``make check-depth8``, only the bank runs (in ``dbru_bank`` and ``stall``) fail on the RTL before the mend, and the other nine pass there. At the build's depth only the bank runs one a cycle overflow a two-entry queue, and the line-rate runs pass on that RTL.
* The bank runs and the overlap cases bring DBRu reads in the cycle of their bank's write-back, of other words and of the same word, so the bypass of the state banks is reached (section Runs of DBRus of one state bank).

The specification leaves the following open. The bench keeps clear of each case, and the model fails a run that reaches one.

* The number of cycles between the PHY lane and PON time inside a partition, which decides an expiry that falls within a few cycles of a burst.
* Whether a late burst can claim more than one missing grant since the last match, and whether grants that leave as missing at a match count for the late rule.
* Whether a burst that ends exactly where a continuation allocation would start is short.
* Whether a frame whose header is cut by ``phy_end`` after its first half is sent.
* Whether XGEM headers inside a burst with an uncorrectable burst header are checked and counted.
* Whether a strobe after a map whose writes were all dropped counts in ``frames_without_map``.
* The cycle in which a continuation at the head stops being held when its burst ends, which decides an arrival in the next cycle (section Grants due during a burst).

The bench also reads the specification in four places where it could be read another way.

* The HEC parity ``p`` covers the whole header, including its parity bit.
* A burst overlap marks only the grant the burst matched, not its continuations.
* A repeated report is offered only while ``dbru_ready`` is high, so it is never refused and ``dbru_refused`` counts new reports only.
* A repeated report whose index was pending when its state read was chosen may still leave after a new report of the same index was taken. The design does this in run ``dbru``, and the repeat then carries the newest state word. The bench accepts one such repeat for each refused report.


Memory clock gates
------------------

The testbench is unchanged by the memory clock gates and cannot see them, because a gated memory behaves exactly like one clocked in every cycle. Three assertions in the memory wrappers hold them instead, one for each gate (``gate_follows_enable``, ``write_gate_follows_enable`` and ``read_gate_follows_enable``). At every falling edge of ``clk`` each compares the gated clock with the enable sampled at the rising edge before, and an unknown value must match an unknown one. Sign-off's bench keeps the RTL's assertions, because Verilator compiles them by default, but runs in two states. Its mutant check reads the RTL through the synthesis front end, which drops them. ``make check-assertions`` runs them with four states in the simulator, in every run of the bench. None of them fired there in any run, in all eight partitions (commit ``343246c``, 22 seconds).

Sign-off's mutant check builds the RTL without its assertions (its script reads the sources with assertions ignored and removes formal cells), so a mutant that holds a gate open would survive it, since the testbench's own checks pass on it. ``make check-gates-held-open`` covers that class. It holds each of the three kinds of gate open in a scratch copy of its wrapper and runs ``workload`` in the simulator, and passes only if the testbench's own checks pass and the wrapper's assertion fires:

.. code-block:: text

   single gate held open: testbench checks pass, the assertion in sram_sp_256x64.sv fired 421967 times
   write gate held open: testbench checks pass, the assertion in sram_2p_128x64.sv fired 98573 times
   read gate held open: testbench checks pass, the assertion in sram_2p_128x64.sv fired 98573 times

A gate held closed stops its memory, which the testbench sees. Sign-off's draw on the partition with the gates (``signoff run signoff/port_correlator.toml --only coverage,mutants`` at commit ``343246c``) had one mutant on a gate, the read gate's clock stuck at 1, caught by ``workload``. It caught 30 of 30 and 18 of 20 in control logic, with the same two survivors in the grant window as release 3.0, and lines and branches stayed at 99.5% and 97.3%. No held-open mutant was in that draw. In ``release_4`` the partition's draw again caught 30 of 30 and 18 of 20, and the top's 27 of 30 and 19 of 20, the same counts and survivors as in release 3.0.

A memory clock pin that layout hangs back on the ungated tree, or a gate on another net, is not in the RTL at all. ``make check-memory-gates`` looks for it in the routed partition (*Checks*).

Bench of the ECO
----------------

The ECO on failed DBRu reports (Interface, section ECO: failed DBRu reports) has its own bench, kept as a patch of the model and the testbench (``eco/bench.patch``) that is applied together with the RTL patch to a copy of the project. It keeps the twelve runs, changes the model and adds cases to ``dbru`` and ``reset_core``.

In the patched model a DBRu that fails its CRC leaves BufOcc, the CRC error bit and the reported bit of its word as they were and adds one to the failed count in bits [63:56], which stops at 255. The missing and overlap counts, the missed bit and every report are as before. Two things change in the check of repeated reports. A word whose DBRus have all failed may be repeated, with BufOcc 0 and ``crc_error`` 0. And because a failed DBRu leaves the report fields alone, several versions of a word can match a repeat, so the version after the newest report still waiting for its repeat is tried first. Without that, a repeat could match an older version and leave the reports between it and its read looking unanswered, and the latency assertion would then take every later report as contended. The busy words that the ``random`` and ``depth`` runs read are now also chosen for a failed count.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - run
     - case
     - state word read
   * - ``dbru``
     - Every port sends 255 failed DBRus of one index in back-to-back grants. Most reports are refused and repeated from the word.
     - count 255, BufOcc 0, reported 0
   * - ``dbru``
     - Five more failures and then a good DBRu on each of those indexes.
     - count 255, the good BufOcc
   * - ``dbru``
     - Port 0 steps one index through a good, a failed and a good DBRu (BufOcc 0x000100, 0x000200, 0x000300) in three frames.
     - after each: 0x000100 with count 0, 0x000100 with count 1, 0x000300 with count 1
   * - ``dbru``
     - Port 1 sends the same three in back-to-back grants.
     - 0x000300 with count 1
   * - ``dbru``
     - Port 2 alternates DBRus and grants without one, all of one index (good, none, failed, none, failed, none, failed, good).
     - count 3, the last good BufOcc
   * - ``dbru``
     - On ports 3 to 7 a burst skips one or two older grants of its index and then brings failed DBRus of that index. On port 3 the second DBRu's read meets the write-back of the first and takes its word from the bypass. On ports 4 and 5 the update of a skipped grant is written in the cycle of the failed DBRu's read.
     - missing count and failed count together
   * - ``reset_core``
     - Three failed DBRus of port 2 index 5 in the random traffic before ``rst_n``, which comes in mid-traffic. After the reset, two more.
     - count 3 before the reset, 0 after it (the access that waited through it), 2 after the two

Every word is read whole through ``STATE_SEL``, ``STATE_LO`` and ``STATE_HI``, count included. On the single-port state banks of release 6.0, probes put into a scratch copy of the patched RTL found these cases of ``dbru`` the only ones to take a parked write of the DBRu's word into its update. No such probe was run on the two-port banks, whose bypass replaces the parked write.

On release 1.0 the patched bench passed 11 of the 12 runs on the patched RTL in sign-off's bench check of the ECO partition (``signoff run signoff/port_correlator_eco.toml --only lock,design,bench``), and ``window`` failed on port 6 as on the frozen design (Window after a deep match), since the ECO does not touch the window. ``dbru`` then took 29,512 cycles and ``reset_core`` 23,960. In ``release_2``, with the read-ahead, all twelve runs pass in both ECO configurations, and the ECO partition's checks gave 99.5% of lines, 97.4% of branches, 30 of 30 mutants and 18 of 20 in control logic, with the same two survivors as the frozen partition. All of the gain in coverage over the frozen partition is in the DBRu hold queue. The new checks were seen failing on copies of the RTL, in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - RTL
     - run
     - first failure printed
   * - the frozen RTL
     - ``dbru``
     - ``dbru_ port 4 cycle 3396``: repeated report matches no refused report and state word, seen index 173 bufocc 99f344 status 0011
   * - the frozen RTL
     - ``reset_core``
     - ``state port 2 index 5``: read 0005000000b0c7c0, expected 0300000000000000
   * - the patched RTL with a failed count that wraps past 255
     - ``dbru``
     - ``state port 0 index 480``: read 0404000000aee019, expected ff04000000aee019
   * - the patched RTL with the reported bit set by a failed DBRu
     - ``dbru``
     - ``state port 0 index 480``: read ff04000000000000, expected ff00000000000000
   * - the patched RTL with a good DBRu clearing the count
     - ``dbru``
     - ``state port 0 index 480``: read 0004000000aee019, expected ff04000000aee019

On the single-port banks one copy was not caught: the kept fields and the count taken from the word read even when the parked write held the same word. That copy was taken to be equal to the patched RTL at the ports, on reading the design, not on a proof. The faulty copies above were not run again on the two-port banks, where the late ECO takes the base from the bypass word instead.

Bench of the metal-only change
------------------------------

The metal-only change on failed DBRu reports (*Interface*, section Metal-only change: failed DBRu give no report) has a bench patch of its own, ``eco/metal/bench.patch``. It is applied after the late ECO's patches, in the same copy as the change's RTL patch (``make metal-src``). It keeps the twelve runs, which is as many as sign-off's bench check takes, changes the model and adds cases to ``dbru``.

In the patched model a DBRu that fails its CRC still counts in ``dbru_crc_errors`` and updates its state word as the late ECO's model does, but it expects no report. It adds nothing to the reports that the model waits for, so it can never be refused, counted in ``dbru_refused`` or repeated on its own account. A new report with ``crc_error`` set fails the run at once (``report of a DBRu that failed its CRC``). A refused report of a passing DBRu waits for its repeat as before, and a failed DBRu of the same index in between leaves it waiting. Its repeat may carry any version of the word from the refused report on, and at the end every index must have shown its newest BufOcc. A failed DBRu still counts as a DBRu word for the latency assertion, so a report within 8 cycles of one is taken as contended, as the bench did before.

The late ECO's case of 255 failed DBRus of one index on every port now expects no report at ``dbru_`` and ``dbru_refused`` at 0, where it expected refusals and repeats with BufOcc 0. The new cases follow it in ``dbru``, one frame each. After each frame the bench reads ``dbru_crc_errors`` and ``dbru_refused`` of every port and the state words named below, whole through ``STATE_SEL``, ``STATE_LO`` and ``STATE_HI``, count included. The counters of the last case are read by the end of the run.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - case
     - stimulus
     - expected observation
   * - alone
     - Port 0 gets one grant of index 330 whose DBRu fails, and nothing else in the frame.
     - No report at ``dbru_``. ``dbru_crc_errors`` 1 and ``dbru_refused`` 0 on port 0. The word reads 0100000000000000: count 1, BufOcc 0, reported 0.
   * - every port
     - Every port gets a passing DBRu of index 331 (BufOcc 0x0B000p on port p) and, 40 slots later, a failing one. The failing DBRus arrive in the same cycle on all eight lanes.
     - Exactly eight reports, one a port with the passing BufOcc. ``dbru_crc_errors`` 1 and ``dbru_refused`` 0 on every port. Each word keeps BufOcc 0x0B000p with reported 1 and count 1.
   * - back to back
     - Every port gets one burst of two-word grants of index 332, each with a DBRu, passing (P) or failing (F): FP, PF, FFP, PFF, FPF, PFP, FPFP and PFFP on ports 0 to 7.
     - One report for each passing DBRu, 11 in all, in order. Each word holds the BufOcc of its port's last passing DBRu and a count of its failing ones.
   * - pending index
     - Every port gets one burst: 16 passing DBRus of indexes 340 to 355, four grants without a DBRu, failing DBRus of indexes 354 and 355, then passing DBRus of indexes 360 to 367. The top cannot take eight ports' reports at this rate, so it refuses some.
     - No report for the failing DBRus. A refused report of index 354 or 355 is repeated from the word, with the passing BufOcc and ``crc_error`` 0, and ``dbru_refused`` equals the new reports never seen. On every port at least one of the two failing DBRus must have met its index pending (below). Each word has count 1.

The bench cannot see the pending marks, so it shows the last case from the order of reports. A failing DBRu met the pending mark of its index when the index had a refused report and its repeat reached ``dbru_`` only after the new report of a later DBRu of the same port. The top keeps the order of one port's reports, so that repeat was taken after the failing DBRu had been processed, and only a report of the index that is taken clears its mark. Pending indexes are repeated lowest first and only when no new report is due, which makes 354 and 355 the last to be repeated. In the run on commit ``63241bd`` this held for 12 of the 16 failing DBRus, with at least one on every port (2 1 2 1 2 1 1 2 on ports 0 to 7).

The runs on the patched sources, all on commit ``63241bd`` with ``THREADS=4`` or ``-j 4``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make metal-bench`` (lock, design and bench on ``signoff/port_correlator_metal.toml``)
     - PASS, all twelve runs. ``dbru`` takes 46,146 cycles and 4.2 s in Verilator.
   * - ``signoff run signoff/port_correlator_metal.toml --only lock,design,bench,coverage,mutants``
     - PASS in 6.8 minutes. Lines 99.5%, branches 97.4%, mutants 30 of 30 and 18 of 20 in control logic.
   * - ``signoff run signoff/burst_correlator_metal.toml --only lock,design,bench,coverage,mutants``
     - PASS in 14.3 minutes. Lines 99.4%, branches 97.8%, mutants 27 of 30 and 19 of 20 in control logic.

The partition's figures equal those of the late ECO's partition in ``release_2``, and the top's mutant counts those of the top on commit ``fd9850d``. The six survivors are those of the table under Mutant check, two in the partition and four at the top, and none of them lies in the changed logic. The partition's draw has one mutant in it, the new term of ``report_valid`` stuck at 1, so that no report is offered at all, and it is caught. The top's draw has none there. The pending marks and ``ev_refused`` were therefore tried on scratch copies of the patched RTL as well, below.

The new checks were seen failing on scratch copies of the RTL and bench, built and run in Verilator. The first copy is the late ECO's RTL without the metal-only change. On it the patched bench fails six runs (``frames``, ``dbru``, ``reset_core``, both ``random`` runs and ``depth``), each at the first failing DBRu that it meets, and ``dbru`` stops at ten failures in its earlier rounds, before the new cases. A scratch copy of the bench that starts ``dbru`` with the new cases and stops only after 200 failures shows each of them failing on that RTL. The last two copies change the patched RTL by hand.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - RTL
     - run
     - first failure printed
   * - the late ECO's RTL
     - ``dbru``
     - ``dbru_ port 3 cycle 1252``: report of a DBRu that failed its CRC, seen index 122 bufocc e725f3 status 0001
   * - the late ECO's RTL, case alone
     - ``dbru``, new cases only
     - ``dbru_ port 0 cycle 2552``: report of a DBRu that failed its CRC, seen index 330 bufocc 0a0330 status 0001, then ``dbru_``: 1 reports, expected 0
   * - the late ECO's RTL, case every port
     - ``dbru``, new cases only
     - ``dbru_ port 3 cycle 4975``: report of a DBRu that failed its CRC, seen index 331 bufocc 0c0003 status 0001, then ``dbru_``: 16 reports, expected 8
   * - the late ECO's RTL, case back to back
     - ``dbru``, new cases only
     - ``dbru_ port 2 cycle 8934``: report of a DBRu that failed its CRC, seen index 332 bufocc 0d0020 status 0001, then ``dbru_``: 24 reports, expected 11
   * - the late ECO's RTL, case pending index
     - ``dbru``, new cases only
     - ``dbru_ port 1 cycle 12967``: report of a DBRu that failed its CRC, seen index 354 bufocc a9eeb0 status 0001. Later repeats that match no refused report, ``dbru_refused`` one or two too high on every port, and six indexes whose newest BufOcc never reached ``dbru_``.
   * - the patched RTL, with a failing DBRu clearing the pending mark of its index while ``dbru_ready`` is high
     - ``dbru``
     - the run did not reach its case: a failed DBRu of a pending index on port 1, then ``port 0: index 355``: newest BufOcc f0c2a7 (crc_error 0) never reached ``dbru_``, last seen 000000, and so for five more indexes
   * - the patched RTL, with ``ev_refused`` also counting a failing DBRu while ``dbru_ready`` is low
     - ``dbru``
     - ``stat port 0 dbru_refused``: expected 6, read 8, in the rounds before the new cases, and again later in the run on ports 0 and 2

Only the pending case catches the copy that clears the mark: ``window``, ``frames``, ``reset_core``, both ``random`` runs and ``depth`` pass on it, and the other five runs were not run on it. Its six lost repeats, on ports 0, 1, 3, 4 and 7, show that the case meets a pending index with ``dbru_ready`` high, which the bench cannot see directly. On the copy that counts a failing DBRu as refused the same seven runs were run, and only ``dbru`` fails.

Some things stay unchecked. The ``dbru_`` data lines are not compared while ``dbru_valid`` is low, since the specification leaves them free there, so a fault that only changes what they show for a failing DBRu passes. The latency assertion takes a report within 8 cycles of a failing DBRu as contended, as before. A repeat that is held back because a failing DBRu took the report slot of its cycle is checked only for its value and order. Whether a failing DBRu meets a pending mark, and with which ``dbru_ready``, depends on how the top's queues fill, so the pending case fails as not reached if some port never shows it, and a change in the top's arbitration could call for a new stimulus.

Cases for the design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only change was reviewed against the interface specification (*Design review*, section Metal-only change on failed DBRu reports), and design review rows M1 to M7 each got a check in the bench. Six more cases of ``dbru`` carry them. They follow the four cases above in the same loop, one frame each, so the run stays one of the twelve and Verilator builds each wait and register access once. Every case prints ``dbru case NAME`` when it starts, and a case whose stimulus did not reach what it is for fails with ``the run did not reach its case: case NAME``. The bench also has a fourth assertion, on the report at ``dbru_``, and the model two more checks.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - row
     - case or check
     - what it checks
   * - M1
     - assertion ``crc_error set`` in the bench, and the model's ``report of a DBRu that failed its CRC``
     - No report at the top's ``dbru_``, new or repeated, has ``dbru_status`` [0] set, in any run. The bench cannot see a partition's own ``dbru_``, because sign-off's bench may not reach inside ``dut``. A partition's report that the top takes reaches ``dbru_`` unchanged, and a failing report that a partition offered and the top refused would raise ``dbru_refused`` above the new reports never seen, which every counter read compares.
   * - M2
     - ``pending index`` and ``failure on repeat``
     - ``failure on repeat`` leaves index 370 pending on six of the eight ports in the run below: its good DBRu is the last of 16 that reach the top together, and pending indexes are repeated lowest first. A failing DBRu of 370 follows on each port a set number of core cycles after the burst's first word (57 to 88, placed at the run's period; section Bench of the 1.25 GHz grade), so that over the eight ports it meets the repeat before, around and after it leaves, at either grade's period. A refused report must be repeated exactly once with the passing BufOcc, since the model allows one repeat for each refused report. A failing DBRu of the fresh index 390 between two refused reports, while ``dbru_ready`` is low, must give no report at any time. A good DBRu of 370 then comes once the top has drained, must be taken as a new report after the repeat, and must be the last report of 370 (refused P, F, taken P).
   * - M3
     - ``failure beside repeat``
     - The same stimulus with index 400, and the failing DBRu of the fresh index 421 instead of the pending one. The repeat of 400 must arrive, with the passing BufOcc, whether it leaves before or after the failing DBRu's slot.
   * - M4
     - ``missed and overlapped``
     - On every port, a grant of index 460 is never sent and leaves as missing. A burst of index 461 (8 words) then overlaps the next burst, whose grant of 460 has a failing DBRu, and a good DBRu of 460 follows. No report for the failing DBRu, the good one's report has status 0000 (missed 0), the word reads missing count 1, overlap count 1 and failed count 1, and ``grants_missing``, ``overlaps`` and ``dbru_crc_errors`` read 1 each.
   * - M5
     - ``count flood 1`` and ``count flood 2``, with the 255 failures of the late ECO's case
     - 256 failing DBRus of index 430 + p on every port in two frames. A good DBRu of the index comes first and must be refused, and still pending when a failure arrives, on at least one port, and one good DBRu of another index in every three grants keeps the top refusing and taking (each port must show both). One failure is in a burst with an uncorrectable header. ``dbru_crc_errors`` is read port by port while the failures arrive, one every third cycle on each port. The model must count 256 on every port, and on at least one port the reads during traffic must have caught part of them. The settled read at the end must bring the sum to 256, ``dbru_refused`` must count only refused good reports, and the word must read failed count 255.
   * - M6
     - ``registers``
     - One failing DBRu of port 2, index 5. No report at ``dbru_``, ``STAT`` counter 7 of port 2 reads 1 and counter 8 reads 0, both compared with the fixed values as well as the model, and after ``STATE_SEL`` = 0x405 the word has ``STATE_HI`` [31:24] = 1 and ``STATE_LO`` [23:0] = 0.
   * - M7
     - the model's ``report carries a failed DBRu's index and BufOcc``, and the report count after the cases
     - No report at ``dbru_`` carries the index and BufOcc of a failing DBRu, unless a passing DBRu of the index had the same BufOcc. After the last case, the reports seen at ``dbru_`` in the whole run must equal the new reports of passing DBRus taken plus the repeats taken, as the model matched them.

The bench cannot see when a partition writes the update of a failing DBRu, so the sweep of ``failure on repeat`` shows the repeat only at the top's pins. The run prints how many cycles after the failing DBRu's word the repeat of its index reached ``dbru_``, port by port, with a dash where the first report was taken and nothing was pending. At 941 ps, with the placement in core cycles (commit ``5fc4b20``):

.. code-block:: text

   dbru case failure on repeat
   step 4, repeat of index 370 after the failed DBRu, ports 0 to 7: 8 12 4 13 - -9 -15 -
   dbru case failure beside repeat
   step 5, repeat of index 400 after the failed DBRu, ports 0 to 7: 9 13 4 14 - -9 -14 -

On ports 1 and 3 the repeat left after the failing DBRu's slot, so the failing DBRu met the mark. On ports 5 and 6 it left before the failing DBRu reached the pins. On ports 0 and 2 it reached ``dbru_`` 8 or 9 and 4 cycles after the word, on or within the 8 cycles that a report of that word could take, so the repeat was offered around the failing DBRu's own slot. Whether it fell in exactly the cycle of the failing write cannot be told at the pins. The case fails as not reached unless both sides occur. The first placement, in PON slots, gave 17 15 7 5 - -9 -13 - at 941 ps and missed the case at 800 ps (section Bench of the 1.25 GHz grade); the runs in the next table used it.

Runs of the extended bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs on the patched sources, all on commit ``f1a338e`` with ``THREADS=4`` or ``-j 4``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make metal-bench`` (lock, design and bench on ``signoff/port_correlator_metal.toml``)
     - PASS, all twelve runs. ``dbru`` takes 74,267 cycles and 5.4 s in Verilator, and the twelve runs 26.1 s together.
   * - ``signoff run signoff/port_correlator_metal.toml --only lock,design,bench,coverage,mutants``
     - PASS in 5.1 minutes. Lines 99.5% (930 of 935), branches 97.4% (336 of 345), mutants 30 of 30 and 18 of 20 in control logic.
   * - ``signoff run signoff/burst_correlator_metal.toml --only lock,design,bench,coverage,mutants``
     - PASS in 13.1 minutes. Lines 99.4% (1,227 of 1,234), branches 97.8% (454 of 464), mutants 27 of 30 and 19 of 20 in control logic.

The new cases were seen failing on a scratch copy of the late ECO's RTL without the metal-only change, built in Verilator with this bench. The bench was changed in the copy only, so that ``dbru`` could start at a chosen case (``+first_step=N``) and stop after 400 failures instead of 10. Each case was run from its own start, and ``count flood 1`` runs on into ``count flood 2``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - failures printed on the late ECO's RTL
   * - ``failure on repeat``
     - ``dbru_ port 7 cycle 2594``: crc_error set, index 390 bufocc 7d9907 status 0001, and the model's report of a DBRu that failed its CRC for the same report. Then repeats that match no refused report and state word, the first of index 370 on port 0, and ``dbru_refused`` one or two too high on every port.
   * - ``failure beside repeat``
     - ``dbru_ port 7 cycle 2594``: crc_error set, index 420 bufocc a55117 status 0001. Then repeats of index 420 with BufOcc 000000 that match no refused report, and ``dbru_refused`` too high on every port.
   * - ``missed and overlapped``
     - ``dbru_ port 3 cycle 4099``: crc_error set, index 460 bufocc c5899b status 1101, and the same on the seven other ports. The late ECO reports the failing DBRu with missed and overlap set, which is what the metal-only change gives up.
   * - ``registers``
     - ``dbru_ port 2 cycle 3868``: crc_error set, index 5 bufocc 050505 status 0001, then ``dbru_``: 1 reports, expected 0, after a failed DBRu alone on port 2. ``STAT`` counters 7 and 8 and the state word read as expected, because the late ECO counts and stores a failing DBRu in the same way.
   * - ``count flood 1``
     - ``dbru_ port 6 cycle 4318``: crc_error set, index 436 bufocc f0bcca status 0001. The run stopped at 400 failures, all of them reports of failing DBRus, before ``count flood 2``.

The coverage and the mutant counts equal those of the run on ``63241bd``, with the same six survivors. The new cases reach no line or branch that the earlier cases missed. The lines left are the second entry of the DBRu hold queue, as before.

The assertion and the model's check on new reports fire first at every failing report, so the checks of row M7 were seen failing on a second scratch copy of the bench with those two taken out and no limit on failures. On the same RTL, run ``dbru`` from ``failure on repeat`` to the end gave 607 failures, among them:

.. code-block:: text

   BENCH FAIL dbru_ port 7 cycle 2594: report carries a failed DBRu's index and BufOcc, seen index 390 bufocc 7d9907 status 0001 (at 2443.3 ns)
   BENCH FAIL stat port 2 dbru_refused: expected 9, read 10 (at 5128.2 ns)
   BENCH FAIL dbru_: 1387 reports, 804 of them new reports and repeats expected (at 27188.2 ns)

The first kind of line comes 550 times, once for each report of a failing DBRu. ``count flood 1`` and ``count flood 2`` reached their cases on that RTL, and their counter sums and failed counts were right, because the late ECO counts a failing DBRu as the metal-only change does. They fail only through the reports and ``dbru_refused``.

Some parts of the rows are met only in part:

* M1 at the partition. The bench sees only the top's pins, so a partition's ``dbru_`` is checked through the top's report and ``dbru_refused``, not by an assertion on the partition's own port.
* M2, the repeat offered in exactly the cycle in which the failing DBRu's update is written. The sweep puts repeats before, around and after that cycle, but the pins do not show which cycle each one took. The bench also infers ``dbru_ready`` low for the failing DBRu of index 390 from the refusals of the good reports on both sides of it.
* M3. The repeat is checked for its arrival and contents, not for its cycle against a run without the failing DBRu. The specification allows the delay.
* M5, a counter read in the cycle of a failing DBRu. The bench does not know in which core cycle a read crossing from ``pclk`` samples the counter. With a failing DBRu every third cycle on every port, each read during traffic samples within one cycle of one, and only the sum of the reads is checked.

Bench of the 1.25 GHz grade
---------------------------

The faster grade runs the locked testbench and model with both changes' bench patches, the late ECO's and the metal-only change's, on the sources that ``make grade-1250-src GRADE=1250`` patches, and every run takes ``+period_ns=0.800``. The bench's clock follows that argument, and its stimulus keeps its own units: grant starts, guards and stamps are PON slots of 1.286 ns, so a faster clock spends more cycles on each slot. The twelve runs are the other grade's. ``workload`` gives 80.00 Gb/s a port, the goal of the grade.

All twelve runs pass at 800 ps. The ``dbru`` run's cases 'failure on repeat' and 'failure beside repeat' put a failed DBRu on each port against the repeat of a refused report, so that the repeat meets it before, while and after it leaves. The bench counts, for each port, the cycles from the failed DBRu's word to the repeat at ``dbru_``, and each case asks for some ports within the 8-cycle DBRu bound and some beyond it. The first burst of each case runs at full rate, and the repeat follows it by a count of core cycles. The metal-only change's bench patch first placed the failed DBRu in PON slots after the first burst's grants (2 + 4p slots on port p), so the distance in cycles fell as the clock got faster, and at 800 ps every port stayed within the bound: the case was not reached, though every comparison with the model passed. The patch now places it in core cycles at the run's own period: its grant starts on the first slot at or after ``FAILED_AFTER[p]`` cycles from the first burst's first word (57, 57, 62, 57, 70, 76, 82 and 88 on ports 0 to 7), and never on or before that burst's last word. Nothing else in the patch changed.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - period
     - old placement, steps 4 / 5
     - new placement, steps 4 / 5
     - verdict, old / new
   * - 941 ps
     - 17 15 7 5 - -9 -13 - / the same
     - 8 12 4 13 - -9 -15 - / 9 13 4 14 - -9 -14 -
     - pass / pass
   * - 900 ps
     - 15 13 4 3 - -12 -16 - / the same
     - 9 13 4 14 - -9 -14 - / the same
     - pass / pass
   * - 850 ps
     - 12 10 1 -1 - -16 -21 - / 12 10 1 -1 - -16 -22 -
     - 9 13 4 14 - -9 -14 - / the same
     - pass / pass
   * - 800 ps
     - 8 6 -3 -6 - -22 -27 - / 8 6 -4 -6 - -22 -27 -
     - 8 12 5 13 - -9 -14 - / 8 12 4 13 - -9 -15 -
     - case not reached (both) / pass

Each row gives ports 0 to 7 (``-``: the port's report of the pending index was not refused first, so it has no repeat to meet). The new placement's rows are runs of ``make check-assertions GRADE=1250 ASSERT_RUNS=dbru`` with the period named, on the grade's patched sources at commit ``5fc4b20``; each passed, reaching all ten cases, with no assertion failed. The old placement's rows are the same run on a copy of those sources with the old patch's testbench, which is the miss seen at 800 ps. A sweep at every 10 ps from 800 to 940 ps passed as well, with ports 1 and 3 beyond the bound (11 to 14 cycles) and ports 2, 5 and 6 within it at every period, and port 0 on it (7 to 9 cycles) (run ``dbru_place_1``). The overlap and missing-grant counts after both cases are the old placement's.

Sign-off's coverage, gate-level and mutant checks of the grade now run in full. Before the change, a copy of ``port_correlator_1250``'s configuration without the ``dbru`` run gave 99.5% of lines, 95.4% of branches and 29 of 30 and 18 of 20 mutants; its extra survivor, ``parked_write`` stuck at 0 in ``state_bank``, is caught at 800 ps by the ``dbru`` run now. In run ``release_5b`` both configurations of the grade passed the bench (twelve runs at 800 ps), the gate-level simulation, coverage and mutants: the partition 99.5% of lines, 97.4% of branches, 30 of 30 and 18 of 20 mutants; the top 99.4%, 97.8%, 27 of 30 and 19 of 20. The survivors are the six of the table under Mutant check, the same as at 941 ps.
