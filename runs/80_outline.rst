Runs 80 to 90: the outline on the 56% rule
==========================================

Release 1.5 puts the outline on the specification's 56% rule at release 1.4's
recovered cell area: a 3:2 core of 348 rows by 4,111 sites (1,973.28 x
1,315.44 um, die 2,034.72 x 1,345.68 um = 2,738,082 um2) within the die goal of
at most 2,738,100 um2. Every run below is a full flow at 6.25 ns from the
synthesized netlist to the metal revision, two to four minutes on six threads,
judged by the project's layout checks and by the sign-off (``signoff run ...
--only slack,electrical`` or the whole run where named). A trial is a build with
an empty size-down list, from which ``make size-down-list`` makes the list that
the next run uses (*Floorplan*, section Area recovery).

Outline and ties, runs 80 and 81
--------------------------------

Run 80 is the first trial on the new outline. ``flow/outline.tcl`` builds the
core from its row and site counts and stops before placement unless the core is
within one site of 3:2, the die within the goal and the utilisation predicted
from run 71's 712,143 um2 within 56.0% and 0.3 points (56.15%);
``tests/floorplan/stops.sh`` shows each stop failing on its bad case. Every tie
net is held to 100 um: the new ``tests/layout`` check fails on release 1.4's
final layout with 11 of 735 tie nets over, the longest 142.6 um, all flop ties
that the router's repair shared or whose tie the legaliser moved, and one bank
tie moved to 107.2 um in the clock tree stage. ``flow/tie_bound.tcl`` serves
such nets anew after the placement's last legalisation and then holds every
tie net and makes every tie firm. Beside the port registers, which fill their
rows over 130 um of the east edge, no free site was within 100 um of the outer
registers, so the port registers place their ties among them
(``flow/port_registers.tcl``).

.. list-table:: Runs 80 and 81
   :header-rows: 1

   * - figure
     - run 80 (trial)
     - run 81 (list from run 80)
   * - base, ECO cells without fill
     - 712,384 um2 (56.16%), 713,119 um2 (56.19%)
     - 707,841 um2 (55.99%), 708,536 um2 (56.01%)
   * - global route, edges over the adjusted capacity, first and after repairs
     - 3 and 2
     - the same route
   * - longest tie net after legalisation
     - 95.9 um
     - 95.9 um
   * - sign-off of the base (``dsf``, ``dsf_160``)
     - not run
     - FAIL electrical: 18 pins over the 0.75 ns transition limit

Run 81's 18 pins were the eight top buffers of one tree and their driver, a
NAND2 on 1,094 um of held root net (0.921 ns), three clock-gate test pins on
a 1,300 um ``test_mode`` net (0.909 ns), and the five top buffers of a second
tree (0.827 ns). The flow's own extraction read the ``test_mode`` net at 0.548
ns: it extracted each via at the platform's RC setting, a tiny resistance,
where the sign-off takes the technology LEF's 20 ohm for Via1 to Via4 (960
against 2,394 ohm of wire on that net). The root nets are held with their
trees, so no repair buffers them.

Cut resistance and root buffers, run 82
---------------------------------------

``flow/cut_resistance.tcl`` gives every cut layer the LEF's resistance before
the routed repair's and the ECO's extractions. ``tree_roots`` in
``flow/tree_size.tcl`` puts a root buffer beside a tree's driver where the
top buffers see more than 0.6 ns. Three places were tried, each a trial:

.. list-table:: Root buffers, trials of run 82
   :header-rows: 1

   * - where
     - root buffers
     - global route, first and after repairs
     - base cells, trial
   * - at placement, before the placement's repair (82a)
     - 37, most on registers' roots that the repair would have sized
     - not read
     - 715,977 um2 (56.30%)
   * - at placement, after its repair (82b)
     - 7
     - 6 and 3
     - not read
   * - on the routed wires only, the root buffer taking over the routed net (kept)
     - 14
     - 3 and 2, run 80's placement
     - 712,671 um2 (56.17%)

