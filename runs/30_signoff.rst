Run 30: sign-off from a clean checkout
======================================

A fresh clone of commit ``f7e38bb`` was built with ``make final`` and signed off
with ``make signoff``, which runs the sign-off command and the project's own
checks of the final netlist and layout. The build reproduced the layout of run
30 (the same cell count, area and utilisation), and the whole run took 14
minutes on six threads. Excerpt of its output::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  bench        13 of 13 items passed, 20 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 57 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  crossings    4 of 4 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  macros       7 of 7 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   19 of 19 items passed, 145 s
   PASS  corners      12 of 12 items passed, 146 s
   PASS  slack        42 of 42 items passed, 147 s
   PASS  exceptions   3 of 3 items passed, 277 s
   PASS  constrained  19 of 19 items passed, 277 s
   PASS  clocks       16 of 16 items passed, 277 s
   PASS  sdc          20 of 20 items passed, 278 s
   PASS  power        3 of 3 items passed, 324 s
   PASS  routing      6 of 6 items passed, 504 s
   PASS  lvs          10 of 10 items passed, 526 s
   PASS  rtl          6 of 6 items passed, 548 s
   PASS  drc          3 of 3 items passed, 549 s
   PASS  gatesim      20 of 20 items passed, 573 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  mutants      2 of 2 items passed, 680 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan_shift: every chain returns the pattern after exactly its length
   PASS four_state: every control output known for 48 cycles after reset
   pass utilisation 56.08% (41233 cells of 734,460 um2 and 8 macros of 745,444 um2 in a core of 1989.12 x 1326.78
   pass clock_tree_slow core_clk 1.939/2.070/2.422 ns skew 0.484, cfg_clk 1.958/1.992/2.033 ns skew 0.075, A_CLK 
   pass clock_tree_fast core_clk 0.848/0.899/1.022 ns skew 0.175, cfg_clk 0.853/0.868/0.886 ns skew 0.033, A_CLK 
   pass io_registers worst stream 122.1 um, write channel 137.2 um, AXI4-Lite 121.4 um

The record check compared 16 figures with ``runs/signoff.csv`` and found each
within its bound.
