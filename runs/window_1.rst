window_1: the grant window's read-ahead, through partition sign-off
=====================================================================

Run ``window`` of the bench failed on release 1.0 at every level: a burst one to three cycles after a match at window entry 7 was classed early, because the window of 8 entries retired and refilled one entry a cycle (*Verification*, section Window after a deep match). This record covers the RTL change that followed and the partition's sign-off runs on it.

Depth alone
-----------

``GRANT_LOOKAHEAD`` and the model's ``LOOKAHEAD`` were first set to 4 on the unchanged RTL, in a scratch build in Verilator. Run ``window`` failed the same way, so the depth is not the cause:

.. code-block:: text

   BENCH FAIL stat port 6 bursts_matched: expected 8, read 6 (at 2688.2 ns)
   BENCH FAIL stat port 6 grants_missing: expected 18, read 20 (at 2768.2 ns)
   BENCH FAIL stat port 6 bursts_early: expected 0, read 2 (at 2838.2 ns)

Fix
---

The window keeps ``GRANT_LOOKAHEAD`` grants and as many again behind them in 2 x ``GRANT_LOOKAHEAD`` entries, and compares only the first ``GRANT_LOOKAHEAD`` live entries. The outline was fixed for 8 entries, so the depth went to 4 (*Plan*, section Partition). The model frees a bank once its last grant has entered the window or the read-ahead. Before that model change, runs ``long_alloc`` and ``depth`` failed on the new RTL with ``bwmap_ready high while both schedule banks hold grants``. With both, all twelve runs passed in Verilator.

The review of the change (*Design review*, section Grant window read-ahead) then found that only position 0 could expire, so overdue grants behind a full state queue expired one every two cycles (W2). Every position got its own expiry compare, which added 232 cells from synthesis.

Sign-off of the partition
-------------------------

``port_signoff_3`` is ``signoff run signoff/port_correlator.toml -j 8`` on the read-ahead alone (commit ``b434fed`` with the pending list emptied), after ``make synth-port place-port views-port``. It gave SIGNOFF PASS with 29 checks. The mutant check left five survivors in the grant window, and three cases on port 7 of run ``window`` were added for them (*Verification*, section Mutant check). ``port_signoff_4`` is the same command on commit ``ddd763e``, with the expiry change and those cases. It passed every check but the record, whose wire length (169,060 um) lies 2.5% over the figure of ``release_1`` (164,950 um, tolerance 2%).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``release_1``
     - ``port_signoff_3``
     - ``port_signoff_4``
   * - verdict
     - OPEN (run ``window``)
     - PASS, 29 checks
     - FAIL on the record only
   * - cells from synthesis
     - 19,118
     - 19,145
     - 19,377
   * - setup slack at SS
     - +30.4 ps
     - +46.3 ps
     - +45.0 ps
   * - hold slack at FF
     - +8.5 ps
     - +8.9 ps
     - +8.6 ps
   * - static drop, VDD
     - 0.70%
     - passed (figure not kept)
     - 0.70%
   * - power at the workload
     - 32.4 mW
     - 32.6 mW
     - 32.5 mW
   * - mutants, all and control
     - not run (``window`` failed)
     - 28 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - lines and branches covered
     - not run (``window`` failed)
     - 99.5%, 97.3% (``--only`` run before it)
     - 99.5%, 97.3%

The two survivors of ``port_signoff_4`` change only when a DBRu report leaves within its bound (mutant 102) or cannot change the design's outputs from any reachable state (mutant 103). *Verification* (section Mutant check) gives the reasoning for both.
