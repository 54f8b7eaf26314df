Floorplan of the derivative
===========================

The derivative ``dsf_deep`` (*Porirua-DSF data set formatter*, section
Derivative with 512-word banks) is the block ``dsf_deep_top`` with eight
``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks of 784.48 x 191.34 um and four slots.
It is laid out by the base's flow at 7.5 ns alone, on its own netlist, outline
and build folder, and ``make deep-final`` writes its final views to
``build/deep/final``. Its settings stand in ``flow/deep``. The shared scripts
read the macro, channel, mouth, pin-span, spare and outline settings from there
and fall back to the base's values, so the base's layout is built line for line
as released. Every instance name carries the wrapper's prefix ``u_dsf.``.
The base's layout is described in *Floorplan*, and only what differs from it
is given here.

The arrangement is the base's. Banks 0 to 3 form the west column and banks 4
to 7 the east column, each a stack of two facing pairs around pin channels A
and B, with the arbiter in the central channel, the packer at the stream pins
and the framer at the write-channel pins. The final layout is run 131, and
its ECO revision ``dsf_deep_eco`` is run 131e, made on run 131 (section ECO
revision of the derivative). Figures of release 1.6's run 98 and of its ECO
revision, run 102, name their run. The trials are in the
run records *Runs 91 to 101: the derivative*, *Runs 102 to 104: the
derivative's ECO revision* and *Runs 124 to 134: the 350-row outline and the
derivative's 400 rows*.

Outline of the derivative
-------------------------

The outline follows the base's rule (*Floorplan*, section Outline).
``flow/deep/outline.tcl`` gives the row and site counts and the cell area with the run that made it, and
``flow/outline_rule.tcl`` stops the step unless the die is within one site of
3:2, the die is within the goal of ``signoff/dsf_deep.limits.toml`` (at most
3,592,600 um2) and the predicted utilisation lies within 56.0% and 0.3 points.
The die margins are 55 sites across (26.40 um), five rows below (45
horizontal tracks, 18.90 um) and 39 tracks above (16.38 um), and the eight
macros take 1,200,819 um2. Rows start on the die's row grid, so the bottom
margin is a whole number of rows: a 42-track margin left the core 399 rows
(run 119). With the base's margins of 47 sites the upright route past the west
column, in the margin beside the lower pin channel, ended the global route's
repairs 18 gcell edges over (run 118); the wider margin left one (run 119).

The cell area that the outline is sized for is that of run 128, the derivative
built on 400 rows by 4,725 sites with its list of cells to size down: 728,794
um2 of standard cells without fill, spares included. Its ECO revision held
729,859 um2, 56.30%, 29 um2 over the band. One more site gives the core
726 um2 and keeps the die within one site of 3:2.

.. list-table:: Candidate cores of the derivative
   :header-rows: 1

   * - core, rows by sites
     - core (um)
     - die (um2), off 3:2 (um)
     - cells for 55.7%, 56.0% and 56.3% (um2)
     - utilisation at run 128's 728,794 um2 and its ECO revision's 729,859 um2
   * - 399 x 4,713
     - 2,262.24 x 1,508.22
     - 3,573,264, -0.21
     - 699,640; 709,876; 720,112
     - 56.55%, 56.59%
   * - 400 x 4,725
     - 2,268.00 x 1,512.00
     - 3,590,927, -0.12
     - 709,254; 719,542; 729,830
     - 56.27%, 56.30%
   * - 400 x 4,726
     - 2,268.48 x 1,512.00
     - 3,591,670, +0.36
     - 709,659; 719,948; 730,238
     - 56.26%, 56.29%

401 rows (4,737 sites) would exceed the die goal. The core is therefore 400
rows by 4,726 sites, 2,268.48 x 1,512.00 um, and the die is 2,321.28 x
1,547.28 um, 3,591,670 um2, 0.36 um off 3:2. The placement changed with the
site, and run 129 lands at 726,596 um2 (56.19%) and its ECO revision at
727,583 um2 (56.22%).

