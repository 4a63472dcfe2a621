metal_1: failed DBRu reports withheld, in metal only
====================================================

The first and only layout of the metal-only change (*Interface*, section Metal-only change: failed DBRu give no report), made by ``make metal`` at commit ``ad5522c`` on the late ECO's routed partition of ``spares_1``. The RTL change sets the report's valid flop to ``report_load & !(commit & !flight_crc_ok)``. The script does not rebuild that from the patched netlist. It takes the two terms from flops that already hold them: the D input of ``report_valid`` is ``rst_n & report_load``, and the D input of the CRC error event ``ev_crc_error`` is ``rst_n & commit & !flight_crc_ok``, so the new D input is the first and not the second, one inverter and one NOR2.

The script finds both flops by their RTL names and the nearest group with a free inverter and a free NOR2, which was ``g21``, 1.7 um from the valid flop. It moves their inputs off the group's tie net, connects them, removes the wires of the five nets that changed, and routes them again incrementally. No cell is added, removed or moved, and the filler cells stay as they are.

.. code-block:: text

   ECO valid flop u_dbru_extract.report_valid$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R), D on _19576_
   ECO failed commit _19528_
   ECO spare group g21, 1.7 um from the valid flop: spare_g21_inv_0 and spare_g21_nor2
   ECO nets: 5, of which 3 lost their wires: _19528_ _19576_ spare_g21_low metal_report_load_n metal_report_valid_next
   router violations: 0

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - cell
     - pin
     - net
   * - ``spare_g21_inv_0``
     - A, Y
     - ``_19576_`` (the valid flop's old D input), ``metal_report_load_n``
   * - ``spare_g21_nor2``
     - A, B, Y
     - ``metal_report_load_n``, ``_19528_`` (``ev_crc_error``'s D input), ``metal_report_valid_next``
   * - ``u_dbru_extract.report_valid``
     - D
     - ``metal_report_valid_next``

``make check-metal-layers`` compared the late ECO's GDS with the metal-only one layer by layer in 123 s. Eleven layers differ, all of them metal or via layers from M1 to M6, and no base layer differs. M1 differs only in how its shapes are cut (two more shapes, no area of difference), where the router's V1 vias land on the cells' pins.

.. code-block:: text

   differs: 20/0 M2 (metal): 0.2106 um2 in 12 shapes, 0 texts, +3 shapes in all
   differs: 60/0 M6 (metal): 0.2119 um2 in 1 shapes, 0 texts, +3 shapes in all
   35 layers compared in 123 s, 11 differ, 0 of them base layers
   LAYER COMPARE PASS: every base layer is the same

The metal-only partition's LEF equals the late ECO's (``make metal-lef-check``), and ``signoff run signoff/port_correlator_metal.toml --record -j 8`` gave SIGNOFF PASS with 29 checks, the frozen check among them with ports, pins, pin order, outline, clock tree and base layers kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - ``metal_1``
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 5
   * - worst setup slack (SS)
     - not negative
     - +35.9 ps
   * - worst hold slack (FF)
     - not negative
     - +4.2 ps
   * - static drop
     - 1%
     - 0.70%
   * - mutants
     - 
     - 30 of 30, 18 of 20 in control logic

Not checked here: the top with the metal-only partition, and flat timing with it, which the release run covers.
