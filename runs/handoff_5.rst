handoff_5: hand-off of release 5.0
==================================

``make handoff THREADS=8`` ran in the build of run ``release_5b`` (clean checkout of ``aaa0234``) right after that run, with no file changed in between. Make rebuilt no synthesis, layout stage or partition view; it ran only the hand-off's own steps (the hand-off's parasitics, the top's timing views, the crossing check and flat timing) and copied the rest as built. The target ended with exit status 0 after 5.7 minutes: 211 files, 2,318.6 MB, listed in ``build/handoff/MANIFEST.tsv``. The manifest's summary lines:

.. code-block:: text

   hand-off: commit	aaa0234771185aad9f646fc5c49a935d657d3205
   hand-off: tree	clean
   hand-off: flat timing	flat: 4 of 4 sessions pass
   hand-off: flat timing	flat_1250: 4 of 4 sessions pass
   hand-off: flat timing	flat_eco: 4 of 4 sessions pass
   hand-off: flat timing	flat_metal: 4 of 4 sessions pass
   hand-off: metal layers	LAYER COMPARE PASS: every base layer is the same; layers that differ: 19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4
   hand-off: signoff	port_correlator: PASS in build/signoff/port_correlator/report.json; 4 of 4 of its inputs held here are the same files
   hand-off: signoff	burst_correlator: PASS in build/signoff/burst_correlator/report.json; 9 of 9 of its inputs held here are the same files
   hand-off: signoff	port_correlator_eco: PASS in build/signoff/port_correlator_eco/report.json; 5 of 5 of its inputs held here are the same files
   hand-off: signoff	burst_correlator_eco: PASS in build/signoff/burst_correlator_eco/report.json; 8 of 8 of its inputs held here are the same files
   hand-off: signoff	port_correlator_metal: PASS in build/signoff/port_correlator_metal/report.json; 5 of 5 of its inputs held here are the same files
   hand-off: signoff	burst_correlator_metal: PASS in build/signoff/burst_correlator_metal/report.json; 8 of 8 of its inputs held here are the same files
   hand-off: signoff	port_correlator_1250: PASS in build/signoff/port_correlator_1250/report.json; 3 of 3 of its inputs held here are the same files; build/port_correlator_1250/11_finish.def, which this hand-off was made from, is the same file
   hand-off: signoff	burst_correlator_1250: PASS in build/signoff/burst_correlator_1250/report.json; 8 of 8 of its inputs held here are the same files; build/burst_correlator_1250/11_finish.def, which this hand-off was made from, is the same file

Both verdicts of the 1.25 GHz grade are PASS, where run ``handoff_1250_1`` recorded OPEN. The grade's handed-off DEFs have the SHA-256 sums that ``handoff_1250_1`` gave (``625af703...`` and ``0b443626...``). Flat timing of the grade's handed-off netlists and SS SPEF:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  parasitics result
   func   FF          161.1          0.0        2.3          0.0  read       pass
   func   SS            8.6          0.0       18.3          0.0  read       pass
   shift  FF          697.8          0.0        2.3          0.0  read       pass
   shift  SS          590.8          0.0       18.3          0.0  read       pass
