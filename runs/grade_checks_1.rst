grade_checks_1: own checks of the 1.25 GHz grade
================================================

``make grade-checks GRADE=1250 THREADS=4`` ran at commit ``29680bc`` on copies of the grade's latest routed partition and top, with the partition's views, the patched sources in ``build/grade_1250/src`` and the SS SPEF of both levels. The partition's SPEF comes from its sign-off run. The top had no complete sign-off run yet, so its SPEF comes from a sign-off run of the grade's top configuration limited to ``--only slack,electrical,clocks,corners``, which extracts it in the same way. The 1.0625 GHz partition's abstract and routed DEF are those of release 4.0 (run ``release_4``). Flat timing ran in the router's timer at 4 threads (``FLAT_TIMER``). The whole target took 4 minutes 49 seconds and ended with:

.. code-block:: text

   GRADE CHECKS FAIL: check-channels-fault check-assertions check-abstract

Every other check passed, and every planted fault failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - check
     - result
     - verdict
   * - floorplan, partition
     - utilization 55.2% (54.9% without the spare cells), five memories in place, 758 signal pins on their sides, four chains of 1,132 and 1,133 flops
     - pass
   * - floorplan, top
     - eight partitions in one row, channels 11.976 um
     - pass
   * - floorplan faults
     - turned state banks: ``FAIL: macro u_alloc_state.g_bank\[0\].u_bank.u_ram.u_ram at (50.000, 28.080) MY, expected (50.0, 28.0) R0``; ten spare groups renamed: ``FAIL: register removed_g10_flop has no spare group within 15.0 um (nearest 19.6 um)``
     - failed as they must
   * - four-state reset
     - ``RESET XCHECK PASS`` on the patched RTL; the fault gave ``RESET XCHECK FAIL: 1341 problems in 6 kinds``
     - pass
   * - SLVT share
     - 6.4% of 200,330 cells of the whole chip (12,756 SLVT); all-SLVT partition fault 85.2%
     - pass
   * - channels
     - every channel at most 12.0 um and empty
     - pass
   * - channels fault
     - the good case of ``tests/cases/channels`` failed: ``FAIL: u_port0 stands 2.160 um above the die's south edge, expected 8.64 um``, and the same for the other seven partitions
     - fail
   * - scan shift
     - ``SCAN SHIFT PASS: 34 chains, 41714 flops, 5661 clocks``; the fault gave ``SCAN SHIFT FAIL: 16 of 34 chains`` and the forked chain
     - pass
   * - bumps
     - every feed point on an M9 strap of its net in the routed top; with the rails swapped, ``feed point (21.875, 34.45) of VDD is on no M9 strap of VDD``
     - pass
   * - memory clock gates
     - 6 clock pins of 5 memories, each behind its own gate; the fault gave ``fail: 2 of 6 memory clock pins in port_correlator``
     - pass
   * - bench assertions
     - eleven runs pass at ``+period_ns=0.800`` with no assertion failed (workload 80.00 Gb/s a port); ``dbru`` ends ``BENCH FAIL 2 failures``
     - fail
   * - gates held open
     - testbench checks pass with each gate held open, and the wrapper's assertion fired 447,599 times (single-port) and 104,981 times for each port of the frame buffer
     - pass
   * - hold cells
     - top 259 within 1,000; partition 465 (report only); the fault gave ``hold buffers: 468 (limit 465)``
     - pass
   * - flat timing
     - all four sessions pass, see below; the 500 ps fault gave ``FAIL: setup WNS is -278.5 ps``
     - pass
   * - abstract against the 1.0625 GHz partition
     - ``ABSTRACT CHECK FAIL: 341 differences``
     - fail
   * - abstract faults
     - the grade against itself passed (760 pins, outline 88.344 x 142.56 um, obstructions on 12 layers, 5 memories); the moved pin and the moved state bank failed
     - failed as they must

Flat timing of the 1.25 GHz top with eight 1.25 GHz partitions, with the clock tree propagated and both SPEF files read:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  parasitics result
   func   FF          164.3          0.0        2.8          0.0  read       pass
   func   SS           21.5          0.0       21.0          0.0  read       pass
   shift  FF          701.6          0.0        2.8          0.0  read       pass
   shift  SS          599.7          0.0       21.0          0.0  read       pass

At SS the mean clock arrival of the top's 5,407 registers and of the partitions' 36,240 registers differ by 10.3 ps, within the window of 40.0 ps. The worst setup path across a boundary (63.4 ps) runs from ``ds_in[458]`` to a pass-through register of ``u_port3``.

The abstract check compares the grade's partition with release 4.0's. Outline, class, obstructions, pin directions and uses, the memories' places and the pins of ``ds_in``, ``ds_out``, ``clk``, ``rst_n`` and the scan ports agree. The other 341 of the 758 signal pins stand at other places on the same edge and layer (M5), for example:

.. code-block:: text

   FAIL: pin cfg_fec_ratio[0]: 1.0625 GHz has M5 RECT (10.992 142.476 11.016 142.560), 1.25 GHz has M5 RECT (13.872 142.476 13.896 142.560)
   FAIL: pin phy_data[0]: 1.0625 GHz has M5 RECT (27.600 0.000 27.624 0.084), 1.25 GHz has M5 RECT (27.696 0.000 27.720 0.084)

The floorplan places ``clk`` and the pass-through pins at fixed positions and gives every other interface a region, inside which the pin placer orders the pins by the netlist that it places. The grade's netlist differs, so these pins move within their regions. The floorplan check passes because it checks the regions, not positions. The grade's own abstract is consistent with its own top, so the layout is not broken, but the partition does not keep the other grade's pin positions, which the plan requires. An earlier routing of the grade's partition gave the same 341 differences.

The ``dbru`` run fails in the simulator and in sign-off's bench of both grade configurations (``run/test=dbru,period_ns=0.800``). It is the run's own reachability check that fails, not a compared value. The repeats of a refused report must land on both sides of ``DBRU_LATENCY`` cycles after the failed DBRu. At 941 ps the patched bench places them 17, 15, 7, 5, -9 and -13 cycles away, and at 800 ps 8, 6, -3, -6, -22 and -27, all on one side. The same run passes at 941 ps on the same patched sources, so the case is timed in a way that moves with the period. The bench is locked.

``check-channels-fault`` fails on its good case at both grades, because the test tops in ``tests/cases/channels`` stand their partitions 2.16 um above the die's south edge, and the channel check has asked for 8.64 um since the top's south band was added. ``make signoff`` does not run this target, so release 4.0 did not show it.

The lock, design and bench checks of ``port_correlator_1250`` and ``burst_correlator_1250`` took 2 minutes 18 seconds and 2 minutes 33 seconds at ``-j 4``, beside another sign-off run on the same machine. A second run of the partition's took 2 minutes 5 seconds. Making the patched sources takes well under a second. This is the time that CI gains.

Not covered by this run: the top's SPEF is not from a complete sign-off run of the grade, and flat timing read the SS SPEF at both corners, as for the other grade. The partition's utilization limit of 56% was checked on the placed DEF only. The abstract check reads no Liberty view or GDS. ``make signoff`` does not call ``grade-checks`` yet.

Two of the three misses were closed afterwards in commit ``3dc1708``: the grade's partition now takes every pin from the other grade's floorplan, so that the abstract check passes (run ``grade_port_1``), and the channel check's test tops stand on the south band, so that their good case passes and ``make signoff`` runs the target. The ``dbru`` run stays open. ``make grade-checks GRADE=1250`` on the final builds is in *Checks*, section Results.
