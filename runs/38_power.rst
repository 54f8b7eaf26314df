Runs 38 to 40: power recovery for release 1.1
============================================

Power is the sign-off's ``power_mw``: the workload run of the bench on the final
netlist, with extracted wires, at the typical corner. The tables by class are
written by ``runs/power_classes.py`` from a sign-off's ``power/instances.tsv``
and the netlist it signed off; the class "clock tree" holds the buffers and
inverters of the clock network, "repair" the cells that placement, timing and
hold repair add (by their names), and a register's power includes its own
clock pin. Setup is at the slow corner with maximum RC, hold at the fast corner
with minimum RC.

Baseline: release 1.0
---------------------

Release 1.0 is the layout of run 34, which the release run 37 rebuilt figure
for figure. Its sign-off (run 34) read 47.165 mW::

   Class                      Cells    Power (mW)  Share
   =========================  =======  ==========  =======
   clock tree                    3105       9.389    19.9%
     root and trunk               633       6.190    13.1%
     leaf below a gate           1235       1.712     3.6%
     inner below a gate          1190       1.047     2.2%
     leaf                          39       0.368     0.8%
     SRAM tap                       8       0.073     0.2%
   clock gates                   1184       3.718     7.9%
     sg13g2_slgcp_1              1184       3.718     7.9%
   registers                     6085      16.382    34.7%
     sg13g2_sdfrbpq_1            6012      15.973    33.9%
     sg13g2_sdfrbpq_2              72       0.406     0.9%
     sg13g2_dllrq_1                 1       0.003     0.0%
   SRAMs                            8       7.457    15.8%
   repair                        7824       4.576     9.7%
     rebuffer                    6570       4.057     8.6%
     hold                         319       0.189     0.4%
     port buffer                  322       0.152     0.3%
     fanout                       532       0.129     0.3%
     load_slew                     81       0.049     0.1%
   ties                          1895       0.000     0.0%
   logic                        20390       5.642    12.0%
   physical                     93335       0.000     0.0%
   total                       133826      47.165   100.0%
   =========================  =======  ==========  =======

The clock network (tree and gates) drew 13.107 mW, the sign-off's
``clock_power_mw`` to the microwatt. The tree was 25 to 29 cells deep from the
port to a register, with 2.20 ns of insertion at the slow corner.

Where the repair cells came from
--------------------------------

Counted by name in the databases of run 34, stage by stage: the floorplan's
setup repair (on the netlist before placement) put in 760 ``rebuffer`` cells,
which timing-driven placement takes out again before it starts. Timing-driven
placement then kept the buffers of its own repair passes, at a worst slack of
+0.09 ns before any setup margin: 6,502 ``rebuffer`` cells after global
placement (+7.2% cell area). Placement's repair of slew, load and fanout added
255 buffers, setup repair after detailed placement took 928 out and put 668
in, and repair behind the tree 673 in and 460 out, ending at 6,570. The routed
repair (1.2 ns of setup in hand) resized 98 cells and added one buffer.

Without the kept buffers (``GPL_KEEP_OVERFLOW = 0``, runs 38 to 40) the same
work moves to placement's repair, which in run 38 found 798 nets over the
fanout limit of 8, 1,028 over the slew limit and 400 over the load limit and
inserted 5,920 buffers (``load_slew``, ``fanout``, ``max_cap``; run 40: 708,
1,007 and 338 nets, 5,494 buffers), and to setup repair after
detailed placement and behind the tree (2,040 ``rebuffer`` cells in run 40).
The log lines behind these figures are in ``tools/logs/power_recovery.txt``.
The count and power of repair cells hardly move; the gain is in slack. Run 40b
is run 40 with the kept buffers (``GPL_KEEP_OVERFLOW = 1``):

.. list-table:: Kept placement buffers, on the layout of run 40
   :header-rows: 1

   * - run
     - repair cells
     - repair power
     - total power
     - setup (sign-off)
     - hold (sign-off)
   * - 40b, buffers of timing-driven placement kept
     - 7,606 (6,521 ``rebuffer``)
     - 4.425 mW
     - 39.540 mW
     - +0.098 ns
     - +0.094 ns
   * - 40, none kept
     - 7,548 (2,040 ``rebuffer``, 3,994 ``load_slew``)
     - 4.518 mW
     - 39.738 mW
     - +0.532 ns
     - +0.052 ns