``tests/floorplan/stops_deep.sh`` shows the rule stopping on each bad case of
the derivative: 400 rows of 4,724 sites (0.60 um off 3:2), 399 rows at run
128's area, 400 rows at the estimate of 705,000 um2, 401 rows over the die
goal and the 42-track bottom margin (399 rows). It also shows the floorplan
check failing on a copy of the placed layout with release 1.9's die of
2,329.44 x 1,542.24 um (1.510:1) and on one with ``wch_valid`` beside bank 7,
and passing on the placed DEF itself.

Stack of banks
--------------

``flow/floorplan.tcl`` builds the stack by the base's rule, centred on the row
grid between the strips, with 23 rows in each pin channel and a gap of three
rows between the pairs (``DSF_CHANNEL_ROWS``, ``DSF_BACK_GAP_ROWS``).

.. list-table:: Stack of the derivative (run 98), from the top
   :header-rows: 1

   * - item
     - height (um)
     - notes
   * - bank 0 or 4, pins down
     - 191.34
     -
   * - pin channel A
     - 86.94
     - 23 rows
   * - bank 1 or 5, pins up
     - 191.34
     -
   * - gap between the pairs
     - 11.34
     - 3 rows, hard blockage
   * - bank 2 or 6, pins down
     - 191.34
     -
   * - pin channel B
     - 86.94
     - 23 rows
   * - bank 3 or 7, pins up
     - 191.34
     -
   * - stack
     - 950.58
     - centred, strips of 279.72 um below and 281.70 um above

Each bank is 72.56 um taller than the 256-word bank, which makes a column of
four 290.24 um taller. With the two extra channel rows and the extra gap row
the stack is 301.58 um taller than run 88's 649.00 um, and the core only
196.56 um taller. The strips are therefore 52.92 um and 52.10 um lower than
run 88's 332.64 um below and 333.80 um above. The bottom banks' lower edge
stands at 294.84 um on the die.

The core is 294.72 um wider than the base's, and all of it goes to the central
channel, 2,268.00 - 2 x 784.48 = 699.04 um (404.32 um in run 88), less the
4.8 um halo on each side. The west column stands flush with the west core edge
and the east column within one site of the east edge, as in the base.

Pin channels of the derivative
------------------------------

Each channel carries the base's wires and one more address bit a bank. The
stack is centred on the row grid, so with the base's 22 channel rows and a gap
of two rows the lower channels' top edge (the lower edge of banks 2 and 6)
stands at 576.90 um, 0.90 um above a boundary of the global route's 7.2 um
gcells, which are counted from the die origin. The gcell above that boundary is
nearly all bank. At the east column's inner edge, where the bank also covers
5.28 um of the gcell's width, that gcell's vertical edge (x 1,512 to 1,519 um,
y 569 to 576 um) was one track over after the repairs of runs 92 and 93. A gap of three rows moves the lower pair by half a row
against the upper pair, and the channel heights were then tried at the global
route by the part of each channel edge's gcell that lies in the channel.

.. list-table:: Channel edges against the gcell grid, gcell edges over the adjusted capacity
   :header-rows: 1

   * - run
     - channel rows, gap rows
     - channel part of the edge gcells, lower channel bottom and top, upper
       channel bottom and top (um)
     - first route
     - after the repairs
   * - 92
     - 22, 2
     - 3.06, 0.90, 4.86, 6.30
     - 0
     - 2, 1, 1
   * - 94, to the global route
     - 22, 3
     - 6.84, 4.32, 4.86, 6.30
     - 3
     - 2, 2, 2
   * - 95, to the global route
     - 24, 3
     - on a boundary, 4.32, 4.86, 6.66
     - 47
     - 33, 37, 22
   * - 96 to 98 (kept)
     - 23, 3
     - 3.42, 4.32, 4.86, 2.88
     - 0
     - 0, 0, 0

The edges of run 94 lay at the west lower mouth (x 792 to 799 um), beside the
last TopMetal1 strap before the mouth, where all the channel's wires gather.
Those of run 95 lay along the bottom banks' top edge, which 24 rows put on a
gcell boundary. With 23 rows, one more for the mouth's wires, and a gap of
three, every channel edge's gcell holds 2.9 to 4.9 um of channel, and the first
route and all three repair routes end with no edge over.

