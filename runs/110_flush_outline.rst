Runs 110 to 123: FLUSH, wch_data, the 3:2 die and scan_en
==========================================================

Release 1.10 repairs four faults and makes every layout anew. A ``FLUSH``
followed the packer's own record position and lost the records that the
stream buffer already held. ``wch_data`` took the next beat at the edge at
which a core reset cleared ``wch_valid``. The delivered die was 1.512:1 (the
derivative's 1.510:1), since the margins were not 3:2 and the outline rule
measured the core. The shift constraints held ``scan_en`` at 1 by case
analysis, so its arrival at the 6,111 ``SCE`` pins was timed in no mode.

The RTL changes are small (four marks and two record counters in the packer,
one enable term in the framer), but any change moves the placement, and the
base's west lower pin channel mouth, which release 1.9 routed with nothing to
spare, overflowed on each of them. Runs 110 to 116 went to the global route
only.

Global route trials
-------------------

.. list-table:: Gcell edges over the adjusted capacity after the global route's repairs
   :header-rows: 1

   * - run
     - RTL, outline, grid
     - base
     - derivative
   * - 110
     - ``wch_data`` repair; die exactly 3:2 (55 sites, 42 tracks)
     - 43, west lower mouth
     - 1
   * - 111
     - the same; 47 sites and 36 tracks (height margin kept)
     - 21, west lower mouth
     - 1
   * - 112
     - release 1.9 rebuilt
     - 0
     -
   * - 113
     - release 1.9 with the ``wch_data`` repair alone
     - 11, west lower mouth
     -
   * - 114
     - run 111 with 24 and with 23 channel rows
     - 21 and 41, west lower mouth
     -
   * - 115
     - run 111 with the straps 10 um further west
     - 20, at the moved strap
     -
   * - 116
     - run 111, no rail vias within 120 um of each mouth
     - 3
     - 0
   * - 117
     - the released RTL of this release, run 116's grid
     - 5, east mouth halo
     - 42
   * - 118
     - no rail vias or pads from 250 um inside to 43.2 um outside each mouth
     - 0 (1 after the first route)
     - 18, west margin
   * - 119
     - the derivative with 55 sites and 42 tracks
     -
     - 1 (1 after the first route)

In every base trial the overflowing edges stood in one column of gcells across
the whole height of the west lower channel, and that column followed the
TopMetal1 strap nearest the mouth (run 115). Each strap drops a rail via stack
in every row it crosses, and each stack takes a horizontal track a row on
every layer it passes. In the mouth zone all of the channel's wires have
joined, so a strap there narrows the channel where it is fullest. Taller
channels did not help (run 114), because the placer fills the added rows.
``flow/pdn_channels.tcl`` takes the stacks and their pads out of the mouth
zones, and the channel's rails are fed further in and from the central
channel. Run 117 first left the Metal2 to Metal5 pads of the removed cuts
behind, which failed the flow's supply connectivity check, and its 120 um
reach stopped short of a strap at the end of the derivative's 240 um zone.

The derivative's remaining overflow in run 118 stood upright in the west
margin beside its lower channel, where the 512-word column leaves the margin
as the only route past it. Its own margins of 55 sites and 42 tracks (26.40
and 17.64 um) keep its die 0.12 um off 3:2 and inside its goal, and left one
edge over (run 119). The base keeps 47 sites and 36 tracks, since a higher
stack against the gcells overflowed its mouth (run 110).

Layouts
-------

Run 117 was the first build of the whole release. The base's list of cells
to size down went stale with the RTL, so runs 118, 118e and 118m were built
with an empty list as the trial for ``make size-down-list`` (2,486 cells, at
most 10,054 um2). The ECO's synthesis left the packer write counter's enable as
multiplexers, since the urgent row reads make ``packer_grant`` later, and the
golden netlist stopped on registers that run free in the ECO but sit behind
``clockgate$_737`` in the base. They now go back behind the base gate, put
back and held open, so that the clock tree stays the base's. Run 120 is the
base with the new list, with its ECO and metal revisions (120e, 120m). The
derivative is run 119 and its ECO revision 119e. The frozen exceptions of both
ECO revisions were read again with ``runs/frozen_changes.py`` (19 and 8 cells,
no clock pin on another driver), and the supply feed points were written again
from the new outlines.

Run 121, ``make signoff`` on runs 119 and 120, passed 28 checks of the base at
each grade and failed two: ``record``, since every figure moved, and
``electrical``, five pins over 0.75 ns at the slow corner. An ``sg13g2_inv_1``
that repair had put on the ``test_mode`` net of two clock gates drove 475 um
and read 0.79 ns at their ``SCE`` pins, under the limit on the flow's nominal
wires. The routed repair now gives the next drive to any inverter or buffer
whose routed loads see more than 0.65 ns; in run 122 that was this inverter
alone (0.722 ns). The ECO's frozen exceptions were read again (22 cells, five
moved by its legalisation). The slack and electrical checks then passed on all
five layouts, and at 6.25 ns on the three base revisions.

