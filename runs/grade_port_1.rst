grade_port_1: the partition at 800 ps
=====================================

The 1.25 GHz partition was built three times from synthesis to its views, with ``make place-port views-port GRADE=1250`` at 8 threads, each time on the patched sources of ``build/grade_1250/src``. The first build (commit ``b01a1a6``) used the flow of release 4.0 unchanged with the grade's constraints, which give the memory gates and memories their clock latencies before the tree (-160 ps and -75 ps). Synthesis from the other grade's settings met 800 ps by its own estimate with 12 ps to spare (19,659 cells, 4,530 registers, LVT 20.7%). The builds were judged at placement by unit (``placed_timing_units.rpt``), at global route, and by sign-off.

Placement by unit
-----------------

Every unit but ``alloc_state`` stood within 5% of the period (40 ps) at placement in the first build, and ``grant_window`` held +74.6 ps, where the review expected the compare loop to need about 140 ps more than at 941 ps. Synthesis at 800 ps is the only change ahead of placement, so the loop's worst path came out some 130 ps shorter than in the other grade, with the same depth. ``alloc_state`` missed by 44.1 ps on the state banks' write data (``queue_address`` through three full adders to ``wd_in``), which the memories' 75 ps lead takes from the 585 ps that a memory input has. Those paths closed at the tree stage anyway, but the grade now repairs setup at detailed placement with no margin (commit ``9739eff``), and every unit came within 5% before the tree.

The second build showed that the pin placer had put 341 of the 758 signal pins elsewhere along their edge than in the other grade, because it orders the pins of a group by the netlist that it places. The grade now copies every pin's layer and shape from the 1.0625 GHz floorplan (commit ``3dc1708``), and the abstract check against the other grade's LEF and DEF passes: ``ABSTRACT CHECK PASS: 760 pins, outline 88.344 x 142.56 um, obstructions on 12 layers, 5 memories in place``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20

   * - worst setup slack at placement (ps)
     - 1.0625 GHz, ``release_4``
     - 800 ps, first build
     - 800 ps, final build
   * - ``alloc_state``
     - +73.2
     - -44.1
     - +30.8
   * - ``dbru_extract``
     - +80.4
     - +65.6
     - +35.3
   * - ``frame_stage``
     - +84.4
     - +74.9
     - +61.8
   * - ``grant_window``
     - +82.5
     - +74.6
     - +37.8
   * - ``header_check``
     - +78.3
     - +60.6
     - +36.9
   * - ``phy_input``
     - +54.3
     - +120.6
     - +108.9
   * - ``sched_store``
     - +64.9
     - +60.1
     - +49.6
   * - ``status_counters``
     - +44.8
     - +91.9
     - +126.7
   * - ``ds_pass``
     - +360.7
     - +283.5
     - +283.4
   * - outputs
     - +204.3
     - +189.8
     - +176.6
   * - SLVT share of the placed cells
     - 4.2%
     - 7.8%
     - 7.6%
   * - utilization after placement (floorplan check)
     - 55.0%
     - not measured
     - 55.1%

With the repair before the tree, units that had plenty of slack came out with less, though all within the limit. The worst paths that remain in ``grant_window`` run from ``phy_time`` and ``pin_time`` into the missing count, not through the compare loop.

Memory clocks and gate enables
------------------------------

The memory gates and their branches are built as in the other grade: each gate's clock pin takes the latest tree net that keeps the memory 60 ps ahead of the registers' mean at SS by the tree stage's estimate, which is still the root net. What changed for 800 ps is that placement and its repair now see the gates and memories at the clocks that the tree gives them, through the latencies in the grade's constraints. The lead and the enables were measured on sign-off's parasitics with ``scripts/memory_clock_report.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off parasitics
     - 1.0625 GHz, ``release_4``
     - 800 ps, final build
   * - memory clock lead at SS
     - 67.5 to 77.1 ps
     - 50.0 to 61.6 ps
   * - memory clock lead at FF
     - 40.2 to 49.0 ps
     - 29.8 to 41.4 ps
   * - setup slack at SS on the six gate enables
     - +86.9 to +282.1 ps
     - +65.2 to +166.3 ps
   * - worst gate enable
     - frame buffer read gate, from ``frame_ready``
     - the same
   * - setup slack at SS into the memory inputs
     - +39.1 ps
     - +42.7 ps
   * - hold slack at FF on the memory inputs
     - +22.3 ps
     - +5.4 ps (``ren_in`` of the frame buffer)