The mouths keep the base's settings (*Floorplan*, section Pin channels): a halo
of 14.4 um across each mouth, the 28.8 um beyond it held to 30%, the inner 240 um of each
channel held to 10%, and the 4.8 um halo along each column's inner edge.

Pins of the derivative
----------------------

The stream and write-channel pins cannot take the base's lower quarter of the
die, which would reach 385.56 um on this die, above the bottom banks' lower edge
at 294.84 um. ``flow/deep/pins.tcl`` computes that edge by the rule of
``flow/floorplan.tcl`` before the banks are placed, and ends both spans two rows
below it (``DSF_STREAM_TOP``). Each pin takes an equal share of its span in bus
order (``DSF_STREAM_SPREAD``). The north pins are placed as in the base.

.. list-table:: Stream and write-channel pins of the derivative
   :header-rows: 1

   * - interface
     - edge
     - span (um)
     - pins
     - share a pin (um)
   * - stream input, ``s_axis_*``
     - west
     - 20.00 to 287.28
     - 91
     - 2.94
   * - write channel, ``wch_*``
     - east
     - 20.00 to 287.28
     - 130
     - 2.06

The pins are spread because, placed as one group at the tracks' pitch, the
130 write-channel pins stood in the top 108 um of their span, against bank 7,
and the registers of the last pins, with no free row above them, stood past the
port check's 150 um (runs 91 to 96). Spread over the span, the port registers
stand in rows of one or two at their pins. In run 98 the farthest stream
register is 63.6 um from its pin, the farthest write-channel
register 78.7 um and the farthest AXI4-Lite register 52.8 um. The short rows
take 140 row ties for the port registers (60 in run 88).

``flow/deep/floorplan.tcl`` stops if a stream or write-channel pin stands
higher than two rows below the placed bottom banks, and the floorplan check
holds these pins below the stack.

Spares of the derivative
------------------------

``flow/spares.tcl`` places the groups on the base's grid (*Floorplan*, section
Spare cells), which gives 92 groups and 2 reserves on this core, 1,662 cells of 21,105 um2.
The eight denser places and the two reserves stand at the derivative's own
units, at their places in run 91 moved with the die centre
(``DSF_SPARE_PLACES``, ``DSF_SPARE_RESERVES``). The derivative has no urgent
flag, and the first reserve stands beside the framer's row flags.

.. list-table:: Denser places and reserves of the derivative
   :header-rows: 1

   * - unit
     - places (um)
   * - bank arbiter
     - (1,060, 815), (1,170, 815), (1,060, 925), (1,170, 925)
   * - framer's credit counters
     - (1,176, 1,389)
   * - control registers
     - (1,126, 1,470), (1,286, 1,470), (1,231, 1,430)
   * - reserve beside the framer's row flags
     - (1,266, 864)
   * - reserve under the read data registers
     - (1,281, 1,460)

Clock tree and SRAM clock window of the derivative
--------------------------------------------------

The tree, its gates and the eight SRAM taps are built as in the base
(*Floorplan*, section Clock tree), and the taps aim at 0.5 ns ahead of the
register mean. Aimed at 0.95 ns, the middle of run 92's window, the taps
reached only 0.515 to 0.811 ns, since no tree node within reach gave an earlier
clock (run 93, *Runs 91 to 101: the derivative*).

The window is derived as in the base (*Floorplan*, section SRAM clock window)
by ``runs/sram_window.py`` with ``--prefix u_dsf.`` and ``--macro
RM_IHPSG13_1P_512x64_c2_bm_bist``. On the first routed layout, run 91, it is
0.172 to 0.982 ns ahead of the register mean at the slow corner. Hold at bank 2
``A_DIN[47]`` at the fast corner sets the lower end, and setup at bank 3
``A_DIN[1]`` from ``u_dsf.u_packer.word_valid`` the upper end. On run 98 the
window is 0.284 to 1.775 ns, from hold at bank 3 ``A_DIN[59]`` at the fast
corner and setup at bank 4 ``A_DIN[5]`` from
``u_dsf.u_rs_enc.g_lane[1].filled[0]``, with the register mean at 1.870 ns on
the sign-off's extraction. The leads of run 98, 0.468 to 0.610 ns, lie inside
run 91's window and inside each bank's own window of run 98, at least 0.225 ns
above its lower bound (bank 3).

