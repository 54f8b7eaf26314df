Runs 41 and 42: release 1.1 from a clean checkout
=================================================

Run 42 is the release run of release 1.1, commit ``393f594``. Run 41, of
commit ``16c06e9``, passed in the same way; the commits between them move the
tree builder's setting of leaf gates, an option of the layout tool's own, from
``flow/cts_pre.tcl`` into ``tools/cts_leaf_gates.tcl``, and change documents.
Both runs built the same layouts, line for line in their final DEF files.

A fresh clone of commit ``16c06e9`` ran ``make signoff`` with an empty home
folder and no environment but ``PATH``. It built the base revision from
synthesis to GDS, made the ECO revision on its routed database, and signed off
each at the release bars (``signoff run ... --release``), one after the other,
with the project's own checks of each final netlist and layout. It took 27
minutes on six threads and ended with exit 0. The final DEF files of both
revisions are those of runs 40 and 40e, line for line (the GDS files differ
only in their time stamps), and the record check of each run found every
figure within its bound of the figures recorded from runs 40 and 40e. The
power goal of the locked limits (at most 42.0 mW) is among the goals that pass.
Excerpt::

   PASS  power        3 of 3 items passed, 312 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=39.738 period_ns=7.5 setup_slack_ns=0.53164 hold_slack_ns=0.051727 ...
   PASS scan_shift: every chain returns the pattern after exactly its length
   PASS four_state: every control output known for 48 cycles after reset
   pass utilisation 56.31% (37318 cells of 691,885 um2 and 8 macros of 745,444 um2 in a core of 1957.44 x 1304.10 um)
   pass clock_tree_slow core_clk 1.522/1.624/1.887 ns skew 0.365, ... SRAM lead 0.334 to 0.613 ns
   pass clock_tree_fast core_clk 0.671/0.717/0.869 ns skew 0.198, ... SRAM lead 0.105 to 0.258 ns
   pass io_registers worst stream 128.0 um, write channel 144.8 um, AXI4-Lite 53.5 um
   PASS  frozen       8 of 8 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   figures: ... power_mw=39.756 period_ns=7.5 setup_slack_ns=0.55787 hold_slack_ns=0.051778 ... cells_disturbed=66
   pass grid_frozen 41684 shapes of the supply nets unchanged

Run 42, a fresh clone of ``393f594`` run in the same way, passed alike in 28
minutes, with the same figures and the same lines of the project's checks::

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   pass grid_frozen 41684 shapes of the supply nets unchanged

``make handoff`` in each checkout then wrote the GDS, LEF, Liberty views at
the slow, fast and typical corners (each in a session of its own), netlist,
SPEF and the SDC of each mode for both revisions, in 20 seconds.

DRC with the kit's extra rules
------------------------------

``signoff run signoff/dsf_extra_drc.toml --only drc`` (and with ``-D
layout=build/eco/final`` for the ECO revision) ran on the GDS files of runs 40
and 40e: PASS, no marker, in 1,453 and 1,469 seconds on one core each.
The same two runs on the GDS files that the checkout of run 41 built: PASS, 862
KLayout rules, no marker, in 1,470 seconds each. On the GDS files of the
release run 42: PASS, 862 rules, no marker, in 1,640 and 1,633 seconds.
