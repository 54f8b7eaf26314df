Runs 26 and 27: setup in the ECO
================================

Run 26 is the flow of run 25 on the RTL with the packer's flush change. The
testbench passed on it, and the sign-off missed only setup, on one path from the
packer through the arbiter to a bank address pin::

   fail setup/func/slow_1p08V_125C: -0.15274 ns (at least 0), u_packer.word_valid$_DFFE_PP0P_/Q
        to u_buffer.g_bank[5].u_bank.u_macro/A_ADDR[6]; 1 of 13921 endpoints miss
     3  102.8529  0.6534  0.6395  5.0123 ^ _24815_/X (sg13g2_a21o_1)
     1  113.2213  1.0665  1.0916  8.7539 v _24866_/Y (sg13g2_nand2_1)

The flow's timing on its own extraction gave this path +0.324 ns. Small cells
on over 0.1 pF each, as in run 19, lose far more than the 12% of capacitance
that the sign-off adds at maximum RC, here 0.48 ns in all.

The ECO now also repairs setup on the extracted wires, with 0.8 ns of margin.
In run 27 that resized 11 cells and left the nominal worst slack at +0.823 ns,
with 69 nets routed again and no router violation. The sign-off of run 27
passed every check but the gate-level simulation, which fails from a random or
an all-ones start on the synthesized netlist as well.

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - run 27
   * - setup slack, flow on nominal extraction (ns)
     - +0.324
     - +0.823
   * - setup slack, sign-off (ns)
     - -0.153
     - +0.595
   * - hold slack, sign-off (ns)
     - +0.071
     - +0.071
   * - hold slack, flow (ns)
     - +0.059
     - +0.058
   * - standard cells (um2, without fill)
     - 733,952
     - 733,985
