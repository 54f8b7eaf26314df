Runs 91 to 101: the derivative
==============================

The derivative ``dsf_deep`` is the base's flow on its own netlist, outline and
build folder: ``dsf_deep_top`` with the 512-word banks (784.48 x 191.34 um),
synthesized and laid out at 7.5 ns alone (``make deep-final``, into
``build/deep``). Synthesis gives 30,062 cells. Every run below is a full flow
from the synthesized netlist to the final layout on eight threads, about one and
a half minutes, unless it names a stage. Each is judged by the layout checks
(``tests/layout/run.sh`` with the derivative's names), the floorplan check, and
the sign-off's slack and electrical groups (``signoff run signoff/dsf_deep.toml
--only slack,electrical``), read with ``runs/loop_slack.py --prefix u_dsf.
--address-bits 9``. The routed repair runs with an empty list of cells to size
down (``flow/deep/size_down.txt``).

The base as released
--------------------

The derivative's RTL change gives the packer and the arbiter the slot count
``SLOTS`` (default 2), passes the ``ID`` value to the control registers as a
strap of the top, and takes the bank address width from the slot count; the
512-word macro stands behind the define ``DSF_DEEP`` in the bank wrapper, so
the base gains no scope. Synthesis of the base, the ECO revision and the metal
revision from the changed sources gives netlists text-identical to release
1.5's (``cmp`` against the netlists of runs 88, 88e and 88m, before any layout
run of the derivative and again in runs 99 and 101). Both patches apply with no fuzz,
with offsets of 1 to 10 lines, and the patched sources differ from release
1.5's patched sources only by the derivative's lines. The testbench gained 274
lines and lost none, clear of both patches' lines and context:

- ``DSF_DEEP`` instantiates ``dsf_deep_top`` and expects ``ID`` 0x44534634
  and four slots;
- ``+cases=FOLDER`` names the folder of the case folders;
- a new run ``held_sets`` prints ``FIGURE held_sets`` and checks the stream's
  resume cycle, and the derivative's ``slot_limits`` run has checks of its own;
- ``wch_data`` must hold between beats.

The base's function checks were run again on the changed testbench, with
``held_sets`` added to its runs, in the CI run on commit ``2b61b9b``: bench 14
of 14, coverage 100% of lines and 99.1% of branches, mutants 29 of 30 and 19
of 20 in control (the framer's ``turn[1]`` constant, proved equivalent in
release 1.5, timed out this time; bank 3's row request never reset, as
before), ``FIGURE held_sets 2``. The ECO and metal revisions' function checks
(lock, design, bench) pass on their patched copies.

First trial, run 91
-------------------

Run 91 took the base's floorplan rules unchanged on 398 rows by 4,701 sites,
the smallest candidate core, with the cells estimated at 705,000 um2 ahead of
the trial. The stream and write-channel pins end two rows below the bottom
banks (291.06 um), since the base's quarter of the die height would reach 384
um, above those banks. It routed clean, and the sign-off's slack and electrical
groups passed. Its standard cells came out at 724,777 um2 without fill, above
the expected 700,000 to 715,000 um2: the spares are 92 groups on this core
against the base's 68 (21,105 um2, +5,500 um2), and repair buffers take 60,400
um2 against the base's 49,800 um2 on the longer wires of the wider die. No
cells are sized down. That area fills 398 rows to 56.72% and 399 rows to 56.44%,
so the outline goes to 400 rows of 4,725 sites, 56.15%, whose die of 3,592,556
um2 is the largest that the derivative's limits admit.

The global route ended with 5 gcell edges over the adjusted capacity, one
track each, in the west lower pin channel 16 to 60 um from its mouth (x 756 to
799 um, y 504 to 547 um), and 3 remained after the repairs. The port register
check failed: 3 write-channel registers stood 150.1 to 154.3 um from their pins.
It was not read until run 96.

Outline, run 92
---------------

Run 92 is the 400-row outline, with the spare groups' dense places and reserves
set at the derivative's own arbiter, framer counters and control registers
(places of run 91, moved with the die centre). The first route ended with no
edge over, but the repairs left 2, 1 and 1, one at the west lower mouth and one
vertical edge at the east column's inner corner at the top of the lower
channel (x 1,512 to 1,519 um, y 569 to 576 um). The standard cells grew to
730,416 um2 (56.32%, 0.02 points over the band): the routed repair's setup
pass found 839 endpoints under its 1.2 ns margin, most of them the 480 read
registers, which read at +0.61 to +0.74 ns, and added 458 buffers for a gain of
0.017 ns. Hold buffers rose from 289 to 535, mostly on scan inputs.

