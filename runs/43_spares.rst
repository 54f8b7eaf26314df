Runs 43 and 44: spare cells in the base and the metal revision
==============================================================

Release 1.2 puts 68 spare groups and two reserves of buffers into the base
(1,230 cells, 15,618 um2, ``flow/spares.tcl``), widens the outline by the
spares' area, and makes the ECO revision again on the new base (run 44e) and
the metal revision on the ECO's final layout (run 44m). The plan of the spares
and the layout change are in *Floorplan*, section Spare cells, and in
*Floorplan of the ECO and metal revisions*, section Metal revision.

Global route
------------

Release 1.1's first global route ended with 31 gcell edges over the adjusted
capacity at the west column's lower mouth (run 40), where the narrower central
channel meets the channel's wires. Twelve trials (S1 to S12, full flow runs of
about four minutes each, with the spares in place) looked for the cause. The
outline with the spares alone moved the edges to the east mouth (18). Holding
the rest of each pin channel to 30% or 45% made it worse (32, 89), because the
banks' steering and tie cells left the channel and their wires then crossed
the mouth. A 23-row channel overflowed along every bank edge (141, stopped); a
22-row channel left 6. With 22 rows, a mouth halo of 14.4 um in place of 4.8 um
and the mouth zone at 10% in place of 20%, the first route ended with one edge.
Run 43, the same settings with the reserves moved to the flag, ends its first
route with 4 edges and the incremental routes after the repairs with 2 each, all
one track over with free tracks, as summed up in *Release notes of releases 1.0 to 1.4*, section
Layout of release 1.2.

.. list-table:: Edges over the adjusted capacity, first route
   :header-rows: 1

   * - run
     - edges
     - where
   * - 40 (release 1.1)
     - 31
     - west lower mouth, 792 to 821 um by 490 to 518 um
   * - 43
     - 4
     - lower mouths' corners: 828 um by 468 and 497 um (west); 1,210 and
       1,217 um by 540 to 554 um (east)

The edges left lie where a channel's top meets the bank above it. The half-macro
gcell at the column's inner edge carries the read wires that pass the bank
corners. They are left open.

Trials at the channel mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trials of release 1.2 are copied as they stood in release 1.7's
*Floorplan*, section Pin channels.

.. list-table:: Global route at the channel mouths, edges over the adjusted capacity
   :header-rows: 1

   * - trial
     - first route
     - after the step's repairs
   * - release 1.1 outline (run 40)
     - 31
     - 37 to 43
   * - release 1.2 outline, 21 rows, halo 4.8 um, mouth 20%
     - 18
     - 8 to 12
   * - the same, rest of each channel held to 30%
     - 32
     - not read
   * - the same, rest of each channel held to 45%
     - 89
     - not read
   * - 22 rows, halo 4.8 um, mouth 20%
     - 6
     - 5 to 8
   * - 23 rows, halo 4.8 um, mouth 20%
     - 141, still falling slowly when stopped
     - not run
   * - 22 rows, halo 9.6 um
     - 4
     - 3 to 4
   * - 22 rows, halo 9.6 um, mouth 10%
     - 2
     - 3 to 4
   * - 22 rows, halo 14.4 um, mouth 10% (kept)
     - 1
     - 2
   * - 22 rows, halo 19.2 um, mouth 10%
     - 1
     - 2 to 7
   * - run 43, the kept settings with the reserves at the flag
     - 4
     - 2

Base, run 43
------------

``make final`` on commit ``02a20b7``; the later commits change only the ECO,
metal and checking scripts, and the base was rebuilt by the Makefile once on
them with the same final DEF. Sign-off::

   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=2.7374e+06 ... power_mw=39.313 period_ns=7.5 setup_slack_ns=0.67352 hold_slack_ns=0.087356 ...
   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clock skew at sign-off is 0.240 ns, against 0.424 ns in release 1.1, hold at
