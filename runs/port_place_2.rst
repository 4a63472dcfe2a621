port_place_2: the partition at depth 8
======================================

``port_place_1`` placed the depth-4 partition (16,356 cells) in a core of 496 rows at 52.1% with +46.6 ps of setup slack. With the window at 8 entries the netlist grew to 18,224 cells, and the same outline would have held 56%. A trial in a scratch folder at 520 rows placed at 53.0% with +57 ps, so the area, not timing, set the outline. The core took 512 rows (84.024 x 138.24 um), which gives 53.6%, and reran ``make place-port``.

.. code-block:: text

   u_sched_store     53.6  write_entry[48] -> store_product[24]
   u_alloc_state     84.9  dbru_index[7] -> state bank write data
   u_grant_window    87.1  u_phy_input.pin_time[8] -> ev_missing[0]
   cells 19165: RVT 84.0%, LVT 11.2%, SLVT 4.8%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``port_place_1`` (depth 4)
     - ``port_place_2`` (depth 8)
   * - core
     - 84.024 x 133.92 um
     - 84.024 x 138.24 um
   * - utilization
     - 52.1%
     - 53.6%
   * - worst setup slack
     - +46.6 ps
     - +53.6 ps
   * - compare loop (``u_grant_window``)
     - +82.5 ps
     - +87.1 ps
   * - SLVT share
     - 4.4%
     - 4.8%

The compare loop at depth 8 placed with +87 ps, so the one-cycle loop does not bound the depth here, and the build keeps 8. Hold is -7.1 ps before the clock tree and is left to the tree stage. The floorplan check passed on this layout. The timing uses ideal clocks and the kit's wire values, so it leaves out the clock tree and routing.
