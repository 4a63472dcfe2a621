dbru_place_1: the repeat cases of the dbru run placed in core cycles
====================================================================

The ``dbru`` bench run's cases 'failure on repeat' (step 4) and 'failure beside repeat' (step 5) put a failed DBRu on each port against the repeat of a refused report, and ask for some ports whose repeat comes at most 8 cycles (the DBRu bound) after the failed DBRu and some whose repeat comes later. The metal-only change's bench patch placed that failed DBRu a number of PON slots (1.286 ns each) after the first burst's grants, 2 + 4p slots on port p. The first burst runs at full rate and the repeat follows it in core cycles, so the distance in cycles fell as the clock got faster, and at 800 ps no port lay beyond the bound.

Commit ``5fc4b20`` changes only that placement in ``eco/metal/bench.patch``: the failed DBRu's grant starts on the first slot at or after ``FAILED_AFTER[p]`` core cycles from the first burst's first word, at the run's own period (57, 57, 62, 57, 70, 76, 82 and 88 cycles on ports 0 to 7), and never on or before that burst's last word. The bounds, checks, counts and other cases are unchanged, and the patch still applies after the late ECO's.

Runs
----

All runs are the simulator's ``dbru`` run of the bench with ``--seed 1`` on the 1.25 GHz grade's patched sources (``build/grade_1250/src``, from ``make grade-1250-src``):

* new placement, four periods: ``make check-assertions GRADE=1250 ASSERT_RUNS=dbru BENCH_PERIOD=+period_ns=P`` at commit ``5fc4b20``, with the RTL's assertions. Each run ended ``BENCH PASS`` with no assertion failed, so each reached all ten of its cases.
* new placement, sweep: the same run without assertions on a copy of those sources, at every 10 ps from 800 to 940 ps and at 941 ps. All 16 runs ended ``BENCH PASS``.
* old placement: the same run on a copy of those sources with the old ``tb/burst_correlator_tests.svh`` (as patched at commit ``b5a232b``), at the four periods.

The bench prints, for each step, the cycles from the failed DBRu's word to the repeat at ``dbru_``, ports 0 to 7 (``-``: the port's report of the pending index was not refused first, so it has no repeat to meet).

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

Across the sweep the new distances stay within one or two cycles at every period: port 0 from 7 to 9, port 1 from 11 to 13, port 2 from 4 to 5, port 3 from 12 to 14, port 5 from -10 to -8 and port 6 from -15 to -13. Ports 1 and 3 lie beyond the bound and ports 2, 5 and 6 within it at every period; port 0 sits on it. Without the rule that the failed DBRu comes after the first burst's last word, a first trial put ports 0 and 1 on the slot right after the first burst's grants at 800 ps, where the model counted an overlapped burst on each; with the rule the overlap and missing-grant counts of every port after steps 4 and 5 equal the old placement's (read in a probe on a scratch copy, not committed).

What the sweep does not show: periods other than those named, and seeds other than 1. The distances depend on the core's arbitration of reports across the ports, which the frozen RTL fixes.
