handoff_1250_1: hand-off with the 1.25 GHz grade
================================================

``make handoff HANDOFF_AS_BUILT=1 THREADS=4`` ran at commit ``0c83cd8`` into an empty ``build/handoff``. Its hand-off rules and manifest script are the same as in ``c1b3a0f``. The build folder held copies, touched so that make had every source up to date (``make -n`` of every layout stage of both grades, the ECO and the metal-only change printed no command). The 1.0625 GHz grade, the late ECO, the metal-only change, the layer comparison and their six sign-off reports are those of run ``release_4``. The 1.25 GHz grade's partition and top are its latest routed layouts with the partition's views, and its two sign-off reports are the runs of ``signoff/port_correlator_1250.toml`` and ``signoff/burst_correlator_1250.toml`` on those layouts. The target ended with exit status 0 after 8.5 minutes: 211 files, 2,318.6 MB, with ``MANIFEST.tsv``.

.. code-block:: text

   hand-off: flat timing	flat_1250: 4 of 4 sessions pass
   hand-off: made from	build/port_correlator_1250/11_finish.def, sha256 625af703..., not held here, current yes
   hand-off: made from	build/burst_correlator_1250/11_finish.def, sha256 0b443626..., not held here, current yes
   hand-off: signoff	port_correlator_1250: OPEN in build/signoff/port_correlator_1250/report.json; 3 of 3 of its inputs held here are the same files; build/port_correlator_1250/11_finish.def, which this hand-off was made from, is the same file
   hand-off: signoff	burst_correlator_1250: OPEN in build/signoff/burst_correlator_1250/report.json; 8 of 8 of its inputs held here are the same files; build/burst_correlator_1250/11_finish.def, which this hand-off was made from, is the same file

The grade adds 12 files in ``port_correlator_1250``, 8 in ``burst_correlator_1250`` and 29 in ``flat_1250``. Flat timing of the grade's handed-off netlists and SS SPEF, with the top's ``func_1250.sdc`` and ``shift_1250.sdc``:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  parasitics result
   func   FF          161.1          0.0        2.3          0.0  read       pass
   func   SS            8.6          0.0       18.3          0.0  read       pass
   shift  FF          697.8          0.0        2.3          0.0  read       pass
   shift  SS          590.8          0.0       18.3          0.0  read       pass

The registers' mean arrival is 406.4 ps at the top and 412.1 ps in the partitions at SS (5.7 ps apart, against a window of 40.0 ps).

A trial of the same target on the grade's first routed layouts failed flat timing in ``func`` at SS by 1.3 ps, on the input ``frame_ready[5]`` into the top's register ``u_frame_out.port_frame_ready[5]``. The hand-off went on and listed the session as failed, as it must. Those layouts were since built again, and the path passes on the layouts of this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - flat timing of the grade, ``func``
     - first layouts (trial)
     - layouts of this run
   * - setup WNS, SS
     - -1.3 ps
     - +8.6 ps
   * - hold WNS, FF
     - +1.6 ps
     - +2.3 ps
   * - sessions passing
     - 3 of 4
     - 4 of 4

The 1.0625 GHz grade's files are the same as release 4.0's hand-off but for two groups. The SPEF files differ only in the date of their header. The top's ``common.sdc``, ``func.sdc`` and ``shift.sdc`` changed in the checkout after release 4.0 (the crossing and reset bounds now take the core period from each mode's file), so the manifest shows 2 of the top's sign-off inputs as different in each of the three 1.0625 GHz top reports. A run with ``HANDOFF_1250=0`` gave the 162 files and 1,851.7 MB of ``release_4``, and the grade's earlier files were removed from its folders.

Open and unchecked:

* Both of the grade's sign-off reports are OPEN, not PASS. The ``dbru`` bench run at 800 ps fails at both levels (``signoff/pending``), and coverage, mutants and the gate-level runs wait on it.
* ``make handoff`` without ``HANDOFF_AS_BUILT=1`` was not run, because it would rebuild every layout of both grades. Its extra steps were only printed by ``make -n``.
* The partition's and the top's timing views are written by the router at its fixed build thread count, whatever ``THREADS`` is given.
