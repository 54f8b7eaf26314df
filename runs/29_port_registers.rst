Run 29: port registers at their edges
=====================================

The layout checks of run 28 found 191 of the 261 port registers more than
150 um from their pins. The floorplan placed only the read registers, and the
placer put the others by their logic::

   wch_data up to 1,009 um and wch_credit 1,771 um from the east pins

``flow/port_registers.tcl`` now runs at the end of the floorplan. It finds every
register that a stream, write-channel or AXI4-Lite port reaches through buffers,
and places each on the nearest free sites to its pin, rows searched outward from
the pin's row, and fixes it. It placed 260 registers. A first version took the
first free place in the nearest row, which pushed nine AXI4-Lite read-data
registers up to 292 um along the crowded top row. It now takes the nearest
place over all rows.

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - run 29
   * - port registers beyond 150 um
     - 191
     - 0
   * - worst distance, stream, write channel, AXI4-Lite (um)
     -
     - 118, 130, 121
   * - overflowing tracks, global route
     - 16
     - 2
   * - SRAM clock pins ahead of the mean (ns)
     - 0.47 to 0.54
     - 0.45 to 0.52
   * - setup slack, flow, after the ECO (ns)
     - +0.837
     - +0.752
   * - hold slack, flow, after the ECO (ns)
     - +0.028
     - +0.039
   * - arbiter loop, flow (ns)
     - +0.868
     - +1.212
   * - standard cells (um2, without fill)
     - 730,766
     - 730,105

The sign-off of run 29 passed every check but DRC::

   fail rule/M1.b: 1036 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (1770.63, 359.35)
   fail rule/M1.e: 516 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider
        than 0.15 µm and the parallel run is more than 1.0 µm is 0.22 um' at (1770.63, 359.35)
   fail rule/Cnt.c: 1 of '5.14. Cnt.c Min. Activ enclosure of Cont is 0.07 um' at (2019.52, 359.14)

All markers lie along the bottom edge of bank 7, where write-channel registers
had been put in the row that abuts the bank. In run 30 each bank also takes
the row on either side of it, and 3.78 um to its sides, from the port
registers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 29
     - run 30
   * - DRC markers
     - 1,553
     - 0
   * - port registers beyond 150 um
     - 0
     - 0
   * - worst distance, stream, write channel, AXI4-Lite (um)
     - 118, 130, 121
     - 122, 137, 121
   * - setup slack, sign-off (ns)
     - +0.573
     - +0.281
   * - hold slack, sign-off (ns)
     - +0.089
     - +0.092
   * - utilisation, sign-off
     - 55.91%
     - 56.08%

The whole sign-off passed on run 30.