.. code-block:: text

   dsf       period_ns=7.5  setup_slack_ns=1.2632 hold_slack_ns=0.075623
   dsf_160   period_ns=6.25 setup_slack_ns=0.01322
   dsf_eco   period_ns=7.5  setup_slack_ns=1.2903   dsf_eco_160   0.040319
   dsf_metal period_ns=7.5  setup_slack_ns=1.2901   dsf_metal_160 0.040075
   dsf_deep  period_ns=7.5  setup_slack_ns=0.55471 hold_slack_ns=0.087882

In the shift mode of run 121 ``scan_en`` reaches its 6,111 ``SCE`` pins with
+20.094 ns of setup slack at the slow corner and +0.722 ns of hold at the fast
corner (the sign-off's per-path table). The shift mode now also times the
functional paths at 40 ns, so its endpoints rose from 35,270 to 41,437.

Run 123 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``c2c47c5`` with an empty environment (20 minutes). It rebuilt the five final
DEFs and the synthesized netlist ``cmp``-identical to runs 119 and 122. Every
sign-off run stopped at once, since the sign-off does not write the record in a
release run. The project's own checks ran: the supply feed points, the
abstracts' antenna figures, the clock trees, port registers and supply grids
passed, the model correlation passed with its negative controls, and the flat
correlation failed for want of the sign-off's reports.

.. list-table:: Project checks of run 123
   :header-rows: 1

   * - layout
     - utilisation
     - ``core_clk`` skew, slow
     - longest tie net
     - port registers (stream, write channel, AXI4-Lite)
   * - base 122
     - 56.64%, 724,780 um2 (missed)
     - 0.238 ns
     - 100.8 um (missed)
     - 122.2, 140.7, 70.1 um
   * - ECO 122e, metal 122m
     - 56.67%, 725,464 um2 (missed)
     - 0.238 ns
     - 100.8 um (missed)
     - the same
   * - derivative 119, its ECO 119e
     - 56.37% and 56.39% on 399 rows (missed)
     - 0.238 ns
     - 96.8 um
     - 59.7, 74.4, 58.9 um

The base's cells grew by 13,278 um2 against release 1.9's 711,502 um2. The
derivative's height margin of 42 tracks (17.64 um) is not a whole number of
rows, so its rows start on the next row of the die's 3.78 um grid and the core
holds 399 rows; at 400 its cells would read 56.23%.

Not checked
-----------

The whole sign-off of each configuration, with its figures recorded in a run
of its own, did not run on the new layouts: a recording run of the figure
checks on all eight configurations side by side was stopped unfinished to
leave the machine to CI. Power, IR drop, DRC, LVS, coverage, mutants, the flag
paths and the hand-off correlation were not measured on them, nor the kit's
extra DRC rules (runs 90, 100 and 104 ran those on release 1.9's layouts).