The 512-word bank reads in 6.82 ns in these paths, against 5.55 ns for the
256-word bank in run 43, and the read paths keep only +0.496 ns (bank 2) to
+0.769 ns (bank 1) of setup slack at 7.5 ns. Their bounds on the lead lie
between 0.147 ns after the register mean (bank 5) and 0.011 ns ahead of it
(bank 2), far below the leads.

.. list-table:: Read paths of banks 2 and 7, run 98, slow corner (ns)
   :header-rows: 1

   * - term
     - bank 2, A_DOUT[5]
     - bank 7, A_DOUT[1]
   * - SRAM clock at A_CLK, late
     - 1.456
     - 1.414
   * - A_CLK to A_DOUT, slow view, late
     - 6.818
     - 6.816
   * - wire to the read register
     - 0.000
     - 0.000
   * - read register clock, early, with the common path credit (0.048 and
       0.109)
     - 1.810
     - 1.892
   * - read register setup (``sg13g2_sdfrbpq_1``)
     - 0.319
     - 0.319
   * - setup uncertainty
     - 0.220
     - 0.220
   * - slack
     - +0.496
     - +0.623

At 6.25 ns every read path's bound would rise by 1.25 / 1.05 = 1.19 ns, to
1.20 ns at bank 2, while the upper bounds would fall by 1.25 / 0.95 = 1.32 ns,
to 0.46 ns at bank 4. No lead would then be left, which is why the derivative
is built at 7.5 ns alone.

The largest load on a bank's A_DOUT pin at the slow corner, wire and register
pin together on the sign-off's extraction of run 98, is 0.00695 pF (bank 2,
``A_DOUT[57]``), and the median is 0.0051 pF. The DOUT nets are excluded from
repair as in the base.

Routed repair of the derivative
-------------------------------

The routed repair runs the base's script with its margins (*Floorplan*,
section Routed repair). Its size-down step reads its own list,
``flow/deep/size_down.txt``, which ``make deep-size-down-list`` makes from a
trial of the derivative and its ECO revision built with an empty list, timed
at 7.5 ns. The list's margin of 1.0 ns only chooses the cells to try, since
the step keeps 1.2 ns of slack for each cell it sizes at its own point, before
the wires are routed again. Run 129's list comes from trial runs 129 and 129e
(3,605 cells); 2,009 were sized down for 8,920 um2.

The step then adds the metal patches of ``flow/deep/patches.txt`` on the filled
layout. The one patch fills a 45 nm Metal2 notch that the tie net ``net434``
leaves beside bank 2's ``A_BIST_DIN[63]`` pin, which the sign-off's DRC reads
(M2.b) and the router's check, on the bank's abstract, does not (runs 129 to
131).

The setup pass aims at 1.2 ns of slack, for the long wires into the bank
inputs. The 480 read paths keep +0.5 to +0.77 ns, set by the SRAM's access
time, which no repair can shorten, so the pass always ends with endpoints under
its margin. In run 92 it found 839 and added 458 buffers for a gain of 0.017
ns. In run 98 it found 720, resized 7 cells and added no buffer.

Power grid of the derivative
----------------------------

``flow/pdn.tcl`` builds the base's grid (*Floorplan*, section Power grid) with
its macro grid
defined on ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``DSF_MACRO``). The Metal1
rails, the Metal5 straps over each bank and the TopMetal1 straps follow the
base's rules. ``flow/power_sources.py`` writes the feed points from run 98's
final DEF into the derivative's sign-off settings. The 30 TopMetal1 straps of
each net cross 11 VDD and 10 VSS straps of the chip's TopMetal2, which gives
330 points for VDD and 300 for VSS. The sign-off settings equal the points
written from the final DEFs of runs 98 and 102
(``tests/layout/power_sources_check.py``, run 107).

