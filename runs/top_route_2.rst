top_route_2: the top routed, first sign-off look
================================================

The top from its clock tree stage on, with the nets into the partitions'
``clk`` pins on the default rule (top_route_1). Global routing then had no
edge short of free tracks, but 57 gcell edges at the centre of the band
stayed over the capacity that the layer adjustment of a quarter leaves, and
47 after repair, each with free tracks left. The router went on,
and detailed routing closed with no violation. The router's repair on
extracted wires ended at -0.9 ps setup by its own estimate and added 535
hold buffers to the 2,877 of global route.

``signoff run signoff/burst_correlator.toml --only slack,electrical,clocks,routing``
judged this layout, with the partition as its Liberty views:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - corner
   * - worst setup slack
     - +8.8 ps (TNS 0)
     - SS
   * - worst hold slack
     - +5.1 ps (TNS 0)
     - FF
   * - clock latency of the top's registers, skew
     - 445.7 ps, 26.1 ps
     - SS
   * - port-register skew, clock pin slew
     - 6.3 ps, 34.9 ps
     - SS, TT
   * - router violations
     - 0
     -
   * - signal wire, vias
     - 526,630 um, 256,447
     -
   * - cells, SLVT share
     - 24,336, 7.2%
     -

Slack, clocks and routing passed every item and failed only on their rows in
the pending list, which no longer match anything. Electrical stayed open on
two items:

.. code-block:: text

   fail slew/func/SS: 31 pins over; worst u_apb_core_regs.u_state_word.u_gate.u_icg/SE 0.3285 ns (at most 0.32)
   fail port_buffers: 2528 ports meet logic with no buffer or pad between: ds_in[0], ds_in[1000], ...

``scan_en`` is held by case analysis in both modes' constraints, so repair
never looked at its net, which reaches every flop and clock gate of the
band. The ports without a buffer were those that run straight to a
partition pin, which the clock tree stage had left out on purpose.

The next run (top_route_3) repairs ``scan_en`` with the case lifted, stops
on any gcell edge over its reduced capacity, and repairs hold at global
route only where it fails, because the padding of ends that met hold
narrowly took most of the 2,877 buffers.
