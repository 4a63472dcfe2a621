state_banks_1: DBRus of one state bank on overlapped grants, and the two-port banks
===================================================================================

Release 6.0 held each per-ID state bank in one single-port 256 x 64 SRAM. An
update reads its word and writes it back, and the bank could not be read in
the cycle of a write-back, so a bank took one DBRu every two cycles. DBRu
reads that found their bank busy waited in a queue of ``GRANT_LOOKAHEAD``
entries, whose depth rested on the guard and the DBA rule keeping a run of
one bank short. That holds only while grants start at least two slots apart.
The interface accepts a grant that starts before the end of the one before
it (it is marked overlapped and still matched), so a map of such grants keeps
the DBA rule with a grant in nearly every slot, and one-word bursts then bring
DBRus of one bank at up to 0.73 a cycle at 1.0625 GHz (0.62 at 1.25 GHz) for
as long as the map lasts. No queue of a fixed depth holds that, and maps can
follow each other.

The fault on the release 6.0 RTL
--------------------------------

The bench run ``dbru_overlap`` drives overlapped grants of two words, each
with a one-word burst and a DBRu, in the densest groups that the DBA rule
allows (*Verification*, section The overlap run). On the RTL of ``8d9210f``
with the bench of ``18ec122``, in the simulator with the partition probe at
a window of eight:

.. code-block:: text

   BENCH FAIL dbru_ latency in a run: port 0 index 8 word taken at cycle 1503, report at cycle 1512, allowed up to cycle 1511 (at 1424.0 ns)
   BENCH FAIL dbru_ latency in a run: port 0 index 10 word taken at cycle 1505, report at cycle 1514, allowed up to cycle 1513 (at 1425.9 ns)

Run ``dbru``, which carries the same cases in sign-off's list, fails the
same way. With the bench's stop after ten failures raised, the queue's
assertion ``hold_never_overflows`` fired about 60 bursts in, and reports were
lost and doubled. At a window of four both runs pass on that RTL: the densest
pattern that the DBA rule leaves there with a margin the model takes as
unambiguous is three DBRus of one bank in 8 or 9 slots, which a bank of one
DBRu every two cycles keeps up with. A denser pattern at depth 4, 60 grants in
consecutive slots with guard 0 and a margin of 3 slots, puts each grant's
expiry 3 slots after its burst, which *Interface* leaves open, so the model
refuses it as ambiguous stimulus and the bench does not run it. In a scratch
copy of the bench on that RTL it overflowed the queue after 17 bursts.

The mend
--------

No depth of queue holds an unbounded run, and a single-port bank takes at
most one update every two cycles, so each bank became two-port: one read and
one write every cycle, so a bank takes one update a cycle. The kit has no
two-port memory of 256 words, so each bank is two 128 x 64 two-port register
files (``sram_2p_256x64``), one for each half of the word, a row holding two
words' halves and the write mask picking the column. The read queue and the
parked write are gone. A read of the word written in the same cycle takes it
from a bypass register. Queued updates issue one a cycle too, which mends the
same fault on the update queue. Commit ``c79ce2d`` holds the RTL, the late
ECO's script and patches, the floorplan and the checks; ``18ec122`` the
bench. After it, every run of ``make check-assertions``, ``make
check-partition-probe`` and ``make check-depth8`` passes with no assertion
fired, ``dbru_overlap`` and ``dbru`` included, and so do ``dbru`` and
``dbru_overlap`` in the 1.25 GHz grade's patched bench at 800 ps.

The partition has seven memories instead of five, 56 at the top. At 2 mW a
memory, the figure that sign-off counts, the partition's power rose from
15.7 mW to 20.0 mW on a development build, so the project's power goals were
raised by 4 mW a partition (22 mW, 187 mW in all).

Layout trials
-------------

All trials are development builds of the partition at 1.0625 GHz, read at
global route or on the router's extraction, and the late ECO on each.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - floorplan
     - partition
     - late ECO
   * - four register files in one full-height column, pins west, words split by address, 3 um band at 50% density
     - routed, +46.0 ps, hold +7.4 ps
     - 364 cells, 320 moved by up to 26 um, 34 gcell edges over, -40.9 ps
   * - the same, words split into halves, band held free
     - 20 gcell edges over on M6 above the column
     -
   * - the column moved east so that the strip keeps its width, 8 nm off the track grid
     - 558 router violations at the pins
     -
   * - the same on the grid
     - routed, +17.4 ps, hold +7.2 ps
     - 364 cells, 239 moved by up to 12 um, -58.9 ps (kept fields and count behind a slow select)
   * - the same with the bypass flops held west and the ECO's selects from registers
     - 1 to 14 gcell edges over in four runs, at the pins and on M6 above the column
     -
   * - two files a bank, back to back at mid-height, bank 1 mirrored (taken)
     - routed, +35.6 ps, hold -4.3 ps; sign-off +42.2 ps, +2.4 ps
     - 318 cells, 32 moved, 0 router violations, +35.6 ps, hold +3.0 ps; equivalence and frozen checks pass

The full-height column cut the strip east of it off from the centre except
over the column on M6, and placement put bank logic and 120 of the 128 bypass
flops there, so that every run overflowed somewhere. Back to back at
mid-height, where the SRAMs stood, the rows above and below join the two
sides again. After the spare groups were cut to one a bank (374 spares were
over the floorplan check's 360), the partitions routed at +38.1 ps (hold
-3.5 ps) and, at 1.25 GHz, +36.2 ps (hold -3.1 ps) on the router's
extraction, and the floorplan, abstract and memory gate checks and their
faults passed.

With these partitions the 1.0625 GHz top began its global route stage at
-14.8 ps on its wire estimate, and the stock setup repair buffered 3,161 nets:
23,469 own cells against the goal of 21,121. The narrow repair that the
1.25 GHz top already took gave 20,693 cells, and sign-off's timing +42.0 ps
and hold +3.6 ps. The 1.25 GHz top read +18.9 ps and +3.6 ps.

Not checked or open
-------------------

* At a window of four the overlap run passes on the RTL before the mend too,
  because the model refuses the only patterns dense enough to fail there.
* The memory gate check's new branch, an enable inverted at one pin against
  the other, has not been seen to fail.
* The late ECO's faulty copies that the bench was run against on the
  single-port banks were not run again on the two-port banks.
* The figures above are development builds. ``make signoff`` from a clean
  checkout of ``18ec122`` is run ``release_8``.
