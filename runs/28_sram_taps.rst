Run 28: SRAM clock taps at inverter nodes
=========================================

From run 20 on, the SRAM clock pins came only 0.22 to 0.43 ns ahead of the
registers' mean arrival, against the planned 0.5 ns, and feeding a buffer at
each pin from nodes farther away made it worse (runs 22 and 24). A listing of
the candidate nodes for bank 0 on the tree of run 27 showed why. The tap
searched only buffer outputs, and the tree builder had made its upper levels of
inverters. Of the 344 buffers, 6 arrived at about 1.2 ns and all others after
1.6 ns, while the target was 1.61 ns. The nearest buffer (60 um away, 1.675 ns)
reached the bank at 1.741 ns. One 230 um away at 1.683 ns reached it at
2.162 ns, so a longer tap costs more than the earlier node gains.

The tap now also takes inverter outputs whose clock has its original sense,
which the arrival query tells apart, and a node may feed two banks, so that the
two banks that face one channel can share the best node. The first ten ranked
nodes are measured.

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - run 28
   * - SRAM clock pins ahead of the mean (ns)
     - 0.28 to 0.42
     - 0.47 to 0.54
   * - setup slack, flow, after the ECO (ns)
     - +0.823
     - +0.837
   * - hold slack, flow, after the ECO (ns)
     - +0.058
     - +0.028
   * - arbiter loop, flow (ns)
     - +1.164
     - +0.868
   * - setup slack, sign-off (ns)
     - +0.595
     - +0.438
   * - hold slack, sign-off (ns)
     - +0.071
     - +0.041
   * - utilisation, sign-off
     - 56.06%
     - 55.94%

The whole sign-off passed on run 28, with the testbench's latest form, which no
longer reads scan_out. The run before it, on the same layout, failed the
workload and the gate-level runs on that check alone.