So most repair cells are the fanout limit of 8 on broadcast nets, which every
stage has to meet, and not slack bought twice. The routed repair keeps its
1.2 ns of setup in hand: the sign-off's setup slack is +0.53 ns behind it, so
there is no margin to give back.

Tie cells
---------

Of the 1,895 tie cells of run 34, 1,680 drive the banks' constant pins (BIST
inputs, bit mask, A_DLY and spare data bits), one pin each, and the rest hold
the registers without reset; placement repair had already shared these,
removing 1,270 of the 3,180 that synthesis left. Run 38 shared the
bank pins' ties in runs of up to eight pins along each bank's edge (1,456
fewer cells); setup repair after detailed placement gave every pin its own tie
back, reporting that the ties held too many pins or too much wire. Runs of four
and of two, tried on run 40's placement, were split back the same way. The
repair keeps a tie into a block input short, so that no long constant wire
runs beside the banks' data wires. The sharing was taken out again; the ties
are area only (1,456 cells, about 7,900 um2, 0.3% of the core) and no power.

Runs
----

Run 38 took three changes at once: no distance between tree cells (the 160 um
of release 1.0 stacked the tree 25 to 29 cells deep), gates that drive five
registers placed among them and taken as leaves of the tree where their load
stays within 26 fF (899 of 1,184), and no buffers kept from timing-driven
placement. The tree fell from 3,097 to 704 cells, 4 to 10 cells from port to
register, and insertion from 2.20 to 1.55 ns; the clock network from 13.1 to
12.2 mW and the total to 46.089 mW, setup +0.621 ns, hold +0.046 ns. The
scan_in[7] port lost its buffer to setup repair (sign-off's port_buffers item
failed); the scan port buffers are now under dont_touch. The gain was small:
the trunk still reached 1,480 sinks, its 320 cells drew 5.7 mW, and the
gates, which now drove their registers, 4.5 mW. The typical-corner clock slew
at the registers rose to 131.6 ps (limit 150).

Run 39 merges the gates of each enable (``flow/clock_gates.tcl``): 1,184 gates
of 67 enables became 67, so the top tree reaches about 370 sinks and each gate
roots a subtree that switches only while its enable is on. 17 small gates stay
leaves. Clock network 5.727 mW, total 39.322 mW, setup +0.508 ns, hold +0.096
ns, typical clock slew 112.4 ps. The cell area fell to 685,014 um2, 54.20% of
the release 1.0 core, outside the project's 56% +- 1 check.

Run 40 re-derives the 3:2 outline at 56% from run 39's cell area (``flow/
outline.tcl``): core 1,957.44 x 1,304.10 um, die 2,018.88 x 1,334.34 um
(2.694 mm2, 3.2% under the locked ceiling of 2.783 mm2). The banks keep their
size, so the 32 um come out of the central channel. Utilisation 56.31%.
Table of its sign-off (run 40)::

   Class                      Cells    Power (mW)  Share
   =========================  =======  ==========  =======
   clock tree                    1152       5.535    13.9%
     leaf below a gate            818       2.467     6.2%
     root and trunk                96       1.558     3.9%
     inner below a gate           195       1.057     2.7%
     leaf                          35       0.341     0.9%
     SRAM tap                       8       0.113     0.3%
   clock gates                     67       0.265     0.7%
     sg13g2_slgcp_1                67       0.265     0.7%
   registers                     6085      16.427    41.3%
     sg13g2_sdfrbpq_1            6002      15.937    40.1%
     sg13g2_sdfrbpq_2              82       0.487     1.2%
     sg13g2_dllrq_1                 1       0.003     0.0%
   SRAMs                            8       7.458    18.8%
   repair                        7548       4.518    11.4%
     rebuffer                    2040       1.902     4.8%
     load_slew                   3994       1.850     4.7%
     hold                         692       0.329     0.8%
     fanout                       499       0.222     0.6%
     port buffer                  322       0.215     0.5%
     delay cell                     1       0.000     0.0%
   ties                          1907       0.000     0.0%
   logic                        20555       5.534    13.9%
   physical                     87706       0.000     0.0%
   total                       125028      39.738   100.0%
   =========================  =======  ==========  =======