As an estimate, OpenROAD's static analysis of run 98 at the typical corner,
with these points and the timer's default activity (156 mW, over three times
the workload's), reads a worst drop of 0.67% on VDD and 0.72% on VSS, against
the limit of 3%.

Results of the derivative
-------------------------

Run 131 is signed off at 7.5 ns by ``signoff/dsf_deep.toml``, with SIGNOFF
PASS and 29 checks passed in the recorded run 132. The layout checks
(``tests/layout/run.sh`` with the derivative's names), the floorplan check
(``make deep-check-floorplan``) and the scan shift and four-state simulations
pass on it. The layout check reads the parasitics of each corner as the
sign-off extracts them, so its skew at the slow corner equals the sign-off
report's 0.312 ns. ``make deep-ci-flow`` passes the flow checks after global
placement and proves the placed netlist equivalent to the RTL.

.. list-table:: Final layout of the derivative (run 131) at 7.5 ns
   :header-rows: 1

   * - figure
     - run 131
   * - cells without fill, area, utilisation
     - 40,187, 726,596 um2, 56.19%
   * - die
     - 2,321.28 x 1,547.28 um, 3,591,670 um2
   * - worst setup slack, sign-off, slow, fast and typical corners
     - +0.214, +2.580 and +1.880 ns
   * - worst hold slack, sign-off, fast and slow corners
     - +0.076 and +0.258 ns
   * - workload power at 133 MHz, typical corner
     - 43.87 mW (goal at most 44.5 mW)
   * - static IR drop, worst rail
     - 0.54%
   * - global route, gcell edges over the adjusted capacity, first and after
       the repairs (run 129)
     - 5 and 3
   * - detailed route violations, sign-off DRC markers
     - 0, 0 (with the one patch of ``flow/deep/patches.txt``)
   * - longest tie net (``tests/layout``)
     - 99.4 um, of 947 tie nets
   * - farthest port register, stream, write channel and AXI4-Lite
     - 59.7, 74.4 and 57.0 um
   * - clock skew, slow and fast corners (``tests/layout``)
     - 0.312 and 0.159 ns
   * - SRAM leads and common clock window, slow corner (``runs/sram_window.py``)
     - 0.366 to 0.651 ns, window 0.264 to 1.183 ns

The derivative's standard cells are 3,206 um2 above the base's. Its 92 spare
groups on the larger core take 5,487 um2 more than the base's 68, its repair
buffers on the longer wires more again, and its list of cells to size down
gives back 8,920 um2 where the base's list is empty (section Routed repair of
the derivative). Its clock tree brings the packer's registers about 0.12 ns
after the RS encoder's, and hold repair took about 150 buffers more after the
tree than in release 1.9's layout (run record *Runs 124 to 134: the 350-row
outline and the derivative's 400 rows*).

The worst setup path runs inside the packer, from ``u_dsf.u_packer.fill[2]``
to ``acc[14]``, and the worst hold path from ``s_axis_tdata[6]`` into the
packer's skid buffer.
``doc/layout_deep.png`` is drawn from the final DEF by ``make deep-picture``.
The derivative's make targets are the base's stage names after ``deep-``
(``deep-synth`` to ``deep-final``, ``deep-ci-flow``, ``deep-check-floorplan``,
``deep-report``, ``deep-report-final`` and ``deep-picture``), and
``DEEP_BUILD`` sends a trial to a folder of its own.

ECO revision of the derivative
------------------------------

The ECO revision of the derivative, ``dsf_deep_eco``, carries the urgent-row
change of the base's ECO revision (*Porirua-DSF data set formatter*, section
ECO revision: urgent row reads) on the derivative's layout. The base's patch is
applied to a copy of the derivative's sources in ``build/deep_eco/src`` and
synthesised as the derivative is, which gives 30,375 cells against the
derivative's 30,062. The change is then made on run 98's routed database by the
scripts of the base's ECO (*Floorplan of the ECO and metal revisions*, section
ECO revision), with the macros, pins, clock
tree and power grid of run 98 frozen. For the derivative the scripts read the
512-word bank's LEF and Liberty (``DSF_MACRO``), link ``dsf_deep_top``
(``ECO_TOP``) and time at 7.5 ns. The wrapper's prefix ``u_dsf.`` goes only on
names taken from the RTL (``ECO_PREFIX``), since the cells and nets that the
flow names itself carry none. Run 102 is the change made on run 98 on eight
threads (``make deep-eco-final``).

