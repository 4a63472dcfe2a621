Verification
============

The top-level testbench ``burst_correlator_tb`` drives ``burst_correlator`` through its ports only and compares every output with a reference model that was written from the interface specification (``Interface``), without reference to the RTL. It instantiates the design once as ``dut``, overrides no parameter, uses no DPI and writes no file. Each run is chosen with ``+test=NAME`` (and ``+seed=N`` for the random runs), takes the core clock period from ``+period_ns`` and prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with a message that names the port, the cycle and both values.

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
* Taken grants form one queue in map order, and the window is its first four entries. A grant is checked for overlap with its predecessor in the same map when it enters the window.
* A burst is compared with every window grant that is not a continuation. The oldest match wins, older grants leave as missing, and an unmatched burst is late when a missing grant is left to claim and early otherwise. The head grant expires on PHY time (PON time less ``PHY_LATENCY``), at most one a cycle and never while a burst is in progress.
* The walk through a burst decodes the burst header, steps through each allocation half by half, takes the DBRu, parses XGEM headers (HEC decode with correction), places each forwarded half in its output word and closes frames that an allocation end or ``phy_end`` cuts short.
* Per-ID state words are updated once for every grant, in grant order, and every version of every word is kept with the cycle it was made in. Each DBRu gives one expected report.
* ``correlator_model`` holds the configuration registers, ``STATE_SEL`` and the state word last read, and answers every register read with its expected data and ``apb_pslverr``.

The HEC is computed bit by bit from the generator x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 and the CRC-8 from x^8 + x^2 + x + 1, as the specification defines them. The stimulus uses the same functions to build good headers and then inverts one bit, the parity bit or two bits, and checks that the decoder gives the class it was built for.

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
     - A new report (``repeated`` clear) must equal an expected report of its port and index, and reports of one index must leave in order. A repeated report must carry the BufOcc, CRC error and missed bits of one version of its state word, made at or after its last report, with overlap clear, and its index must have a report that was not seen. At the end every index must have shown its newest BufOcc.
   * - status counters
     - Each read over APB must equal the model's count since the last read. ``dbru_refused`` must equal the number of new reports that were never seen. Counters are read only when traffic has settled, so the count cannot depend on the cycle of the read.
   * - state words
     - A ``STATE_SEL`` read must return a version of the word that was current at some cycle between 16 cycles before the access started and the cycle it ended.
   * - registers
     - Read data and ``apb_pslverr`` of every access, including writes to read-only registers, unused addresses and bits that read zero.
   * - ``bwmap_ready``
     - Low from the cycle after a write with ``bwmap_last`` up to the next strobe. Never high while both banks hold grants, except in the cycles just after a strobe closed an open map.
   * - reset
     - ``frame_valid``, ``dbru_valid`` and ``bwmap_ready`` low while ``rst_n`` is low (from the second falling edge after it falls), and every ``bwmap_ready`` bit high at most 270 cycles after ``rst_n`` rises.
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

Two assertions are in the bench. Both are immediate assertions, and a failure of either makes the run end in ``BENCH FAIL``.

The first holds every uncontended DBRu report to 8 cycles. For each new report the model records the cycle in which the design sampled its word at the ``phy_`` pins. Nine cycles later the bench decides whether the report was uncontended: no other DBRu word on any lane within 8 cycles of it, no other report at ``dbru_`` in that span, and no refused report anywhere that could still be repeated. An uncontended report must then have been seen at ``dbru_`` at most 8 cycles after its word (``dbru_ latency`` in the message). The runs ``window``, ``dbru``, ``workload`` and ``random`` each check some uncontended reports, and ``window`` and ``dbru`` fail if none was checked.