Each gate's enable at SS, with the sign-off parasitics of both grades:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - memory clock gate (enable's worst start)
     - 1.0625 GHz
     - 800 ps
   * - state bank 0 (``grant_window``)
     - +97.7 ps
     - +108.4 ps
   * - state bank 1 (``grant_window``)
     - +118.4 ps
     - +97.2 ps
   * - schedule bank 0 (``active_bank``)
     - +190.4 ps
     - +101.1 ps
   * - schedule bank 1 (``active_bank``)
     - +183.9 ps
     - +105.0 ps
   * - frame buffer, write (``checked_sop``)
     - +282.1 ps
     - +166.3 ps
   * - frame buffer, read (``frame_ready``)
     - +86.9 ps
     - +65.2 ps

The enables keep at least 65 ps, where the review had expected about -67 ps from the other grade's +74 ps less 141 ps. The logic in front of them was synthesized and placed for 800 ps with the gates' early clocks in view. The lead came out 10 to 16 ps shorter than in the other grade. The gates already hang on the root net, the earliest there is, and the registers' mean came out earlier by the tree stage's estimate (225.8 ps at SS, against 231.1 ps in run ``port_gates_1``), so no net gives the frame buffer its 60 ps (51.2 ps at the tree stage, 50.0 ps at sign-off). Its read enable now has the thinnest memory input hold (+5.4 ps at FF).

Sign-off
--------

``signoff run signoff/port_correlator_1250.toml --record -j 6`` on the final build (commit ``3dc1708``) gave SIGNOFF OPEN with 24 checks passing. The open ones are the ``dbru`` bench run at 800 ps and the coverage, gate-level and mutant checks that cannot run while it fails (*Verification*, section Bench of the 1.25 GHz grade).

.. code-block:: text

   OPEN  bench        14 of 15 items passed
         fail run/test=dbru,period_ns=0.800: BENCH FAIL the run did not reach its case: case failure on repeat, ...
   figures: bench_port_gbps=80 ... power_mw=16.487 period_ns=0.8 setup_slack_ns=0.02863 hold_slack_ns=0.001642
   SIGNOFF OPEN port_correlator_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition, sign-off
     - 1.0625 GHz, ``release_4``
     - 800 ps
   * - setup slack at SS
     - +40.3 ps
     - +28.6 ps
   * - hold slack at FF
     - +1.9 ps
     - +1.6 ps
   * - compare loop at SS (``g_entry[7].upper_q[4]`` to ``ev_missing[1]``)
     - 
     - +64.0 ps
   * - cells routed (taps and fill left out)
     - 22,401
     - 22,421
   * - SLVT share of the routed cells
     - 4.2%
     - 5.8%
   * - utilization, routed
     - 56.3%
     - 56.6%
   * - hold cells (own count)
     - 408
     - 433
   * - power at the workload, TT
     - 15.57 mW
     - 16.49 mW

Power by kind (``scripts/power_breakdown.py``): memory clock pins 0.632 mW, memory leakage 0.644 mW, the memories' 2 mW each for IR 10.000 mW, clock network 1.463 mW, sequential 2.894 mW and combinational 0.853 mW, against 0.568, 0.644, 10.000, 1.167, 2.486 and 0.701 mW at 1.0625 GHz. The logic's dynamic power grew by 19%, close to the ratio of the clocks (18%).

The chains are stitched again by clock leaf after the tree, as in the other grade: the four chains cross between leaves 539, 722, 617 and 506 times before and 103, 125, 124 and 88 times after (483, 705, 559 and 527 before and 83, 107, 100 and 77 after in ``release_4``).

Not run here: the scan shift, reset and flat timing checks, which ``make grade-checks GRADE=1250`` runs once the top has its sign-off parasitics (run ``grade_top_1``).
