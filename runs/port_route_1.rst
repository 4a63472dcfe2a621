port_route_1: first routed partition
====================================

``make views-port`` from the placed partition through the clock tree, global
route, detailed route, fill, GDS and views, followed by
``signoff run signoff/port_correlator.toml --only slack,electrical,clocks,routing``
on the result.

This run used the partition's netlist before the schedule-read change
(21,715 cells after routing). Global routing ended with no gcell edge over
capacity after one extra round, the tightest gcell at 95%. The router's
repair on extracted wires found nothing to do (setup +23.2 ps, hold +10.4 ps
by its own extraction). The detailed route closed its own count at zero but
wrote three markers to its violation report, which it leaves out of that
count, and sign-off counts them:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 3 ... _04487_ and inst:u_sched_store.g_bank[0].u_ram.u_ram at 18.868 44.184 um,
     _04615_ and inst:u_alloc_state.g_bank[0].u_bank.u_ram.u_ram at 52.172 72.264 um,
     _04679_ and inst:u_sched_store.g_bank[1].u_ram.u_ram at 10.570 86.184 um

Each marker sits where two memories are stacked without a gap: schedule bank
1 on bank 0, the frame buffer on bank 1 and state bank 1 on bank 0. The
upper memory's lowest pin (``rd_out[0]``, 0.048 um above its edge) is wired,
and the lower memory's M4 obstruction covers it up to the shared edge. The
obstruction counts as wide metal, for which the technology LEF asks 0.072 um,
so the pin itself is too close and no route to it can pass. The cure is in
the floorplan (port_gap_trial).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, extracted)
     - value
     - corner
   * - worst setup slack
     - +28.6 ps (TNS 0)
     - SS
   * - worst hold slack
     - +10.0 ps (TNS 0)
     - FF
   * - clock latency, skew, port-register skew
     - 205.4 ps, 23.7 ps, 10.6 ps
     - SS
   * - clock pin slew
     - 36.5 ps
     - TT
   * - router violations
     - 3
     -
   * - wire, vias
     - 162,518 um, 218,725
     -

Verdicts: slack, electrical and clocks pass on every item and fail only on
their rows in the pending list, which no longer match anything. Routing is
open on the three markers. Antennas were not judged, because the kit's
technology LEF has no antenna rules, and DRC and LVS were not run.

Two checks of the flow were tried on bad input once. The GDS merge without
the SL cell layouts and without its allowance for the memories stopped with
"error: 66 cells have no layout, such as AND2x2_ASAP7_75t_SL, ..." and
wrote no file, and the violation count stopped with "no router violation
report at build/work/backend/none.rpt" on a missing report.
