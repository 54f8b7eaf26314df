Runs 60 to 73: area recovery at 56% utilisation
===============================================

Release 1.4 sizes the outline to the specification's die area goal of at most
2,730,000 um2, which leaves a 3:2 core of at most 347 rows, and makes the ECO
again with the clock tree left as it is. Every run below is a full flow at
6.25 ns from the synthesized netlist to the metal revision, two to five minutes
on six or seven threads, judged by the area script and by the sign-off's timing
and electrical groups (``signoff run ... --only slack,electrical``) unless a
whole sign-off is named.

Release 1.3 by class
--------------------

``runs/area_classes.py`` on run 56's final DEF and netlist, the base of release
1.3 as rebuilt by the clean-checkout run 58:

.. list-table:: Standard cells without fill, run 56
   :header-rows: 1

   * - class
     - cells
     - area, um2
   * - scan flops of the function (5,892 ``sdfrbpq_1``, 210 ``sdfrbpq_2``) and the lockup latch
     - 6,103
     - 387,911
   * - other logic
     - 20,505
     - 212,073
   * - repair buffers: timing 4,004, slew and load 1,890, fanout 807, hold 490, ports 322
     - 7,513
     - 60,969
   * - buffer trees of high-fanout nets
     - 2,268
     - 16,858
   * - clock tree, clock gates and SRAM taps
     - 1,163
     - 21,767
   * - ties outside the spares (1,680 on the banks' pins, one a pin)
     - 1,909
     - 13,855
   * - spares with their ties and diodes
     - 1,230
     - 15,618
   * - total
     - 40,691
     - 729,051

The script's full tables, with the area by unit and the deepest path of every
tree, are ``runs/area_56.rst`` (run 56's final folder, kept as
``build/r56/final`` when it was read) and ``runs/area_71.rst`` (run 71's,
``build/dsf/final``). The script counts the lockup latch with the flops and the one antenna diode
outside the spares with the physical cells, so its total is one cell and 5
um2 under the utilisation check's. In run 56 ``scan_en`` reaches its 6,102
pins through 1,205 buffers (704 of the tree, 497 of timing repair), at most 37
deep, and the core reset its 4,531 pins through 801, at most 17 deep.

Shared ties and full trees, runs 60 and 61
------------------------------------------

Run 60 shares each bank's constant pins, up to eight neighbours on a tie
within 80 um, and builds the trees in full groups of eight held after the
placement repair. The placement repair gave 1,456 bank pins their own ties
again, as holding too many pins or too much wire, and the
trees kept their ``sg13g2_buf_4`` cells: 741,086 um2. Run 61 holds the tie
nets before that repair and starts the trees at ``sg13g2_buf_1``: 1,680 bank
ties became 224, but the repair sized the trees and put 150 slew buffers and
145 fanout buffers into the reset tree, 24 deep, and the run came to 732,406
um2 (57.22%). From run 64 the trees are held from the moment they are built
and sized by ``flow/tree_size.tcl``; the span of a tie group became 70 um when
a tie net of run 64's trials legalised to 104 um, over the bound of 100 um.

Area setting of the repair, runs 62 to 65
-----------------------------------------

The router's repair gives slack beyond its target back as area when asked
(``tools/repair_area.tcl``). Run 62 adds that to run 61: 720,045 um2, 56.74%.
Run 62r gave the routed layout of run 61 to the repair's power recovery with
the routed repair's 1.2 ns in hand, and its design area did not move
(1,477,850 um2 before and after), since nearly every path of interest lies
within 1.2 ns of its end. Run 63 widened the pin channels to 24 rows, which
moved the spare grid (1,266 spare cells) and was dropped. Run 64 (trees sized,
mouth zone 240 um) came to 719,299 um2 on seven threads; the global-route
trials of the mouths are summed up in *Release notes of releases 1.0 to 1.4*, section Layout of
release 1.4.

Trials at the channel mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route trials of release 1.4 are copied as they stood in release
1.7's *Floorplan*, section Pin channels.

.. list-table:: Global route of release 1.4, edges over the adjusted capacity
   :header-rows: 1

   * - trial
     - first route
     - after the step's repairs
   * - mouth zone 160 um (release 1.3's), run 65
     - 53
     - 14
   * - mouth zone 160 um, halo 21.6 um, run 65h
     - 67
     - 35
   * - mouth zone 240 um, run 64
     - 23
     - 18
   * - mouth zone 240 um with the final area setting, runs 70 and 71 (kept)
     - 12
     - 2

Release candidate, runs 66 and 67
---------------------------------

Run 66 is the flow at six threads: 721,937 um2 (56.82%), sign-off at 6.25 ns
setup +0.274 ns and hold +0.066 ns (bank 0 ``A_DIN`` from
``u_rs_enc.g_lane[0].words[0][32]``), but slew failed at two ``scan_en`` tree
pins (``tree_34_0_237/A`` 0.759 ns), held at placement and out of the routed
repair's reach. The trees are now sized again on the routed wires. Its ECO
(66e) hung the urgent flag's reset on a full reset leaf (fanout 9); the flag
then moved to the only leaf with room, 1 mm away, so a new load on a full leaf
now shares a new buffer with the leaf's nearest load. Run 67 is the flow with
both fixes and an empty size-down list, the first trial for sizing down.

Sizing down after the routed repair, runs 69 to 72
--------------------------------------------------

``make size-down-list`` on runs 67, 67e and 67m listed 2,381 cells with more
than 1.5 ns in all three revisions; run 69 sized 1,641 of them down (6,144 um2,
715,064 um2 in all), but the sign-off read 0.777 ns at ``_26066_/B1`` behind
``load_slew65541``, sized from ``buf_4`` to ``buf_1`` at 0.6 ns on the flow's
wires and 0.632 ns after the detailed route. The step's slew limit is now 0.5
ns. Run 70 is a new trial with the repair's price of period halved (716,537
um2 against run 67's 721,937 um2, worst flow slack 0.351 ns), and run 71 sizes
down 1,001 of the 2,323 cells listed from runs 70, 70e and 70m: 4,394 um2 and
712,143 um2 in all. Run 72 also took out chains of timing-repair buffers whose
driver and loads kept their slack, and repaired once more on the new wires:
145 of 880 chains came out (1,281 um2), fewer cells were left to size down,
and the run came to 712,388 um2; it is not in the flow.

.. list-table:: Area by run
   :header-rows: 1

   * - run
     - change
     - cells without fill, um2
     - utilisation
   * - 56
     - release 1.3
     - 729,057
     - 56.82% of release 1.2's core
   * - 60
     - ties shared (split again by repair), trees in full groups
     - 741,086
     - 57.56%
   * - 61
     - tie nets held, trees at the smallest size
     - 732,406
     - 57.22%
   * - 62
     - the repair's area setting
     - 720,045
     - 56.74%
   * - 67
     - trees held and sized, mouth zone 240 um, six threads
     - 721,937
     - 56.82%
   * - 69
     - sized down after the routed repair, slew limit 0.6 ns
     - 715,064
     - 56.55%
   * - 70
     - period priced at half the area
     - 716,537
     - 56.61%
   * - 71
     - sized down from trial 70, slew limit 0.5 ns
     - 712,143
     - 56.44%
   * - 72
     - repair buffers taken out as well
     - 712,388
     - 56.45%

Run 71 misses 56.0% within 0.3 points by 0.14 points, and its ECO and metal
revisions (712,834 um2, 56.47%) by 0.17. The miss stands in ``signoff/pending``
with its three attempts: the ties, trees and area setting (run 67), sizing
down after the routed repair (run 69), and the halved price of period with
sizing down within the slew limit (run 71).

ECO with the clock tree frozen
------------------------------

The ECO of run 71e keeps the four registers of ``u_bank_arb.parity_row[1]`` on
their base gate ``clockgate$_725`` behind four ``sg13g2_mux2_1`` hold
multiplexers, leaves out the gate that its synthesis made for them, and adds no
clock buffer and no scan delay cell. Its step stops on any pin of the clock
network that changes driver. Run on release 1.3's base and golden netlist, the
new step stopped as it should::

   eco: clock pin u_bank_arb.parity_row\[1\]\[0\]$_DFFE_PP0P_/CLK moved from clkbuf_leaf_38__01250_ to eco_clockgate_0
   eco: clock pin u_bank_arb.parity_row\[1\]\[1\]$_DFFE_PP0P_/CLK moved from clkbuf_leaf_38__01250_ to eco_clockgate_0
   eco: clock pin u_bank_arb.parity_row\[1\]\[3\]$_DFFE_PP0P_/CLK moved from clkbuf_leaf_38__01250_ to eco_clockgate_0
   eco: clock pin u_bank_arb.parity_row\[1\]\[2\]$_DFFE_PP0P_/CLK moved from clkbuf_leaf_39__01250_ to eco_clockgate_0
   eco: new register u_framer.row_urgent$_DFF_PP0_ on the base leaf clkbuf_leaf_36_core_clk
   eco: new clock network cell eco_clockgate_0 (sg13g2_slgcp_1) on clkbuf_leaf_56_core_clk
   Error: eco.tcl, 427 eco: 5 changes to the frozen clock network

The outline step, given release 1.3's cell figure on run 71's floorplan,
stopped before placement::

   outline: cells 707580 um2, macros 745444 um2, core 1972.80 x 1315.44 um, die 2034.24 x 1345.68 um
   Error: run.tcl, 1 outline: die 2737436 um2 is over the goal of 2730000 um2

and the utilisation check at 0.3 points fails on release 1.3's final DEF at
56.82%. The size-down step, given a list that names ``_24362_`` as an
``sg13g2_nor2_4`` on run 71's routed database, stopped with ``size down:
_24362_ is not a sg13g2_nor2_4 in this layout; the list is stale``, and
``runs/size_down.py`` stops with exit 1 on a missing slack table and on a
line of one field. ``runs/area_classes.py`` stops with exit 1 on a copy of
run 56's DEF with one master renamed and on one with a component line cut in
half.

Release 1.4, run 73
-------------------

``make signoff`` from a clean checkout of commit ``2607f08``, with an empty
home folder and no environment but ``PATH``, in 1,875 s. It rebuilt the three
revisions with final DEFs identical to those of runs 71, 71e and 71m, and
signed each off at ``--release`` at both grades, two at a time, with the
project's own checks::

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   FAIL utilisation 56.44% (38638 cells of 712,143 um2 and 8 macros of 745,444 um2 in a core of 1968.96 x 1311.66 um), outside 56.0% +- 0.3
   pass clock_tree_slow core_clk 1.771/1.871/1.977 ns skew 0.206, cfg_clk 1.863/1.890/1.905 ns skew 0.042, A_CLK 1.252/1.330/1.412 ns skew 0.160, SRAM lead 0.459 to 0.619 ns, cfg_clk mean +0.019 ns
   FAIL utilisation 56.47% (38709 cells of 712,834 um2 and 8 macros of 745,444 um2 in a core of 1968.96 x 1311.66 um), outside 56.0% +- 0.3
   pass clock_tree_slow core_clk 1.772/1.871/1.978 ns skew 0.206, cfg_clk 1.863/1.891/1.905 ns skew 0.042, A_CLK 1.252/1.330/1.413 ns skew 0.160, SRAM lead 0.459 to 0.619 ns, cfg_clk mean +0.019 ns
   pass grid_frozen 41998 shapes of the supply nets unchanged

The scan shift and four-state simulations, the fast-corner clock checks and
the port register checks pass in all three revisions; the utilisation check
fails in all three, as listed, so ``make signoff`` ends with an error. The
record check compares every figure with ``runs/signoff.csv``, written by
``signoff run --record`` on runs 71, 71e and 71m, and passes. ``make handoff``
on the same checkout wrote the views of the three revisions in 19 s; the
abstract is 2,030.4 x 1,341.9 um.

DRC with the kit's extra rules ran on each of run 73's three GDS files in a run
of its own (``signoff run signoff/dsf_extra_drc.toml --only drc -D
layout=build/REVISION/final``), side by side: PASS with 0 markers in each of
the three decks (853 rule categories) in 3,265 to 3,307 s. Density was not
checked, and the SRAMs are the kit's black boxes.
