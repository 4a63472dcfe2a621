hold_count_1: hold buffers of the release 3.0 layouts
=====================================================

The hold buffers of both levels of the release 3.0 build (run ``release_3``) were counted with the new count (*Project checks*, section Hold buffer count) at commit ``498dc33``. The three targets ran with ``HOLD_TOP_DEF``, ``HOLD_PORT_DEF`` and ``CHECK_PORT_LEF`` pointed at that build's final DEFs and the partition's abstract, and the stage DEFs beside them:

.. code-block:: text

   make check-hold-buffers HOLD_TOP_DEF=.../burst_correlator/11_finish.def CHECK_PORT_LEF=.../port_correlator/views/port_correlator.lef
   make check-hold-buffers-port HOLD_PORT_DEF=.../port_correlator/11_finish.def
   make check-hold-buffers-fault HOLD_PORT_DEF=.../port_correlator/11_finish.def

The same targets then counted the DEFs of the clock tree, global route and detailed route stages of both levels, each with only the stages before it in ``HOLD_TOP_STAGES`` or ``HOLD_PORT_STAGES``. This is the figure before any change to hold repair.

.. code-block:: text

   by stage (cells of this DEF first held by each stage DEF)
     stage                         first     held there     gone since
     8_clock_tree                    872            872              0
     9_global_route                 1319           2191              0
     10_detail_route                1985           4176              0
     after 10_detail_route             0

   hold buffers: 4176 (limit 1000)
   FAIL: burst_correlator has 4176 hold buffers, over the limit of 1000

The top fails at 4,176 cells. The partition has 1,635, so the whole design carries 4,176 + 8 x 1,635 = 17,256 hold buffers. Every counted cell is a ``BUFx2`` or ``BUFx4`` named ``hold*``, and neither level holds a delay cell. No counted cell was removed between stages, and every one was placed on a chain with a known start and end.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (final DEF)
     - ``burst_correlator``
     - ``port_correlator``
   * - hold buffers
     - 4,176
     - 1,635
   * - ``BUFx2_ASAP7_75t_R`` / ``BUFx4_ASAP7_75t_R`` / ``BUFx2_ASAP7_75t_L``
     - 3,161 / 1,014 / 1
     - 1,056 / 579 / 0
   * - added by the clock tree / global route / detailed route stage
     - 872 / 1,319 / 1,985
     - 1,144 / 491 / 0
   * - chains
     - 2,711
     - 1,088
   * - chains from a register output to a scan flop's SI
     - 1,204
     - 694
   * - chains from a partition output to a register's D
     - 951
     - 
   * - chains from a port buffer to a register's D
     - 135
     - 337
   * - chains from a logic gate to a register's D
     - 118
     - 20
   * - chains ending at a logic gate's input
     - 148
     - 1
   * - chains from a port buffer to a partition input
     - 90
     - 
   * - chains ending at SI / D, in all
     - 1,205 / 1,239
     - 699 / 371
   * - longest chain
     - 8 cells, port buffer to D
     - 5 cells, port buffer to D

The rest of the top's chains start at repair's own buffers or at synthesis inverters (45) or straight at the ports ``bwmap_port`` and ``frame_ready``, ahead of their port buffers (2). In the partition, 10 chains stand between an input port and its port buffer (``ds_in``, ``sched_entry`` and ``phy_data``), and one ends at the ``ren_in`` pin of the frame buffer's register file. The partition pins with the most chains at the top are ``frame_data`` (565), ``dbru_bufocc`` (185), ``frame_alloc_id`` (123) and ``state_data`` (80). In the partition they are the port buffers of ``ds_in`` (144), ``phy_data`` (64) and ``sched_entry`` (59).

At the top the count grows most in two groups of chains. The first runs along the scan chains, from one flop's output to the next flop's SI, with no logic between them. The second runs from the partitions' outputs to the top's registers. The repair after detailed routing, with its 10 ps hold margin at the top, added 1,985 cells, and in that stage the chains from a register to SI went from 340 to 1,204. The partition's own repair after routing (5 ps margin) added none.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage DEF
     - top cells
     - top, register to SI
     - top, partition output to D
     - partition cells
     - partition, register to SI
     - partition, port buffer to D
   * - ``8_clock_tree``
     - 872
     - 306
     - 78
     - 1,144
     - 290
     - 332
   * - ``9_global_route``
     - 2,191
     - 340
     - 470
     - 1,635
     - 694
     - 337
   * - ``10_detail_route``
     - 4,176
     - 1,204
     - 951
     - 1,635
     - 694
     - 337
   * - ``11_finish``
     - 4,176
     - 1,204
     - 951
     - 1,635
     - 694
     - 337

``check-hold-buffers`` failed on the final DEF and on those of the global route and detailed route stages, and passed only on the clock tree stage's 872. ``check-hold-buffers-port`` passed at every stage under its report-only limit. ``check-hold-buffers-fault`` passed, which means the count failed as it must:

.. code-block:: text

   planted 3 cells before u_alloc_state.clear_address\[0\]$_SDFFE_PP0P_/D: hold_planted_0 (BUFx2_ASAP7_75t_R), hold_planted_1 (HB1xp67_ASAP7_75t_R), planted_delay_2 (HB4xp67_ASAP7_75t_R)
   hold buffers: 1638 (limit 1635)
   FAIL: port_correlator has 1638 hold buffers, over the limit of 1635
   Error: count_hold_buffers.tcl, 413 stage DEF build/checks/hold/fault/cut_stage.def: COMPONENTS section does not end

On scratch copies of the script, the fault target itself failed in three cases: when delay cells were not counted (the copy counted 1,637, not 1,638), when the limit was never applied, and when a stage DEF without the end of its components was accepted.

Not covered by this run: the count reads no timing, so it cannot say which of these cells a chain still needs or how much slack each holds. The stage of a cell is found by its instance name only. The late ECO and metal-only partitions were not counted. A chain that ends at a logic gate is not followed on to the register behind the gate. ``make signoff`` does not run the count yet.