the fast corner +0.087 ns against +0.052 ns, and the mean register arrival
1.53 ns against 1.71 ns at the slow corner. The tree is built by the same
script (67 gates, 1,321 tree cells, 7 to 15 cells from the port to a
register). The spares add no clock sink, since their flops' clocks are tied,
so the change comes with the new outline and placement (a core 15 um wider and
11 um taller, 22-row channels, wider mouth halos). Which of these moved the
tree was not isolated by a run of its own.

SRAM clock window by bank
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 43's window of each bank, derived with ``runs/sram_window.py``, is copied
as it stood in release 1.7's *Floorplan*, section SRAM clock window.

.. list-table:: Window of each bank, run 43 (ns ahead of the register mean, slow corner)
   :header-rows: 1

   * - bank
     - measured, sign-off (fast)
     - lower bound
     - from
     - upper bound
     - from
   * - 0
     - 0.388 (0.167)
     - 0.05
     - A_DIN hold, fast
     - 2.02
     - A_ADDR setup
   * - 1
     - 0.498 (0.233)
     - 0.07
     - A_DIN hold, fast
     - 2.25
     - A_ADDR setup
   * - 2
     - 0.444 (0.207)
     - 0.22
     - A_DIN hold, fast
     - 1.30
     - A_ADDR setup
   * - 3
     - 0.429 (0.202)
     - 0.21
     - A_DIN hold, fast
     - 1.14
     - A_ADDR setup
   * - 4
     - 0.506 (0.216)
     - 0.01
     - A_DIN hold, fast
     - 1.88
     - A_DIN setup
   * - 5
     - 0.567 (0.263)
     - 0.17
     - A_DIN hold, slow
     - 1.78
     - A_ADDR setup
   * - 6
     - 0.496 (0.221)
     - 0.02
     - A_DIN hold, fast
     - 1.41
     - A_ADDR setup
   * - 7
     - 0.458 (0.201)
     - 0.06
     - A_DIN hold, fast
     - 1.86
     - A_DIN setup

ECO revision, runs 43e and 44e
------------------------------

Run 43e made the ECO on run 43 with the spares kept (1,230, none dropped by the
netlist update) and failed only the record check (66 cells disturbed recorded
from run 40e, 60 now). Its clock skew was 0.955 ns and its port skew 0.803 ns:
the router's netlist update had hung the urgent flag on
``clknet_leaf_0_core_clk``, which also drives a trunk buffer and a clock gate,
0.77 ns ahead of the leaves. ``flow/eco.tcl`` now connects a new flop to the
nearest free-running leaf with fewer than eight sinks (run 44e:
``clknet_leaf_57_core_clk``, 110.9 um from its buffer). The frozen exceptions
were renewed from the frozen check's snapshots (38 names, no spare).

.. list-table:: ECO revision
   :header-rows: 1

   * - figure
     - run 43e
     - run 44e
   * - cells added, removed, resized, moved
     - 76, 7, 39, 21
     - 76, 7, 62, 30
   * - setup, hold at sign-off
     - +0.483, +0.072 ns
     - +0.606, +0.087 ns
   * - clock skew, port skew at sign-off
     - 0.955, 0.803 ns
     - 0.240, 0.139 ns
   * - loop through the flag (``runs/flag_paths.tcl``, slow corner)
     - +1.687 ns
     - +1.059 ns
   * - verdict
     - FAIL, record only
     - SIGNOFF PASS dsf_eco: 30 passed

The later flag clock takes 0.63 ns from the loop through the flag, which stays
above the block's worst setup slack (+0.606 ns, bank 3 ``A_ADDR[2]``).

Metal revision, runs 44m to 46m
-------------------------------

``make metal-final`` maps the change onto spares of run 44e
(``flow/metal_map.py``), routes the changed nets with every other net held
(``flow/metal_route.tcl``), splices their wiring into the ECO's DEF and compares
the two layouts read back. The first route left one Metal2 short between a
held net and the output of the spare mux2 near the control registers, and the
second route with the six held nets beside it freed cleared it (one of them
moved).

