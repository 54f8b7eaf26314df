Run 135: the hand-off netlist with its antenna diodes
=====================================================

Release 1.10's release run (run 133) ended with exit 1 on the flat hand-off
correlation: flat timing with the hand-off views read ``scan_in[0]`` and
``scan_in[5]`` of the derivative and its ECO revision 5.2 to 5.5 ps above the
sign-off at the slow corner, in both modes, against a bound of 5 ps. The same
misses came from ``make signoff`` on other machines.

Cause
-----

The layouts were rebuilt from ``2929f0d`` with the committed files, and the
derivative's and its ECO's timing were signed off alone (``--only timing``).
The setup and hold slacks equal run 132's record (+0.214 and +0.076 ns in the
derivative, +0.353 and +0.076 ns in its ECO revision). One flat session, the
derivative's functional mode at the slow corner, gave the same two misses
(5.224 ps at ``scan_in[0]`` and 5.485 ps at ``scan_in[5]``, setup; 4.497 ps at
``scan_in[5]``, hold).

- Parasitics: the hand-off's slow SPEF and the sign-off's own extraction of
  the same database differ in the date line alone (``diff``).
- Constraints: not compared line by line with the sign-off's; the repair
  below changes the netlist alone and brings every difference to zero.
- Netlist: the sign-off times the database, whose instances include the
  ``sg13g2_antennanp`` diodes; its report lists the drivers of the nets with a
  diode on them (``diode`` lines of ``sta.tsv``): ``scan_in[0]``,
  ``scan_in[5]`` and one internal net in the derivative and its ECO revision,
  one internal net in the base revisions. The hand-off netlist was a copy of
  the flow's final netlist, which is written without physical-only cells and so
  held none of the diodes (95 in the derivative's layout, 69 in the base's,
  most of them spare diodes with no net). Without the diode's input pin on the
  net, the scan input's wire loads less and its path is faster.

Repair
------

``flow/handoff_netlist.tcl`` writes the hand-off netlist from the final
database with every cell that has a signal pin; only the fill cells, whose pins
are all supply pins, are left out. Nothing else in the views changes: the
parasitics, constraints, models and abstract are written as before, from the
same database. With the new netlist, the derivative's four flat sessions
(functional and shift mode, slow and fast) read a worst difference of
0.000000 ns against the sign-off's timing of the same layout, and so did all
32 comparisons of ``tests/handoff/flat_run.sh`` against timing-only sign-offs
of the eight configurations (12 minutes for the six base configurations, three
side by side at 5 threads).

The summary of ``make signoff`` also printed the model check's negative control
(the harness without its multicycle paths, which must miss) as a ``FAIL
model_correlation`` line, and the antenna-figure test's refusal of a missing
file as a ``pass`` line that quoted the error. Negative controls now end in a
``pass negative control`` line, their own comparison lines stay indented or in
their work folders, and ``make signoff`` ends with ``make signoff: pass`` or
``make signoff: FAIL in`` and the checks that missed.

Release run
-----------

Run 135 was ``make signoff`` from a clean checkout of ``7041685`` with an
empty home folder and no environment but ``PATH`` (7,700 s; the five layouts
in 17 minutes, the eight sign-offs, the project's checks and the hand-off
checks in the rest). It ended with ``make signoff: pass`` and exit 0:

- SIGNOFF PASS at the release bars in all eight configurations, the record
  check included (every figure recorded in run 132 equal): setup slack +1.549
  and +0.299 ns in the base at 7.5 and 6.25 ns, +1.539 and +0.289 ns in the
  ECO revision, +1.378 and +0.128 ns in the metal revision, +0.214 ns in the
  derivative and +0.353 ns in its ECO revision; hold +0.086 and +0.076 ns;
  power 39.83, 39.86 and 40.12 mW at 133 MHz and 43.87 and 43.89 mW in the
  derivative and its ECO revision.
- The five final DEFs equal (``cmp``) those of a second build of the same
  commit's layouts in the working tree on the same machine.
- Scan shift, four-state simulation, layout checks, frozen grids, the
  derivative's grid pattern, feed points and the abstracts' antenna figures
  pass.
- Flat hand-off correlation: 32 of 32 comparisons within 5 ps, every port's
  slack 0.000000 ns from the sign-off's; its negative control caught.
- Model correlation: 16 of 16 within 20 ps (port groups 7.4 ps at most in the
  base revisions and 5.9 ps in the derivatives, clock tree 4.5 and 4.8 ps);
  both negative controls caught.

The kit's extra DRC rules were not run in this session on any GDS.

The summary lines of run 135's log (excerpt of the output of ``make signoff``;
the last line is the run script's own):

.. code-block:: text

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_deep_eco: 31 passed; not applicable: rebuilt, levels, faults
   pass lef_antenna_test negative control: the copy without figures on cfg_phase is refused as it must be (pin cfg_phase (output) has no ANTENNADIFFAREA)
   pass lef_antenna_test negative control: tests/handoff/sample_bare.lef is refused as it must be (pin core_clk (input) has no ANTENNAGATEAREA)
   pass lef_antenna_test negative control: build/tests/lef_antenna/none.lef is refused as it must be ([Errno 2] No such file or directory: 'build/tests/lef_antenna/none.lef')
   pass negative control: the derivative's slow SDC with the write-address -max budget cut to 7.0 ns is caught
   flat_run: pass (32 of 32 comparisons within 5 ps, negative control caught)
   pass negative control negative_dsf_typ_as_slow: the typical model timed as the slow one is caught
   pass negative control negative_dsf_axi_without_exceptions: the AXI4-Lite ports without their multicycle paths are caught
   model_run: pass (16 of 16 comparisons pass, 2 of 2 negative controls caught)
   make signoff: pass
   exit 0 after 7700 s