Clock network 5.801 mW. Setup +0.532 ns (the arbiter loop at bank 5
``A_ADDR[2]`` from ``u_packer.word_valid``), hold +0.052 ns, insertion 1.710 ns,
typical clock slew 98.7 ps, IR drop 0.22%.

.. list-table:: Power by class, mW (ties and physical cells draw none)
   :header-rows: 1

   * - class
     - 34 (1.0)
     - 38
     - 39
     - 40
     - 40b
     - 40e (ECO)
   * - clock tree
     - 9.389
     - 7.718
     - 5.460
     - 5.535
     - 5.638
     - 5.539
   * - clock gates
     - 3.718
     - 4.467
     - 0.267
     - 0.265
     - 0.267
     - 0.266
   * - registers
     - 16.382
     - 16.354
     - 16.357
     - 16.427
     - 16.282
     - 16.427
   * - SRAMs
     - 7.457
     - 7.458
     - 7.457
     - 7.458
     - 7.458
     - 7.456
   * - repair
     - 4.576
     - 4.405
     - 4.350
     - 4.518
     - 4.425
     - 4.522
   * - logic
     - 5.642
     - 5.686
     - 5.431
     - 5.534
     - 5.470
     - 5.545
   * - total
     - 47.165
     - 46.089
     - 39.322
     - 39.738
     - 39.540
     - 39.756

.. list-table:: What each change gained
   :header-rows: 1

   * - change (run)
     - power
     - cells
     - setup, sign-off
   * - tree without buffer distance, small gates as leaves (38 against 34)
     - -1.08 mW (clock network -0.92)
     - tree 3,097 -> 704
     - +0.802 -> +0.621 ns
   * - no kept placement buffers (40 against 40b)
     - +0.20 mW
     - repair cells 7,606 -> 7,548
     - +0.098 -> +0.532 ns
   * - one gate for each enable (39 against 38)
     - -6.77 mW (clock network -6.46)
     - gates 1,184 -> 67, tree 704 -> 1,146; placed cells 40,484 (34) -> 36,582
     - +0.621 -> +0.508 ns
   * - outline at 56% (40 against 39)
     - +0.42 mW (shorter core, more repair)
     - placed cells 36,582 -> 37,318
     - +0.508 -> +0.532 ns

Tree of run 40 against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees of runs 34 and 40 and run 40's measurements against the clock-tree
plan for release 1.1 are copied as they stood in release 1.7's *Floorplan*,
section Clock tree.

.. list-table:: Trees of run 34 (release 1.0) and run 40 (release 1.1), slow corner
   :header-rows: 1

   * - figure
     - run 34
     - run 40
   * - clock gates
     - 1,184 and the divider's
     - 66 and the divider's (17 as leaves)
   * - tree cells (with the eight SRAM taps)
     - 3,105
     - 1,152
   * - latency at the registers, tree builder's estimate
     - 2.15 to 2.25 ns
     - 1.67 to 1.80 ns
   * - cells from the port to a register or bank, gates counted
     - 19 to 29
     - 5 to 11
   * - register arrivals, flow's extraction
     - 2.007 to 2.329 ns, mean 2.117 ns
     - 1.522 to 1.887 ns, mean 1.624 ns
   * - register arrivals, fast corner, flow's extraction
     - 0.861 to 0.980 ns
     - 0.671 to 0.869 ns
   * - mean register arrival, sign-off extraction
     - 2.201 ns
     - 1.710 ns
   * - clock skew, sign-off (report_clock_skew)
     - 0.358 ns
     - 0.424 ns
   * - clock slew at the registers, sign-off, typical corner
     - 55.3 ps
     - 98.7 ps
   * - SRAM clock pins ahead of the mean, placement estimate
     - 0.45 to 0.53 ns
     - 0.47 to 0.54 ns
   * - SRAM clock pins ahead of the mean, flow's extraction
     - 0.41 to 0.50 ns (0.18 to 0.21 ns fast)
     - 0.33 to 0.61 ns (0.11 to 0.26 ns fast)
   * - clock network power on the workload, typical corner
     - 13.107 mW
     - 5.801 mW

