port_cts_1: memory clocks on the partition's tree
=================================================

The partition's tree is built from ``clk`` with the five memories' clock pins
taken off the net first, and the memories are then hung back on the tree
ahead of the registers. This record covers the tries that settled how they
are hung back. Each try is the clock tree stage alone on the placed database
of ``make place-port`` (19,165 cells), timed with the placement estimates at
SS and FF.

The first try put each memory pin straight on the tree net whose driver was
nearest the registers' mean less 60 ps, within 25 um. The memory pins load
about 25 fF each, and a leaf net with one more pin at the end of a long wire
gave a slow edge and no lead to speak of:

.. code-block:: text

   clock clk: largest clock pin slew 147.1 ps at u_alloc_state.g_bank[0].u_bank.u_ram.u_ram/clk
   memory u_sched_store.g_bank\[0\].u_ram.u_ram/clk at 210.0 ps, 13.1 ps ahead of the mean

Each memory then got a buffer of its own beside its clock pins. A BUFx4
could not drive the two pins of the frame buffer (50.6 fF, 164 ps of slew,
25 ps late), so the buffer is a BUFx16f. With it the memories come 24 to 37
ps ahead of the mean at SS. A wider reach picked upper tree nets whose extra
load moved the registers apart instead, so 40 um stayed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - try
     - memory lead at SS (ps)
     - memory lead at FF (ps)
     - register skew at SS (ps)
   * - leaf net, no buffer, reach 25 um
     - 13 to 46
     - 0 to 23
     - 114 (memories counted)
   * - BUFx4 for each memory, reach 25 um
     - -26 to 7
     - -8 to 10
     - 21.7
   * - BUFx16f, reach 25 um
     - 26 to 37
     - 15 to 23
     - 22.4
   * - BUFx16f, reach 40 um (kept)
     - 24 to 34
     - 15 to 19
     - 22.4
   * - BUFx16f, reach 80 um
     - 11 to 25
     - 2 to 15
     - 39.2

The kept tree has an insertion delay of 208 to 231 ps at SS (mean 218) and
115 to 135 ps at FF for the 4,422 registers, with 49.9 ps of slew at most.
After repair at both corners setup is +29.5 ps and hold +10.0 ps, with 847
hold buffers, and SLVT is 3.8% of the cells.

The lead is about half of the 60 ps that the plan asks for. Hold into the
memories is met all the same: 21 of the partition's 1,480 hold buffers drive
a memory pin. A trunk of its own from the root buffer to the five memory
buffers was not tried.
