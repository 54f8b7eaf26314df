Run 25: ECO on the routed database
==================================

The sign-off of run 23 failed its electrical check on three pins, each close to
its limit::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer.g_bank[3].u_bank.u_macro/A_DIN[42]
        0.5952 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer6321/X 306 fF (at most 300),
        rebuffer6481/Y 302.4 fF (at most 300)

The flow repairs slew and load before routing, on estimated wires. The sign-off
extracts the routed wires and reads their capacitance 12% higher at the slow
corner. A repair on the routed database was cheaper than another margin on the
whole flow, whose placement moves with every change.

``flow/eco_electrical.tcl`` extracts the routed design, repairs slew and load
with 20% in hand, and puts a buffer beside every bank input whose slew exceeds
0.45 ns. Repair alone left A_DIN[42] at 0.538 ns on nominal wires, because it
counts that slew against the neighbouring wires::

   [WARNING RSZ-9973] Switching neighbours could put 85 input(s) of blocks over their limit
   of slew: u_buffer.g_bank\[3\].u_bank.u_macro/A_DIN[42] has 0.538, where repairs aim under 0.357.
   eco: 21 bank inputs buffered
   eco: 226 nets routed again

The incremental detailed route closed with no violation. The worst bank input
slew fell to 0.478 ns on nominal wires.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 25
   * - electrical items passed, sign-off
     - 15 of 19
     - 19 of 19
   * - setup slack, sign-off (ns)
     - +0.294
     - +0.376
   * - hold slack, sign-off (ns)
     - +0.063
     - +0.063
   * - arbiter loop, flow (ns)
     - +0.744
     - +0.814
   * - standard cells (um2, without fill)
     - 731,423
     - 731,775
   * - cells
     - 40,851
     - 40,874
   * - utilisation, sign-off
     - 55.96%
     - 55.97%

Every layout and timing check of the sign-off passed on run 25. The run still
fails on the testbench, which misses its first output beat on the RTL, and on
the checks that run it (coverage, mutants, gate-level simulation and the
throughput goal).