Measured against the plan (run 40, on the outline of release 1.1):

* Gates: 67 (66 and the divider's), 17 of them leaves, as planned.
* Depth: 5 to 11 cells from the port to a register, against 6 to 9 planned.
  The subtrees below the four large gates (916 to 960 registers over about
  1,300 x 400 um each) take four to five levels, one more than planned, and
  the builder balances the other branches to them.
* Tree cells: 1,152 (96 root and trunk, 818 leaves and 195 inner cells below
  gates, 35 free leaves, 8 taps), against about 950 planned; the 818 leaves
  below gates drive 7.1 registers on average.
* Insertion: 1.71 ns at sign-off (mean register arrival, slow corner), above
  the 1.0 to 1.4 ns planned. The gap is the extra subtree level and the
  tree builder's choice of one buffer family, which by its own report adds 22%
  to the latency. It is still 0.49 ns less than
  release 1.0, which takes 0.05 ns of derate off each path.
* Spread: 0.365 ns at the slow corner on the flow's extraction (run 34: 0.322),
  0.198 ns at the fast corner (0.118). The latest registers are those of the
  large subtrees' far leaves; the sign-off's report_clock_skew reads 0.424 ns.
  Setup (+0.532 ns) and hold (+0.052 ns) are met.
* SRAM leads: 0.33 to 0.61 ns at the slow corner, inside the window of 0.25 to
  1.33 ns, which was derived on run 34 and not derived again on run 40.
* Clock power: 5.80 mW against about 5 planned: trunk 1.56 mW (under 2),
  gates 0.27 mW (under 0.5), subtrees 3.52 mW against 1.5. The subtrees cost
  more than planned because their leaves switch with the RS column enables
  (39% of the cycles) and carry 7 registers and their wire each.

Global route
------------

The Metal4 gcell edge over the adjusted capacity, open since run 33, is no
longer alone. The first global route of run 38 ended with 7 edges over the
adjusted capacity and that of run 39 with 2. Run 40's first route ended with 31
(Metal2 2, Metal3 12, Metal4 2, Metal5 15), and the incremental routes after
the step's slew, setup and hold repairs with 37, 43 and 42, each one track over
and all with free tracks left, as the router reports. They lie at the inner
mouth of the west column's lower pin channel, where the 32 um narrower central
channel meets the channel's wires (tightest area 792 to 821 um by 490 to 518
um, 126% of what detailed routing can fill). Detailed routing ended with no
violation in each run, and sign-off's routing check passed on run 40. Run 40b,
with the kept placement buffers, had 11 such edges after its first route.

ECO revision on run 40
----------------------

``make eco-final`` on the routed base of run 40: 77 cells added, 5 removed,
50 resized, 16 moved; the merged gates carry over, since the ECO's golden
netlist goes through the same gate merge. The frozen exceptions were renewed
from the frozen check's snapshots with ``runs/frozen_changes.py`` (21 moved or
removed cells and the new flag); the frozen check then passes.

Its sign-off (run 40e, written to the record): ``SIGNOFF PASS dsf_eco: 30
passed``, power 39.756 mW (clock network 5.805 mW), setup +0.558 ns at the
arbiter loop, hold +0.052 ns, 66 cells disturbed (50 resized, 16 moved), 77
added, utilisation 56.33%, IR drop 0.22%. The scan shift, four-state, layout
and supply-grid checks of the project pass on it. The base's record run (run
40 again, ``--record``) gave ``SIGNOFF PASS dsf: 29 passed`` with the figures
above. Excerpt::

   PASS  power        3 of 3 items passed, 351 s
   PASS  frozen       8 of 8 items passed, 232 s
   SIGNOFF PASS dsf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=39.756 period_ns=7.5 setup_slack_ns=0.55787 hold_slack_ns=0.051778 ... cells_disturbed=66