``runs/sram_window.py`` on run 92 gave the window 0.248 to 1.679 ns, with
every lead inside it. Run 93 aimed the SRAM taps at 0.95 ns, the window's
middle, so that the read paths would clear the routed repair's margin. The
taps reached only 0.515 to 0.811 ns (no tree node within reach gave an earlier
clock), the worst setup slack fell to +0.539 ns, hold to +0.092 ns, and the
area stayed at 728,360 um2. The lead went back to the base's 0.5 ns.

Channels against the gcell grid, runs 94 to 96
----------------------------------------------

The stack of banks and channels is centred on the row grid, so the lower
channels' top edge stands at 576.90 um whatever the channel height, 0.90 um
above a gcell boundary of the global route (7.2 um gcells). The gcell above that
boundary is almost all bank, and at the east column's inner edge, where the bank
covers 5.28 um of the gcell's width, the vertical edge there had no track to
spare. The base's edge stood 2.50 um into its gcell. A gap of three rows
between the pairs moves the lower half of the stack by half a row against the
upper half. The channel heights were then read for the part of each channel
edge's gcell that lies in the channel, and tried at the global route:

.. list-table:: Global route, gcell edges over the adjusted capacity
   :header-rows: 1

   * - run
     - channel rows, gap rows
     - channel part of the edge gcells, lower channel bottom and top, upper channel bottom and top (um)
     - first route
     - after the repairs
   * - 92
     - 22, 2
     - 3.06, 0.90, 4.86, 6.30
     - 0
     - 2, 1, 1
   * - 94 (to the global route)
     - 22, 3
     - 6.84, 4.32, 4.86, 6.30
     - 3
     - 2, 2, 2
   * - 95 (to the global route)
     - 24, 3
     - on a boundary, 4.32, 4.86, 6.66
     - 47
     - 33, 37, 22
   * - 96
     - 23, 3
     - 3.42, 4.32, 4.86, 2.88
     - 0
     - 0, 0, 0

The edges of run 94 lay at the west lower mouth again (x 792 to 799 um, y 511
to 554 um), horizontal, one track each, in the middle of the channel beside the
last TopMetal1 strap before the mouth (800.3 um), where all the channel's wires
gather. Those of run 95 lay along the bottom banks' top edge, which 24 rows put
on a gcell boundary. With 23 rows, one row more for the mouth's wires, and a gap
of three, every channel edge's gcell holds 2.9 to 4.9 um of channel, and the
first route and all three repair routes of run 96 end with no edge over. The
stack is then 950.6 um tall, with strips of 279.7 um below and 281.7 um above
it.

Run 96 routed clean with 724,005 um2 (56.13%), but its port register check
failed like runs 91 to 93: ``wch_credit``, ``wch_valid`` and ``wch_data[126]``
and ``[127]`` at 150.1 to 154.7 um from their pins. Placed as one group at the
tracks' pitch, the 130 write-channel pins stood in the top 108 um of their
span, against bank 7, and the registers of the last pins, with no free row
above them, stood seven deep into the core.

Pins spread over the span, runs 97 and 98
-----------------------------------------

From run 97 each stream and write-channel pin takes an equal share of the span
from 20.00 to 287.28 um in bus order (2.06 um a write-channel pin, 2.94 um a
stream pin). The port registers then stand in rows of one or two at their pins,
the worst write-channel register 78.7 um from its pin, and the port registers'
row ties number 140 instead of 58. Run 98 is the same source after a change of
comments only; its final DEF is line for line run 97's.

.. code-block:: text

   pass utilisation 56.13% (39459 cells of 724,076 um2 and 8 macros of 1,200,819 um2 in a core of 2268.00 x 1512.00 um)
   pass clock_tree_slow core_clk 1.633/1.738/1.850 ns skew 0.217, ... SRAM lead 0.450 to 0.547 ns
   pass io_registers worst stream 63.6 um, write channel 78.7 um, AXI4-Lite 52.8 um
   pass ties 938 tie nets, longest 93.5 um (u_dsf.u_framer.words\[2\]\[39\]$_DFFE_PP__2622), bound 100 um
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   figures: period_ns=7.5 setup_slack_ns=0.47816 hold_slack_ns=0.079801
   loop_slack_ns 1.061
   pass sram_window leads 0.468 to 0.610 ns, window 0.284 to 1.775 ns