.. list-table:: Make targets of the derivative's ECO revision
   :header-rows: 1

   * - target
     - result
   * - ``deep-eco-source``, ``deep-eco-synth``
     - the patched sources in ``build/deep_eco/src`` and their netlist
   * - ``deep-eco-golden``
     - the golden netlist and its chain order in ``build/deep_eco/golden``
   * - ``deep-eco-route``
     - the netlist update, placement, repair and route on run 98's database
   * - ``deep-eco-final``
     - ``build/deep_eco/final/dsf_deep_top.{odb,def,gds,v,spef}`` and ``chains.txt``

The ECO's flow results are kept under the derivative's flow folder
(``build/deep/orfs/results/ihp-sg13g2/dsf_deep/eco``). A new run of the
derivative empties that folder, and the ECO's stages must then be run again.

Golden netlist
~~~~~~~~~~~~~~

The golden netlist is built as in the base's ECO (*Floorplan of the ECO and
metal revisions*, section ECO revision). Of the 68
clock gates of the ECO's synthesis, one takes the name of the base gate whose
registers it shares. The four registers ``u_dsf.u_bank_arb.parity_row[1][0..3]``,
which that synthesis gates apart, stay on their base gate ``clockgate$_727``
with a hold multiplexer each, so no clock gate is added.

In the derivative the framer's credit counters, ``u_dsf.u_framer.in_flight``,
stand at about (1,112, 1,414) um, 460 to 570 um above the arbiter's registers at
about (1,115, 890) um. The flag's output launches the arbiter loop into the
banks, so the flag is placed among its arbiter loads (section Placement of
the flag). Its scan neighbour is chosen there too, among the base registers
that its output reaches through at most six gates (``ECO_CHAIN_NEIGHBOUR=loads``
in ``flow/eco_golden.tcl``). A neighbour chosen among the registers that feed
the flag would stand by the counters, and the flag's output would carry a scan
wire back up to them. On run 98 these are 43 registers with their mean place
at (1,189, 869) um. The flag ``u_dsf.u_framer.row_urgent$_DFF_PP0_`` joins
chain 3, one of the shortest, after ``u_dsf.u_bank_arb.row[4]$_DFFE_PP0P_``,
the flop of those chains nearest that place (60 um). The chains are given in
*Scan*, section Derivative with 512-word banks.

Placement of the flag
~~~~~~~~~~~~~~~~~~~~~

The netlist update gives 13 register, block or port inputs another signal,
brings in 51 gates and changes the pins of 160 nets. The new cells are placed
at the mean place of the cells that they connect to, as in the base. The flag
stands at (1,116.48, 1,009.26) um, among its arbiter loads, and the wire from
the beats-in-flight comparison near the counters comes to its D input.

.. list-table:: Nets of the urgent flag, run 102
   :header-rows: 1

   * - net
     - routed length (um)
     - notes
   * - flag output
     - 243.2
     - 6 loads, one of them a fanout buffer to the 17 mask gates
   * - D input
     - 417.2
     - from the beats-in-flight comparison near the counters
   * - scan input
     - 261.6
     - the output net of ``u_dsf.u_bank_arb.row[4]``, which also drives its
       logic loads

The update hung the flag's reset and scan-enable pins on buffer-tree leaves
that were full, and each shares a new buffer with the leaf's nearest load, as
in the base's ECO: ``eco_tree_buffer_0`` on ``tree_13_1_25_net`` (54.6 um) and
``eco_tree_buffer_1`` on ``tree_32_0_20_net`` (60.6 um). The update put the
flag's clock pin on ``clknet_leaf_27_core_clk``, and the script moved it to the
nearest free-running leaf with room, ``clknet_leaf_49_core_clk``, a leaf of
arbiter registers whose buffer is 38.9 um from the flag. No cell joins the
clock network. The 1,662 spare cells stay in their places, and none is used.

Repair of the change
~~~~~~~~~~~~~~~~~~~~