Run 44m passed every check but ``electrical``: the counter bits in_flight[3]
to [5] drove 9 pins against the fanout limit of 8, because the ECO's old cone
of the flag, now driving nothing, still loaded them beside the new cone. Its
inputs now move to the spare group's tie nets (run 45m). Run 45m passed
(``SIGNOFF PASS dsf_metal: 30 passed``), but the loop through the flag read
+0.976 ns at sign-off against the ECO revision's +1.059 ns: the bit 4 buffer
and the new wiring added 13 fF to the flag's net (0.051 to 0.064 pF) and
0.06 ns to the flag's clock-to-output. Run 46m moves the flag's five gate
loads, whose paths have 1.6 to 2.0 ns of slack, behind the second reserve
buffer beside the flag, so the flag's net drives the two repair buffers of the
loop's worst paths and the two reserve buffers.

.. list-table:: Loop through the flag, slow corner (``runs/flag_paths.tcl``)
   :header-rows: 1

   * - layout
     - flow extraction
     - sign-off extraction
   * - ECO revision, run 44e
     - +1.314 ns
     - +1.059 ns
   * - metal, bit 4 buffer alone (run 45m)
     - +1.237 ns
     - +0.976 ns
   * - metal, gate loads behind a second buffer (run 46m)
     - +1.385 ns
     - +1.082 ns

Run 46m signed off with the record written::

   PASS  equiv        6 of 6 items passed, 122 s
   PASS  electrical   19 of 19 items passed, 166 s
   PASS  frozen       7 of 7 items passed, 217 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=39.601 period_ns=7.5 setup_slack_ns=0.60912 hold_slack_ns=0.087359 ... cells_disturbed=0
   SIGNOFF PASS dsf_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compares the metal layout with the ECO revision's final
database and keeps its base layers (the same cells in the same places, fill
too), pins, pin order, outline and clock tree, and the TopMetal1 and TopVia1
layers, with no exception: 0 cells added, removed, resized or moved, 32 nets
routed again (the 31 changed nets and the one freed net that moved). The
flag's path to the read data of ``STATUS`` bit 4 has +5.206 ns of setup slack
(slow) and +0.516 ns of hold slack (fast). The project's own checks pass on it:
scan shift through the ECO revision's chains, four-state, utilisation 55.85%,
clock trees (68 spare clock pins left out, SRAM leads 0.374 to 0.554 ns) and
port registers, and ``tests/layout/grid_frozen.py`` finds the 42,533 supply
shapes unchanged against the ECO revision.

Release 1.2, runs 47 and 48
---------------------------

Run 47, a ``make signoff`` from a clean checkout of ``b6779a2``, signed off the
base (``SIGNOFF PASS dsf: 30 passed``) and then stopped at the ECO revision with
``SIGNOFF ERROR: build/signoff/dsf_eco holds files that signoff did not write``:
an earlier attempt in the same folder, stopped by hand, had left processes that
wrote tracebacks there after the folder was cloned again. The run was stopped,
and so were the extra-rule DRC runs on its GDS files, which held 12 GB beside
the release run.

Run 48 is the release run of release 1.2, commit ``47c54b1`` (the same code as
``b6779a2``, with documents added). A fresh clone ran ``make signoff`` with an
empty home folder and no environment but ``PATH``. It built the base from
synthesis to GDS, made the ECO revision on its routed database and the metal
revision on the ECO's final layout, and signed off each at the release bars
with the project's own checks, in 3,000 seconds, exit 0. Its final DEF files
are those of runs 43, 44e and 46m, line for line, and the record check of each
revision found every figure within its bound. Excerpt::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 246 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 299 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   figures: ... power_mw=39.601 period_ns=7.5 setup_slack_ns=0.60912 hold_slack_ns=0.087359 ... cells_disturbed=0
   PASS scan_shift: every chain returns the pattern after exactly its length
   PASS four_state: every control output known for 48 cycles after reset
   pass clock_tree_slow core_clk 1.335/1.418/1.574 ns skew 0.239, ... SRAM lead 0.374 to 0.554 ns
   pass grid_frozen 42533 shapes of the supply nets unchanged