.. list-table:: Routed runs (sign-off slack at 7.5 ns)
   :header-rows: 1

   * - figure
     - run 91
     - run 92
     - run 93
     - run 96
     - runs 97, 98
   * - core, rows by sites
     - 398 x 4,701
     - 400 x 4,725
     - 400 x 4,725
     - 400 x 4,725
     - 400 x 4,725
   * - cells without fill, area, utilisation
     - 39,448, 724,777 um2, 56.72%
     - 40,076, 730,416 um2, 56.32%
     - 39,703, 728,360 um2, 56.26%
     - 39,360, 724,005 um2, 56.13%
     - 39,459, 724,076 um2, 56.13%
   * - setup, slow and fast corner
     - +0.395, +2.557 ns
     - +0.611, +2.640 ns
     - +0.539, +2.576 ns
     - +0.217, +2.489 ns
     - +0.478, +2.591 ns
   * - hold, fast and slow corner
     - +0.078, +0.284 ns
     - +0.093, +0.284 ns
     - +0.092, +0.312 ns
     - +0.102, +0.282 ns
     - +0.080, +0.298 ns
   * - arbiter loop (``runs/loop_slack.py``)
     - +1.728 ns
     - +1.273 ns
     - +1.374 ns
     - +1.827 ns
     - +1.061 ns
   * - global route, first and after the repairs
     - 5; 4, 3, 3
     - 0; 2, 1, 1
     - 1; 1, 1, 1
     - 0; 0, 0, 0
     - 0; 0, 0, 0
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - longest tie net
     - 97.7 um
     - 98.4 um
     - 98.4 um
     - 99.1 um
     - 93.5 um
   * - farthest port register
     - 154.3 um (fail)
     - 154.7 um (fail)
     - 154.7 um (fail)
     - 154.7 um (fail)
     - 78.7 um
   * - clock skew, slow corner (``tests/layout``)
     - 0.276 ns
     - 0.304 ns
     - 0.296 ns
     - 0.269 ns
     - 0.217 ns

Run 91's hold figure is a removal check at ``u_dsf.u_csr.set_start[1]`` from
``cfg_rst_n``; the others are scan-input hold at the fast corner. The worst
setup path of run 98 runs inside the packer, from ``u_dsf.u_packer.remaining[15]``
to ``pad_bytes[31]`` through 22 gates; the read path of bank 2 comes next at
+0.496 ns.

SRAM clock window at 7.5 ns
---------------------------

On the first routed layout, run 91, ``runs/sram_window.py`` gives the common
window 0.172 to 0.982 ns ahead of the register mean at the slow corner, the
lower end set by hold at bank 2 ``A_DIN[47]`` and the upper end by setup at
bank 3 ``A_DIN[1]`` from ``u_dsf.u_packer.word_valid``. The read path needs no
lead, but it keeps only +0.56 to +0.76 ns of setup slack, and its bound lies
0.03 to 0.20 ns after the register mean (bank 7 nearest). The leads of run 98, 0.468 to 0.610 ns, lie inside run 91's window and
inside each bank's own window there, and inside run 98's own window of 0.284 to
1.775 ns, at least 0.225 ns above each bank's lower bound (bank 3).

.. list-table:: Read path of bank 7, run 98, slow corner
   :header-rows: 1

   * - term
     - ns
   * - SRAM clock at A_CLK, late
     - 1.414
   * - A_CLK to A_DOUT[1], slow view, late
     - 6.816
   * - wire to the read register
     - 0.000
   * - read register clock, early, with the common path credit of 0.109
     - 1.892
   * - read register setup (``sg13g2_sdfrbpq_1``)
     - 0.319
   * - setup uncertainty
     - 0.220
   * - slack
     - +0.623

The largest load on a bank's A_DOUT pin at the slow corner, wire and register
pin on the sign-off's extraction of run 98, is 0.00695 pF (bank 2,
``A_DOUT[57]``); the median is 0.0051 pF.

Checks
------

``make deep-ci-flow`` passes the flow checks after global placement and proves
the placed netlist equivalent to the RTL (92 spare cells let off). ``make
deep-check-floorplan`` passes, and ``tests/floorplan/stops_deep.sh`` shows the
outline rule stopping on each bad case of the derivative (two sites off 3:2,
398 and 399 rows at run 91's area, the estimate ahead of the trial, 401 rows
over the die goal) and the floorplan check failing on a copy with 401 rows of
4,700 sites and on a copy with ``wch_valid`` beside bank 7, while it passes on
the placed DEF. The base rebuilt after the last change to a shared script
(``make BUILD=build/fcheck_base final``) gives a final DEF line for line that of
``build/dsf``, and its ``ci-flow`` and ``tests/floorplan/stops.sh`` pass.

