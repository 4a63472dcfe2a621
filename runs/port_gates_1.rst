port_gates_1: clock gates on the partition's memories
=====================================================

The partition was built again from synthesis with a clock gate on each memory clock (*Plan*, section Memory clock gates), with ``make synth-port route-port views-port`` at commit ``0c79bf4`` and 8 threads, and judged with ``signoff run signoff/port_correlator.toml --only slack,electrical,clocks,power -j 8``. The same commit also took the flow's own hold margins out of the partition: the tree stage repairs hold to the constraints' 8 ps uncertainty and no further, global route repairs only failing ends, and the routed repair keeps 3 ps, the difference that release 3.0 showed between its own extraction (6.2 ps) and sign-off's (4.1 ps).

The first attempt gave each gate's clock pin the tree net whose driver came closest to the aimed arrival, as release 3.0 did for the memories' buffers. The gate and its BUFx16f take 78 to 84 ps at SS, so the aim was about 80 ps after the clock pin, and the tree has no net there near the memories: its root drives at 65 ps and its leaves at 110 ps and later. Five gates took the root and one schedule bank a leaf, which left that bank 23.5 ps ahead of the registers at SS and 16.5 ps at FF. The rule now takes the latest net whose driver keeps at least the 60 ps lead, so every gate sits on the root net.

.. code-block:: text

   memory clock gate u_sched_store.g_bank\[0\].u_ram.u_clock_gate.u_icg on clknet_0_clk (driver at 64.7 ps, aimed at 82.5, branch delay 80.2 ps at ss)
   clock clk at ss: 4530 registers, insertion 212.2 to 252.6 ps, mean 231.1, skew 40.4, farthest from mean 21.6
     memory u_sched_store.g_bank\[0\].u_ram.u_ram/clk at 159.3 ps, 75.0 ps ahead of the mean
   [INFO RSZ-0032] Inserted 954 hold buffers.
   [INFO RCX-0910] Routed: setup slack 33.668, total 0.000, hold slack 5.105, pins at or over limits 0.
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   figures: power_mw=15.683 period_ns=0.941 setup_slack_ns=0.038435 hold_slack_ns=0.002208

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition
     - release 3.0 (``release_3``)
     - ``port_gates_1``
   * - memory clock lead at SS, tree stage
     - 41.6 to 52.1 ps
     - 69.8 to 82.0 ps
   * - memory clock lead at FF, tree stage
     - 21.6 to 27.5 ps
     - 40.9 to 51.2 ps
   * - hold buffers (tree, global route, routed)
     - 1,635 (1,144, 491, 0)
     - 1,011 (954, 57, 0)
   * - hold buffers ending at a scan input
     - 699 chains
     - 234 chains
   * - setup slack, SS
     - +53.1 ps
     - +38.4 ps
   * - hold slack, FF
     - +4.1 ps
     - +2.2 ps
   * - power at the workload, TT
     - 32.44 mW
     - 15.68 mW

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - power by kind (``scripts/power_breakdown.py``)
     - release 3.0
     - ``port_gates_1``
   * - memories, clock pin energy by Liberty
     - 17.14 mW
     - 0.57 mW
   * - memories, leakage
     - 0.64 mW
     - 0.64 mW
   * - memories, 2 mW each for IR (configuration)
     - 10.00 mW
     - 10.00 mW
   * - clock network (tree, gates)
     - 1.37 mW
     - 1.17 mW
   * - sequential
     - 2.48 mW
     - 2.49 mW
   * - combinational
     - 0.80 mW
     - 0.82 mW

The memory clocks now run 10 to 22 ps more than the 60 ps asked for ahead of the registers, which costs the memories' input setup and helps their input hold. The drop in setup slack, 53.1 to 38.4 ps, is on register paths, not on the gates' enables, whose worst setup slack at the tree stage is 74 ps. The structural check passes on this layout (``make check-memory-gates``: 6 clock pins of 5 memories, each behind a clock gate of its own).

Not run here: the bench, coverage and mutants on this netlist (the bench ran on the RTL at commit ``42e4e21`` and passed), and the rest of sign-off. Of the 1,011 hold buffers, 234 chains end at a scan input, and most of the rest lie behind the port buffers of inputs whose minimum input delay is 0.
