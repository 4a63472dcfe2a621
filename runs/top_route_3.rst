top_route_3: the top on the new partition, band congestion
==========================================================

The top from synthesis on, on the views of port_route_2, with the changes
that top_route_2 called for: ``scan_en`` repaired with its case analysis
lifted, the stage's own check for gcell edges over capacity, and hold
repaired at global route only where it fails.

The first tree stage also gave a buffer to every north port, those into the
partitions (``ds_in``, scan) included, 2,128 in all. Global routing then
stopped on two gcell edges over capacity in the ``ds_in`` column above
``u_port2``. Without the buffers on ports into the partitions (907 port
buffers) it still stopped. The cells in the crowded gcells were read: about
200 buffers that repair had put on nets running over or into the partitions
to sharpen their edges, 4,600 of them in the band, which no limit asks for.
These are the global-route tries on the same tree:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layer adjustment and repair at global route
     - gcell edges over capacity
     - setup after repair (ps)
     - outcome
   * - 0.05, with ``repair_design``, hold margin -1
     - 2
     - +27.3
     - stopped
   * - 0.05, the same, and a full second route
     - 2
     -
     - stopped
   * - 0.10, without ``repair_design``
     - 1 (before repair)
     -
     - stopped
   * - 0.05, without ``repair_design``, hold margin 5
     - 1
     -
     - stopped
   * - 0.05, without ``repair_design``, hold margin -1 (kept)
     - 0
     - +9.7
     - routed
   * - 0.0, with ``repair_design``, on the tree with 2,128 port buffers
     - 0
     - +1.4
     - 476 router violations after the first pass, setup -204 ps by the router

The kept global route routed clean in the end, but it took the router 13
minutes and three rounds of its own repair, which added 358 buffers for
slew and 105 for hold. On the old netlist the same top had routed clean in
under a minute with a quarter of each layer held back and full repair
(top_route_2), so the band has little room to spare either way.

``signoff run signoff/burst_correlator.toml --only slack,electrical,clocks,routing``:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 2377 ports meet logic with no buffer or pad between: ds_in[0], ds_in[1000], ...
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.020888 ns (at least 0), phy_data[510] to u_port7/phy_data[62]; 8 of 14213 endpoints miss, by 0.08174 ns in all
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row burst_correlator:routing: remove the row

Clocks passed every item but its stale pending row (latency 445.4 ps at SS,
skew 31.2 ps, port-register skew 11.1 ps, clock pin slew 34.5 ps), and hold
was +6.6 ps at FF. The ``scan_en`` slew is mended. The setup miss is on ``phy_data`` of
``u_port7``: the tree stage's hold repair had put a buffer on that port's
net, which runs from the south die edge straight up into the partition. No
row lies near it, so the buffer stood in the band and the net went 140 um up
and back. The next run (top_route_4) leaves every net from a port straight
to a partition pin as a bare wire.

The top's tree meets each partition's latest register, so the partitions'
mean arrival is 21 to 35 ps ahead of the top's registers at SS and up to
18 ps at FF. A trial that put a BUFx4 on each partition's ``clk`` pin
brought SS within 8 ps, but left the partitions up to 20 ps behind at FF,
and the hold repair that followed took 2,763 buffers. It was left out.