Run 83 took its list from trial 82 (2,320 cells): base 708,322 um2 (56.01%).
Its sign-off of the base failed electrical on one net: an inverter sized down
to ``inv_1`` drove a 514 um net whose wire the step had read at 0.06 pF; its
driver's new size sent it through the route again, which made it 0.107 pF
(0.70 ns here, 0.795 ns at the sign-off). Run 84 checks every cell sized down
after the detailed route and puts back those whose loads read more than 0.6
ns, routing the nets they touch again (2 cells). Its base passed both
sign-offs (30 passed), but ``tests/layout`` failed the port check (4 write
channel registers 152 to 157 um from their pins; a tie wherever a register
found none to share had moved the outer registers 4.9 um), its skew was 0.284
ns, and the metal revision missed 6.25 ns by 0.060 ns on a path from the
urgent flag. The ECO and metal revisions failed the sign-off's record check,
whose figures were release 1.4's.

Port register ties, mouths and tree sizing, runs 85 to 87
---------------------------------------------------------

Trials 85 (the floorplan alone, read with the port check on the floorplan
database) compared tie placements among the port registers: every tie shared
within 90 um gave 27 ties and a worst register 151.8 um from its pin; a tie on
the edge site ahead of the first register of each row, one a row, gave 148.8
um (146.9 um without ties), and the registers beyond every row tie take ties
beyond the registers, which move none. That is the kept scheme (60 ties for
209 registers, the longest port tie net 91.6 um at the floorplan).

Trial 86 on it ended the global route's repairs with 6 gcell edges over, all
one track, just beyond the west lower mouth's halo (x 828 to 842 um, y 482 to
554 um) and one beyond the east halo. The 158 cells in that box were almost
all the read-data multiplexers of banks 2 and 3, packed at the halo's edge
where the mouth's wires fan into the central channel. Trial 87 holds the 28.8
um beyond each mouth halo to 30%: the first route and every repair route end
with no edge over the adjusted capacity.

Trial 87's metal revision missed 6.25 ns by 0.111 ns on the loop from the
urgent flag to ``u_bank_arb.parity_ready[0]``, through a ``sg13g2_buf_1`` of
a 65-sink tree that took 0.68 ns (release 1.4 had a ``sg13g2_buf_2`` there).
The trees are held, so the setup repair never sizes their buffers; the routed
repair now gives each tree buffer under its 1.2 ns of slack the next size, in
up to three rounds (4 buffers), and the trial's metal revision then passes at
6.25 ns.

Trials at the channel mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route trials of release 1.5 are copied as they stood in release
1.7's *Floorplan*, section Pin channels.

.. list-table:: Global route of release 1.5, edges over the adjusted capacity
   :header-rows: 1

   * - trial
     - first route
     - after the step's repairs
     - where
   * - release 1.4's zones, runs 80 and 81
     - 3
     - 2
     - west lower mouth, x 792 to 799 um, and two in the channel's top row
       under bank 2
   * - the same with the port registers' row ties, run 86
     - 3
     - 6
     - the gcells just beyond the west lower mouth's halo (x 828 to 842 um, y
       482 to 554 um) and one beyond the east halo
   * - 28.8 um beyond each mouth halo held to 30%, trial run 87 and run 88
       (kept)
     - 0
     - 0
     -

Run 88
------