The second shows that the arrival compare and the window advance complete in one cycle. In run ``window``, port 4 gets 24 grants of two words, two slots apart, each with a DBRu and its own index, and 24 bursts of one word each (``phy_start`` and ``phy_end`` in the same word) on 24 consecutive cycles, stamped at the grants' start times. With a guard of 4 slots every burst lies inside the bounds of the grants up to two places before and after its own. If the window has not dropped the grant matched in the cycle before, the next burst matches that grant again or a later one, so a grant is counted missing, a burst early, or a report carries the wrong index. A window that compares and advances in one cycle matches every burst to its own grant. The run asserts 24 matched bursts, no missing grant and no early burst on port 4, and the model checks each report's index and BufOcc. One-word bursts are the only way to start a burst in every cycle. Each is short, so the run also expects 24 in ``bursts_short``.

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
     - Matched, early, missing and late bursts, a burst overlapping the last one and a grant overlapping its predecessor, a burst inside the bounds of two grants, expiry and match in one cycle, and a DBRu in word 0 matched by the oldest and by a later entry. Also 24 back-to-back one-word bursts, a grant at offset 0, a last burst of six allocations across the strobe, and PON time across 2^32.
     - Both assertions. A late burst whose grant expired must be late. State words.
     - R2, R5, grant window rules
   * - ``frames``
     - Burst and XGEM headers corrected (one bit, parity bit) and uncorrectable, a DBRu CRC failure, frames cut by an allocation end and by ``phy_end``, a padding half and words after the trailer. Also two updates of one index back to back after a missing grant, allocations of a burst that end at their size in words with ``FEC_RATIO`` 32, a grant that overlaps only by its FEC parity, and ``frame_ready`` low on 20% of cycles.
     - State words.
     - Headers and frames, DBRu rules, grant size in decoded words
   * - ``stall``
     - 1,518-byte frames at one word a cycle on all lanes. ``frame_ready`` is held low for 400 cycles from the 40th word on four lanes, and ``phy_end`` comes inside the long frame on another.
     - Halves lost to a full buffer on each stalled lane, and cut frames that end with ``frame_eop`` and ``frame_error``.
     - R1, buffer full
   * - ``long_alloc``
     - One allocation of 19,440 words at one word a cycle with frames across each 4,096-word boundary, then another burst.
     - That a frame crosses each boundary.
     - R4
   * - ``map``
     - A map kept open past the strobe, with a write in the strobe's cycle and writes after it. Writes out of order, with a wrong index and below the minimum grant, a bad last write, a write with ``bwmap_ready`` low and strobes with no map. Register accesses that must end in ``apb_pslverr``.
     - That the kept entries serve bursts and the dropped ones do not.
     - Map collisions, registers
   * - ``dbru``
     - Eight ports with 20 back-to-back two-word DBRu grants each, three times over the same indexes. One index updated every other cycle while ``STATE_SEL`` reads it, and isolated DBRus.
     - Newest BufOcc of every index, refusals seen, first assertion.
     - R7, refused then newer report, state read against updates
   * - ``reset_core``
     - ``rst_n`` for 4 cycles in mid-traffic, with a ``STATE_SEL`` access waiting through it, and a burst and a map write in the first cycle after the clear. Later ``rst_n`` and ``presetn`` together at their minimum lengths, from random traffic.
     - The access completes with a cleared word, the burst is counted and the map write serves a burst.
     - R6, core reset
   * - ``reset_apb``
     - ``GUARD`` 6 with bursts five and six slots off their grants, and ``presetn`` for 2 ``pclk`` cycles in mid-traffic with an access in the first ``pclk`` cycle after. Then ``presetn`` started in each ``pclk`` cycle of a ``STATE_SEL`` write, and ``rst_n`` started in each ``clk`` cycle of one.
     - Classification and counters unchanged by ``presetn``. ``STATE_SEL`` takes the old or the new value, with a state word to match.
     - R8, APB reset, resets across a transfer
   * - ``random +seed=1``
     - Four frames of random grants, continuations, missing grants, early bursts, header errors, CRC errors, short bursts, trailing words and ``frame_ready`` gaps, with ``FEC_RATIO`` 0 or 16.
     - A state word.
     - The rules above in combination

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

The second assertion and the ``dbru_refused`` comparison were first seen failing on the RTL itself, in runs ``window`` and ``dbru``.

Run time
--------

The eleven runs (``random`` with seeds 1 and 2) took 29 seconds together on the RTL, one after another, built by the simulator with its default optimization. ``reset_apb`` is the longest (6 s, 42,000 cycles, most of them in the ``rst_n`` sweep, where every reset is followed by the 256-cycle clear), then ``long_alloc`` (4 s, 30,500 cycles). Reading all 128 status counters at the end of a run takes about 9,500 cycles, because every read crosses into the core domain. Each run has a watchdog of 250,000 core cycles, and every wait inside a run has its own limit. ``+trace`` adds a line for every map write, strobe, burst start and report, which helps to read a failing run.

What is not checked
-------------------

* Scan and ``test_mode`` are held at 0. The scan shift simulation is a separate script.
* ``ds_out`` is checked for its value one cycle later. A path with no register at all would also pass.
* The cycle at which a status counter counts an event is not checked, because counters are read only when traffic has settled.
* The exact cycle of an expiry is not checked, only its outcome, for the reason given above.
* A read of a state word that meets an update on its bank is checked against every version current during the access, because the bench does not know the cycle in which the read was served.
* The buffer depth is checked only as far as some halves must be lost when ``frame_ready`` stays low for 400 cycles of arriving words.
* No run reaches the saturation of a status counter (65535) or of a missing or overlap count (4095).
* The lane has no flow control, so ``port_gbps`` counts the words driven in the window. It shows that the design kept up only together with the checkers, which compare every forwarded half at ``frame_`` and find no frame cut or dropped in that run.
* A map write that meets a closed bank after a strobe can happen only while ``bwmap_ready`` still shows high at the pins. Run ``map`` drives such writes, and how many of them the design takes depends on how late its ``bwmap_ready`` falls.
* Reports that meet another report within 8 cycles are checked for value and order, not for latency.

The specification leaves the following open. The bench keeps clear of each case, and the model fails a run that reaches one.

* The number of cycles between the PHY lane and PON time inside a partition, which decides an expiry that falls within a few cycles of a burst.
* Whether a late burst can claim more than one missing grant since the last match, and whether grants that leave as missing at a match count for the late rule.
* Whether a burst that ends exactly where a continuation allocation would start is short.
* Whether a frame whose header is cut by ``phy_end`` after its first half is sent.
* Whether XGEM headers inside a burst with an uncorrectable burst header are checked and counted.
* Whether a strobe after a map whose writes were all dropped counts in ``frames_without_map``.
* ``phy_start`` inside a burst, with no ``phy_end`` before it.

The bench also reads the specification in three places where it could be read another way.

* The HEC parity ``p`` covers the whole header, including its parity bit.
* A burst overlap marks only the grant the burst matched, not its continuations.
* A repeated report is offered only while ``dbru_ready`` is high, so it is never refused and ``dbru_refused`` counts new reports only.