The extra rules of the kit's DRC deck (``signoff/dsf_extra_drc.toml``, ``--only
drc``) ran once on each of run 48's three final GDS files, one at a time beside
each other: PASS, 862 rules, 0 violations on each, in 4,510 s (base), 4,512 s
(ECO) and 4,501 s (metal). ``make handoff`` on the same checkout wrote the views
of all three revisions in 48 seconds.

Run 49: release 1.2 on a replaced machine
-----------------------------------------

The build machine was replaced after run 48. The sign-off command on the new
one reports version 1.6d, and its notes on closing now ask for each corner's
timing view of a block to be written in a session of its own, as ``make
handoff`` already does. Run 49 repeated run 48: a fresh
clone of ``47c54b1``, ``make signoff`` with an empty home folder and no
environment but ``PATH``, exit 0 in 43 minutes. The three sign-offs passed with
figures equal to those of runs 43, 44e and 46m in every digit that the record
keeps, and the record check of each passed::

   figures: ... power_mw=39.313 period_ns=7.5 setup_slack_ns=0.67352 hold_slack_ns=0.087356 timed_endpoints=35152 ...
   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=39.34 period_ns=7.5 setup_slack_ns=0.60603 hold_slack_ns=0.087359 ... cells_disturbed=92
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 246 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   pass clock_tree_slow core_clk 1.334/1.417/1.574 ns skew 0.239, ... SRAM lead 0.374 to 0.554 ns
   pass io_registers worst stream 130.1 um, write channel 146.9 um, AXI4-Lite 53.8 um
   pass grid_frozen 42533 shapes of the supply nets unchanged

The old DEF files went with the old machine, so the layouts were compared by
these figures, not line for line. On run 49's databases and sign-off
extraction, ``runs/flag_paths.tcl`` gives the same loop slack through the flag
(+1.059 ns ECO, +1.082 ns metal) and the same ``STATUS`` bit 4 path (setup
+5.206 ns slow, hold +0.516 ns fast), and ``runs/sram_window.py`` the same
window and leads (0.219 to 1.138 ns on the base, leads 0.388 to 0.567 ns in
all three). ``make handoff`` wrote the views of the three revisions in 29
seconds; each Liberty corner comes from a session of its own (the fast view's
``wch_data[0]`` clock-to-output starts at 0.81 ns, the slow one's at 1.84 ns).

Workload power by class (``runs/power_classes.py`` on each sign-off's power
table and final netlist), in mW:

.. list-table::
   :header-rows: 1

   * - class
     - base
     - ECO
     - metal
   * - clock tree (1,321 cells)
     - 5.349
     - 5.352
     - 5.356
   * - clock gates (67)
     - 0.260
     - 0.261
     - 0.262
   * - registers
     - 16.471
     - 16.473
     - 16.588
   * - SRAMs
     - 7.457
     - 7.456
     - 7.451
   * - repair (7,296 cells)
     - 4.231
     - 4.237
     - 4.242
   * - ties (1,908)
     - 0.000
     - 0.000
     - 0.000
   * - spares (1,230)
     - 0.000
     - 0.000
     - 0.002
   * - logic
     - 5.544
     - 5.561
     - 5.700
   * - total
     - 39.313
     - 39.340
     - 39.601

The extra rules ran again on each of run 49's three final GDS files, three
runs side by side: PASS, 862 rules, 0 markers in every rule database, in 1,429 s
(base), 1,421 s (ECO) and 1,407 s (metal). As in the release runs, the check
notes that layer density was not checked and that the SRAMs are the kit's
black boxes.

The sign-off's antenna check and the kit's antenna deck count a diode that only
a higher metal joins to a gate. A stricter copy of the kit's antenna deck, made
at run time outside the repository, which counts no diode at all, ran on run
49's three final GDS files: 0 markers on each (Ant.a to Ant.i, 12 minutes
each). On a test layout of one gate under a 200 x 200 um Metal1 plate the same
copy reported the plate on every metal rule, so it does report a fault.
