Run 01: column count
====================

The RS encoder sets most of the area, and the specification allows 6, 12 or 18
columns. The full RTL was synthesized at each count with the project's
synthesis script and the slow-corner libraries, and the count nearest the
planned 31,000 cells was kept. The cells below are all cells of the netlist,
before scan, clock tree and repair; slack is by ideal clocks and fan-out wires.

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - cells
     - registers
     - area with macros (um2)
     - worst slack (ns)
   * - 6
     - 20,985
     - 4,038
     - 1,126,688
     - -2.08
   * - 12
     - 30,047
     - 6,084
     - 1,310,375
     - -1.94
   * - 18
     - 39,603
     - 8,130
     - 1,500,171
     - -1.79

``COLUMNS`` stays at 12. The first synthesis of run 01 gave 29,850 cells at 12
columns; the figures above come from the RTL after the fixes of the first bench
runs (packer flush, register block and clock controller), synthesized again for
this comparison at the commit that adds this record. The negative slack before
placement comes from the fan-out wire estimate and was met after placement and
repair (runs 03 to 06).

At 18 columns the parity hand-off bound of the specification does not hold, so
that count would also need a hold on the lanes' last row.
