window_proof_1: slot order of the grant window and mutant 103
=============================================================

Mutant 103 of the partition's control draw survives every run of the bench. Sign-off's mutant check names it ``rtl/port/grant_window.sv:186: 'live_seen | live[i]' stuck at 0``, and in its mutated netlist the stuck signal is ``live[0] | live[1]`` where position 2 joins the running OR of the first-live search. Positions 0 to 2 keep their term, and from position 3 on the search no longer sees positions 0 and 1. The argument is that this changes nothing from a reachable state, because the live entries stand together and behind every entry that has left the live set. ``make prove-window`` now proves it by k-induction on ``grant_window`` as committed (commit ``5c806e7``).

Setup
-----

The wrapper ``window_order`` in ``formal/`` instantiates the window with its default depth of 4 (8 positions), as the partition builds it. It resets the window in the first cycle and leaves every input free after that, ``rst_n`` and ``scan_en`` included. The status registers are made ports of the window in the proof's netlist only, and the RTL is not changed. Every register behind a clock gate is cut and is free in every cycle: the entry fields (bounds, Alloc-ID, index, size, DBRu and continuation flags), the grant in progress and the last stamp. The proof therefore holds whatever the entries contain. The reader takes no concurrent assertions, so the window's own two are left out, and the wrapper asserts the slot order itself:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - assertion
     - holds in every cycle after reset
   * - ``occupied_prefix``
     - no empty position stands before an occupied one
   * - ``live_last``
     - no occupied entry that is not live stands right behind a live one
   * - ``live_together``
     - no position that is not live lies between two live ones
   * - ``mutant_same``
     - ``first_live`` rebuilt with the mutated term equals the window's ``first_live``

Result
------

The proof passes (SBY ``mode prove``, engine ``smtbmc yices``, depth 4). The induction closes in one step, so the assertions need no further strengthening. The base case checked 4 steps from reset. The whole target took 1.5 s of wall time and 46 MB, with Yosys 0.69+post (``read_slang`` built in), SBY v0.68 and Yices 2.7.0. On a scratch copy with only the engine changed, ``smtbmc z3`` (Z3 4.13.3) passed in 1.2 s and ``abc pdr`` in 2.3 s.

.. code-block:: text

   engine_0.induction: ##   0:00:00  Trying induction in step 4..
   engine_0.induction: ##   0:00:00  Trying induction in step 3..
   engine_0.induction: ##   0:00:00  Temporal induction successful.
   engine_0.basecase: Status returned by engine for basecase: pass
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The netlist after the cut holds 7 registers (the five status vectors, ``burst_open`` and the wrapper's reset flag). ``select -assert-none`` in the script fails the proof if any register is left on a clock other than ``clk``.

Bad inputs
----------

Each row is ``make prove-window`` on a scratch copy of the checkout with one change. The target exits non-zero on every result but PASS, the undecided ones included.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - scratch change
     - SBY result
     - make
   * - none
     - PASS
     - exit 0
   * - ``skip_select`` held at 0, so older live grants stay live on a match
     - UNKNOWN, induction fails on ``live_last`` and ``live_together``
     - exit 2 (SBY rc 4)
   * - the same, with depth 10
     - FAIL, ``live_last`` at step 4
     - exit 2 (SBY rc 2)
   * - wrapper's term drops positions 0 and 1 from position 2 on, depth 6
     - FAIL, ``mutant_same`` at step 4
     - exit 2 (SBY rc 2)
   * - mutant 103 itself in ``grant_window``
     - PASS
     - exit 0
   * - ``rtl/common/clock_gate.sv`` missing
     - error, the file is not found
     - exit 2
   * - ``SBY`` names a command that does not exist
     - not run
     - exit 2

With ``skip_select`` held at 0 the counterexample fills positions 0 and 1 and matches a burst to position 1 in step 3. Position 0 stays live behind the matched entry (``live`` 00000001, ``matched`` 00000010 in step 4). The false term of the fourth row differs from ``first_live`` as soon as positions 1 and 2 are both live. At depth 4 neither of these two reaches its failing state within the base case, which is why the first of them ends as UNKNOWN there.

Sign-off's mutant check of the partition was run again on the sources of commit ``da0fb51`` (``signoff run signoff/port_correlator.toml --only mutants``, 262 s) to read the mutant's exact change. It passed with survivors 102 and 103, as in ``port_signoff_4``.

Not checked
-----------

* Only ``GRANT_LOOKAHEAD`` = 4 was proved, the value that the partition builds.
* The window's own assertions ``match_leaves_in_one_cycle`` and ``slots_in_order`` are not part of the proof, only the order that the second one states.
* The proof compares ``first_live`` alone. Expiry, the take and the ``next_*`` outputs are functions of it in the same cycle, so they were not compared one by one.
* Clock gates are not modeled, because the registers behind them are free. ``scan_en`` feeds only the gates, so scan shift is outside the proof.