The sign-off's IR drop, workload power and other groups were not run here. As
an estimate, OpenROAD's static analysis of run 98 at the typical corner, with
the 330 VDD and 300 VSS feed points that ``flow/power_sources.py`` writes from
the final DEF and the timer's default activity (156 mW, over three times the
workload's), reads a worst drop of 0.67% on VDD and 0.72% on VSS. The port
register check failed on runs 91 to 96 and was read only on run 96; no run
before 97 is a candidate.

Sign-off of run 98
------------------

``signoff run signoff/dsf_deep.toml --release`` on run 98 passed every check
but the record, for which ``runs/signoff.csv`` had no row; ``--record`` in a
run of its own wrote it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 62 s
   PASS  power        3 of 3 items passed, 217 s
   PASS  lvs          10 of 10 items passed, 419 s
   figures: bench_set_cycles=941 bench_short_set_cycles=1029 bench_held_sets=4 synth_cells=30054
   die_area_um2=3.5926e+06 cell_area_um2=7.2408e+05 power_mw=42.575 setup_slack_ns=0.47816 hold_slack_ns=0.079801
   SIGNOFF PASS dsf_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its workload power is 42.575 mW against the goal of 44.5 mW, with the SRAMs at
9.43 mW (the base's 7.46 mW) and the repair buffers at 6.89 mW (6.27 mW). The
static IR drop is 0.14%. The mutants of the derivative's draw leave two
survivors: ``|parity_done`` with bit 0 stuck at 1, which reloads the value
``groups`` already holds (its proof ran out of time), and bank 2's read flag
stuck at 1, which changes no output. Two others, ``row_final`` stuck at 1 and
``s_axil_arready`` never reset, survived until ``slot_limits`` gained a
``SETS_SENT`` read after the first set leaves and a ``STATUS`` read during
the cfg reset.

Release runs 99 and 101
-----------------------

Run 99 was ``make signoff`` from a clean checkout of ``2b61b9b`` with an empty
home folder and no environment but ``PATH``. It rebuilt the three revisions and
the derivative with final DEFs line for line those of runs 88, 88e, 88m and 98,
and synthesized netlists of the three revisions text-identical to release
1.5's. The base's sign-off at both grades then failed its record check alone,
since the new ``held_sets`` run gives a figure that ``runs/signoff.csv`` did
not hold:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_held_sets

``--record`` with ``--only bench`` on the base at both grades added the figure
(2) and left every other row as it was, and run 99 was stopped during the ECO
revision's sign-off. Run 101 repeated it from a clean checkout of
``c5901ca``.

Run 101 is ``make signoff`` from a clean checkout of ``c5901ca``, with an empty
home folder and no environment but ``PATH`` (36 minutes on the machine's 15
cores). It rebuilt the four layouts, the final DEFs line for line those of
runs 88, 88e, 88m and 98 and the three revisions' synthesized netlists
text-identical to release 1.5's, and every configuration passed at its release
bars with every own check:

.. code-block:: text

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan_shift: every chain returns the pattern after exactly its length
   pass utilisation 56.13% (39459 cells of 724,076 um2 and 8 macros of 1,200,819 um2 in a core of 2268.00 x 1512.00 um)
   pass io_registers worst stream 63.6 um, write channel 78.7 um, AXI4-Lite 52.8 um
   pass ties 938 tie nets, longest 93.5 um (u_dsf.u_framer.words\[2\]\[39\]$_DFFE_PP__2622), bound 100 um
   pass grid_pattern TopMetal1 VDD 3.0 um every 75.60 um, VSS 3.0 um every 75.60 um, 401 follow-pins for 400 rows, 10 Metal5 straps at 20.00 um over the first of 8 banks
   exit 0

The base's mutants come to 29 of 30 and 19 of 20 (the framer's ``turn[1]``
constant survives, its proof having run out of time), the ECO and metal
revisions' to 30 of 30 and 19 of 20, and the derivative's to 29 of 30 and 19 of
20. ``make handoff`` on the same checkout wrote the views of all four in 28 s;
the derivative's are ``dsf_deep_top.gds``, ``.lef`` (2,329.44 x 1,542.24 um),
``_slow.lib``, ``_fast.lib``, ``_typ.lib`` (each corner in a session of its
own), ``.v``, ``.spef``, ``dsf_deep_top_func_133.sdc`` and
``dsf_deep_top_shift.sdc``.

DRC with the extra rules, run 100
---------------------------------

``signoff run signoff/dsf_deep_extra_drc.toml --only drc`` on run 98's GDS,
whose layout runs 99 and 101 rebuilt line for line, ran the kit's 862 rule categories in
1,018 s and found no marker (the GDS carries its own write date, so its bytes
differ from those runs'). Density was not checked, and the SRAMs are the kit's
black boxes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1018 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