Run 88 takes its list from trial 87 (2,643 cells, 1,277 sized down, 4,890
um2). Area by class is ``runs/area_88.rst`` (``runs/area_classes.py`` on run
88's final DEF and netlist, ``build/dsf/final``).

.. list-table:: Run 88
   :header-rows: 1

   * - figure
     - base (run 88)
     - ECO (run 88e)
     - metal (run 88m)
   * - cells without fill, utilisation (``tests/layout``)
     - 38,432, 711,502 um2, 56.13%
     - 38,499, 712,083 um2, 56.15%
     - the ECO's
   * - global route, edges over the adjusted capacity, first and after repairs
     - 0 and 0
     -
     -
   * - tie nets, longest (``tests/layout``)
     - 786, 100.0 um
     - 786, 100.0 um
     - 786, 100.0 um
   * - port registers, worst distance to the pin
     - stream 130.3 um, write channel 148.8 um, AXI4-Lite 66.7 um
     - the same
     - the same
   * - clock skew of the core_clk registers, slow corner (``tests/layout``)
     - 0.185 ns
     - 0.184 ns
     - 0.183 ns
   * - sign-off setup at 6.25 ns and 7.5 ns, hold
     - +0.184 and +1.434 ns; +0.081 ns
     - +0.192 and +1.442 ns; +0.081 ns
     - +0.056 and +1.306 ns; +0.081 ns
   * - loop through the flag at 6.25 and 7.5 ns (``runs/flag_paths.tcl``)
     -
     - +0.254 and +1.504 ns
     - +0.056 and +1.306 ns
   * - workload power at 133 and 160 MHz
     - 39.80 and 47.76 mW
     - 39.81 and 47.77 mW
     - 40.08 and 48.09 mW
   * - change (sign-off's figures)
     -
     - 79 added, 12 removed, 1 resized, 1 moved
     - none; 11 spares, 33 nets, 2,021 um of wire
   * - SRAM window (``runs/sram_window.py``, 6.25 ns)
     - leads 0.455 to 0.584 ns, window 0.299 to 1.609 ns
     - leads 0.455 to 0.584 ns, window 0.299 to 0.898 ns
     -

The ECO's frozen exceptions were renewed from run 88e (``runs/frozen_changes.py``
on a frozen-only sign-off: 12 swept cells, 1 moved, the flag; no clock pin on
another driver and no new clock-network cell). Its first metal map (88m) tied
six dead inputs of the ECO's old flag cone to the new cone's spare group,
201 to 252 um away, and ``tests/layout`` failed on them; the map now leaves
five on their live nets, which stay within the fanout limit, and ties one to
the nearest tie with room (62.1 um). The full sign-offs (``make signoff`` on
the built layouts, 26 minutes; the metal pair again after the map) passed at
both grades except the ECO's record check, whose figures were release 1.4's
(``cells_disturbed`` 2 against 26); ``--record`` on runs 88, 88e and 88m
renewed ``runs/signoff.csv``.

Release run, run 89
-------------------

``make signoff`` from a clean checkout of the release commit ``f46ad6a``, with an
empty home folder and no environment but ``PATH``, took 28 minutes and ended
with exit status 0. Its final DEF files are line for line those of runs 88, 88e
and 88m (the GDS files differ in their header's date). Excerpt of its log::

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass utilisation 56.13% (38432 cells of 711,502 um2 and 8 macros of 745,444 um2 in a core of 1973.28 x 1315.44 um)
   pass clock_tree_slow core_clk 1.487/1.577/1.671 ns skew 0.185, ...
   pass io_registers worst stream 130.3 um, write channel 148.8 um, AXI4-Lite 66.7 um
   pass ties 786 tie nets, longest 100.0 um (u_buffer.g_bank\[5\].u_bank.read_data\[48\]$_DFFE_PP__1836), bound 100 um
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   pass utilisation 56.15% (38499 cells of 712,083 um2 and 8 macros of 745,444 um2 in a core of 1973.28 x 1315.44 um)
   pass clock_tree_slow core_clk 1.489/1.577/1.672 ns skew 0.184, ...
   pass grid_frozen 42533 shapes of the supply nets unchanged
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   pass clock_tree_slow core_clk 1.489/1.578/1.672 ns skew 0.183, ...
   PASS scan_shift: every chain returns the pattern after exactly its length
   PASS four_state: every control output known for 48 cycles after reset

``make handoff`` on the same checkout wrote the views of the three revisions in
19 s; the abstract measures 2,034.72 x 1,345.68 um.

DRC with the kit's extra rules, run 90
--------------------------------------

``signoff run signoff/dsf_extra_drc.toml --only drc -D layout=...`` on run 89's
three GDS files, side by side, from the release checkout: PASS in each, 961 to
967 s, 0 markers over the 862 rule categories of the nine reports that the
decks write (``drc_violations`` 0). The sign-off notes that the SRAMs are
checked as the kit's black boxes and that density was not checked. Excerpt::

   signoff 1.6d: dsf_extra_drc (block, ihp-sg13g2); logs in /var/cache/porirua-dsf/xdrc15_dsf
   PASS  drc          3 of 3 items passed, 961 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
