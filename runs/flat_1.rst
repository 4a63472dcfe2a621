flat_1: flat timing of both levels
==================================

``make check-flat`` with the routed partition's netlist and SPEF (``make views-port``), read once for each of the eight copies with ``-path``, and the routed top's netlist with the SPEF that its sign-off extracted (``top_signoff_1``). Each mode and corner ran in a session of its own, with sign-off's derates and uncertainty and the top's constraints. ``FLAT_ARRIVAL=1`` added the clock arrivals of both levels.

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  parasitics result
   func   FF          215.5          0.0        6.3          0.0  read       pass
   func   SS           35.8          0.0       16.6          0.0  read       pass
   shift  FF          838.5          0.0        6.3          0.0  read       pass
   shift  SS          728.8          0.0       16.6          0.0  read       pass

   arrival at top          5407 registers: mean   464.1 ps,   454.1 to   473.7 (spread 19.6)
   arrival at partitions  36240 registers: mean   439.1 ps,   406.9 to   469.2 (spread 62.3)
   arrival: the means differ by 25.0 ps, window 47.1 ps

The worst setup path that crosses a partition boundary has 142.8 ps (``u_control_fanout.port_stat_read[0]`` to the partition's counter read register), and the worst boundary hold path 58.5 ps (``u_port6`` frame data into the top's skid buffer). The partitions' registers arrive 25 ps before the top's on average, inside the 47.1 ps window of the port registers, so the partition's port budgets hold in the flat design.

An earlier flat run (before the pass-through and PHY inputs were held 20 ps longer inside the partition) was taken on placed netlists without parasitics and was marked incomplete; it showed hold misses of up to 11.3 ps at the partitions' scan inputs before any hold repair.
