Run 37: release sign-off of both revisions from a clean checkout
================================================================

A fresh clone of commit ``0dcca66`` ran ``make signoff`` with an empty home
folder and no environment but ``PATH``. It built the base revision from
synthesis to GDS, made the ECO revision on its routed database, and signed off
each at the release bars (``signoff run ... --release``), one after the other,
with the project's own checks of each final netlist and layout. It took 30
minutes on six threads and ended with exit 0. An earlier clean run of
``3f80c37`` had passed in the same way. The commits between them add the
configuration of the extra DRC rules and export ``FLOW_HOME`` to every step,
which the layout scripts read and which a test of the CI command without the
environment found unset. The two
layouts are those of runs 34 and 36, figure for figure, and the record check
of each run found every figure within its bound. Excerpt::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan_shift: every chain returns the pattern after exactly its length
   PASS four_state: every control output known for 48 cycles after reset
   pass utilisation 56.04% (40484 cells of 733,478 um2 and 8 macros of 745,444 um2 in a core of 1989.12 x 1326.78 um)
   pass clock_tree_slow core_clk 2.007/2.117/2.329 ns skew 0.322, ... SRAM lead 0.411 to 0.501 ns
   pass clock_tree_fast core_clk 0.861/0.903/0.980 ns skew 0.118, ... SRAM lead 0.182 to 0.210 ns
   pass io_registers worst stream 122.1 um, write channel 137.2 um, AXI4-Lite 121.4 um
   PASS  frozen       8 of 8 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  rtl          6 of 6 items passed, 674 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS scan_shift: every chain returns the pattern after exactly its length
   PASS four_state: every control output known for 48 cycles after reset
   pass utilisation 56.07% (40552 cells of 734,302 um2 and 8 macros of 745,444 um2 in a core of 1989.12 x 1326.78 um)
   pass clock_tree_slow core_clk 2.008/2.118/2.330 ns skew 0.322, ... SRAM lead 0.411 to 0.502 ns
   pass io_registers worst stream 122.1 um, write channel 137.2 um, AXI4-Lite 121.4 um
   pass grid_frozen 43689 shapes of the supply nets unchanged

The release bars leave the kit's extra DRC rules out at this size. They ran on
the same two GDS files, those of runs 34 and 36, in runs of their own with
``signoff/dsf_extra_drc.toml`` (``--only drc``)::

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 5148 s     (base, run 34)
   PASS  drc          3 of 3 items passed, 5002 s     (ECO revision, run 36)

Commit ``0dcca66`` is release 1.0.
