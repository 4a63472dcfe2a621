port_route_2: the partition on the new netlist
==============================================

The same stages as port_route_1 on the netlist with the second prefetch
register in the schedule store (4,530 registers against 4,422), from
synthesis through the views, followed by the same sign-off run.

The tree came out less even than before (skew 36 ps at SS against 22), and
the memories landed nearer the planned lead:

.. code-block:: text

   clock clk at ss: 4530 registers, insertion 207.3 to 243.5 ps, mean 223.7, skew 36.2, farthest from mean 19.8
   clock clk at ff: 4530 registers, insertion 117.5 to 141.3 ps, mean 129.0, skew 23.8, farthest from mean 12.3
   memory u_alloc_state.g_bank\[0\].u_bank.u_ram.u_ram/clk at 163.8 ps, 59.9 ps ahead of the mean

The memories lead by 37 to 60 ps at SS and 19 to 32 ps at FF. Global routing
left no gcell edge over capacity, the tightest at 96%. The detailed route
left the same three M4 markers at the stacked memories as port_route_1, and
nothing else.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - port_route_1
     - port_route_2
     - corner
   * - worst setup slack, sign-off (TNS)
     - +28.6 ps (0)
     - +46.8 ps (0)
     - SS
   * - worst hold slack, sign-off (TNS)
     - +10.0 ps (0)
     - +7.6 ps (0)
     - FF
   * - clock latency, skew, port-register skew
     - 205.4, 23.7, 10.6 ps
     - 209.7, 40.8, 18.2 ps
     - SS
   * - clock pin slew
     - 36.5 ps
     - 33.1 ps
     - TT
   * - router violations
     - 3
     - 3
     -
   * - cells, SLVT share
     - 21,715, 3.6%
     - 22,618, 4.1%
     -
   * - cell and tap area, utilization
     - 3,386 um2, 55.8%
     - 3,454 um2, 56.3%
     -
   * - hold buffers (tree stage, global route)
     - 847, 633
     - 931, 502
     -

The verdicts are those of port_route_1: slack, electrical and clocks fail only
on their stale rows in the pending list, and routing is open on the three
markers. The skew of 40.8 ps is within sign-off's window for port registers
(47 ps, 5% of the period), but with less to spare. The views of this run are
the ones in ``build/port_correlator/views``, and the top was placed and
routed on them (top_route_3).
