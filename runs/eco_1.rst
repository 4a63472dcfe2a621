eco_1: failed DBRu reports on the routed partition
===================================================

The first ECO on the routed partition, for the rule in the Interface
specification, section ECO: failed DBRu reports. The patched RTL changes only
the DBRu write data of ``state_bank``, so the ECO adds gates in front of the
write data pins of both state banks and nothing else. The gates were derived
by hand from the patched RTL and placed into free sites beside the banks with
every other cell locked. The start was a copy of the frozen partition's
routed database with the rebuilt scan-enable tree, whose ``11_finish.def``
was still byte for byte the frozen one at the end of this run, and ``make
eco-layout eco-views eco-lef-check eco-gds-top`` ran the ECO on that copy.

The first layout missed setup by 129.6 ps (TNS -2,036 ps) at the failed
counts, by the router's timing on extracted wires. The compare and select
gates started at the middle of their bank, so the address compare for the
parked write sat some 20 um from the ``parked_address`` flops, whose outputs
slowed from 46 to 145 ps of slew. The count was also built as one chain after
the choice of base, nine gates deep behind the compare. The overlap counts of
the frozen logic lost some 60 ps too (bank 1 ``wd_in[46]`` at -36.9 ps), from
the wire that the new gates hung on ``dbru_index``. Three changes fixed it:
each new cell now starts at the mean place of the pins it is wired to before
legalizing, both bases (the parked word and the word read) are counted up on
their own and the write only picks one, and a flop that drives a single
buffer is tapped behind that buffer.

.. code-block:: text

   ECO cells added: 289
   [WARNING DPL-9537] On the routed layout 46 cell(s) moved over 12 rows, u_eco_bank0_wdata18 by 5.1 um, since no place was free nearer.
   ECO nets: 526, of which 237 lost their wires
   router violations: 0
   PASS  frozen       6 of 6 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  rtl          7 of 7 items passed, 145 s
   figures: cells_added=289 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=594

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - frozen start
     - first layout
     - eco_1
     - source
   * - worst setup slack (TNS)
     - +30.4 ps (0)
     -
     - +30.2 ps (0)
     - sign-off, SS
   * - worst hold slack (TNS)
     - +8.5 ps (0)
     -
     - +8.0 ps (0)
     - sign-off, FF
   * - worst setup slack (TNS)
     - +23.6 ps (0)
     - -129.6 ps (-2,036)
     - +23.4 ps (0)
     - router, extracted
   * - worst setup slack at a state bank's write data
     - over +44 ps
     - -129.6 ps
     - +24.4 ps
     - router, extracted
   * - cells (taps and fill left out)
     - 23,004
     - 23,256
     - 23,293
     - stage report
   * - cell and tap area, utilization
     - 3,484.6 um2, 56.6%
     -
     - 3,519.1 um2, 56.9%
     - stage report
   * - instances added, removed, resized, moved
     -
     -
     - 289, 0, 0, 0
     - sign-off, frozen
   * - router violations
     - 0
     - 0
     - 0
     - detailed route

The 289 cells are 1.3% of the 23,004 cells of the start, against 2%. Sign-off
passed on the ECO partition for lock, design, bench, coverage, gatesim, size,
equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing,
drc, lvs, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals, each run with ``--only``. Antenna is N/A
(the kit has no antenna rules). The worst setup path is still the grant
window's one of the frozen start. Static drop was 0.70% on VDD and 0.63% on
VSS, power 32.35 mW on the workload.

Before the ECO cases existed, the bench as it stood failed four runs on the
patched RTL (``frames``, ``dbru``, ``random`` with seed 1 and ``depth``).
Each first failure is a difference that the new rule makes: a state word with
a failed count in [63:56], a kept BufOcc of 0 after a first DBRu that failed,
or a repeated report with the stored BufOcc. With the ECO cases all twelve
runs passed, on the RTL and in gatesim on both netlists. These ran on a copy
of the committed sources of the time with the ECO patches applied. The case
that the bench took in later, a burst right after a deep match (``window``,
port 6), fails the ECO RTL as it fails the frozen one (``bursts_matched`` 6
against 8), and stands as a listed miss of the frozen design.

At the top, with the ECO partition's views under its macro and the top's GDS
merged again on a copy of its routed DEF, frozen passed (25 items, with the
top's routed DEF before fill as start, since sign-off refuses the final DEF
itself) and so did macros.

Not run here: mutants, rebuilt, levels, faults and record on the partition,
and the top's other checks. The DRC deck ran on 36 of the 135 windows of the
die in each of two draws (the default and seed 2), so not every new cell was
under the deck. The mean register arrival behind ``clk`` moved by 0.1 ps in
the ECO views (181.7 ps at SS, 112.3 ps at FF).

Synthesis of the patched RTL and the ECO layout ran at four threads, before
the flow fixed its stages at eight. A run through make now takes eight, and
its placement and route of the new cells may differ in detail from this one.
