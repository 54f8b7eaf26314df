Run 34: routed repair with 1.2 ns in hand
=========================================

Run 33 met every check but left one endpoint, bank 2 ``A_ADDR[0]``, at
+0.270 ns of sign-off setup, with the next worst at +0.660 ns. Its path ends in
small cells on long wires, which the sign-off reads at maximum RC::

   1   52.9515    1.0937    0.7774    6.1340 ^ _25509_/Y (sg13g2_a221oi_1)
   1   63.4326    0.5719    0.8197    6.9536 v _25510_/Y (sg13g2_inv_1)
   1  101.0211    0.5204    0.6504    7.6040 v rebuffer7999/X (sg13g2_buf_1)
   1  185.1096    1.1771    1.1239    8.7280 ^ rebuffer13307/Y (sg13g2_inv_1)
   1   63.0837    0.2118    0.3918    9.1198 v rebuffer13308/Y (sg13g2_inv_8)
                  0.2830    0.0082    9.1280 v u_buffer.g_bank[2].u_bank.u_macro/A_ADDR[0]

The routed repair (``flow/eco_electrical.tcl``) extracts with the kit's nominal
rules and repaired setup with 0.8 ns in hand. On its wires every path met
0.8 ns (+0.803 ns worst), so this chain was not touched, although the sign-off
read it 0.53 ns slower. Run 34 keeps 1.2 ns in hand. The repair then resized
98 cells (84 up, 14 down), buffered 10 bank inputs and routed 254 nets again.

.. list-table:: Sign-off, slow corner with maximum RC for setup, fast corner for hold
   :header-rows: 1

   * - figure
     - run 33
     - run 34
   * - worst setup slack
     - +0.270 ns (bank 2 ``A_ADDR[0]``)
     - +0.802 ns (bank 6 ``A_DIN[0]``)
   * - arbiter loop slack (``runs/loop_slack.py``)
     - +0.270 ns
     - +0.831 ns (bank 6 ``A_WEN``)
   * - worst hold slack
     - +0.091 ns
     - +0.091 ns
   * - cell area without fill
     - 733,123 um2
     - 733,478 um2
   * - power on the workload
     - 47.16 mW
     - 47.16 mW

Run 34 was signed off with ``signoff run signoff/dsf.toml --record``:
``SIGNOFF PASS dsf: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``, and its figures went to ``runs/signoff.csv``. The scan shift,
four-state and layout checks passed on its final netlist and layout. DRC ran
without the kit's extra rules there. They ran on the same GDS in a run of their
own (``signoff/dsf_extra_drc.toml``), whose result is in *Porirua-DSF*.
