grade_top_2: the 1.25 GHz top's global route repair narrowed
============================================================

In ``release_6`` the 1.25 GHz top had 21,151 cells of its own with the spares, against its goal of at most 21,121. This run read the paths behind the global route stage's repair, narrowed that repair, and laid out the grade's top again from its clock tree stage, on the development build whose ``8_clock_tree`` database equals ``release_6``'s (DEF by MD5). The partitions, their views, the top's synthesis, placement and tree are unchanged. Every layout stage ran at 8 threads.

The paths
---------

The global route stage read setup at -56.4 ps (TNS -771.4 ps) on the wire estimate of the global routes, where the clock tree stage had ended at +21.8 ps on the placement estimate. A report of that estimate, taken with the stage's own script up to its first ``report_slack``, gave 53 failing ends, all in the clock ``clk``: 43 are bits of the register block's state word capture (``u_apb_core_regs.u_state_word.q``), 7 the bandwidth map fan-out of port 7, 2 the DBRu collection and 1 the control fan-out. The worst:

.. code-block:: text

   u_apb_core_regs.state_select[9] -> u_apb_core_regs.u_state_word.q[6]  (SS, global route estimate)
     562.5  clock network delay (launch)
     692.5  state_select[9]/QN
     926.0  rebuffer2846/Y (BUFx6f, fanout 54)
    1069.5  _17648_/Y (OA332x1, 10.5 fF)
    1198.4  rebuffer2283/Y (BUFx2, 18.9 fF)
    1317.2  u_state_word.q[6]/D
    1260.8  required (capture clock 475.3, uncertainty -28.0, pessimism +41.2, setup -27.6)
     -56.4  slack

The capture is an eight-way mux of the words that the partitions along the band send up, selected by ``state_select``. Its long wires are where the global routes and the placement estimate part most, and the launch register's clock comes 87 ps after the capture register's.

The repair
----------

The stage's repair (setup, margin 5 ps) first sized 2,229 cells together, which left +3.0 ps and five ends under the margin, and then buffered 1,156 nets, most on paths that met: 1,114 cells added in all (20,005 to 21,119), and detailed routing 32 more. The router's repair can keep to the cells of the failing paths. Each variant below ran the stage on the same database; the check of the stage stops on any gcell edge over its adjusted capacity.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - repair of the stage
     - cells after
     - setup after
     - gcell edges over the adjusted capacity
   * - stock, as in ``release_6``
     - 21,119
     - +18.5 ps
     - 0
   * - cells of failing paths only
     - stage stopped
     - +8.0 ps
     - 1, one track over, at (328.3, 167.6) um, the band's tightest area (114% of what detailed routing can fill before any repair)
   * - the same, then a full global route again
     - stage stopped
     - +8.0 ps
     - 1, the same edge
   * - the same, with no cell moves, or without the finishing steps
     - stage stopped
     - +8.0 ps
     - 1: the repair made the same 144 changes
   * - cells of failing paths only, no pin swaps
     - 20,044
     - +7.8 ps
     - 0

The last was taken (commits ``167c53f`` and ``b484710``): 144 cells resized, no buffer added for setup, and 39 hold buffers that the repair's own hold step added. Its detailed routing read -1.2 ps on extracted wires; the routed repair inserted 108 buffers for 3 slew ends, one long wire and 109 nets into or over the partitions, resized 103 cells, and ended at +17.6 ps of setup and +5.4 ps of hold on the router's extraction with no router violation: 20,152 cells. The same variant on the 1.0625 GHz top, which starts the stage at +22.9 ps, gave 20,195 cells and +32.7 ps after routing against 20,182 and +43.2 ps with the stock repair, so that grade keeps the stock repair; its global route DEF with the new script equals the old one.

Sign-off
--------

``signoff run signoff/burst_correlator_1250.toml --only timing`` on this build, at 12 threads:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=0.8 setup_slack_ns=0.017164 hold_slack_ns=0.003528 timed_endpoints=32314 ...
   SIGNOFF PARTIAL burst_correlator_1250 (not signed off): 8 passed; not run: lock, design, bench, ...

Setup at SS is +17.2 ps against the grade's goal of 16 ps (+22.1 ps in ``release_6``), on ``frame_ready[3]`` into ``u_frame_out.g_port[3].out_flags[3]``, the input whose 441 ps budget across the die binds this grade (run ``grade_top_1``); the state word capture's worst end has +40.3 ps there. Hold at FF is +3.5 ps (+2.1 ps). The whole configuration was judged in ``release_7``.
