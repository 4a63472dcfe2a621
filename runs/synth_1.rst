synth_1: first synthesis and the window depth
=============================================

The partition was synthesized at full size with ``GRANT_LOOKAHEAD`` at 4, then once each at 2, 6 and 8, with the slow-corner LVT and RVT cells, registers kept and the functional constraints (``make synth-port`` with the depth set in the environment). The plan asks for the depth that brings the partition nearest 21,000 cells, within what the compare loop allows.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 28 28

   * - depth
     - cells
     - registers
     - synthesis estimate at 941 ps
     - worst path into the window
   * - 2
     - 15,166
     - 3,750
     - met, +11 ps
     - +25 ps
   * - 4
     - 16,356
     - 3,974
     - met, +5 ps
     - +5.5 ps
   * - 6
     - 17,608
     - 4,198
     - met, +11 ps
     - +8 ps
   * - 8
     - 18,224
     - 4,422
     - met, +15 ps
     - +32 ps

Each window entry costs about 570 cells. Even the largest legal depth leaves the partition 2,800 cells short of the plan's 21,000, so 8 is the nearest. What drives the gap is that the units came out smaller than planned, apart from ``dbru_extract`` (3,858 cells against 2,000, mostly the 512-bit pending vector and its search). Nothing was added to reach the plan's size. The estimate's slack does not grow steadily with depth, so the decision rests on the placed loop (``port_place_2``), not on these figures.

The top, with the partition as a hardened block, synthesized to 12,147 cells against the plan's 14,000. It has since grown to 12,188 with the register stage above each partition (``top_place_2``).
