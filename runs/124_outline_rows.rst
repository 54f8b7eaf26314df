Runs 124 to 134: the 350-row outline and the derivative's 400 rows
===================================================================

Release 1.10's first layouts (runs 119 and 122) missed two targets: the
utilisation of all five layouts (56.64% in the base, 56.37% in the derivative)
and the base's longest tie net (100.8 um against 100 um). The base's routed
cells had grown to 724,780 um2, which its 348-row core held at 56.64%. The
derivative's 42-track bottom margin was not a whole number of rows, so its
rows started on the next row of the die's grid and its core got 399 rows in
place of 400.

Outline of the base
-------------------

No 348-row die within one site of 3:2 holds 724,780 um2 under 56.3%, and 349
rows of 4,123 sites hold them at 56.31%. A 350-row core needs a die within the
goal of 2,738,100 um2, which the margins of 47 sites across and 36 tracks up
and down exceed (2,746,917 um2). Rows start on the die's row grid, so only the
bottom margin needs to be a whole number of rows. With 27 tracks (three rows)
below and 38 above, 350 rows by 4,126 sites make a die of 2,025.60 x
1,350.30 um, 2,735,168 um2, 0.15 um off 3:2, and predict 56.11%. The stack of
banks is centred between the strips, and with the core 3.78 um lower against
the die it stands at the same height as on the 348-row core, so its channel
mouths meet the 7.2 um gcells as before. The core is 15 sites wider, so the
east column moves by 7.2 um, one gcell. The outline rule now also stops on a
bottom margin off the row grid.

The tie repair aimed at 95 um on its pins' centres, and the routed net read
100.8 um once later repairs had moved its loads. It now aims at 85 um.

Run 124 (124, 124e, 124m) is the base with its ECO and metal revisions on this
outline, built with an empty list of cells to size down as the trial for the
list. The global route ended its first route 2 gcell edges over and its
repairs at 0. Its cells came to 723,390 um2, 56.06%, without the list, and the
list that ``make size-down-list`` made from it at 1.5 ns (2,315 cells, up to
9,344 um2) would have left 55.7%, at the band's lower edge. The base therefore
keeps an empty list, and run 124 is its final layout. A rebuild of the base
from the committed files gave the same final figures (723,390 um2).

.. list-table:: Project checks of run 124 (``tests/layout``)
   :header-rows: 1

   * - layout
     - utilisation
     - ``core_clk`` skew, slow
     - longest tie net
     - port registers (stream, write channel, AXI4-Lite)
   * - base 124
     - 56.06%, 723,390 um2, 39,151 cells
     - 0.220 ns
     - 96.3 um
     - 121.3, 142.4, 74.8 um
   * - ECO 124e, metal 124m
     - 56.09%, 724,098 um2, 39,240 cells
     - 0.220 ns
     - 96.3 um
     - the same

The ECO's frozen exceptions were read again from run 124e's snapshots (16
cells, one moved), and the supply feed points were written for the wider die.

The derivative
--------------

With five rows below (45 tracks) and 39 tracks above, in the same die of
2,320.80 x 1,547.28 um, the derivative's core got its 400 rows (run 125, with
its ECO revision 125e). Its cells came to 736,939 um2, 56.51%, and 737,579 um2
in the ECO revision: the placement moved with the added row, the clock tree
brought the packer's registers about 0.12 ns later than the RS encoder's
(mean register arrival 2.168 against 2.044 ns at the slow corner, against
1.994 and 1.948 ns in run 119), and hold repair inserted 287 buffers after the
tree where run 119 had inserted 135. In the final layouts 251 hold buffers
drive packer and RS encoder ``D`` and ``SCD`` pins, against 28 in run 119.

The derivative had no list of cells to size down. ``make
deep-size-down-list`` now makes one from a trial of the derivative and its ECO
revision built with an empty list, timed at 7.5 ns. The first list, made from
the trial's final masters, went stale in the routed repair at
``rebuffer81201``, because the repair resizes some cells after the size-down
step. The repair now writes every cell's master where it sizes down
(``ECO_MASTERS``), and the list keeps only cells whose master there equals the
final one.

.. list-table:: Lists of cells to size down on the 4,725-site core (trial runs 125 and 125e)
   :header-rows: 1

   * - run
     - margin
     - listed, sized down, gained
     - derivative, ECO revision
   * - 126
     - 1.5 ns
     - 3,355, 1,989, 7,878 um2
     - 56.28%, 56.31% (730,205 um2)
   * - 127
     - 1.2 ns
     - 3,570 listed; the step's counts were not kept
     - 56.27%, 56.30% (729,895 um2)
   * - 128
     - 1.0 ns
     - 3,682, 2,091, 8,216 um2
     - 56.27%, 56.30% (729,859 um2)

The list's margin only chooses the cells to try: the step keeps 1.2 ns of
slack for each cell it sizes, at its own point before the wires are routed
again, and leaves the rest, so a lower margin gained little. The ECO revision
of run 128 stayed 29 um2 over the band's top of 729,830 um2. One more site,
4,726, gives the core 726 um2, keeps the die within one site of 3:2 (2,321.28 x
1,547.28 um, 0.36 um off, 3,591,670 um2 inside the goal of 3,592,600 um2), and
holds run 128's cells at 56.26%.

