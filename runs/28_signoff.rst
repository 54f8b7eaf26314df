Run 28: sign-off
================

The whole sign-off run on the final layout of run 28, with
the RTL, testbench and cases of commit ``1c5e19d`` and the flow of commit
``cc2a329``. Excerpt of its output, every check line and the verdict::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        13 of 13 items passed, 17 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  crossings    4 of 4 items passed, 85 s
   PASS  macros       7 of 7 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 142 s
   PASS  corners      12 of 12 items passed, 144 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  exceptions   3 of 3 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 220 s
   PASS  constrained  19 of 19 items passed, 221 s
   PASS  sdc          20 of 20 items passed, 222 s
   PASS  power        3 of 3 items passed, 317 s
   PASS  routing      6 of 6 items passed, 348 s
   PASS  gatesim      20 of 20 items passed, 350 s
   PASS  rtl          6 of 6 items passed, 370 s
   PASS  ir           2 of 2 items passed, 493 s
   PASS  drc          3 of 3 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 557 s
   PASS  lvs          10 of 10 items passed, 567 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants check drew 30 mutants over all modules and 20 in control logic,
and caught 29 and 19.
