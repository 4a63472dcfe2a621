Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and the plan. Each finding below came with a concrete failing case, and the plan was changed for each. A second reading of the plan and the requirements later gave the cases S1 to S5, which were found by reasoning and not by a run. All sixteen held against the plan as first written. The last column names the bench run (``+test=NAME``) or the layout run that covers each row. The runs are described in ``Verification``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 1,518-byte Ethernet frame is a 191-word XGEM frame, so a 128-word buffer that commits whole frames can never commit it, and it is dropped or blocks every later frame. The PHY lane has no ready.
     - high
     - Forward cut-through once the header HEC passes. A frame cut short by the end of its allocation, by ``phy_end`` or by a buffer held full is closed with ``frame_eop`` and ``frame_error``. The buffer covers only HEC latency and ready stalls.
     - ``workload``, ``stall``, ``frames``
   * - R2
     - Words reach the partition hundreds of slots after their stamp. Expiry on PON time with a guard of a few slots expires every grant before its burst arrives. Delaying expiry alone still loses the grants at the end of a frame when the strobe moves the prefetch and the old bank is overwritten.
     - high
     - Expiry runs on PHY time (PON time less ``cfg_phy_latency``). The prefetch leaves the old bank only after its last entry has entered the window, and the old bank opens for writes only then.
     - every run (PHY latency 300); ``window``
   * - R3
     - Realigning frames to word starts adds output words: at one word a cycle with 20-byte and 76-byte frames the buffer fills in about 2,400 cycles and frames drop.
     - medium
     - Frames leave as received, one output word for each input word, with ``frame_sop`` and ``frame_eop`` for each 4-byte half.
     - ``workload``
   * - R4
     - A 12-bit grant size caps an allocation at 4,095 slots, and a split grant cuts the XGEM frame that crosses the split.
     - medium
     - Entry fields are Alloc-ID 14, local index 9, start offset 17, grant size 17 and flags 7 bits.
     - ``long_alloc``
   * - R5
     - A DBRu in a burst's first word needs the state read at edge 2, but its grant is known only inside that cycle's compare, so the address path would hold the whole loop plus bank steering.
     - medium
     - Issue the read from the registered index of the oldest window entry and repeat it one cycle later when another entry wins. The 8-cycle bound covers uncontended reports.
     - ``window``, ``dbru``; placed timing of the read address path (``port_place_2``)
   * - R6
     - Per-ID state is never initialized: the first missing grant adds to a random count and the four-state reset check sees X in report fields.
     - medium
     - Both banks are cleared in parallel for 256 cycles after ``rst_n`` is released, as part of reset. Both schedule banks start empty.
     - ``reset_core``; the four-state reset simulation
   * - R7
     - One DBRu output drops reports under a legal map: eight ports with 20 back-to-back two-word DBRu grants give 160 reports in 55 cycles, and about 60 are lost.
     - medium
     - ``dbru_ready`` from the top's queue. A refused report marks its index pending, and the index is reported again from its state word, which holds the newest BufOcc.
     - ``dbru``
   * - R8
     - ``presetn`` alone returns the guard tolerance to its default at a ``pclk`` edge, asynchronously to ``clk``, and changes classification mid-traffic.
     - medium
     - Configuration crosses by handshake into core-domain registers that only ``rst_n`` resets.
     - ``reset_apb``; sign-off's crossings check at the top
   * - R9
     - The plan did not say which clock arrival the I/O budgets count from. Counted from the clock port, an insertion delay of 320 to 450 ps makes every ``frame_`` and ``ds_out`` output miss its budget.
     - medium
     - Budgets count from the mean register arrival. The top's tree gives the top's and the partitions' internal registers one mean arrival, checked by flat timing.
     - flat timing of both levels; sign-off's clocks check
   * - R10
     - With the east column ending at 68.7 um and the flow's 2 um halo, the strip's rows were 13.3 um wide, got no taps, and the ``ds_pass`` fence was more than 30 um from a tap.
     - medium
     - The east column moved to x = 50 to 66.7 um, so the strip is 17.3 um wide.
     - sign-off's early tap rule; the floorplan check
   * - R11
     - The 790 ps register-to-register figure left out the 5% derate, and a depth-8 window with subtract-then-compare guard checks would not fit.
     - medium
     - 735 ps throughout. Entries store their bounds, so the loop has two compares an entry. ``GRANT_LOOKAHEAD`` is bounded by the loop's placed timing as well as by the cell count.
     - placed timing at SS (``port_place_2``); synthesis at depth 8 (``synth_1``)
   * - S1
     - With a PHY latency of 400 slots the DBA engine may start the map of frame n+2 at the strobe of n+1, about 547 cycles before the partition swaps banks. Writes to the inactive bank destroy map n+1, and held writes have nowhere to wait.
     - high
     - ``bwmap_ready`` for each port, high only while the port has an open bank and is out of reset; it falls as soon as the pins take ``bwmap_last``.
     - ``map``
   * - S2
     - A frame's first grant with start offset 0 is read from SRAM only after the strobe reaches PHY time, so its on-time burst finds no entry and is lost.
     - high
     - The strobe arms the closed bank on PON time and the prefetch opens it once the old bank has drained. Each bank keeps its frame base. Expiry stays on PHY time.
     - ``window``
   * - S3
     - A late burst finds its grant already expired and the next grant's window ahead of it, so the plan's rule calls it early.
     - medium
     - The last grant that expired unmatched is kept. An unmatched burst is late while that grant is unclaimed, and early only when there is none.
     - ``window``
   * - S4
     - A repeated DBRu report has no source for its Alloc-ID once the grant has left the window and its bank may have been rewritten, and a table for 512 IDs would cost 7,168 bits.
     - medium
     - ``dbru_`` carries the 9-bit local index for every report. The DBA engine wrote both in the map and translates.
     - ``dbru``
   * - S5
     - Grant sizes in line slots do not match the FEC-decoded words that arrive: with 228 data words in a 270-slot codeword, allocation boundaries land 42 words late.
     - medium
     - Grant size counts decoded words. The grant overlap check adds the parity slots by ``cfg_fec_ratio`` to find a grant's end in line time.
     - ``frames``

