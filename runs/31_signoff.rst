Run 31: sign-off from a clean checkout
======================================

A fresh clone of commit ``d9a9127`` was built with ``make final`` from
synthesis on, and signed off with ``make signoff``, which runs the sign-off
command and the project's own checks of the final netlist and layout. The build
reproduced the layout of run 31 (40,022 cells, 55.94%), and the whole run took
16 minutes on six threads. Excerpt of its output::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  bench        13 of 13 items passed, 27 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  crossings    4 of 4 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 145 s
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  corners      12 of 12 items passed, 148 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  macros       7 of 7 items passed, 158 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 270 s
   PASS  constrained  19 of 19 items passed, 270 s
   PASS  sdc          20 of 20 items passed, 275 s
   PASS  routing      6 of 6 items passed, 381 s
   PASS  rtl          6 of 6 items passed, 580 s
   PASS  drc          3 of 3 items passed, 587 s
   PASS  gatesim      20 of 20 items passed, 627 s
   PASS  lvs          10 of 10 items passed, 652 s
   PASS  power        3 of 3 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 736 s
   PASS  ir           2 of 2 items passed, 780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan_shift: every chain returns the pattern after exactly its length
   PASS four_state: every control output known for 48 cycles after reset
   pass utilisation 55.94% (40022 cells of 730,971 um2 and 8 macros of 745,444 um2 in a core of 1989.12 x 1326.78
   pass clock_tree_slow core_clk 2.022/2.123/2.460 ns skew 0.438, cfg_clk 2.048/2.070/2.086 ns skew 0.038, A_CLK 
   pass clock_tree_fast core_clk 0.868/0.905/1.029 ns skew 0.160, cfg_clk 0.887/0.893/0.900 ns skew 0.013, A_CLK 
   pass io_registers worst stream 122.1 um, write channel 137.2 um, AXI4-Lite 121.4 um

The record check compared the run's figures with ``runs/signoff.csv`` and found
each within its bound.
