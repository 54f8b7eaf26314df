Run 33: SRAM clocks through tap buffers
=======================================

Run 32 rebuilt the layout of run 31 from the current scripts on six threads and
reproduced it: the same 40,022 cells, the same clock nodes for the banks and
the same layout check figures. Its register arrivals at the slow corner span
2.022 to 2.460 ns, 0.438 ns, while fast-corner hold is met by only 0.078 ns.

Cause
-----

The registers were grouped by their path through the tree on run 31's
extraction. The latest 121 registers, after 2.30 ns, are almost all below the
six nodes that fed the SRAM clock pins. Those taps were connected after the
tree builder had balanced the tree, so each node took one or two bank clock
pins and up to 200 um of wire. Three of the nodes were ``sg13g2_inv_1``, and
their registers came up to 0.25 ns late. Without the registers below the taps
the arrivals spanned 2.022 to 2.313 ns. The SRAM clock slew also reached
0.30 ns at banks 2 to 5. The rest of the spread comes from the branches in the
central and pin channels, whose wires carry more capacitance per micron than
the tree builder's estimate assumes.

Fix
---

``flow/cts.tcl`` now connects each bank through a clock buffer of its own
(``sram_clock_tap_N``, ``sg13g2_buf_4``), placed beside the chosen node, so the
node carries only the buffer's input. The nodes are ranked by their arrival
plus 0.12 ns for the buffer and the wire.

.. list-table:: Clock tree at the slow corner, layout check
   :header-rows: 1

   * - figure
     - run 32 (as run 31)
     - run 33
   * - core_clk register arrivals
     - 2.022 to 2.460 ns
     - 2.007 to 2.337 ns
   * - spread, slow and fast corner
     - 0.438 and 0.160 ns
     - 0.330 and 0.121 ns
   * - SRAM clock leads over the register mean
     - 0.281 to 0.517 ns
     - 0.409 to 0.501 ns
   * - spread of the eight SRAM clocks
     - 0.236 ns
     - 0.092 ns
   * - sign-off hold, worst
     - +0.078 ns
     - +0.091 ns
   * - sign-off setup, worst
     - +0.646 ns
     - +0.270 ns

The global route of run 33 ends with one Metal4 gcell edge one track over the
adjusted capacity, with free tracks (``GRT-9010``), and the detailed route has no
violation.

What failed
-----------

The sign-off's setup fell to +0.270 ns at one endpoint, bank 2 ``A_ADDR[0]``,
with the next worst at +0.660 ns. The path ends in a chain of small cells on
long wires (``sg13g2_a221oi_1`` on 53 fF, then ``inv_1``, ``buf_1`` and
``inv_1`` on 63, 101 and 185 fF, with slews up to 1.18 ns). The routed repair
had judged it with more than its 0.8 ns of margin on the nominal extraction,
so it was left alone. Run 34 raises that margin.