Grant window read-ahead
-----------------------

The read-ahead that followed release 1.0 (*Plan*, section Partition) changed the grant window's architecture, so it was reviewed the same way, against the requirements and the plan, by a reviewer who had no part in the change. The review read the documents and the window's RTL and worked each case by hand; nothing was simulated in it. The cases W1 to W5 came out of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A silent ONU with five allocations (a grant and four continuations 3 slots apart) ends 4 slots before another ONU's grant, with a margin of ``cfg_phy_latency`` and a guard that add up to 13 slots or more. The on-time burst finds its grant as the sixth live entry, behind the window of four, and is early. Release 1.0 compared all eight entries and matched it.
     - high
     - None in the design: depth 8 needs 16 entries, which the fixed outline cannot hold. The interface specification now gives the DBA engine the rule that follows from the depth (at most three grants in the ``m + 2 * cfg_guard`` slots before any grant), and the plan derives it.
     - ``window`` (port 7)
   * - W2
     - Only position 0 expired, and an expired grant must retire through a full state queue before the next one reaches position 0. Grants that fell due during a long burst then expire one every two cycles, so an on-time burst right after it finds its grant behind the window of four, where the specification expires one grant a cycle.
     - medium
     - Every position has its own expiry compare, and the first live entry expires wherever it stands.
     - ``window`` (port 7)
   * - W3
     - A burst matches window entry 0 and the next one, a cycle later, the last window entry. The first grant still waits to retire, the last position was full, so only three grants are live, and a third burst a cycle later for the next grant is early.
     - low
     - The guarantee after a deep match now holds only while no earlier entry waits to retire, in the interface specification and the partition document. At the line rate such a burst comes at least 7 slots later, when the window has refilled.
     - ``window`` (port 6)
   * - W4
     - An assertion that a deep match leaves a full window restated the window's definition and could not catch a wrong compare mask.
     - low
     - Removed. The mask is covered by the directed case of W1.
     - ``window`` (port 7)
   * - W5
     - The plan gave about 570 cells a window entry, where its own synthesis figures give 467.
     - low
     - Corrected to about 470.
     - ``synth_1``

