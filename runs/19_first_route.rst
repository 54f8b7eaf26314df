Run 19: first route to GDS
==========================

Run 19 took run 15's settings through detailed routing, fill, the final report
and the GDS merge in about four minutes on six threads. The router ended with no
violation and no antenna fault. The flow's own timing on its extracted
parasitics met setup by 0.274 ns (on the arbiter loop) and hold by 0.081 ns.

The sign-off's timing on the same layout, with maximum RC at the slow corner,
did not::

   fail setup/func/slow_1p08V_125C: -0.32948 ns, u_packer.word_valid$_DFFE_PP0P_/Q to
        u_buffer.g_bank[7].u_bank.u_macro/A_ADDR[4]; 2 of 13921 endpoints miss
   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_buffer.g_bank[3].u_bank.u_macro/A_CLK
        0.8576 ns (at most 0.5952), u_buffer.g_bank[7].u_bank.u_macro/A_DIN[46] 0.6261 ns
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[5], scan_in[7]

The failing address path crosses the die on three weak cells, each on over
0.13 pF (``sg13g2_a22oi_1`` with a slew of 1.77 ns), which the flow's estimate
had read about 0.6 ns faster. Banks 2 and 3 shared one tree node 300 um from
bank 3's clock pin. The scan_in ports were connected after the flow had buffered
the inputs.

For run 20, setup is repaired with 0.3 ns of margin and slew and load with 20%,
each bank is tapped from a node of its own within 200 um, and the stitching
buffers every scan_in port.

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup slack (ns)
     - +0.274
     - -0.329
   * - hold slack (ns)
     - +0.081
     - not read
   * - standard cells (um2, without fill)
     - 731,601
     -
   * - cells
     - 40,162
     -
