port_gap_trial: stacked memories with a gap
===========================================

A trial in a scratch folder, not in the flow: the partition's floorplan with
each upper memory of a stacked pair moved up, then every stage through fill,
so that the three M4 spacing markers of port_route_1 can be judged. The
floorplan script itself is unchanged.

A gap of 0.048 um cleared the pins but left the two obstructions 0.048 um
apart, still under the 0.072 um that wide metal needs:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_sched_store.g_bank\[0\].u_ram.u_ram inst:u_sched_store.g_bank\[1\].u_ram.u_ram
     bbox = (2.1600, 44.1600) - (18.8800, 44.2080) on Layer M4

A gap of 0.096 um (two M4 tracks, so the pins stay on tracks) routed clean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - upper memory origins in the core (um)
     - router violations
     - setup, router's estimate (ps)
     - hold (ps)
   * - 42.0, 84.0, 70.08 (as built)
     - 3
     - +23.2
     - +10.4
   * - 42.048, 84.096, 70.128
     - 2
     - +32.8
     - +8.5
   * - 42.096, 84.192, 70.176
     - 0
     - +26.5
     - +8.7

Utilization stays at 55.8%. Sign-off was not run on the trial. The floorplan
check allows 0.25 um on each origin, so the moved memories pass it, but the
check was not run either.