Run 129 is the derivative on 400 rows by 4,726 sites. Its trial with an empty
list (129, 129e) routed 735,340 and 735,968 um2 with 179 hold buffers after
the tree. The list from it at 1.0 ns names 3,605 cells, of which 2,009 were
sized down for 8,920 um2: 726,596 um2, 56.19%, and 727,583 um2, 56.22%, in the
ECO revision. A rebuild from the committed files gave the same final DEFs and
netlist. The global route ended its repairs 3 gcell edges over in the west
margin beside the lower channel (run 119: 1), and the detailed route is clean.

.. list-table:: Project checks of run 129 (``tests/layout``)
   :header-rows: 1

   * - layout
     - utilisation
     - ``core_clk`` skew, slow and fast
     - longest tie net
     - port registers (stream, write channel, AXI4-Lite)
   * - derivative 129
     - 56.19%, 726,596 um2, 40,187 cells
     - 0.312 and 0.159 ns
     - 99.4 um
     - 59.7, 74.4, 57.0 um
   * - ECO 129e
     - 56.22%, 727,583 um2, 40,286 cells
     - 0.316 and 0.160 ns
     - 99.4 um
     - the same

The derivative ECO's frozen exceptions were read again from run 129e (31
cells, 23 of them moved by a site or two in the ECO's legalisation).

A notch at bank 2
-----------------

The recording sign-off of run 129 failed DRC at one marker: Metal2 space or
notch (M2.b, 0.045 um against 0.21 um) at (806.76, 577.27), beside bank 2's
``A_BIST_DIN[63]`` pin. The tie net ``net434`` meets the pin from the east
with a wire 20 nm above the pin's top, so a 45 nm gap stands between the wire
and the pin's edge over those 20 nm. The router's own check reported no
violation, since it reads the bank's abstract. Routing the net again on the
filled layout (run 130) gave the same notch at the same place. The routed
repair now adds a layout's listed metal patches to a net's wire
(``ECO_PATCHES``), and ``flow/deep/patches.txt`` fills this notch with a 45 x
20 nm Metal2 rectangle on ``net434`` (run 131). The final DEF differs from run
129's by that rectangle alone, and the ECO revision carries it.

Recorded sign-off and release run
---------------------------------

Run 132 ran each of the eight configurations in full with ``--record``, two
or three side by side, on runs 124 and 131 (the derivative's first recording,
on run 129, failed DRC at the notch above): SIGNOFF PASS in all eight, and
``runs/signoff.csv`` holds their figures.

.. code-block:: text

   dsf           period_ns=7.5  setup_slack_ns=1.54921  hold_slack_ns=0.08594  power_mw=39.8343
   dsf_160       period_ns=6.25 setup_slack_ns=0.299206 hold_slack_ns=0.08594  power_mw=47.7989
   dsf_eco       period_ns=7.5  setup_slack_ns=1.53916  hold_slack_ns=0.086057 power_mw=39.8571
   dsf_eco_160   period_ns=6.25 setup_slack_ns=0.2892   hold_slack_ns=0.086057 power_mw=47.8264
   dsf_metal     period_ns=7.5  setup_slack_ns=1.3778   hold_slack_ns=0.086057 power_mw=40.1168
   dsf_metal_160 period_ns=6.25 setup_slack_ns=0.128    hold_slack_ns=0.086057 power_mw=48.138
   dsf_deep      period_ns=7.5  setup_slack_ns=0.2138   hold_slack_ns=0.076014 power_mw=43.87
   dsf_deep_eco  period_ns=7.5  setup_slack_ns=0.35265  hold_slack_ns=0.076232 power_mw=43.8881

In the shift mode ``scan_en`` reaches its 6,111 ``SCE`` pins (6,112 in the ECO
and metal revisions) with +19.988 ns of setup at the slow corner and +0.652 ns
of hold at the fast corner (the sign-off's per-path table). The loop through
the urgent flag keeps +1.539 ns (ECO) and +1.378 ns (metal) at 7.5 ns, +0.289
and +0.128 ns at 6.25 ns, and +0.941 ns in the derivative's ECO revision
(``runs/flag_paths.tcl``); the derivative's SRAM clock window is 0.264 to
1.183 ns (1.050 ns in its ECO revision) with leads of 0.366 to 0.651 ns
(``runs/sram_window.py``).

Run 133 was ``make signoff`` from a clean checkout of ``7d6274b`` with an
empty environment (114 minutes). It rebuilt the five final DEFs and the
synthesized netlist ``cmp``-identical to the layouts of runs 124 and 131 and
gave SIGNOFF PASS in all eight configurations at the release bars, the record
check included. The project's own checks passed (scan shift, four-state,
layout checks, supply grids, feed points, abstracts' antenna figures, the 16
model comparisons and their negative controls) except the flat hand-off
correlation, which missed its bound of 5 ps in 4 of its 32 comparisons: the
hand-off views read ``scan_in[0]`` and ``scan_in[5]`` of the derivative and
its ECO revision 5.2 to 5.5 ps above the sign-off at the slow corner, in both
modes. The run ended with exit 1. The cause was not looked into.

Run 134 ran the kit's extra DRC rules on the base's GDS
(``signoff/dsf_extra_drc.toml --only drc``, one core, 7,647 s beside the
release run): passed. The ECO's, metal's and derivative's GDS files were not
checked with them; the derivative's run was stopped to leave the release run
its cores.
