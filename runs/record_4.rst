record_4: both levels on the new base, judged before the release run
======================================================================

The partition was built again with its chains stitched by clock leaf after its tree, its views written again, and the top, the late ECO and the metal-only change were built on it, with ``make route-port views-port abstract-port``, ``make synth-top place-top route-top gds-top``, ``make eco-synth eco-layout eco-views eco-lef-check``, the same for ``metal-`` and ``make eco-gds-top metal-gds-top``, at commit ``bc56f7d`` and 8 threads. The top's flow is that of run ``top_hold_1``, now on the gated partition's views.

The three partition configurations were then judged whole with ``signoff run signoff/NAME.toml --record -j 8``, one after another, and the three tops with ``--only bench,size,placement,routing,power,slack,constrained,exceptions,sdc --record``, each after its partition, so that the top's power counts each partition from its own run. The top's other checks ran once with ``--only drc,lvs,equiv,rtl,gatesim,ir,antenna,crossings,structure,macros,grid,routing,corners,parasitics,sdc,constrained,exceptions,rebuilt,levels`` and their own ``--out``, and ``--only slack,electrical,clocks,placement,size`` before that. These runs wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS port_correlator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS port_correlator_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS port_correlator_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=131.39 period_ns=0.941 setup_slack_ns=0.058438 hold_slack_ns=0.00142 ...
   PASS  drc          3 of 3 items passed, 2350 s
   FAIL  levels       0 of 1 items passed, 0 s
   hold buffers: 301 (limit 1000)
   hold buffers: 408 (limit 2000)

The top's ``levels`` check failed in the run with its own ``--out``, which started before the partition's whole run had judged the partition's GDS: it found no run of the partition's own. Every other check of the top passed in one of the three runs. Not run here: the top's mutant, coverage, clocks of the ECO and metal-only tops, the goals, and flat timing, which the release run makes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``port_correlator``
     - ``burst_correlator``
   * - setup slack, SS
     - +40.3 ps
     - +58.4 ps
   * - hold slack, FF
     - +1.9 ps
     - +1.4 ps
   * - routed cells, spares included
     - 22,401
     - 20,212
   * - hold cells
     - 408
     - 301
   * - power at the workload
     - 15.57 mW
     - 131.39 mW
   * - partitions' register means at the top, SS / FF, stage estimate
     - 
     - 459.7 to 471.3 / 274.9 to 292.7 ps before the clock pins' buffers, 481.7 to 497.6 / 294.6 to 300.4 ps after, against the top's 496.6 / 297.9 ps
   * - late ECO
     - 289 cells added, 1.29% of 22,401; setup +39.1 ps, hold +2.1 ps
     - 