Metal-only change on failed DBRu reports
----------------------------------------

The rule that a DBRu failing its CRC gives no report (*Interface*, section Metal-only change: failed DBRu give no report) was reviewed like the plan, by a reviewer who saw only the interface specification and the rule as first written, and neither the RTL nor the bench. The review worked each case by hand, and nothing was simulated in it. The rows M1 to M7 came out of it. Each fix is in the specification's section, and none needed a change to the metal-only netlist, which already leaves the pending marks alone for a failing DBRu.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The rest of the specification still promised one report for every DBRu, a ``crc_error`` status bit that could be 1, latency bounds for every DBRu and refusals of failing reports, and the late ECO's section described the repeat of a refused failing report.
     - high
     - The section lists what the rule changes in the other sections: one report for each passing DBRu, ``crc_error`` always 0, ``dbru_refused`` for passing DBRus only, and a pending index always backed by a passing report.
     - ``dbru`` (cases ``alone`` and ``every port``), and in every run the assertion that no report at the top has ``crc_error`` set
   * - M2
     - "Already pending when it arrives" depends on when a DBRu arrives, and the rule did not forbid a failing DBRu from clearing a pending mark. In the late ECO a passing report of an index could be refused and a later failing report of the index taken, which cleared the mark, so the passing BufOcc never reached the DBA engine.
     - high
     - A failing DBRu neither sets nor clears a pending mark, whatever the timing, and the repeat of its index carries the last passing BufOcc.
     - ``dbru`` (cases ``pending index``, ``back to back`` and ``failure on repeat``)
   * - M3
     - It was open whether a failing DBRu still counts as a new report due, which holds off a repeat in its cycle.
     - medium
     - It takes the report slot of its cycle. A repeat whose state read returns then is read again later. The specification bounds no repeat's delay, so no promise changes.
     - ``dbru`` (case ``failure beside repeat``), arrival and contents only
   * - M4
     - The missed and overlap indications of a grant whose DBRu fails reach no report, and a later passing report of the index shows missed 0.
     - medium
     - Stated: they reach the top only through the state word's counts and the status counters.
     - ``dbru`` (case ``missed and overlapped``)
   * - M5
     - ``dbru_crc_errors`` could be read as counting only what reaches the report path, and it can disagree with the state word's failed count.
     - medium
     - It counts every failing DBRu whatever ``dbru_ready``, the pending marks and the repeats do. The two counts can differ after a read of the counter or after the failed count saturates.
     - ``dbru`` (cases ``count flood 1`` and ``count flood 2``)
   * - M6
     - The DBA engine can no longer tell from ``dbru_`` that a DBRu failed, and may wait for one report for every DBRu grant.
     - medium
     - Stated: a DBRu grant gives one report or none, and the engine keeps the last BufOcc of the index. Failures are seen in ``dbru_crc_errors`` and the failed count of the state word.
     - ``dbru`` (case ``registers``)
   * - M7
     - "Stays in the partition" reads as if the report were held and sent later, and the data lines of a failing DBRu were not specified.
     - low
     - Reworded as no report at all. The ``dbru_`` data lines carry a report only with ``dbru_valid`` high, and may change while it is low.
     - every run: the model's check that no report carries a failed DBRu's index and BufOcc, and the count of reports after the cases

The bench cannot show everything in these rows from the pins. *Verification* (section Bench of the metal-only change) lists what it leaves out: the partition's own ``dbru_`` under M1, the exact cycle of a repeat against a failing update under M2 and M3, and the core cycle in which a counter read samples under M5.

Memory clock gates
------------------

