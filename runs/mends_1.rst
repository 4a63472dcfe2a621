mends_1: three partition mends and the 1.25 GHz pre-tree constraints, both grades laid out again
================================================================================================

Three faults of the partition broke rules of *Interface* with legal input, and the 1.25 GHz partition's functional SDC timed its memories at pre-tree latencies for anyone who read it without a private Tcl variable. All four went into one change, and both grades were laid out again from the mended RTL by their own flows, with the late ECO and the metal-only change taken again on the new 1.0625 GHz base by their scripts. This record covers the causes, the mends, the tests and the rebuild of the development build (commits ``c673cf2`` to ``6baf9dd``). The sign-off of the result is run ``release_6``.

The faults and their mends
--------------------------

**A phy_start inside a burst.** ``phy_input`` ended the allocation and counted the short burst when a ``phy_start`` came inside a burst, but the word before it had already gone to the lane registers without ``lane_alloc_last`` or ``lane_burst_last``. The header check's hold stage releases a word only on the next lane word or a burst's last word, and the frame tracker closes a frame only on an allocation's last half, so the frame stayed open and every later word left inside it under the first burst's Alloc-ID until reset. A one-cycle marker, ``lane_cut``, now follows the phy_start two stages behind and meets the word in the hold stage, which releases it at once and marks its last kept half as its allocation's last (commit ``c673cf2``).

**Expiry during a long burst.** ``grant_window`` held back every expiry from ``phy_start`` to ``phy_end``, so one ONU's long or overrunning burst, or a long grant that overlaps others, kept other ONUs' passed grants in the window, and an on-time burst behind them found its grant out of reach. The head now expires also during a burst unless it is a continuation that the allocation in progress can still take (``alloc_open`` from the tracker, commit ``030a5a0``). With a PHY that delivers at a fixed delay no burst can still match a grant that has passed, so the rule costs nothing to legal traffic.

**DBRus of one state bank in consecutive cycles.** A bank takes one DBRu every two cycles, and the DBRu read queue had two entries. One-word bursts within the guard can bring DBRus of one bank in consecutive slots for a run of about 2 x ``GRANT_LOOKAHEAD``, so at depth 8 a run of ten overflowed the queue and lost an update and its report. The queue now has ``GRANT_LOOKAHEAD`` entries, at least two (commit ``e8c6599``), and *Interface* gives the bound that such runs meet: 2 x ``GRANT_LOOKAHEAD`` + 3 cycles at the partition and 4 more at the top, each report at most two cycles after the one before it.

**Pre-tree latencies in the hand-off SDC.** ``constraints/port_correlator/func_1250.sdc`` set -160 ps on the memory clock gates and -75 ps on the memories unless ``::clock_tree_built`` was set. These lines moved to ``func_1250_pre_tree.sdc``, which synthesis and the layout stages read after the functional SDC (commits ``8549028`` and ``849e0ab``), so the file that sign-off and the hand-off read carries none of them.

Tests
-----

Each fault has runs of the bench that fail on commit ``6faec3a`` and pass after its mend (*Verification*, sections Bursts ended by a phy_start, Grants due during a burst and Runs of DBRus of one state bank). Sign-off takes at most twelve runs, so ``restart``, ``overdue`` and ``dbru_bank`` are runs of their own in the simulator's checks, and ``frames``, ``window`` and ``stall`` carry their cases in sign-off's bench. Some lines of the failing runs on ``6faec3a``:

::

  BENCH FAIL frame_ port 0 cycle 5873: expected data 6843b4651410ff2a (halves 11) sop 00 eop 10 error 1 alloc_id 0, seen data 6843b4651410ff2a sop 00 eop 00 error 0 alloc_id 8000
  stat port 2 hec_uncorrectable: expected 0, read 1
  stat port 0 bursts_matched: expected 2, read 1
  ERROR: rtl/port/dbru_extract.sv:343: [ProcAssertFail] concurrent assertion failed
  BENCH FAIL partition dbru_ port 0 cycle 5192: no new report of index 104 bufocc 8934d1 status 0000 expected (at 4890.6 ns)

The last two come from ``make check-depth8``, which sets every partition and the model to a window of eight, since the build's depth of four does not overflow the old queue at the line rate. On the mended RTL every run passes in ``make check-assertions``, ``make check-partition-probe`` and ``make check-depth8`` (15, 15 and 13 runs), and sign-off's bench, coverage and mutant checks pass at both levels (``make function-port function-top`` on ``6baf9dd``). The mutant survivors are the six of release 5.0.

The worst DBRu latencies of the bank runs were 7 cycles at the partition and 12 at the top at depth 4, and 15 and 20 at depth 8, within 11 and 15, and 19 and 23.

Rebuild
-------

The first build of the mended RTL stopped twice.

* The 1.25 GHz partition's clock tree stage failed: ``chain from scan_in[0] ends at _04399_ without reaching a scan_out port``. Timing repair at detailed placement had hung ``u_sched_store.strobe_time[4]``'s scan input behind a functional inverter of ``u_sched_store.active_bank`` and a second inverter of its own. The chain walk followed buffers only. It now follows inverter pairs as well, counting inversions, and the stitch by clock leaf takes out unloaded inverters with the old hops (commit ``30196d6``).
* The late ECO's global route left one gcell edge a track over, beside state bank 1 (47.9 to 48.5 um, 88.9 to 89.5 um), on its nets to the bank's write data. Padding the new cells by a site on each side cleared it. The same ECO had hung its gates straight on ``u_alloc_state.dbru_index[3]``'s output, whose load went from 3.8 to 9.3 fF, and the state bank's write data fell from +41.2 to +3.6 ps. The new gates now hang on a buffer of their own beside each control register that they read (commit ``9f22192``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 5.0 (``release_5b``)
     - first try on the new base
     - final script
   * - late ECO, cells added
     - 289
     - 289
     - 303 (14 of them buffers)
   * - late ECO, gcell edges over capacity
     - 0
     - 1
     - 0
   * - late ECO, worst setup in the flow
     - 
     - +3.6 ps (``wd_in[44]`` of bank 1)
     - +16.9 ps (the base's own path)

Sign-off's slack check on the development build (``--only slack``) read:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - level
     - release 5.0, setup / hold (ps)
     - mended, setup / hold (ps)
   * - partition, 1.0625 GHz (goal +19)
     - +40.3 / +1.9
     - +24.3 / +2.3
   * - top, 1.0625 GHz (goal +19)
     - +58.4 / +1.4
     - +48.1 / +4.5
   * - partition, 1.25 GHz (goal +16)
     - +28.6 / +1.6
     - +21.0 / +2.7
   * - top, 1.25 GHz (goal +16)
     - +16.4 / +3.3
     - +22.1 / +2.1

The partition's worst path is now ``u_sched_store.store_entry`` into ``last_end``, unchanged RTL whose launch flop the tree clocks 60 ps after the capture flop. Utilization after placement rose from 54.8% to 55.5% (1.0625 GHz) and from 55.1% to 55.8% (1.25 GHz), against the ceiling of 56%. The partition holds 4,603 scan flops where it held 4,530.

Not done
--------

The ECO and metal-only scripts still apply to the new base, so no script or patch was set aside. The patches of the late ECO's and the metal-only change's bench apply with offsets only and were not regenerated. The metal-only change's RTL patch got a new hunk header (commit ``41c70ae``).
