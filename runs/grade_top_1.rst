grade_top_1: the top at 800 ps
==============================

The 1.25 GHz top was built three times from synthesis to GDS with ``make synth-top place-top gds-top GRADE=1250`` at 8 threads, each on the grade's routed partition views of its time, and judged by sign-off. The first top (commit ``9739eff``) used the other grade's top flow unchanged with the grade's constraints: the subsystem budgets of the locked limits (PHY 320, downstream in 360 and out 320, bandwidth map 400, DBRu and frames 441 ps, APB 5 ns), the scan ports at 360 ps and the crossing and reset bounds at 800 ps.

Cause and fix
-------------

``signoff run signoff/burst_correlator_1250.toml --only slack,electrical,clocks,corners`` on the first top passed, with +13.4 ps of setup at SS and +3.6 ps of hold at FF, short of the grade's 16 ps goal. The worst paths all ran from ``frame_ready`` into the frame output clock gates and registers:

.. code-block:: text

   frame_ready[3] -> u_frame_out.g_port[3].u_out.u_gate.u_icg (clock gating check)
     0.4410  0.9373 ^ input external delay            (reference register at 496.3 ps)
     0.0418  0.9855 ^ port_buffer6421/Y (BUFx4_ASAP7_75t_R)
     0.0378  1.0233 ^ hold8691/Y (BUFx4_ASAP7_75t_R)
     0.0253  1.0486 ^ _15329_/Y (OA21x2_ASAP7_75t_SL)
             1.1546 ^ u_icg/CLK (ICGx1_ASAP7_75t_R)    (142 ps ahead of the reference)
    -0.0641  1.0626   library setup time
             0.0134   slack (MET)

The gate's clock runs some 140 ps ahead of the registers' mean, so that the registers behind it meet the mean, and the 441 ps budget of ``frame_ready`` leaves about 130 ps for the port buffer, one gate and the gate's own setup. The RVT ``ICGx1`` takes 64 ps of setup there. The hold buffer on the same net serves the ports' minimum input delay of 0 and holds at FF by less than its own delay, so it stays, and the port buffer is kept out of repair. The routed repair, which ran with no setup margin, could not improve the path: the gates are held as the RTL instantiates them and barred from sizing. The clock tree stage of the grade now makes the 16 frame output gates LVT ``ICGx1`` (42.8 to 46 ps of setup) before the tree is built, so that the builder balances their registers with their own delay, and the routed repair keeps 16 ps of setup (commit ``7bf4d61``). On the router's extraction the worst setup went from +11.8 ps to +20.9 ps.

The final top (commit ``3dc1708``, with the partition's pins taken from the other grade) was judged whole, with ``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  goals        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_port_gbps=80 ... power_mw=140.26 period_ns=0.8 setup_slack_ns=0.016411 hold_slack_ns=0.003273
   SIGNOFF OPEN burst_correlator_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, sign-off
     - 1.0625 GHz, ``release_4``
     - 800 ps
   * - setup slack at SS
     - +58.4 ps
     - +16.4 ps (``frame_ready[5]`` into ``u_frame_out.g_port[5].u_skid.u_gate``)
   * - hold slack at FF
     - +1.4 ps
     - +3.3 ps (``scan_in[4]`` into ``u_port1``)
   * - clock tree at SS, mean insertion
     - 496.6 ps
     - 417.2 ps
   * - partitions' register means at FF, against the top's mean
     - 294.6 to 300.4 ps, against 297.9 ps
     - 248.5 to 260.6 ps, against 250.6 ps
   * - own cells with the 121 spares (placed_cells)
     - 20,212
     - 21,027
   * - hold cells (``make check-hold-buffers``)
     - 301
     - 301
   * - SLVT share of the top's own cells
     - 0.3%
     - 3.4%
   * - power at the workload, TT, in all
     - 131.39 mW
     - 140.26 mW
   * - flat timing, ``func``: setup at SS, hold at FF
     - +39.1 ps, +3.2 ps
     - +8.6 ps, +2.3 ps

The top's chain ``scan_in[32]`` crossed between clock leaves 2,215 times before it was stitched again by leaf and 342 times after (2,240 and 331 in ``release_4``), and 22 of its buffers were taken out. The partitions' clock pins were balanced at FF as in the other grade, each by a sized LVT buffer chain, to means of 248.5 to 260.6 ps against the top's 250.6 ps.

Flat timing (``make grade-checks GRADE=1250``) passed in both modes at SS and FF with the grade's eight partitions. Its worst setup path is the same ``frame_ready[5]`` path into a frame output gate, 7.8 ps worse than the top alone reads it. Flat timing counts the port budgets from a register chosen among all 41,647 registers of both levels, whose means lie 5.7 ps apart at SS and 6.8 ps at FF (window 40 ps).

The open checks are the partition's: the ``dbru`` bench run at 800 ps misses two of its cases (*Verification*, section Bench of the 1.25 GHz grade), the coverage, gate-level and mutant checks cannot run while it fails, and ``levels`` stays open while the partition's own run is open. Every goal of the configuration passes: 80.0 Gb/s a port, 21,027 placed cells against 21,121, setup +16.4 ps against 16 ps, and 140.26 mW against 155 mW.

Power by kind (``scripts/power_breakdown.py`` with the partition's 16.487 mW): the eight partitions 131.90 mW, the top's clock 2.17 mW, sequential 2.52 mW and combinational 3.68 mW, against 124.54, 1.58, 2.16 and 3.12 mW at 1.0625 GHz.

Not run here: the hand-off of the grade's views, which ``make handoff`` builds (*Integration*).