The clock gates on the partition's memories (*Plan*, section Memory clock gates) were reviewed before they were built, by a reviewer who saw only the requirements and a plan of the change, and neither the RTL nor the layout. The plan named each memory's enable as the RTL builds it, the gate in each wrapper, its test enable tied low, its place on the tree with a lead of about 60 ps at SS, and the assertion. The review worked each case cycle by cycle, and nothing was simulated in it. The rows G1 to G12 came out of it. The assertions named below run in all twelve bench runs of ``make check-assertions``, since sign-off's bench build leaves assertions out. Three of them found a fault or a risk in the plan as written (G8, G11 and G12), and three asked for a check that the plan lacked (G6, G9 and G10). The rest hold for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - row
     - case worked
     - severity
     - finding and fix
     - covered by
   * - G1
     - Reset from an unknown state, then the clear after reset, 256 words in 256 cycles.
     - holds
     - ``clearing`` is a term of the state bank's memory enable, and the gate takes that very net, so the gate is open in each of the 256 cycles. Before the first reset edge the enable is unknown, as the memory's ``ce_in`` was.
     - ``reset_core`` with the wrapper assertions, four-state ``make check-reset-x``
   * - G2
     - Reset asserted while an update's read-modify-write and a parked write are in flight, and in the middle of the clear.
     - holds
     - The enable of the edge on which reset is first seen was computed before it, so the gate does what ``ce_in`` would have done. The clear after release overwrites every word.
     - ``reset_core`` with the wrapper assertions
   * - G3
     - A DBRu write takes the port in an update's write cycle, the update is parked and written in the next free cycle, and update issue and write follow back to back.
     - holds
     - Every write term of the state bank (clear, DBRu write, parked write, update write) is also a term of its enable, and the gate takes the enable net, so no write cycle lacks an edge.
     - ``dbru`` and ``random`` with the wrapper assertions
   * - G4
     - A plain read whose data is used one or more cycles later, while the memory is not enabled.
     - holds
     - Without an edge the memory's output cannot change, so it is held at least as well as before.
     - every run (the model compares every state word read)
   * - G5
     - A write to one schedule bank and a read of the other in one cycle.
     - holds
     - Each bank has its own gate and enable. The workload enables the second schedule bank in 0% of cycles, so its gate is exercised only by the map and random runs.
     - ``map``, ``random`` with the wrapper assertions on both gates
   * - G6
     - A frame buffer write and read in one cycle, now on two gated clocks with skew between them.
     - check added
     - A write needs a free word and a read an unread one, so the two addresses always differ. The RTL now asserts it (``write_apart_from_read`` in ``frame_stage``).
     - every run of ``make check-assertions``
   * - G7
     - Enable glitches while the clock is high and while it is low.
     - holds
     - The latch is closed while the clock is high, and the AND holds the gated clock low while it is low, so only the enable at the rising edge counts. That is the gating setup and hold check.
     - sign-off's setup and hold at every corner in both modes (run ``port_gates_1``)
   * - G8
     - The enable path against a gate clock some 100 ps ahead of the registers, from the PHY and map input pins.
     - risk
     - The plan did not derive the cost. Measured at the tree stage, the worst gate enable has 74 ps of setup slack at SS, and the partition's setup slack is 38.4 ps.
     - sign-off ``slack`` (run ``port_gates_1``)
   * - G9
     - A register driving a memory input at FF, where the lead shrinks and the memory's 50 ps hold does not, and the new gate and buffer pins.
     - check asked
     - The lead at FF is now 41 to 51 ps, up from 19 to 32 ps, and the run record gives it at both corners. Slew and pulse width at the gate, buffer and memory clock pins are judged by sign-off's ``clocks`` and ``electrical``.
     - sign-off ``slack``, ``clocks`` and ``electrical`` (run ``port_gates_1``)
   * - G10
     - Scan shift at 100 MHz and capture with the memory gates' test enable low.
     - holds
     - The memories are not on the chains and no flop sits behind a memory gate, so the chains lose nothing. Their contents after a scan test were undefined before.
     - ``make check-scan`` (every chain shifted with the gates in the netlist)
   * - G11
     - An assertion clocked on the rising edge of ``clk`` sees the gated clock low before every edge, and an unknown enable at reset.
     - fault in the plan
     - The assertion samples at each falling edge of ``clk``, where the gated clock is high exactly when its gate opened, and compares it with the enable sampled at the rising edge before, with unknown values required to match. It never fired in the twelve runs, and fired at once on each kind of gate held open.
     - ``make check-assertions`` and ``make check-gates-held-open``
   * - G12
     - A memory clock pin hung back on the ungated tree after the clock tree stage, or a gate on another net.
     - fault in the plan
     - Such a netlist behaves exactly like the gated one, so neither the bench nor the equivalence proof sees it. A structural check of the routed partition now traces each memory clock pin to its own gate, with the gate's enable on the memory's enable net and its test enable low.
     - ``make check-memory-gates`` and its planted fault