The ECO step's repair (*Floorplan of the ECO and metal revisions*, section ECO
revision) was first tried unchanged at 7.5
ns. The repair would have been confined to the cones of the new cells only if
the trial had added more than 150 cells or moved or resized more than 300,
which are the sign-off's goals for the change. It stayed far below both, so the
step runs unchanged. ``flow/eco.tcl`` lists what each pass adds, resizes and
moves, cell by cell.

.. list-table:: Repair passes of run 102
   :header-rows: 1

   * - pass
     - added
     - resized
     - moved
   * - ``repair_design``
     - 3 buffers
     - 0
     - 0
   * - ``repair_timing``
     - 0
     - 0
     - 0
   * - legalisation
     - 0
     - 0
     - 0

The setup pass aims at 1.2 ns of slack, which the derivative's read paths never
reach (section Routed repair of the derivative), and it changed no cell here.

.. list-table:: ECO of run 102 on the derivative of run 98
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 85, among them the two tree buffers and the repair's 3 buffers (goal: at
       most 150)
   * - cells removed
     - 10, gates left without loads by the update
   * - base cells resized or moved
     - 0 and 0 (goal: at most 300 together)
   * - frozen exceptions
     - 11, the 10 swept gates and the flag
   * - nets routed again
     - 168
   * - detailed route violations
     - 0

The frozen check compares the pins, pin order, outline, clock tree, placement
and the TopMetal1 and TopVia1 layers with run 98, as for the base's ECO, and
``tests/layout/grid_frozen.py`` finds the supply nets' 52,411 shapes unchanged.
The ECO's route is incremental and gives no overflow figure of its own, so
``runs/grt_overflow.tcl`` routes the final placement globally again, with the
flow's layers and iterations and the detailed wires taken off beforehand.

Results of the derivative's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 131e is signed off at 7.5 ns by ``signoff/dsf_deep_eco.toml``, with
SIGNOFF PASS and 30 checks passed in the recorded run 132. The layout checks
with the derivative's names and the scan shift and four-state simulations pass
on it. The loop through the flag is read with ``runs/flag_paths.tcl``
(``PATHS_PREFIX=u_dsf.``) and the SRAM clock window with
``runs/sram_window.py --prefix u_dsf.``, both at the slow corner on the
sign-off's extraction.

.. list-table:: Final layouts of the derivative (run 131) and of its ECO revision (run 131e) at 7.5 ns
   :header-rows: 1

   * - figure
     - run 131, derivative
     - run 131e, ECO
   * - cells after synthesis
     - 30,070
     -
   * - cells without fill, area, utilisation
     - 40,187, 726,596 um2, 56.19%
     - 40,286, 727,583 um2, 56.22%
   * - worst setup slack, sign-off, slow corner
     - +0.214 ns
     - +0.353 ns
   * - worst hold slack, sign-off, fast corner
     - +0.076 ns
     - +0.076 ns
   * - workload power at 133 MHz, typical corner
     - 43.87 mW
     - 43.89 mW
   * - loop through the urgent flag
     -
     - +0.941 ns, to bank 3 ``A_DIN[0]``
   * - SRAM clock window and leads, slow corner
     - 0.264 to 1.183 ns; 0.366 to 0.651 ns
     - 0.264 to 1.050 ns; 0.366 to 0.651 ns
   * - clock skew, slow corner, in the sign-off report
     - 0.312 ns
     - 0.316 ns
   * - detailed route violations, sign-off DRC markers
     - 0, 0
     - 0, 0
   * - longest tie net (``tests/layout``)
     - 99.4 um, of 947 tie nets
     - 99.4 um, of 947 tie nets
   * - farthest port register, stream, write channel and AXI4-Lite
     - 59.7, 74.4 and 57.0 um
     - 59.7, 74.4 and 57.0 um

The loop through the flag keeps +0.941 ns, against +1.539 ns in the base's ECO
at 7.5 ns (run 124e). Its path into bank 3 sets the upper end of the SRAM
clock window, which falls from 1.183 to 1.050 ns, and the lower end stays at
0.264 ns; the leads lie inside it.