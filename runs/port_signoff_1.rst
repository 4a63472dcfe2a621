port_signoff_1: the first whole sign-off of the partition
=========================================================

``signoff run signoff/port_correlator.toml`` on the routed partition of ``make views-port`` at ``GRANT_LOOKAHEAD`` 8, with the memories two M4 tracks apart, the PHY and pass-through inputs held 20 ps longer inside the partition, and the twelve-run bench. It took 15 minutes at eight jobs. The verdict was FAIL on one stale pending row (gate-level simulation, which passed), with electrical and record open: 26 checks passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 11 pins over; worst u_sched_store.phy_latency[2]$_DFF_P_/SE 0.3607 ns (at most 0.32)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``port_route_2`` (``--only`` checks)
     - ``port_signoff_1``
   * - setup slack at SS
     - +46.8 ps
     - +45.4 ps
   * - hold slack at FF
     - +7.6 ps
     - +13.1 ps
   * - router violations
     - 3
     - 0
   * - clock latency, skew, port-register skew
     - 209.7, 40.8, 18.2 ps
     - 213.2, 52.4, 25.3 ps
   * - clock-pin slew at TT
     - 33.1 ps
     - 35.4 ps
   * - static IR drop
     - not run
     - 0.70% (limit 1%)
   * - power at the workload
     - not run
     - 32.4 mW, 27.8 mW of it in the five memories
   * - lines, branches covered
     - 
     - 98.6%, 94.3%
   * - mutants caught (all, control)
     - 
     - 100%, 90%
   * - cells placed, utilization
     - 22,618, 56.3%
     - 23,449, 57.0%

The open electrical item is the scan enable. Functional constraints hold ``scan_en`` by case analysis, so the flow's repair never saw its net. A repair with the case lifted after the clock tree found nothing to do on placement estimates, yet eleven pins reached 361 ps after routing. The flow now repairs the net again at global route, where its wires are known; a trial in a scratch folder repaired seven nets there. That layout has not been judged by sign-off. ``runs/signoff.csv`` has no row yet, because no run was made with ``--record``.