Review of the 1.25 GHz speed grade
----------------------------------

The plan of the faster grade (*Plan*, section 1.25 GHz speed grade) was reviewed before the first run by one reviewer, reading only, against the requirements, the whole plan with its section on the grade, the grade's limits and the release 4.0 build. The rows F1 to F5 came out of it, and the plan was changed for each before any run. Row F6 came from the grade's first sign-off run. The last column gives the run that covers each row and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - row
     - failing case
     - severity
     - fix in the plan
     - covered by, and result
   * - F1
     - The compare loop needs about 140 ps more at 800 ps and cannot be pipelined. Its worst path at 941 ps still held 11 RVT or LVT gates of 21, an RVT scan flop (119 ps clock-to-Q) and a launch register behind an entry clock gate clocked 66 ps after the capture register.
     - high
     - A first run to placement at 800 ps, read by unit with ``grant_window`` first, with the loop's three levers named. Depth and RTL stay, and a miss after three attempts stays pending.
     - Placed timing by unit (run ``grade_port_1``): ``grant_window`` at +74.6 ps in the first build, where synthesis at 800 ps was the only change, and +37.8 ps in the final one. At sign-off the loop's worst path (``g_entry[7].upper_q[4]`` to ``ev_missing[1]``) has +64.0 ps, with 20 gates of which 2 RVT and 5 LVT, the same RVT scan flop (119 ps) and its launch register 42 ps after the capture register. No lever was needed, and the partition's setup slack is +28.6 ps.
   * - F2
     - The memory clock gates hang on the root, about 155 ps ahead of the registers' mean at SS, and ICGx1 needs about 60 ps of setup, so an enable has about 425 ps of logic. The enables had +74 ps at 941 ps and would stand near -67 ps at 800 ps, and placement on ideal clocks sees them 155 ps too well. The PHY row used the top's 320 ps instead of the partition's 340 ps.
     - medium
     - A budget row for the gate enables. The grade's constraints give the gates and memories their clock latencies before the tree. PHY row corrected to 432 ps.
     - Sign-off setup at SS on every gate's enable pin: +65.2 ps (frame buffer read gate, from ``frame_ready``) to +166.3 ps, against +86.9 to +282.1 ps at 1.0625 GHz. Memory lead at SS 50.0 to 61.6 ps (67.5 to 77.1 before), at FF 29.8 to 41.4 ps (40.2 to 49.0 before); hold at FF on the memory inputs +5.4 ps (+22.3 before). Run ``grade_port_1``, ``scripts/memory_clock_report.tcl`` on sign-off's parasitics.
   * - F3
     - Pipelining a path in the RTL would change the frozen RTL and database that the ECO keeps, replace release 4.0's base layers under the metal-only change, and stop the ECO patch from applying.
     - high
     - The faster grade changes no RTL, and the 1.0625 GHz databases stay as built.
     - ``make signoff`` from a clean checkout (run ``release_5``): the routed DEFs of the 1.0625 GHz partition, top, late ECO and metal-only change equal release 4.0's byte for byte.
   * - F4
     - A grade built from the frozen RTL would send a DBRu that fails its CRC, while the 1.0625 GHz grade as shipped counts it and sends nothing.
     - high
     - The faster grade is synthesized from the RTL with both changes' patches and tested by the locked bench with both bench patches.
     - The bad-CRC cases of the patched bench's ``dbru`` run at ``+period_ns=0.800`` in both configurations. In ``release_5`` eight of its ten cases were reached, with every comparison with the model passing, and the cases 'failure on repeat' and 'failure beside repeat' were not (row F6). With F6's fix the run reaches all ten cases and passes in both configurations, at the RTL and the gate level, with coverage and mutants run in full: SIGNOFF PASS for ``port_correlator_1250`` and ``burst_correlator_1250`` under ``--release`` (run ``release_5b``).
   * - F5
     - The frozen outline leaves about 133 um2 of cell area below the floorplan check's 56%, and sizing and buffering for 800 ps can exceed it.
     - medium
     - Synthesis starts from the other grade's settings and timing closes with flavour swaps first. The area budget is a plan row.
     - Floorplan check on every placed DEF of the grade: 55.1% in the final build (55.0% at 1.0625 GHz); 56.6% after routing.
   * - F6
     - Found by the grade's first sign-off run, after the review: the ``dbru`` run's cases 'failure on repeat' and 'failure beside repeat' placed the second burst's failed DBRu in PON slots, while the repeat of the refused index follows the core clock. From 941 to 800 ps every port's distance from the failed DBRu to the repeat fell by about nine cycles (ports 0 to 7: 17 15 7 5 - -9 -13 - at 941 ps, 8 6 -3 -6 - -22 -27 - at 800 ps), no port lay beyond the 8-cycle DBRu bound, and the run did not reach its case although every comparison with the model passed. F4's covering run could not pass at 800 ps.
     - high
     - The metal-only change's bench patch left the lock for this one change: the two cases place their failed DBRus in core cycles from the run's period (57 to 88 cycles after the first burst's first word, never on or before its last word), so that each reaches both sides of the bound at any period from 800 to 941 ps. No check, bound, comparison or other case changed.
     - Run ``dbru_place_1``: the ``dbru`` run with the RTL's assertions passes at 800, 850, 900 and 941 ps, reaching all ten cases, with distances 8 12 4 13 - -9 -14 - at 800 ps (one cycle apart at most at the other periods), and a sweep at every 10 ps from 800 to 940 ps passes. Run ``release_5b``: bench, gate-level simulation, coverage and mutants of both 1.25 GHz configurations run in full with no pending row (partition 99.5% of lines, 97.4% of branches, 30 of 30 and 18 of 20 mutants; top 99.4% and 97.8%, 27 of 30 and 19 of 20), and both metal-only configurations pass again with the changed patch at 941 ps.

Two-port state banks
--------------------

The two-port state banks of release 7.0 (*Plan*, section Partition; *Partition control*, section State banks) changed the architecture, so the change was reviewed the same way, by a reviewer who had no part in it and saw only the requirements and the plan, partition, interface and floorplan documents as the change left them, and neither the RTL nor the bench. The review worked each case by hand, and nothing was simulated in it. The rows T1 to T7 came out of it, after the layout of release 7.0 was built, so the rows that needed a change of the RTL stayed open for the next change. Release 8.0 made T1 and T2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - row
     - failing case
     - severity
     - fix
     - covered by, and status
   * - T1
     - A DBRu read delayed to edge 3 takes in a younger grant of its index. With guard 2 and margin 4, the window holds E0 (start 101, index 4), E1 (start 104, index 20, DBRu), E2 (start 104, index 20) and E3 (start 107, index 8). A one-word burst stamped 106 matches E1 after the speculative read went to E0, so E1's read is issued at edge 3. A one-word burst stamped 107 in the next cycle matches E3 and E2 leaves as missing. When E1's word returns, the scan of the window takes in E2, which is younger than E1: E1's report shows missed 1 where the stored bit is 0, and the state word ends with missed 0 where it should read 1. The fault is older than this change.
     - medium
     - Take in only window entries that stand at or ahead of the DBRu's own grant. Made in release 8.0: the window keeps the grant's position for two edges, and the update uses the position of the edge at which its word returns (*Partition control*, section State banks).
     - Seen in a scratch copy of the bench with this case added, on the RTL of release 7.0 and of release 6.0 alike: ``dbru_ port 0 cycle 1349: expected index 20 bufocc 69b097 status 0000, seen index 20 bufocc 69b097 status 1000`` and ``state port 0 index 20: read 000400000169b097, expected 000600000169b097``. Run ``dbru_order`` drives the case on every port, at both banks and two timings, and ``dbru`` on four ports. It fails on the RTL of release 7.0 at depths 4 and 8 (``Verification``, section A younger grant of the DBRu's index) and passes on release 8.0's. Closed.
   * - T2
     - Wasted speculative reads count against a bank. With margin 3 and guard 0, a grant in every slot with distinct even indexes and one-word bursts every other slot, each matching grant 2k + 1 while grant 2k is still the oldest live candidate, bank 0 takes the speculative read of grant 2k, the resolved read of grant 2k + 1 and the queued read of grant 2k, now missing: 3 reads in 2.73 cycles at 1.0625 GHz. The queue fills after about 40 cycles and holds the window, and on-time bursts are then found early, which *Interface* allows while a grant that left the window waits for its update.
     - medium
     - Let a speculative read give way to a queued read of its bank, so that every update costs exactly one read. Made in release 8.0. Grants that start in the same slot (the write checks accept equal start offsets) can still bring updates to a bank nearly one a cycle, the window's own limit, and the head then waits while the queue is full (*Partition control*, section Choices and limits).
     - Run ``bank_reads`` drives one map of 200 grants, a grant in every slot on bank 0 with a burst for every second grant, and ``dbru`` repeats it. It fails on the RTL of release 7.0 at 941 ps, at depths 4 and 8, and passes at 800 ps, where the bank keeps up (``Verification``, section Skipped grants on one bank). It passes on release 8.0's RTL at both periods. Closed.
   * - T3
     - Two words share a row of each register file, so a write of index 20 and a read of index 22 in the same cycle meet on row 5 of both files. The bypass compares word addresses and does not serve the read, which is right only if the memory returns the unwritten column unchanged in that cycle. The kit's views define no collision behaviour. Every access also clocks both files.
     - low
     - None in release 7.0. The project's memory model returns the old row on such a read, which the bench relies on. A split of the banks by address would avoid the shared row, and that layout was tried first and dropped (run record ``state_banks_1``).
     - Every bench run, on the project's model only. Open as a model assumption.
   * - T4
     - The 1.25 GHz grade's power goal in the plan still read 18.0 mW a partition and 155 mW in all, though the grade has the same seven memories.
     - high
     - The plan's row raised to 22.0 and 187 mW with the derivation, as the configurations already were.
     - Plan, section 1.25 GHz speed grade.
   * - T5
     - The plan said that the 1.0625 GHz grade keeps the frozen database of release 4.0, which this change rebuilt.
     - low
     - Corrected: the frozen database is release 7.0's, and the late ECO and the metal-only change are taken on it by their scripts.
     - Plan, section 1.25 GHz speed grade.
   * - T6
     - The plan's area row counted 3,090 um2 of macros, now 2,809 um2, and the floorplan's width table ended the centre at 48.0 um where the keep-out starts at 48.14 um.
     - low
     - Both corrected.
     - Plan and Floorplan.
   * - T7
     - The floorplan said that both banks' origins step in 0.144 um from the SRAMs' place. Bank 1's origin (58.608 um) does not, and its pin shapes hold no M3 track.
     - low
     - The text now says that bank 1 keeps the frame buffer's alignment (a multiple of 0.144 um in die coordinates). Its pins routed with no violation.
     - The routed partition of release 7.0: no router violation at the state banks' pins.
