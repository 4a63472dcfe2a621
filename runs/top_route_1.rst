top_route_1: first tree and global routes of the top
====================================================

The top placed again on the routed partition's views, then its clock tree
stage and global route. The top's tree builder takes the partitions' ``clk``
pins as sinks with the tree delays of their Liberty views, and it balanced
the two levels as planned:

.. code-block:: text

   clock clk at ss: 5407 registers, insertion 448.1 to 466.7 ps, mean 454.2, skew 18.5, farthest from mean 12.5
   partitions at ss: register means 422.7 to 445.3 ps (182.0 ps behind the pin)
   clock clk at ff: 5407 registers, insertion 256.3 to 274.0 ps, mean 265.4, skew 17.7, farthest from mean 9.1
   partitions at ff: register means 253.0 to 266.3 ps (109.6 ps behind the pin)

After repair at both corners the stage ended at +1.3 ps setup and +7.2 ps
hold, with 873 hold buffers and 910 port buffers.

The first global route stopped in hold repair: the router refused to add
more buffers after 2,185, because hold buffers were capped at 10% of the
cells. Hold was met by then (+7.2 ps), and the buffers sat mostly on the
``ds_in`` pins of ``u_port7`` (108) and ``u_port5`` (54) and on the skid
registers of ``frame_out``. The cap was taken away.

The second global route then left two gcell edges with more wires than free
tracks, both at an outer partition's ``clk`` pin. The congestion report
gave, for ``u_port0``:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:clknet_leaf_0_clk
     comment: capacity:2 usage:3 congestion:2
     bbox = (46.1700, 144.2100) - (46.7400, 144.7800) on Layer -

The pin on M5 is reached through a gap of two tracks at the partition's
north edge, and the tree gives its upper nets double spacing. The nets into
the partitions' ``clk`` pins now keep the default rule (top_route_2).

The same run showed two more things that later runs take up. Hold repair
added 2,968 buffers for 371 endpoints, and the router went on with gcell
edges over the capacity that the layer adjustment leaves, because free
tracks remained. Neither stopped the stage, which had no check of its own
for overflow yet.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
   * - placed
     - +94.5
     -
     - 15,950
   * - clock tree, repaired
     - +1.3
     - +7.2
     - 17,152
   * - global route, second try
     - +5.4
     - +7.2
     - 23,419
