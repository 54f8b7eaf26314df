Floorplan
=========

The formatter is placed flat in a 3:2 core, wider than tall, with the eight
SRAM banks in two columns against the west and east core edges. Each column is
a stack of two facing pairs, so every macro opens its pins into one of two
horizontal pin channels. The stacks are centred between a bottom strip, which
holds the stream input and the write channel, and a top strip under the north
pins. The space between the columns is the central channel, which holds the
bank arbiter at the die centre.

The floorplan is built by the stock flow with the hooks in ``flow/``, from the
synthesized netlist, and every object is found by query: macros by their master,
read registers by their A_DOUT nets, port registers by their ports, clock gates
by their master.

Outline
-------

The core is sized for 56% utilisation, counted as standard cells without fill
and decap plus macros, over the core area. The outline is frozen on the
standard-cell area of a routed layout, which holds the scan flops, the clock
tree, the hold buffers and every repair. ``flow/outline.tcl`` derives the core
and die from that figure. Release 1.1 took run 39's figure, after one clock gate
for each enable and a much smaller tree brought the routed cells from
733,478 um2 (run 34) to 685,014 um2. Release 1.2 takes run 40's 691,980 um2 and
adds the spare groups' 15,600 um2, which count in the utilisation. Run 43 lands
at 55.81%.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - release 1.0 (runs 20 to 37)
     - release 1.1 (runs 40 to 42)
     - release 1.2 (run 43 on)
   * - standard cells, routed, without fill
     - 731,601 um2 (run 19)
     - 685,014 um2 (run 39)
     - 691,980 um2 (run 40) and 15,600 um2 of spares
   * - macros (8 x 784.48 x 118.78 um)
     - 745,444 um2
     - 745,444 um2
     - 745,444 um2
   * - core area at 56%
     - 2,637,581 um2
     - 2,554,389 um2
     - 2,594,786 um2
   * - core (3:2, on the 0.48 x 3.78 um site grid)
     - 1,989.12 x 1,326.78 um
     - 1,957.44 x 1,304.10 um
     - 1,972.80 x 1,315.44 um
   * - die (core plus 64 sites a side across and 4 rows a side upright)
     - 2,050.56 x 1,357.02 um, 2.783 mm2
     - 2,018.88 x 1,334.34 um, 2.694 mm2
     - 2,034.24 x 1,345.68 um, 2.737 mm2

Release 1.4 takes the outline from the specification's die area goal of at
most 2,730,000 um2. At 3:2 on the site grid and rows, with release 1.3's
margins of 30.72 um across and 15.12 um up, a core of 348 rows (1,970.40 x
1,315.44 um) gives a die of 2,734,206 um2, so the core has at most 347 rows.
``flow/outline.tcl`` keeps the 56% sizing, with the figure of 701,600 um2 of
standard cells that fills the 347-row core at 56.0%, and then reads the goal
from ``signoff/dsf.limits.toml`` and stops before placement if the die is
over it. With release 1.3's figure of 707,580 um2 it stops at a die of
2,737,436 um2. The 6.25 ns trial with every area lever routed 712,143 um2 with
the spares (run 71), more than that core holds at 56.0%, so the outline is the
goal's and the layout lands at 56.44% (section Area recovery).

.. list-table:: Outline of release 1.4 (run 71)
   :header-rows: 1

   * - item
     - value
   * - core (3:2, 347 rows)
     - 1,968.96 x 1,311.66 um, 2,582,606 um2
   * - die
     - 2,030.40 x 1,341.90 um, 2,724,594 um2 (goal at most 2,730,000 um2)
   * - standard cells without fill, macros
     - 712,143 um2, 745,444 um2
   * - utilisation
     - 56.44% (56.0% within 0.3 points is the aim)

Release 1.5 puts the outline back on the 56% rule at the cell area that
release 1.4 recovered. The specification fixes a 3:2 rectangle at 56%
utilisation and no die area; release 1.4's goal of 2,730,000 um2 came from a
recovery that three attempts did not reach. At run 71's 712,143 um2 with the
spares, 56% gives a core of 348 rows, and the die goal of the limits files is
now at most 2,738,100 um2, which admits 348 rows of 4,110 or 4,111 sites and
nothing wider.

A step that sizes the core from a cell area tips between outlines on a few
square microns (712,146 um2 gives 349 rows), and a maximum cannot reject a
smaller wrong outline. So ``flow/outline.tcl`` builds the core from its row
and site counts, 348 rows by 4,111 sites, the nearest to 3:2 on the grid, and
``flow/outline_rule.tcl`` stops the step before placement unless

* the core is within one site of 3:2: width less 1.5 times height at most
  0.48 um (4,111 sites: 0.12 um);
* the die is within the goal read from ``signoff/dsf.limits.toml``;
* the utilisation predicted from a cell area that names its run (run 71's
  712,143 um2) lies within 56.0% and 0.3 points (56.15%).

``tests/floorplan/stops.sh``, a CI step, shows each stop failing on its own
bad case: 4,109 sites (0.84 um off 3:2), release 1.3's cell figure of 729,057
um2 (56.80%), 349 rows of 4,123 sites (die 2,753,546 um2) and 347 rows at 3:2
(56.48%). The floorplan check holds the placed core to the same one-site
aspect (a ratio tolerance of 0.01 let 349 rows of 4,096 to 4,109 sites
through), and the script shows it failing on a copy of the placed layout
whose rows are made 349 of 4,100 sites.

.. list-table:: Outline of release 1.5 (run 88)
   :header-rows: 1

   * - item
     - value
   * - core (3:2 within one site, 348 rows by 4,111 sites)
     - 1,973.28 x 1,315.44 um, 2,595,731 um2
   * - die
     - 2,034.72 x 1,345.68 um, 2,738,082 um2 (goal at most 2,738,100 um2)
   * - standard cells without fill, macros
     - 711,502 um2 (ECO and metal 712,083 um2), 745,444 um2
   * - utilisation
     - 56.13% (ECO and metal 56.15%); the band of 56.0% within 0.3 points
       holds 700,400 to 715,900 um2 of cells on this core

The banks keep their size, so the width of the central channel follows the
core: about 420 um between the columns in release 1.0, 388 um in release 1.1,
404 um in releases 1.2, 1.3 and 1.5 and 400 um in release 1.4. The 347-row
and 348-row cores keep release 1.3's stack of banks and channels row for row,
since the stack is centred on the row grid.

The die margin beside each column is twice as wide as the one above and below
the core, because it is the only upright route past the banks on the west and
east sides. At 15 um it overflowed the global route (runs 10 and 11).

The first outline (runs 02 to 19) was sized from the synthesized netlist, with
the scan swap counted flop by flop and a fifth added for the tree, hold and
repair. It gave a core of 2,023.20 x 1,349.46 um, on which run 19 reached 54.1%.

Macros
------

Banks 0 to 3 form the west column and banks 4 to 7 the east column, each from
top to bottom. A macro has all its pins on one long edge (A_DOUT, A_DIN and the
address and enables on Metal2 at the bottom edge in R0), and its Metal4 supply
pins run upright across it. The macros keep their metal directions: the west
column uses R0 (pins down) and MX (pins up), and the east column is its mirror
image, MY and R180, so that both columns have the same bit order outward from
the die centre.

.. list-table:: Stack of release 1.5 (run 88), from the top
   :header-rows: 1

   * - item
     - height (um)
     - notes
   * - bank 0 or 4, pins down
     - 118.78
     -
   * - pin channel A
     - 83.16
     - 22 rows
   * - bank 1 or 5, pins up
     - 118.78
     -
   * - gap between the pairs
     - 7.56
     - hard blockage
   * - bank 2 or 6, pins down
     - 118.78
     -
   * - pin channel B
     - 83.16
     - 22 rows
   * - bank 3 or 7, pins up
     - 118.78
     -
   * - stack
     - 649.00
     - centred, strips of 332.64 um below and 333.80 um above

The west column stands flush with the west core edge and the east column within
one site of the east edge. The central channel is the rest of the width,
1,989.12 - 2 x 784.48 = 420.16 um, less a 4.8 um halo on each side.

Every macro has a hard keep-out of one row along its pin edge, for pin access,
and a 4.8 um halo along its edge that faces the central channel. The halo
reaches two rows past the macro's top and bottom, so that no cell stands at the
corner beside the end of the keep-out row. There a cell's n-well came closer to
the bank's than the kit's NW.b1 rule allows (run 23). Along the inner edge of
each column the halo also runs across both channel mouths. The bank edge halves
the gcells of that strip, which carry the read wires past the bank corners, and
cells of the read multiplexer placed in it took their last tracks (run 31).

The 480 read registers (60 a bank) are placed by the floorplan in the two rows
beyond the keep-out row, each under its A_DOUT pin, and fixed. The Liberty view
gives A_DOUT a load limit of 6.4e-14 pF, which no wire meets, so the DOUT nets
are excluded from repair, and no cell stands between DOUT and its register
(run 06). In run 34 the largest A_DOUT load at the slow corner, wire and register
pin together, is 0.0070 pF (bank 2, A_DOUT[59]) and the median is 0.0052 pF,
both far below the 0.064 pF at which the SRAM's delay table ends.

Pin channels
------------

Each channel mouth carries about 260 data, address and enable wires of two
banks into the central channel. Placement is held to 10% density over the inner
240 um of every channel (160 um up to release 1.3), which keeps the mouth for
these wires. The five rows
along each pin edge, with the keep-out row and the fixed read registers, are
left out of that zone. Without it the mouths held most of the global-route
overflow (runs 10 to 18). Across each mouth the halo is 14.4 um wide, two
gcells beyond the half-macro gcell at the column's edge. The channels are 22
rows tall. They were widened from 16 to 21 rows in run 04, and to 22 rows in
release 1.2.

Release 1.1's narrower central channel left 31 gcell edges over the adjusted
capacity at the west column's lower mouth (run 40). The trials of release 1.2,
each a full flow run with the spares in place, gave these figures. The figures
after the repairs count the markers of the congestion reports of the three
incremental routes.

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

Holding the rest of each channel to a lower density made the mouths worse,
because the banks' own steering and tie cells then left the channel and their
wires crossed the mouth. A 23-row channel moved the bank edges against the
gcell grid and overflowed everywhere along them. The edges left in run 43 lie
at the corners where a channel's top meets the bank above it (x 828 to 835 um
and 1,210 to 1,224 um, y 468 to 554 um), each one track over, all with free
tracks.

Release 1.4's 347-row core keeps the stack of banks and channels row for row
and narrows only the central channel, by 3.84 um. Its first trials left 19 to
25 gcell edges over the adjusted capacity after the first route, horizontal,
at the west column's lower mouth (x 792 to 835 um, y 460 to 547 um), where the
wires of banks 2 and 3 and of the logic in their channel leave for the central
channel. The trials below are full flow runs with the area levers in place.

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

The thin zone now reaches 240 um into each channel. The first route ends with
12 edges over, against release 1.3's 8, one to two tracks each, all at the
west lower mouth; after the repairs 2 remain, each one track over with free
tracks, and the detailed route has no violation. The first-route count misses
release 1.3's by four edges.

Release 1.5's 348-row core is release 1.3's row count and 4.32 um wider than
release 1.4's; the central channel is 404 um again. The mouths were read
from the west lower mouth on, where release 1.4's edges lay, with the global
route's congestion reports and the cells of each congested gcell.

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

In run 86 the 158 cells in the box just beyond the west lower mouth's halo
were almost all the read-data multiplexers (``a22oi``) of banks 2 and 3,
packed at the halo's edge, where the mouth's wires fan into the central
channel; the repairs added buffers among them. ``flow/floorplan.tcl`` now
holds the four gcells beyond each mouth halo to 30%, which moves those cells a
little into the channel. The first route and each repair route of run 88 end
with no gcell edge over the adjusted capacity, and the detailed route has no
violation.

Pins
----

Pins are placed in bus order by ``flow/pins.tcl``, each interface in a span of
its own. Pins on the west and east edges are on Metal3 and those on the north
edge on Metal2.

.. list-table:: Pin spans on release 1.4's die
   :header-rows: 1

   * - interface
     - edge
     - span (um)
     - pins
   * - stream input, ``s_axis_*``
     - west
     - 20.0 to 335.5 (lower quarter, bottom strip)
     - 91
   * - write channel, ``wch_*``
     - east
     - 20.0 to 335.5 (lower quarter, bottom strip)
     - 130
   * - scan, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 790.2 to 844.2
     - 18
   * - clocks and resets, ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``
     - north
     - 874.2 to 886.2
     - 4
   * - AXI4-Lite write, ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``
     - north
     - 916.2 to 1,072.2
     - 52
   * - AXI4-Lite read, ``s_axil_ar*``, ``s_axil_r*``
     - north
     - 1,102.2 to 1,240.2
     - 46

The north spans are centred on the die, 3 um a pin, with 30 um between the
groups. The supply pins are the TopMetal1 straps of the power grid.

Every register that a stream, write-channel or AXI4-Lite port reaches through
buffers is placed by ``flow/port_registers.tcl`` at the end of the floorplan,
on the nearest free sites to its pin, and fixed. The row on either side of a
bank is left free, since a register there broke the kit's Metal1 spacing
against the bank (run 29). The 260 registers lie within 137 um of their pins
(runs 30 to 36), so the port budgets are spent outside the block.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - joins
   * - Metal1
     - rails on every row, 0.44 um
     - TopMetal1 by via stacks of two cuts
   * - Metal5
     - horizontal straps over each SRAM, 2.5 um every 40 um
     - the SRAM's Metal4 VDD!, VDDARRAY! and VSS! pins, and TopMetal1
   * - TopMetal1
     - vertical straps, 3.0 um every 75.6 um, to the die edge
     - the block's supply pins
   * - TopMetal2
     - none
     - left to the chip

VDDARRAY! is joined to VDD. In the standard-cell area the rails go straight up
to TopMetal1, and Metal5 is left to signals, since Metal5 is the only layer on
which signals can cross a macro. Each stack is two cuts wide (about 0.6 um),
not as wide as the 3 um strap. Stacks of seven cuts on every row closed about
seven Metal2 and seven Metal4 tracks under each strap, and the global route
overflowed beside the channel mouths where straps stand (run 31).

The chip is expected to run horizontal TopMetal2 straps across the block, VDD
and VSS alternating, each net every 150 um. The block is fed only where such a
strap crosses a TopMetal1 strap of the same net, 234 points for VDD and 243 for
VSS. ``flow/power_sources.py`` writes these points from the final DEF into the
sign-off settings, and must be run again whenever the outline or the grid
changes. The static IR drop limit is the specification's 3% a rail.

Clocks
------

``core_clk`` enters on the north edge. ``cfg_clk`` is core_clk behind the
divider's clock gate in ``dsf_clkctl`` (``u_clkctl.u_cfg_gate.u_cell``), which
is enabled every other cycle. The constraints create it as a clock generated
from core_clk with edges 1, 2 and 5 on the gate's output. The gate is an
integrated clock gate whose output has a timing arc from CLK only, so the
generated clock's latency follows the clock pin. A second, combinational clock
on the same pin was tried and not kept, because it captured the cfg registers at
7.5 ns, and the AXI4-Lite inputs, due at 7.5 ns, then had no time left.

Synthesis gates every register bank with an enable by ``sg13g2_slgcp_1`` and
ties the gates' test pins low. ``flow/clock_gates.tcl`` moves each such test
pin to ``test_mode`` as soon as the flow reads the netlist, so every gate is
open in scan shift. Synthesis puts at most eight registers behind a gate, for
the gate's fanout limit, and so splits one enable into up to 192 gates (1,184
gates of 67 enables). Gates of the same enable, test pin and clock compute the
same gated clock, so ``flow/clock_gates.tcl`` keeps one of each such group (the
least name, so that the ECO revision's netlist keeps the same gates) and hangs
all the group's registers on it: 67 gates, the divider's among them (run 39
on). The equivalence check of the placed netlist takes a library clock gate as
the enable of its flops and proves the merged netlist equal to the RTL.

Clock tree
----------

One tree is built for core_clk, through the 67 clock gates and the divider
gate, so the cfg_clk branch is balanced with the core registers. Leaves drive
at most 8 sinks (``CTS_CLUSTER_SIZE``), since the Liberty fanout limit of 8
binds the tree too. No distance between tree cells is set: at 160 um
(``CTS_BUF_DISTANCE``, until release 1.0) the builder stacked the tree 25 to 29
cells deep.

Before the tree is built, ``flow/cts_pre.tcl`` puts each gate at the middle of
its registers and legalises it. A gate of at most eight registers whose load
(register clock pins and estimated wire) stays within 26 fF drives them as a
leaf of the tree (the tree builder's setting for such gates, sourced from
``tools/cts_leaf_gates.tcl``): at that load its edge is
0.18 ns at the slow corner and 0.12 ns at the typical one by its Liberty
tables, under the sign-off's 150 ps at the typical corner with room for the
routed wire. The other gates root a subtree, which switches only while their
enable is on. In run 40, 17 gates are leaves and 50 root subtrees.

The eight SRAM clock pins are taken off core_clk before the tree is built
(``flow/cts_pre.tcl``) and tapped from the register tree afterwards
(``flow/cts.tcl``). Each bank is clocked through a buffer of its own
(``sram_clock_tap_0`` to ``sram_clock_tap_7``, ``sg13g2_buf_4``), which is
placed beside a node of the tree within 400 um of the bank's clock pin (200 um
until run 38, where the shallower tree left no node of the right arrival near
banks 5 to 7). The node
then carries only the buffer's input, and the bank's pin and wire stay off a
node that the tree builder has already balanced. In run 31 the banks were
connected to the nodes directly, which delayed the registers below those nodes
by up to 0.25 ns.

Nodes are taken at buffers and at inverters whose output has the clock's own
sense, because the tree builder makes its upper levels of inverters and the
buffers alone offer no node early enough (run 28). They are ranked by their
arrival plus 0.12 ns for the buffer and 1 ps a micron for the wire, and of the
first ten the one that brings the bank closest to the target, measured once
connected, is kept. A node takes at most two tap buffers. The target is 0.5 ns
ahead of the mean arrival at the registers. The lead serves hold at the bank
inputs, at A_DIN of banks 2 and 3 above all, and the read path needs none (see
SRAM clock window below).

Then the constraints are read again with ``clock_tree_built`` set, so that the
port budgets count from the mean register arrival, and setup and hold are
repaired before detailed placement. Setup is repaired with 0.3 ns of margin,
because the sign-off's extraction at maximum RC read the long wires into the
banks up to 0.6 ns slower than the flow's estimate (run 19). Hold is repaired
with 0.1 ns of margin, which the SRAM inputs need (A_DIN hold is about 1.0 ns
at the slow corner and 0.39 ns at the fast one). Slew and load are repaired
with 20% in hand.

``scan_en`` and ``test_mode`` reach their 6,084 scan flops and 1,184 gate test
pins through buffer trees of fanout 8 that repair builds, and every
``scan_in`` port drives a buffer that the stitching adds.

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

Clock tree plan for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written before run 39, from the power table of release 1.0 (run 34, 47.2 mW
at the typical corner on the workload) and from run 38.

What the tree of run 34 cost. The clock network drew 13.1 mW: 633 root and
trunk cells 6.2 mW, 1,190 root cells of the gated subtrees 1.0 mW, 1,274 leaf
cells 2.1 mW and the 1,184 gates 3.7 mW. Synthesis puts at most eight
registers behind a gate, for the gate's fanout limit, and gave five to nearly
all of them, so 5,840 gated registers came as 1,184 gates of only 67 enables.
The tree builder hung a root inverter and a leaf cell below every gate and
balanced these against the free registers, and with buffers at most 160 um
apart it stacked 25 to 29 cells on every path, 2.2 ns of insertion at the slow
corner. Each nanosecond of insertion is also 0.1 ns of derate that every path
pays (5% early and late).

Run 38 took three steps at once: no distance between tree cells, gates of
five registers as leaves that drive their registers themselves (those whose
load stays within 26 fF), each such gate placed at the middle of its
registers, and no buffers kept from timing-driven placement. The tree fell to
704 cells, 8 to 10 deep, 1.53 ns of insertion at sign-off, and the clock
network to 12.2 mW. The gain was small because the trunk still had to reach
1,480 sinks (gates and free registers) spread over the whole core: its 320
cells drew 5.7 mW, and the gates, now driving their registers, 4.5 mW. Most
of the clock's power is in what switches every cycle: the trunk and the gates'
clock pins.

Plan. The number of always-switching sinks is cut at its cause, the split of
one enable into many gates:

* Gates of one enable are one gate (``flow/clock_gates.tcl``, on the
  synthesized netlist): 67 enables and the divider's gate, about 70 gates in
  place of 1,185. The four largest enables (the column step enables of the RS
  encoder and two of the RS lanes) hold 916 to 960 registers each, spread over
  about 1,300 x 400 um; 19 hold eight or fewer.
* Each gate is placed at the middle of its registers before the tree is built.
  Gates of at most eight registers whose load is within 26 fF drive them as
  leaves (0.18 ns edge at the slow corner, 0.12 ns at the typical one, under
  the sign-off's 150 ps with room for the routed wire); every other gate is the
  root of a subtree, which switches only while its enable is on (on average
  a quarter of the cycles on the workload, 39% for the RS column steps).
* Sinks of the top tree: about 70 gates, the 244 free core_clk registers and
  the eight SRAM tap buffers, some 320 in place of 1,480. With leaves of eight
  sinks (fanout limit) that is some 40 leaf cells, then 5 and 1, plus the
  cells that the builder adds along the 2 mm core; the trunk runs where the
  sinks are, in the strips and the central channel.
* Subtrees: at 2,300 registers a square millimetre, a leaf of eight registers
  spans about 60 um. The four large gates each need some 120 leaves and two or
  three levels above them; the tree builder balances their depth against the
  top tree.
* Expected: 6 to 9 cells from the port to a register, 1.0 to 1.4 ns of
  insertion at the slow corner, register spread within 0.35 ns at sign-off as
  before, clock network about 5 mW (trunk under 2 mW, gates under 0.5 mW,
  subtrees about 1.5 mW at their enables' rates), and the gates' 1,100 clock
  pins less on the trunk.
* SRAM clock leads: the taps keep their target of 0.5 ns ahead of the
  register mean; in run 38 the shallower tree left nodes of the right arrival
  only far from banks 5 to 7 (leads 0.10 to 0.72 ns), so the taps may reach
  nodes within 400 um. The window stays 0.25 to 1.33 ns.
* Hold at the fast corner: the larger subtrees may add skew between gated and
  free registers; hold is repaired with 0.1 ns in hand as before, and the
  count of hold cells is watched.
* The enables now reach their gate earlier in the clock's path (the gate
  stands at the top of its subtree), which costs their setup paths the
  subtree's delay; repair sees it from the tree on.

Measured against the plan in run 39 and after (see Results).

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


Register arrival spread
~~~~~~~~~~~~~~~~~~~~~~~

This subsection reads release 1.0's tree (run 34); release 1.1's figures are
in the table above and in the plan's measurements.

In run 34 the 5,998 core_clk registers receive the clock between 2.007 and
2.329 ns at the slow corner on the flow's extraction, a spread of 0.322 ns. On
the sign-off's extraction it is 0.358 ns, and at the fast corner 0.118 ns. The
earliest registers are the RS encoder's in the top strip, 706 of the 767 that
are clocked before 2.06 ns. The latest stand in the pin channels and the
central channel. Of the 575 registers clocked after 2.20 ns, 315 are read
registers, 115 belong to the framer and 50 to the bank arbiter, and the very
latest are bank 2's read registers and the packer's registers in pin channel B
of the west column, at 2.33 ns.

The difference between the 15 branches at the tree's 13th level accounts for
77% of the variance of the arrivals. The branches into the pin channels arrive
0.10 to 0.24 ns after those in the strips. In run 31 these branches were found
to carry more clock wire per register than those in the strips, with more
capacitance per micron beside the bank wires, which the tree builder's estimate
does not tell apart.

In run 31 the spread was 0.438 ns. The six nodes that fed the banks then carried
the banks' pins and up to 200 um of wire, and the 250 registers below them were
the latest of the block. With each tap through its buffer the spread fell to
0.330 ns in run 33, and it is 0.322 ns in run 34. The tap buffers' inputs still
add 0.03 to 0.07 ns to the 303 registers below the five tap nodes on the
placement estimate, but without those registers the block spans 0.321 ns, so
the taps no longer set the spread.

The arrivals are read in a session with the slow views, the final database and
SPEF and the functional constraints with ``clock_tree_built`` set, as the layout
check reads them, and each register's arrival is the midpoint of
``arrival_max_rise`` and ``arrival_min_rise``. Registers are grouped by the 13th
cell of their clock path from the root. The effect of the taps is the
difference between two runs of ``estimate_parasitics -placement``, with the tap
buffers' inputs connected and disconnected.

SRAM clock window
~~~~~~~~~~~~~~~~~

The window below was derived on run 43 (release 1.2) with
``runs/sram_window.py``. Release 1.0's window (run 34) was 0.25 to 1.33 ns.

A bank's clock may stand ahead of the registers within a window that the bank's
paths set. Its lead is counted from the mean core_clk register arrival at
the slow corner on the sign-off's extraction, which is 1.527 ns in run 43.
Moving a bank's clock earlier changes the slack of each of its paths by that
amount times the derate on the SRAM side of the path. Each bound on the lead
is therefore the present lead plus the path's slack over 0.95 where the SRAM
clock is taken early (setup at the bank inputs, hold at the read registers), or
minus the slack over 1.05 where it is taken late (setup at the read registers,
hold at the bank inputs). A bound found at the fast corner is scaled to the slow
corner by the bank's ratio of slow to fast lead, which is 2.12 to 2.35.
The common path credit is taken as it stands.

The read path needs no lead. Its worst bank is bank 6, with these terms.

.. list-table:: Read path, bank 6, run 43, slow corner
   :header-rows: 1

   * - term
     - ns
   * - SRAM clock at A_CLK, late
     - 1.082
   * - A_CLK to A_DOUT, slow view at 0.401 ns clock slew and 0.006 pF, late
     - 5.552
   * - wire to the read register
     - 0.000
   * - read register clock, early, with the common path credit of 0.048
     - 1.559
   * - read register setup (``sg13g2_sdfrbpq_1``)
     - 0.320
   * - setup uncertainty
     - 0.220
   * - slack
     - +1.885

The lead of bank 6 (0.496 ns) could fall by 1.885 / 1.05 ns, so the read
path holds with the SRAM clock up to 1.30 ns after the register mean, and every
bank allows 1.30 to 1.46 ns after it. Hold at the read registers is met by
1.48 ns at the fast corner and 4.27 ns at the slow one, which allows leads
above 3.9 ns.

The upper bound comes from setup at the bank inputs on the arbiter loop. The
worst is bank 3 A_ADDR[2], from ``u_bank_arb.column_active[0]``. The address
arrives at 8.129 ns (launch clock 1.646 ns and 6.483 ns of logic), against the
SRAM clock's early arrival of 1.043 ns, an input setup of -0.431 ns from the
slow view, 0.22 ns of uncertainty and 0.048 ns of common path credit, with
+0.674 ns of slack. The bank's lead of 0.429 ns may therefore grow to
0.429 + 0.674 / 0.95 = 1.14 ns. Bank 2 comes next, at A_ADDR[1] from
``u_bank_arb.column_active[1]`` (1.30 ns).

The lower bound comes from hold at the bank inputs, and it is what the lead
is for. The worst is bank 2 A_DIN[44] at the fast corner, from
``u_packer.word[44]`` through two gates and no hold buffer. The data arrives at
1.042 ns (launch clock 0.725 ns and 0.317 ns of logic), against the SRAM
clock's late arrival of 0.521 ns, a hold time of 0.384 ns from the fast view,
0.05 ns of uncertainty and 0.023 ns of common path credit, with +0.110 ns of
slack. The bank's fast-corner lead of 0.207 ns may fall to 0.102 ns, which is
0.22 ns at the slow corner with this bank's ratio of 2.14. The same pin at the
slow corner allows 0.16 ns. Bank 3 comes next, at the same bit from the same
register (0.21 ns).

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

With one lead for all banks the window is 0.22 to 1.14 ns, the lower end set by
bank 2 and the upper by bank 3, and the target of 0.5 ns lies inside it. The
measured leads of 0.388 to 0.567 ns lie inside the common window and inside
each bank's window, at least 0.215 ns above the bank's lower bound and 0.709 ns
below its upper bound (both bank 3). Both bounds can move. Hold repair can
lower a lower bound by delaying the A_DIN paths, and setup repair can raise an
upper bound by shortening the paths into the bank inputs.

The ECO and metal revisions keep the base's clock tree, and each is checked
against this window and against the window of its own sign-off (runs 44e and
46m). Their leads are within 0.001 ns of run 43's at every bank. In the metal
revision the register mean and every bank clock arrive 0.001 ns later than in
the ECO revision, so no clock wiring moved. Against run 43's window both
revisions keep at least 0.215 ns above the lower bound and 0.708 ns below the
upper bound (bank 3). The ECO's arbitration lengthens the paths into the bank
inputs, so the upper bounds of its own sign-off lie lower, 1.07 ns at bank 3
with +0.606 ns of setup slack at A_ADDR[2], and 1.26 to 1.86 ns at the other
banks. Its lower bounds stay within 0.01 ns of run 43's.

.. list-table:: Leads of the three revisions against their own windows (ns, slow corner)
   :header-rows: 1

   * - revision
     - leads (fast)
     - window
     - above the bank's lower bound
     - below the bank's upper bound
   * - base, run 43
     - 0.388 to 0.567 (0.167 to 0.263)
     - 0.22 to 1.14
     - 0.215, bank 3
     - 0.709, bank 3
   * - ECO, run 44e
     - 0.389 to 0.567 (0.167 to 0.263)
     - 0.22 to 1.07
     - 0.216, bank 3
     - 0.638, bank 3
   * - metal, run 46m
     - 0.388 to 0.567 (0.167 to 0.263)
     - 0.22 to 1.07
     - 0.216, bank 3
     - 0.641, bank 3

At 6.25 ns the upper bounds fall by the period's 1.25 ns over the derate, so
on release 1.2's bounds the windows of banks 2 and 3 were empty (design review,
finding SG-01). Release 1.3 closes those banks' paths by structure: each bank's
requests are registers of its own beside it, and the arbiter no longer sets an
upper bound (the worst bank paths now start at the packer's ``word_valid``).
The windows were derived again at 6.25 ns on the trial layouts of runs 51, 51e
and 53, before the tree's settings were fixed, and on the release layouts of
run 56 and 56e below. The tree's taps aim at 0.5 ns for every bank, and every
lead lies inside the overlap of the base and ECO windows, at least 0.1 ns above
its hold bound.

.. list-table:: SRAM clock window by bank at 6.25 ns, runs 56 and 56e (ns ahead of the register mean, slow corner)
   :header-rows: 1

   * - bank
     - base window
     - ECO window
     - overlap
     - leads, base; ECO
     - least lead above the hold bound
   * - 0
     - 0.26 to 1.06
     - 0.26 to 0.90
     - 0.26 to 0.90
     - 0.488; 0.498
     - 0.233
   * - 1
     - 0.33 to 1.13
     - 0.34 to 0.95
     - 0.34 to 0.95
     - 0.555; 0.560
     - 0.225
   * - 2
     - 0.19 to 1.32
     - 0.16 to 0.80
     - 0.19 to 0.80
     - 0.431; 0.441
     - 0.243
   * - 3
     - 0.20 to 1.08
     - 0.18 to 0.88
     - 0.20 to 0.88
     - 0.423; 0.433
     - 0.218
   * - 4
     - 0.11 to 1.84
     - 0.12 to 1.50
     - 0.12 to 1.50
     - 0.376; 0.386
     - 0.264
   * - 5
     - -0.23 to 0.70
     - -0.23 to 0.42
     - -0.23 to 0.42
     - 0.320; 0.331
     - 0.546
   * - 6
     - 0.21 to 1.05
     - 0.18 to 0.99
     - 0.21 to 0.99
     - 0.630; 0.641
     - 0.424
   * - 7
     - 0.13 to 0.76
     - 0.12 to 0.62
     - 0.13 to 0.62
     - 0.479; 0.490
     - 0.351

On release 1.4's layouts (runs 71 and 71e) ``runs/sram_window.py`` passes in
both revisions: the leads are 0.478 to 0.619 ns, each at least 0.158 ns above
its lower bound (bank 0) and 0.199 ns under its upper bound (bank 6 in the
ECO revision), and the windows' overlap is 0.348 to 0.755 ns.

The metal revision keeps the ECO revision's tree (its clock arrivals moved by
at most 6.8 ps), so its leads and windows are the ECO revision's. Bank 5's
upper bound in the ECO revision, 0.42 ns against its lead of 0.33 ns, is set by
the packer's write data (``u_packer.word_valid`` to ``A_DIN[3]``), the ECO
revision's worst setup path at 6.25 ns.

The window is refreshed from the sign-off of the run. For each bank and corner,
the worst setup and hold slack is taken from ``sta.tsv`` under
``timing/func/<corner>/`` at A_ADDR, A_MEN, A_WEN and A_REN, at A_DIN, and at
the read registers' D pins whose startpoint is an A_DOUT pin. The leads are
the midpoint arrivals at the A_CLK pins against the mean of the core_clk
register clock pins, read with the sign-off's SPEF of each corner. The script
does both, and it stops on a missing file, section or line that it cannot
read, and on a layout other than the one the sign-off judged. The terms of the
worst paths come from ``report_checks`` with ``-format full_clock_expanded``,
which the script keeps for every bank and corner.

Routing
-------

Signals use Metal1 to Metal5. Placement is judged with Metal2 to Metal5, and
Metal1 is opened to signals from the global route on, where it adds horizontal
tracks in the pin channels (run 14). The tracks follow the technology pitches,
0.48 um upright and 0.42 um across, on every signal layer (``flow/tracks.tcl``).
The platform's tracks lie off the cells' pin grid and give the horizontal layers
0.48 um.

The global route runs up to 100 extra rounds to remove overflow. In run 34,
1,035 tracks overflow before the extra rounds, one track on one gcell edge is
left after the 14th, and the route ends after the 24th with one Metal4 gcell
edge one track over its capacity as the router adjusts it (5% off Metal2 to
Metal5). That edge still has free tracks. The incremental routes after the
repairs of the same step end alike, with one or two such edges. The flow goes
on to the detailed route, which ends with no violation. The flow has no
overflow check (``flow/global_route.tcl`` only sets the layers) and stops only
if the router itself fails, so the overflow is read from the step's
log. Run 33 has the same global route, since run 34
changed only the routed repair. Run 31 ended with no overflow.

On release 1.1's outline (run 40) the first route ended with 31 gcell edges
over the adjusted capacity by one track each, and the incremental routes after
the step's repairs with 37, 43 and 42, all at the inner mouth of the west
column's lower pin channel. Release 1.2 (run 43) ends its first route with 4
such edges and the incremental routes with 2 each, at the corners of the lower
mouths (see Pin channels). Each is one track over, with free tracks left. The
detailed route ends with no violation and the sign-off's routing check passes.

Antennas are repaired after the global route and again by the detailed router.
Fill cells (``sg13g2_fill_*``, no decap, which breaks the kit's Metal1 spacing
rule) are placed before the detailed route.

Routed repair
-------------

``make eco`` repairs the routed database before the final views are written
(``flow/eco_electrical.tcl``). It extracts the routed wires with the kit's
nominal rules and repairs slew and load with a fifth in hand, because the
sign-off reads 12% more capacitance at the slow corner. Repair leaves bank
inputs whose slew it blames on neighbouring wires, so every SRAM data, address
and enable pin that has used three quarters of its 0.595 ns limit gets a buffer
beside it.

It then repairs setup on the same wires with 1.2 ns of margin. Small cells on
long wires into the bank address pins read up to 0.5 ns slower at maximum RC
than on these nominal wires (run 26). With 0.8 ns of margin, a chain of them
into bank 2 A_ADDR[0] read 0.53 ns slower at sign-off and left +0.270 ns of
setup slack (run 33). Fill is removed for the edit, the nets whose pins or cells
changed or moved lose their wires, and the global and detailed routes are run
again incrementally before fill is placed anew.

.. list-table:: Routed repair, run 34
   :header-rows: 1

   * - figure
     - value
   * - bank inputs buffered
     - 10
   * - slew and load repair
     - 4 cells resized, 1 buffer added
   * - setup repair
     - 98 cells resized, for 332 endpoints under the margin
   * - nets routed again
     - 254
   * - detailed route violations, first pass and last
     - 451 and 0
   * - worst setup and hold slack, nominal extraction, after the repair
     - +0.996 and +0.094 ns
   * - worst setup slack, sign-off
     - +0.802 ns (run 33, with 0.8 ns of margin, +0.270 ns)

The setup repair stops at +0.996 ns, short of the 1.2 ns that it aims at,
where further steps would cost more area than they gain.

Release 1.5 changes the step in four places, each after a sign-off miss on
the new outline:

* Cut resistance. The platform's RC setting, which serves the placement
  estimate, leaves each via with a tiny resistance in the database, and the
  extraction read long nets through many vias far faster than the sign-off,
  which takes the technology LEF's 20 ohm for Via1 to Via4. In run 81 a
  test_mode net of 1,300 um to five clock-gate test pins read 0.548 ns here
  and 0.909 ns at the sign-off (960 against 2,394 ohm of wire).
  ``flow/cut_resistance.tcl`` gives every cut layer the LEF's value before the
  step's extractions and the ECO's.
* Root buffers. A tree's top buffers hang on the held net of the cell that
  drives the tree, which no repair buffers: in run 81 a NAND2 drove eight top
  buffers over 1,094 um, 0.921 ns at the sign-off. Where the top buffers see
  more than 0.6 ns on the routed wires, ``tree_roots`` in
  ``flow/tree_size.tcl`` puts a ``sg13g2_buf_8`` beside the driver, which
  takes over the routed net and its extracted wire, and the driver drives the
  buffer alone (3 in run 88).
* Tree buffers for timing. The trees are held, so the setup repair leaves
  their buffers at the size that the transition limit chose; in trial run 87 a
  ``sg13g2_buf_1`` of a 65-sink tree took 0.68 ns on the loop through the
  urgent flag and the metal revision missed 6.25 ns by 0.111 ns. After the
  setup repair, each tree buffer under the repair's 1.2 ns of slack takes the
  next size, in up to three rounds (4 in run 88).
* Sizing down checked after the route. A net whose driver changes size is
  routed again, and its new route can be longer: in run 83 an inverter sized
  down to ``inv_1`` drove a 514 um net of 0.06 pF before the route and 0.107
  pF after it, 0.795 ns at the sign-off. After the detailed route each cell
  sized down whose loads read more than 0.6 ns takes its size back, and the
  nets it touches are routed again (2 in run 84, none in run 88).

Maximum transition
------------------

From release 1.3 the constraints of both modes set a transition limit of the
block's own, 0.75 ns on every net, in both speed grades, and the placement
repair and the routed repair hold it with a fifth in hand. The Liberty's own
limit is its table end, 2.5 ns, and release 1.2, built at 7.5 ns with no limit
of its own, ran its worst paths at 0.94 to 1.05 ns of slew.

The figure comes from the slow corner's tables at a load of 39 fF, a typical
net of the block. A gate's delay grows with its input slew by about a third of
the slew added:

.. list-table:: Delay against input slew, slow corner, 39 fF
   :header-rows: 1

   * - cell, edge
     - 0.33 ns in
     - 0.64 ns in
     - 1.26 ns in
   * - ``sg13g2_nand2_1``, output falling
     - 0.471 ns
     - 0.607 ns
     - 0.810 ns
   * - ``sg13g2_inv_1``, output rising
     - 0.369 ns
     - 0.497 ns
     - 0.683 ns
   * - ``sg13g2_a22oi_1``, output rising
     - 0.565 ns
     - 0.680 ns
     - 0.865 ns
   * - ``sg13g2_a221oi_1``, output falling
     - 0.518 ns
     - 0.662 ns
     - 0.882 ns

At 0.75 ns a gate loses about 0.17 ns against a sharp edge of 0.33 ns, and at
1.05 ns about 0.27 ns, so a path of ten stages that runs near release 1.2's
worst slews gives up about 1 ns of the 6.25 ns period, and one held under
0.75 ns at most about 0.3 ns more than at the 0.6 ns that the repair aims at.
The limit is 12% of the 160 MHz period. Clock nets run at 0.1 to 0.3 ns and are not touched by
the limit. ``test_mode`` and ``scan_en`` are constants in the functional
constraints, so the stock repair leaves them alone; ``flow/place.tcl`` and the
routed repair lift their case analysis for the slew and load repair (run 51 read
1.07 ns at the clock gates' test inputs before that). Sign-off's electrical
check holds every pin to the limit (``max_slew_ns`` in the sign-off settings).

Buffer trees
------------

The stock slew and fanout repair at placement buffers a net with many loads as
a chain, one buffer after another along its loads. In run 53 ``scan_en`` ran
through 32 buffers in series, the core reset through 29 to its 4,531 pins, and
the select of a bank's write-data multiplexer through 16 for 60 loads, which
cost the loop through the urgent flag 3.25 ns of its 8.49 ns arrival in the
metal revision. ``flow/buffer_trees.tcl`` runs in ``flow/place.tcl``: it takes
out every buffer chain that is deeper than a tree of eight would be by more
than two levels, on nets of more than 16 loads, and gives the net a tree. The
loads are split across the longer side of their box into groups of eight, so
that only one group of a level is short, an ``sg13g2_buf_1`` stands at each
group's centre, and the buffers are grouped the same way up to the driver. A
port keeps its own buffer as the driver of the tree, and a net with a held
load keeps its chain.

Release 1.3 split the loads at the median and left the tree to the later
repairs, which sized it and put repeaters on its longest branches again: in
run 56's final netlist a ``scan_en`` pin lies behind up to 37 buffers and a
reset pin behind up to 17. From release 1.4 the tree nets are held as soon as
they are built, and ``flow/tree_size.tcl`` sizes the tree's buffers itself:
each buffer whose loads see an edge slower than 0.6 ns (the transition limit
less the repair's fifth) takes the next size up, round by round, on the
placement's estimates and again on the routed wires before the routed repair.
Run 66, sized at placement only, read 0.759 ns at two ``scan_en`` tree pins at
sign-off. Timing repair may still size the tree's buffers, and a load that the
ECO adds to a full leaf shares a new buffer with that leaf's nearest load.

.. list-table:: Buffer trees, final netlists of run 56 (release 1.3) and run 69
   :header-rows: 1

   * - net
     - loads
     - run 56, buffers and deepest path
     - run 69, buffers and deepest path
   * - ``scan_en``
     - 6,102
     - 1,205 (704 tree, 497 timing repair), 37
     - 874 (873 tree), 5
   * - core reset
     - 4,531
     - 801 (568 tree), 17
     - 649, all tree, 4
   * - trees in all
     -
     - 2,268 tree buffers, 16,858 um2
     - 2,514 tree buffers on 35 nets, 19,637 um2

The reset's recovery and removal checks pass at both grades.

Tie cells
---------

Each bank has 210 constant pins: the bit mask and ``A_DLY`` tied high (65),
and the upper four data bits, the BIST port and its controls tied low (145).
The floorplan's tie repair gives every such pin a tie of its own, 1,680 ties of
7.26 um2 in release 1.3. ``flow/ties.tcl``, at the start of
``flow/place.tcl``, lets neighbouring pins of one value on a bank's edge share
a tie: pins are taken in order along the edge, at most eight a tie (the
library's fanout limit binds ties too) and within 70 um along the edge. The
kept tie stands at the middle pin, on the first free row beyond the pin edge's
keep-out. The tie nets are held from then on, because the repair at placement
gives each bank pin a tie of its own again otherwise (1,456 ties put back in
run 60). The step stops if a tie net is longer than 100 um after legalisation.

A tie net never switches, so the bound is set by coupling. At 100 um a net
holds about 17 fF of wire (Metal2 in the flow's wire model), of which at most
half faces a neighbour, against eight bit-mask pins of 2.86 fF each. A
neighbour that switches along the whole length could move the net, were the tie
not driving it, by about 8.5 / (17 + 23) of the supply, 0.26 V, well inside
the input's noise margin, and the tie pulls it back at once. Eight bit-mask pins
at the 11.24 um bit pitch span 78.7 um, so such groups hold seven pins within
70 um. The 1,680 bank pins share 232 ties in run 69, with the longest bank
tie net 84.2 um after legalisation. The other 226 ties, on flop pins, are
left to the router's repair, which shares them itself.

From release 1.5 the bound binds every tie. Release 1.4's final layout had 11
of its 735 tie nets over 100 um, the longest 142.6 um, all on flop reset pins
that the router's repair shared or whose tie the legaliser had moved, and one
bank tie that a later legalisation had moved to 107.2 um; the new check of
``tests/layout`` fails on it. Two measures hold the bound:

* The port registers fill rows of up to seven cells beside their pins, on the
  east edge over 130 um of rows, and no free site is left within 100 um of the
  outer ones. ``flow/port_registers.tcl`` therefore places their ties with
  them. The first tie-held register of each row that stands against the pin
  edge puts a row tie on the edge site first, one tie a row, which moves that
  row's registers inward by the tie's 1.92 um; once all registers stand, each
  takes the row tie that it spans least with, within 90 um of the cells'
  centres and up to eight a tie, and a register beyond every row tie puts its
  own tie on the free site nearest it, beyond the registers. A tie wherever a
  register found none to share (run 84) moved the outer write-channel
  registers 4.9 um, to 156.7 um from their pins, past the port check's 150 um;
  with row ties the worst is 148.8 um (release 1.4: 146.9 um). Run 88: 60 ties
  for 209 registers; the nets are held.
* ``flow/tie_bound.tcl``, after the last legalisation of placement, takes each
  tie net over the bound to the free site nearest its loads' centre, or to the
  nearest site that only movable cells hold (the legaliser then moves those
  aside), and if the net is still over the bound halves its loads along the
  longer side of their box and serves each half so. Every tie net is then
  held and every tie made firm, so that no later repair joins or moves it
  (release 1.4's bank tie moved in the clock tree stage). The step stops if a
  tie net is over the bound after legalisation. The repair aims at 95 um on
  the pins' centres, since the check measures the pins' boxes, a few microns
  more (trial run 86 first stopped on a net of 100.5 um). Run 88: 2 nets
  served anew, 1 tie added, 786 tie nets, the longest 100.0 um in the base,
  ECO and metal revisions (``tests/layout``).
* The metal revision ties the dead inputs of the ECO's old flag cone only where
  their live nets would pass the fanout limit, on the nearest tie with room;
  its first map put six of them on the new cone's spare group, 201 to 252 um
  away (run 88m).

Area recovery
-------------

Release 1.4 sizes the outline to the die goal (section Outline), so its
standard cells must fit a 347-row core: 701,600 um2 at 56.0% and 709,300 um2 at
56.3%, against release 1.3's 729,057 um2. ``runs/area_classes.py`` gives the
area by class, by unit and by buffer tree from a final DEF and netlist, and each
lever is read from it.

.. list-table:: Standard cells without fill by class, runs 56 (release 1.3) and 71 (release 1.4)
   :header-rows: 1

   * - class
     - run 56, cells and um2
     - run 71, cells and um2
   * - scan flops of the function and the lockup latch
     - 6,103, 387,911
     - 6,103, 387,904
   * - other logic
     - 20,505, 212,073
     - 20,544, 211,904
   * - repair buffers (timing, slew and load, fanout, hold, ports)
     - 7,513, 60,969
     - 6,669, 52,385
   * - buffer trees
     - 2,268, 16,858
     - 2,352, 18,552
   * - clock tree, clock gates and SRAM taps
     - 1,163, 21,767
     - 1,275, 22,411
   * - ties outside the spares
     - 1,909, 13,855
     - 461, 3,346
   * - spares with their ties and diodes
     - 1,230, 15,618
     - 1,230, 15,618
   * - total
     - 40,691, 729,051
     - 38,634, 712,121

The levers, in the order they were tried:

* Shared ties on the banks' constant pins (section Tie cells): 1,680 ties to
  232, 10,500 um2.
* Buffer trees in full groups of eight, held from placement on and sized for
  the transition limit (section Buffer trees). ``scan_en`` takes 874 buffers
  at a depth of 5 (1,205 and 37 in run 56) and the core reset 649 at a depth
  of 4 (801 and 17). The class grows by 1,700 um2 because the trees now keep
  the buffers that the later repairs used to take over, and the repair
  buffers on those nets go.
* The router's own area setting (``tools/repair_area.tcl``): slack beyond each
  repair's target goes back as smaller cells and fewer buffers, and a percent
  of period is priced at 0.6% of area far from the target, half the router's
  default. Runs 67 and 70 show 721,937 um2 and 716,537 um2 with the ties and
  trees, at the default price and at half of it.
* Cells sized down after the routed repair. ``make size-down-list`` times the
  final layouts of a trial base, its ECO and its metal revision at 6.25 ns
  (``flow/size_down_slack.tcl``), and ``runs/size_down.py`` lists each cell
  whose worst setup slack is above 1.5 ns in all three, with the same master,
  outside the clock network, the trees, ties and spares and outside the logic
  between the urgent flag and its neighbouring registers in the metal
  revision. The margin is the ECO's own repair margin of 1.2 ns and the base
  flow's setup margin of 0.3 ns, which one sizing step may use. In the
  routed repair (``flow/size_down.tcl``) each listed cell steps down one drive
  at a time while its loads see at most 0.5 ns and its slack stays above 1.2
  ns. The limit of 0.5 ns is 0.75 ns at the sign-off's maximum RC: in run 69,
  at 0.6 ns, a buffer's net read 0.632 ns after the detailed route and 0.777 ns
  at sign-off. From trial runs 70, 70e and 70m, 2,323 cells are listed, 1,001
  are sized down in run 71 and 4,394 um2 are gained.
* Timing-repair buffers taken out where the driver and loads kept their slack
  (run 72): 145 of 880 listed chains came out, and with fewer cells left to
  size down the area stayed the same. The step is not in the flow.

No limit or margin was given away: the transition limit, the repairs' setup
margins (0.05 ns at placement, 0.3 ns after the tree, 1.2 ns on the routed
wires) and the hold margin of 0.1 ns are those of release 1.3. Run 71 holds
712,143 um2, 56.44% of the core, and the ECO and metal revisions 712,834 um2,
56.47%. That misses 56.0% within 0.3 points by 0.14 and 0.17 points, and the
miss stands in ``signoff/pending``. The rest of the area is timing repair and
hold buffers (52,400 um2 in run 71), of which the repair on the routed wires
with 1.2 ns in hand adds about 1,000 buffers, and the clock tree (22,400 um2).
The RTL is unchanged. The area by unit puts 245,924 um2 in the RS encoder,
most of it the lanes' words; it was not examined against the specification's
cycle behaviour in this release.

ECO revision
------------

The ECO revision (*Porirua-DSF data set formatter*, section ECO revision:
urgent row reads) is made on the routed base layout by an engineering change.
Run 36 is the change made on run 34. The patched RTL is synthesised
(``make eco-synth``), and a golden netlist is built from it
(``flow/eco_chains.tcl``, ``flow/eco_golden.tcl``). Every flop of the base keeps
its scan cell, scan input and scan enable as in the routed base, the lockup
latch is rebuilt behind the same flop, and the scan outputs are driven through
the base's buffers. A new flop joins the shortest chain after the flop of that
chain that lies nearest the registers feeding it.

``flow/eco.tcl`` then takes the routed base over to the golden netlist with the
router's netlist update, which pairs cells by name and brings in only the gates
of the cones whose function changed. The A_DOUT nets, held against buffering,
are released for the update and must come out of it unchanged. Each new cell is
placed at the mean place of the cells it connects to, over eight rounds and
without nets of more than 24 pins, so that a new flop sits among its loads. The
new cells are legalised with every unchanged base cell locked, and the nets
whose pins changed or moved are routed again, globally and in detail.

The change is then repaired on the extracted wires, slew and load with a fifth
in hand and setup with 1.2 ns in hand, as in the routed repair of the base.
With 0.8 ns (run 35) the sign-off read +0.289 ns at bank 6 ``A_ADDR[0]``, where
small cells on long wires into the bank were 0.48 ns slower at maximum RC. The repaired cells
are legalised again with the base locked and routed a second time, and fill is
placed anew.

The ECO revision keeps the base's pins, pin order, outline, clock tree,
placement and its TopMetal1 and TopVia1 layers. The sign-off's frozen check
compares these with the routed base and excepts only the cells of the change
itself, which are the swept gates, the cells that the repair resized and moved,
and the urgent flag, a new sink on a clock leaf. The sign-off also bounds the
cells added (150) and the cells moved or resized (300). Metal5 carries both the supply straps and
signal wires, so ``tests/layout/grid_frozen.py`` compares the supply nets'
shapes in the two final DEF files.

.. list-table:: ECO of run 36 on the base of run 34
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 77 (74 by the netlist update, 3 buffers by repair)
   * - cells removed
     - 9, left without loads by the update (six inverters, an AND, an AOI and a hold buffer)
   * - base cells resized
     - 83
   * - base cells moved
     - 27, all of them also resized
   * - nets routed again
     - 251 (162 after the update, 89 after the repair)
   * - detailed route violations
     - 0
   * - worst setup slack, nominal extraction, before and after the repair
     - +0.127 and +0.997 ns
   * - urgent flag ``u_framer.row_urgent``
     - ``sg13g2_sdfrbpq_1`` at (875.52, 994.14) um, in the central channel beside bank 0
   * - its scan chain
     - chain 1, after ``u_rs_enc.g_lane[1].g_column[3].u_column.state[23]`` 248 um away, 761 flops
   * - its clock
     - the existing leaf ``clknet_leaf_176_core_clk``, which then drives 6 registers

Release 1.1 makes the ECO again on the base of run 40 by the same script (run
40e): 77 cells added, 5 removed (gates left without loads), 50 resized, 16
moved, 211 nets routed again, no detailed route violation. The merged clock
gates pass through unchanged, since the golden netlist goes through the same
merge. The urgent flag stands at (901.92, 986.58) um in the central channel,
joins chain 1 after ``u_rs_enc.g_lane[0].g_column[4].u_column.state[133]``
(233 um away, 761 flops) and takes its clock from the existing leaf
``clknet_leaf_64_core_clk``. The frozen exceptions were written anew from the
frozen check's snapshots (``runs/frozen_changes.py``).

Release 1.2 makes the ECO on the base with spares (run 44e on run 43): 76 cells
added, 7 removed, 62 resized, 30 moved, 263 nets routed again, no detailed route
violation. The netlist update keeps only cells that drive something, so the ECO
script records the spares and their tie nets before it and puts back any that
it drops (none were dropped in run 44e), and it stops if a spare's cell or place
differs from the base after the repair. The spare flops are not in the chain
list. The update hung the urgent flag on a branch net of the tree 0.77 ns ahead
of the leaves, which gave 0.95 ns of clock skew at sign-off (run 43e). A new
flop now takes its clock from the nearest free-running leaf with fewer than
eight sinks: the flag stands at (959.52, 967.68) um, on
``clknet_leaf_57_core_clk`` 110.9 um from its buffer, and in chain 1 after
``u_rs_enc.g_lane[0].g_column[4].u_column.state[129]`` (226 um away, 761
flops). No spare is among the frozen exceptions.

Release 1.3 makes the ECO on the base built at 6.25 ns (run 56e on run 56): 88
cells added, 8 removed, 16 resized, 7 moved. The ECO's synthesis numbers and
groups its clock gates in its own way, which the netlist update, matching cells
by name, took as new gates on the first bases of the 160 MHz grade (runs 52e
and 53e). The golden netlist now gives each gate the name of the base gate
whose registers it shares most, largest shares first, so the update keeps the
base's gates and trees. Where the ECO's synthesis gates registers apart from
the base's gate (the four of ``u_bank_arb.parity_row[1]`` in run 56e), the new
gate stands among its registers, takes its clock from the net that clocked
the base gate, and drives them through one buffer for each eight. A flop or
gate that the update puts on the clock port's own net goes to the nearest free
leaf with room, as the new flop does. Each register on a new clock driver, and
its neighbour in the chain, gets a delay cell on the scan input (ten in run
56e), because their scan paths have no logic to hold them. The flag stands at
(1,002.24, 763.56) um, on ``clknet_leaf_36_core_clk``, and joins chain 5.
``runs/frozen_changes.py`` also lists the clock pins on another driver and the
new tree cells; the 22 frozen exceptions hold no spare.

Release 1.4 leaves the clock network as it is. The golden netlist keeps every
base register on its base gate: a register that the ECO's synthesis clocks from
another gate (the four of ``u_bank_arb.parity_row[1]``, which it gates apart
from ``clockgate$_725``) goes back to its base gate, and a multiplexer before D,
selected by the enable of the gate that synthesis gave it, holds it while that
enable is low. The gate that synthesis made for them is left out. The base
gate's enable covers theirs, which the equivalence check of the ECO revision
proves. The urgent flag is a new sink on an existing leaf, as before, and the
ECO script no longer splits gates, adds clock buffers or puts delay cells on
scan inputs. It records the driver of every pin on the clock network before
the update and stops if any pin changes driver or a new cell other than a new
register on a base leaf joins the network. On release 1.3's base and golden
netlist it stops with five changes (the four registers moved to
``eco_clockgate_0`` and the gate itself). The buffer trees' groups are full, so
a load of the change that the update hangs on a full leaf (the flag's reset and
scan enable) shares a new buffer with the leaf's nearest load.

Run 71e, the ECO of release 1.4 on run 71, adds 82 cells (the change's logic,
the four hold multiplexers and the two buffers at full tree leaves) and
removes 11, and the sign-off counts 24 resized and 2 moved. The flag stands at
(1,036.32, 816.48) um, on the existing leaf ``clknet_leaf_35_core_clk``, and
joins chain 5 after ``u_framer.words[2][23]``. No clock pin changes driver, no
scan input gets a delay cell, and the ECO and metal revisions' skew equals the
base's (0.206 ns in ``tests/layout``). The 14 frozen exceptions are the swept
gates, the two moved cells and the flag.

Placement
---------

Placement is timing driven and routability driven at a target density of 0.60.
After detailed placement a setup repair with 50 ps of margin buffers the long
wires that the stock placement step leaves (run 05).

Units are not held in regions. The placer closes every region that holds cells
to all other cells, and with regions for the RS encoder, the packer, the framer
and the control registers the placed design lost 1.9 ns of slack and had four
times the congestion (runs 07 and 08). The units are placed by their wires and
pins. The packer and the framer settle in the bottom strip, the control
registers under the north pins, and the RS encoder spreads over both strips and
the central channel.

Spare cells
-----------

From release 1.2 the base carries spare cells, so that a late fix can be made
in metal alone on base layers that are already committed. The plan below is
measured on run 43.

Each spare group holds the cells that small fixes of this design are made of,
with the cells that a metal-only change needs because it can add none: an
antenna diode for a rerouted net that breaks an antenna rule, and a delay cell
for a path that falls short of hold.

.. list-table:: One spare group (228.5 um2)
   :header-rows: 1

   * - cells
     - use
   * - ``sg13g2_inv_1`` x 2, ``sg13g2_nand2_1`` x 2, ``sg13g2_nor2_1`` x 2
     - inversion and two-input logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - AND-OR and OR-AND terms
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - parity and selection
   * - ``sg13g2_buf_8``
     - a long wire or a large load
   * - ``sg13g2_sdfrbpq_1``
     - one register
   * - ``sg13g2_dlygate4sd3_1``
     - hold on a rerouted path
   * - ``sg13g2_antennanp``
     - antenna diode
   * - ``sg13g2_tielo`` x 4
     - the group's tied inputs, seven pins each

Every input of a group is tied low through its four tie cells, so that each tie
net stays below the fanout limit of 8, and the outputs are left open. The gates,
the tie cells and the tie nets are held against repair (dont_touch). Repair
would otherwise give each tied pin a tie cell of its own, as it did with the
banks' ties, so the tie cells are counted in the group's area and in the
utilisation. The spare flop is tied too, clock and reset included, so it holds
0 from power-up and the four-state simulation sees no unknown. It is fixed in
place but not held, because the tree builder stops on a held register, and the
scan stitch and the ECO's chain list pass it by name (``spare_*``). A metal
change that uses it connects its clock to the nearest free-running leaf with
room, its reset to the core reset net, its scan enable to the scan_en net, and
splices its scan input and output between two neighbouring flops of a chain.

Groups stand on a grid no coarser than 200 um over the standard-cell area:
columns every 190 um across the core, two rows in each strip, four rows in the
central channel and one on the centre line of each pin channel, where the inner
160 um of the channel are kept for the mouth's wires. Eight groups more stand
around the arbiter, at the urgent flag and at the credit counters and control
registers. Two reserves of two ``sg13g2_buf_4`` each stand beside the urgent
flag, where the ECO places it, and under the read data registers of the control
registers. ``flow/spares.tcl`` places them after the floorplan and before
global placement, fixed, each at the first free spot of two rows (one row in
the pin channels) found outward from its grid point, so that placement and
repair work around them.

.. list-table:: Spares, planned and in run 43
   :header-rows: 1

   * - figure
     - plan
     - run 43
   * - groups and reserves
     - about 70 groups, 2 reserves
     - 68 groups, 2 reserves
   * - cells
     - about 1,250
     - 1,230
   * - area
     - about 1% of the standard-cell area of the core
     - 15,618 um2: 0.84% of the core outside the macros, 2.2% of the standard
       cells' area
   * - leakage, typical corner
     - a few microwatts
     - 0.21 uW, 2% of the block's leakage (the power table's class ``spares``)

The plan was measured against a real change. Of the 77 cells that the
urgent-row ECO added in run 40e, 43 find an unused spare of their function
within 150 um in run 43 (``runs/spare_reach.py``). Every NOR2, flop and buffer
and 11 of 12 NAND2 find one; 15 of 32 inverters do, since the change put 32
inverters into the arbiter. None of the 8 AND-OR-INVERT gates with two pairs
(``a22oi``) and none of the 7 cells of other kinds (``a21o``, ``nor2b``,
``nor4``, ``or2``) finds one, since the group holds no such cell. The group
mix covers functions by composition as the metal revision shows (a mux2 serves
for an AND with an inverted input), but a change of the ECO's size would need
more inverters near the arbiter.

Metal revision
--------------

The metal revision (*Porirua-DSF data set formatter*, section on the metal
revision) is made on the ECO revision's final layout by rewiring alone. No cell
is added, removed, moved or resized, fill included, and the power grid's
TopMetal1 and TopVia1 are untouched. ``flow/metal_map.py`` maps the change onto
spare and existing cells and writes it as connection edits:

* The urgent flag loads when in_flight[7:3] are all 0 and in_flight[2] and
  in_flight[1] are not both 1. Two NOR2 gates, an AOI21, a NAND2 and a mux2 of
  the group beside the flag build this from the counter's register outputs, and
  the flag's D pin moves to the mux output. The ECO's old cone stays in place,
  drives nothing and has its inputs moved to the group's tie nets, which keeps
  the counter bits within the fanout limit of 8 (run 44m had 9).
* ``STATUS`` bit 4 leaves the flag's net through a reserve buffer beside the
  flag, and a group's ``sg13g2_buf_8`` near the control registers drives the
  rest of the wire. The flag's five gate loads move behind the second reserve
  buffer beside it, so that the flag's net, which closes the arbiter loop,
  drives only the two repair buffers of the loop's worst paths and the two
  reserve buffers, less than in the ECO revision. The
  read data of bit 4 becomes ``old | (read & flag)``, where ``read`` is a
  ``STATUS`` read accepted outside core reset, in an AOI21, an inverter and a
  mux2 of that group. ``read`` is found in the netlist as the Boolean difference
  of bit 3's read data with respect to limit_pending, which ``STATUS`` bit 3
  reads. No single net carries it, and it is taken as the AND of two nets of
  that cone.

Before writing the edits the script simulates the edited netlist on every
in_flight count and on 65,536 values with every read address, and compares the
flag and bit 4 with the rule. The sign-off's equivalence check then proves the
layout against the resynthesised RTL of the revision.

``flow/metal_route.tcl`` applies the edits to the ECO revision's final DEF,
turns every other signal net into special wiring with its shapes, and routes
only the nets whose pins changed, on Metal1 to Metal5, with antennas cured by
metal alone. A rule fault beside a held net is cleared by a second route in
which only the nets listed beside the fault may move. ``flow/metal_splice.py``
puts the new wiring into the ECO's DEF text, so that every other line stays as
it was, and compares the two layouts read back by ``flow/metal_check.tcl``:
the rules over the whole layout, opens and antennas of the changed nets, the
shapes of every net and the clock arrival at every register. A plain
incremental route of the same kind of change also moved neighbouring nets.

.. list-table:: Metal change on the ECO layout of run 44e (run 46m)
   :header-rows: 1

   * - figure
     - value
   * - spares used
     - 11: two AOI21, two mux2, two NOR2, a NAND2, an inverter, an
       ``sg13g2_buf_8`` and both reserve ``sg13g2_buf_4`` beside the flag
   * - buffer of bit 4 beside the flag
     - 14.4 um from the flag's origin
   * - nets changed
     - 31: 13 new, 17 with other pins (the counter bits, the flag, the two nets
       of the ``STATUS`` read, bit 4's old read data and seven tie nets of the
       spares), 1 left with its driver alone
   * - nets routed again beside them
     - 6 held nets next to a Metal2 short at the mux2 of the control-register
       group were freed for the second route; 1 of them moved
   * - wire added
     - 2,837 um: Metal1 -6, Metal2 +377, Metal3 +712, Metal4 +1,683, Metal5 +72
   * - rule faults, antenna faults
     - 0, 0
   * - clock arrivals
     - 6,162 register clock pins, largest shift 3.5 ps, no clock net routed
       again
   * - loop through the flag, flow extraction (``runs/flag_paths.tcl``)
     - +1.385 ns, against +1.314 ns in the ECO revision and +1.237 ns with the
       bit 4 buffer alone on the flag's net
   * - flag to the read data of ``STATUS`` bit 4, flow extraction
     - setup +5.281 ns, hold +1.445 ns

The wire to the read data crosses from core_clk to cfg_clk under the north
pins, and it has a whole core_clk period. The sign-off figures of the loop and
of this path are in Results.

Release 1.4 makes the metal revision again by the same stage on run 71e (run
71m): 11 spares, among them the two reserve buffers beside the flag, and 32
nets changed. The first route left two rule faults at pins hemmed in by supply
wires, so the stage freed the 16 held neighbours listed beside the changed nets
for its second route, and moved 2 of them. The changed nets added 1,895 um of
wire (Metal2 +581, Metal3 +360, Metal4 +1,007), no rule or antenna fault is
left, and the largest clock arrival moved by 4.9 ps. No cell was added,
removed, moved or resized, and no repair ran.

Derivative with 512-word banks
------------------------------

The derivative ``dsf_deep`` (*Porirua-DSF data set formatter*, section
Derivative with 512-word banks) is the block ``dsf_deep_top`` with eight
``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks of 784.48 x 191.34 um and four slots.
It is laid out by the base's flow at 7.5 ns alone, on its own netlist, outline
and build folder, and ``make deep-final`` writes its final views to
``build/deep/final``. Its settings stand in ``flow/deep``. The shared scripts
read the macro, channel, mouth, pin-span, spare and outline settings from there
and fall back to the base's values, so the base's layout is built line for line
as released. Every instance name carries the wrapper's prefix ``u_dsf.``.

The arrangement is the base's. Banks 0 to 3 form the west column and banks 4
to 7 the east column, each a stack of two facing pairs around pin channels A
and B, with the arbiter in the central channel, the packer at the stream pins
and the framer at the write-channel pins. The final layout is run 98, whose
final DEF is line for line that of run 97.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the base's rule (section Outline). ``flow/deep/outline.tcl``
gives the row and site counts and the cell area with the run that made it, and
``flow/outline_rule.tcl`` stops the step unless the core is within one site of
3:2, the die is within the goal of ``signoff/dsf_deep.limits.toml`` (at most
3,592,600 um2) and the predicted utilisation lies within 56.0% and 0.3 points.
The die margins are the base's, 64 sites across and 4 rows up, and the eight
macros take 1,200,819 um2.

Ahead of the first trial the standard cells were estimated at 705,000 um2, and
run 91 was laid out on the smallest of the three cores near 3:2. It routed
clean with 724,777 um2 of standard cells without fill, spares included, above
the 700,000 to 715,000 um2 expected. Three things account for the difference.
The spares are 92 groups on this core against the base's 68 (21,105 um2
against 15,618 um2), the repair buffers take 60,400 um2 against 49,823 um2 in
run 88 on the longer wires of the wider die, and no cell is sized down (run 88
gained 4,890 um2 that way).

.. list-table:: Candidate cores of the derivative
   :header-rows: 1

   * - core, rows by sites
     - core (um)
     - die (um2)
     - cells for 55.7%, 56.0% and 56.3% (um2)
     - utilisation at run 91's 724,777 um2
   * - 398 x 4,701
     - 2,256.48 x 1,504.44
     - 3,557,265
     - 690,050; 700,234; 710,419
     - 56.72%
   * - 399 x 4,713
     - 2,262.24 x 1,508.22
     - 3,574,889
     - 699,640; 709,876; 720,112
     - 56.44%
   * - 400 x 4,725
     - 2,268.00 x 1,512.00
     - 3,592,556
     - 709,254; 719,542; 729,829
     - 56.15%

Only the 400-row core holds run 91's cells within the band, and 401 rows (4,737
sites) would exceed the die goal. The core is therefore 400 rows by 4,725 sites,
2,268.00 x 1,512.00 um and exactly 3:2, and the die is 2,329.44 x 1,542.24 um,
3,592,556 um2, the largest that the goal admits. Run 98 lands at 724,076 um2,
56.13%, inside the band of 709,254 to 729,829 um2 on this core.

``tests/floorplan/stops_deep.sh`` shows the rule stopping on each bad case of
the derivative: 400 rows of 4,723 sites (two sites off 3:2), 398 and 399 rows
at run 91's area, 400 rows at the estimate of 705,000 um2 and 401 rows over
the die goal. It also shows the floorplan check failing on a copy of the placed
layout with 401 rows of 4,700 sites and on one with ``wch_valid`` beside bank
7, and passing on the placed DEF itself.

Stack of banks
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The mouths keep the base's settings (section Pin channels): a halo of 14.4 um
across each mouth, the 28.8 um beyond it held to 30%, the inner 240 um of each
channel held to 10%, and the 4.8 um halo along each column's inner edge.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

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

Placed as one group at the tracks' pitch, as in the base, the 130 write-channel
pins stood in the top 108 um of their span, against bank 7, and the registers
of the last pins, with no free row above them, stood 150.1 to 154.7 um from
their pins, past the port check's 150 um (runs 91 to 96). Spread over the span,
the port registers stand in rows of one or two at their pins. In run 98 the
farthest stream register is 63.6 um from its pin, the farthest write-channel
register 78.7 um and the farthest AXI4-Lite register 52.8 um. The short rows
take 140 row ties for the port registers (60 in run 88).

``flow/deep/floorplan.tcl`` stops if a stream or write-channel pin stands
higher than two rows below the placed bottom banks, and the floorplan check
holds these pins below the stack.

Spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` places the groups on the base's grid (section Spare cells),
which gives 92 groups and 2 reserves on this core, 1,662 cells of 21,105 um2.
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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree, its gates and the eight SRAM taps are built as in the base (section
Clock tree), and the taps aim at 0.5 ns ahead of the register mean. Run 93
aimed them at 0.95 ns, the middle of run 92's window, so that the read paths
would clear the routed repair's margin. The taps reached only 0.515 to 0.811
ns, since no tree node within reach gave an earlier clock, the worst setup
slack fell from +0.611 to +0.539 ns, and the aim went back to 0.5 ns.

The window is derived as in the base (section SRAM clock window) by
``runs/sram_window.py`` with ``--prefix u_dsf.`` and ``--macro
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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed repair runs the base's script with its margins (section Routed
repair). Its size-down step reads the empty list ``flow/deep/size_down.txt``.
The base's list names the base's cells, chosen on trial layouts of the three
revisions at 6.25 ns, and it does not apply to the derivative's netlist.

The setup pass aims at 1.2 ns of slack, for the long wires into the bank
inputs. The 480 read paths keep +0.5 to +0.77 ns, set by the SRAM's access
time, which no repair can shorten, so the pass always ends with endpoints under
its margin. In run 92 it found 839 and added 458 buffers for a gain of 0.017
ns. In run 98 it found 720, resized 7 cells and added no buffer.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/pdn.tcl`` builds the base's grid (section Power grid) with its macro grid
defined on ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``DSF_MACRO``). The Metal1
rails, the Metal5 straps over each bank and the TopMetal1 straps follow the
base's rules. ``flow/power_sources.py`` writes the feed points from run 98's
final DEF into the derivative's sign-off settings. The 30 TopMetal1 straps of
each net cross 11 VDD and 10 VSS straps of the chip's TopMetal2, which gives
330 points for VDD and 300 for VSS.

As an estimate, OpenROAD's static analysis of run 98 at the typical corner,
with these points and the timer's default activity (156 mW, over three times
the workload's), reads a worst drop of 0.67% on VDD and 0.72% on VSS, against
the limit of 3%.

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 98 is judged by the layout checks (``tests/layout/run.sh`` with the
derivative's names), the floorplan check (``make deep-check-floorplan``) and the
sign-off's slack and electrical groups, which pass at 7.5 ns. ``make
deep-ci-flow`` passes the flow checks after global placement and proves the
placed netlist equivalent to the RTL.

.. list-table:: Final layout of the derivative (run 98) at 7.5 ns
   :header-rows: 1

   * - figure
     - run 98
   * - cells without fill, area, utilisation
     - 39,459, 724,076 um2, 56.13%
   * - die
     - 2,329.44 x 1,542.24 um, 3,592,556 um2
   * - worst setup slack, sign-off, slow, fast and typical corners
     - +0.478, +2.591 and +1.887 ns
   * - worst hold slack, sign-off, fast and slow corners
     - +0.080 and +0.298 ns
   * - arbiter loop (``runs/loop_slack.py``)
     - +1.061 ns
   * - global route, gcell edges over the adjusted capacity, first and after
       the repairs
     - 0; 0, 0, 0
   * - detailed route violations
     - 0
   * - longest tie net (``tests/layout``)
     - 93.5 um, of 938 tie nets
   * - farthest port register, stream, write channel and AXI4-Lite
     - 63.6, 78.7 and 52.8 um
   * - clock skew, slow and fast corners (``tests/layout``)
     - 0.217 and 0.098 ns
   * - SRAM leads, slow corner (``runs/sram_window.py``)
     - 0.468 to 0.610 ns

The worst setup path runs inside the packer, from
``u_dsf.u_packer.remaining[15]`` to ``pad_bytes[31]`` through 22 gates, and the
read path of bank 2 comes next. The worst hold path ends at a scan input.
``doc/layout_deep.png`` is drawn from the final DEF by ``make deep-picture``.
The derivative's make targets are the base's stage names after ``deep-``
(``deep-synth`` to ``deep-final``, ``deep-ci-flow``, ``deep-check-floorplan``,
``deep-report``, ``deep-report-final`` and ``deep-picture``), and
``DEEP_BUILD`` sends a trial to a folder of its own. From a clean build
``deep-final`` takes about a minute and a quarter on eight threads.

ECO revision of the derivative
------------------------------

The ECO revision of the derivative, ``dsf_deep_eco``, carries the urgent-row
change of the base's ECO revision (*Porirua-DSF data set formatter*, section
ECO revision: urgent row reads) on the derivative's layout. The base's patch is
applied to a copy of the derivative's sources in ``build/deep_eco/src`` and
synthesised as the derivative is, which gives 30,375 cells against the
derivative's 30,062. The change is then made on run 98's routed database by the
scripts of the base's ECO (section ECO revision), with the macros, pins, clock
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

The golden netlist is built as in the base's ECO of release 1.4. Of the 68
clock gates of the ECO's synthesis, one takes the name of the base gate whose
registers it shares. The four registers ``u_dsf.u_bank_arb.parity_row[1][0..3]``,
which that synthesis gates apart, stay on their base gate ``clockgate$_727``
with a hold multiplexer each, so no clock gate is added.

In the derivative the framer's credit counters, ``u_dsf.u_framer.in_flight``,
stand at about (1,112, 1,414) um, 460 to 570 um above the arbiter's registers at
about (1,115, 890) um. The flag's output launches the arbiter loop into the
banks, so the flag is placed among its arbiter loads (section Placement of the
flag below). Its scan neighbour is chosen there too, among the base registers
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

The ECO step's repair (section ECO revision) was first tried unchanged at 7.5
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
flow's layers and iterations and the detailed wires taken off in its session.

Results of the derivative's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 102 is judged by the sign-off's logic, layout and timing groups at 7.5 ns
(``signoff run signoff/dsf_deep_eco.toml --only logic,layout,timing``), the
layout checks with the derivative's names, and the scan shift and four-state
simulations, which pass. The arbiter loop is read with ``runs/loop_slack.py
--prefix u_dsf. --address-bits 9`` and the loop through the flag with
``runs/flag_paths.tcl`` (``PATHS_PREFIX=u_dsf.``) at the slow corner.

.. list-table:: Final layouts of the derivative (run 98) and of its ECO revision (run 102) at 7.5 ns
   :header-rows: 1

   * - figure
     - run 98, derivative
     - run 102, ECO
   * - cells after synthesis
     - 30,062
     - 30,375
   * - cells without fill, area, utilisation
     - 39,459, 724,076 um2, 56.13%
     - 39,534, 724,724 um2, 56.15%
   * - worst setup slack, sign-off, slow corner
     - +0.478 ns
     - +0.470 ns
   * - worst hold slack, sign-off, fast corner
     - +0.080 ns
     - +0.080 ns
   * - arbiter loop
     - +1.061 ns
     - +1.059 ns
   * - loop through the urgent flag
     -
     - +0.834 ns, to bank 3 ``A_DIN[1]``
   * - worst read path
     - +0.496 ns, bank 2
     - +0.496 ns, bank 2
   * - SRAM clock window, slow corner
     - 0.284 to 1.775 ns
     - 0.284 to 1.387 ns
   * - SRAM leads, slow corner
     - 0.468 to 0.610 ns
     - 0.469 to 0.610 ns
   * - clock skew, slow corner, by ``tests/layout`` and in the sign-off report
     - 0.217 and 0.237 ns
     - 0.217 and 0.237 ns
   * - global route of the final placement, gcell edges over the adjusted
       capacity (``runs/grt_overflow.tcl``)
     - 0
     - 0, the tightest gcell at 117%
   * - part of the die above 100% of the gcell capacity
     - 0.3%
     - 0.3%
   * - detailed route violations
     - 0
     - 0
   * - longest tie net (``tests/layout``)
     - 93.5 um, of 938 tie nets
     - 93.5 um, of 938 tie nets
   * - farthest port register, stream, write channel and AXI4-Lite
     - 63.6, 78.7 and 52.8 um
     - 63.6, 78.7 and 52.8 um
   * - scan flops
     - 6,121
     - 6,122

The loop through the flag keeps +0.834 ns, against +1.504 ns in the base's ECO
at 7.5 ns (run 88e). The flag's path into bank 3 (``A_DIN[1]``) now sets the
upper end of the SRAM clock window, which falls from 1.775 to 1.387 ns, and the
lower end stays at 0.284 ns. The leads of run 102 lie inside that window and inside run
91's window of 0.172 to 0.982 ns. The worst read path is unchanged.

The workload power of run 102 has not yet been measured, and its figure will be
given in the run record of run 102.

Results
-------

.. list-table:: Final layouts of release 1.0 (runs 34 and 36) and release 1.1 (runs 40 and 40e)
   :header-rows: 1

   * - figure
     - run 34, base
     - run 36, ECO
     - run 40, base
     - run 40e, ECO
   * - worst setup slack, sign-off, slow corner with maximum RC
     - +0.802 ns
     - +0.605 ns
     - +0.532 ns
     - +0.558 ns
   * - worst hold slack, sign-off, fast corner with minimum RC
     - +0.091 ns
     - +0.091 ns
     - +0.052 ns
     - +0.052 ns
   * - arbiter loop, worst setup slack at the bank pins and counters, sign-off
     - +0.831 ns
     - +0.605 ns
     - +0.532 ns
     - +0.558 ns
   * - utilisation, sign-off
     - 56.04%
     - 56.07%
     - 56.31%
     - 56.33%
   * - die
     - 2,050.56 x 1,357.02 um, 2.783 mm2
     - the same
     - 2,018.88 x 1,334.34 um, 2.694 mm2
     - the same
   * - standard cells without fill
     - 40,484, 733,478 um2
     - 40,552, 734,302 um2
     - 37,318, 691,885 um2
     - 37,390, 692,616 um2
   * - wire length
     - 3,146,055 um
     - 3,154,360 um
     - 3,000,584 um
     - 3,009,055 um
   * - power on the workload, typical corner
     - 47.16 mW
     - 47.19 mW
     - 39.74 mW
     - 39.76 mW
   * - clock network power (tree and gates)
     - 13.11 mW
     - 13.11 mW
     - 5.80 mW
     - 5.80 mW
   * - static IR drop, worst rail
     - 0.18% (2.18 mV)
     - 0.18% (2.18 mV)
     - 0.22% (2.63 mV)
     - 0.22% (2.63 mV)
   * - clock skew, sign-off, slow corner
     - 0.358 ns
     - 0.358 ns
     - 0.424 ns
     - 0.425 ns
   * - detailed route and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0

.. list-table:: Final layouts of release 1.2 (runs 43, 44e and 46m)
   :header-rows: 1

   * - figure
     - run 43, base
     - run 44e, ECO
     - run 46m, metal
   * - worst setup slack, sign-off, slow corner with maximum RC
     - +0.674 ns
     - +0.606 ns
     - +0.609 ns
   * - worst hold slack, sign-off, fast corner with minimum RC
     - +0.087 ns
     - +0.087 ns
     - +0.087 ns
   * - arbiter loop, worst setup slack at the bank pins and counters, sign-off
     - +0.674 ns
     - +0.606 ns
     - +0.609 ns
   * - loop through the urgent flag, sign-off (``runs/flag_paths.tcl``)
     -
     - +1.059 ns
     - +1.082 ns
   * - utilisation, sign-off
     - 55.81%
     - 55.85%
     - 55.85%
   * - die
     - 2,034.24 x 1,345.68 um, 2.737 mm2
     - the same
     - the same
   * - standard cells without fill
     - 38,415, 702,969 um2 (1,230 spares, 15,618 um2)
     - 38,484, 703,857 um2
     - the same cells
   * - wire length
     - 2,983,393 um
     - 2,991,402 um
     - 2,994,239 um
   * - power on the workload, typical corner
     - 39.31 mW
     - 39.34 mW
     - 39.60 mW
   * - clock network power (tree and gates)
     - 5.61 mW
     - 5.61 mW
     - 5.62 mW
   * - static IR drop, worst rail
     - 0.18% (2.15 mV)
     - 0.18% (2.15 mV)
     - 0.18% (2.17 mV)
   * - clock skew, sign-off, slow corner
     - 0.240 ns
     - 0.240 ns
     - 0.240 ns
   * - detailed route and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

The metal revision draws 0.26 mW more than the ECO revision on the workload, in
its registers (+0.12 mW) and logic (+0.14 mW). Its workload is its own bench
run, in which the flag sets at five beats in flight and changes more grants;
the eleven spares it uses draw 2 uW. The loop through the urgent flag keeps
the ECO revision's figure, and the path from the flag to the read data of
``STATUS`` bit 4 has +5.206 ns of setup slack at the slow corner and +0.516 ns
of hold slack at the fast corner.

All four sign-offs of release 1.1 passed. The worst setup path of run 40 runs from
``u_packer.word_valid`` through the arbiter to bank 5 ``A_ADDR[2]``, the
arbiter loop; in run 34 it ran from ``u_packer.word_valid`` to bank 6
A_DIN[0], and in run 36 from ``u_rs_enc.g_lane[0].filled[0]`` to bank 2
``A_ADDR[2]``. The scan shift and four-state checks passed on all four final
netlists. The three sign-offs of release 1.2 passed in runs 43, 44e and 46m
and again in the release runs 48 and 49 with the same figures; the worst setup
path of each runs from ``u_bank_arb.column_active[0]`` to bank 3
``A_ADDR[2]``, the arbiter loop. ``runs/signoff.csv`` holds each revision's main
figures, written by ``signoff run --record`` (runs 43, 44e and 46m).

.. list-table:: Final layouts of release 1.3 (runs 56, 56e and 56m), each signed off at both grades
   :header-rows: 1

   * - figure
     - run 56, base
     - run 56e, ECO
     - run 56m, metal
   * - worst setup slack, slow corner, at 6.25 ns and 7.5 ns
     - +0.156 and +1.406 ns
     - +0.085 and +1.335 ns
     - +0.084 and +1.334 ns
   * - worst hold slack, fast corner, both grades
     - +0.077 ns
     - +0.078 ns
     - +0.078 ns
   * - loop through the urgent flag at 6.25 ns and 7.5 ns
     -
     - +0.175 and +1.425 ns
     - +0.165 and +1.415 ns
   * - workload power, typical corner, at 160 and 133 MHz
     - 48.36 and 40.30 mW
     - 48.39 and 40.33 mW
     - 48.71 and 40.60 mW
   * - clock tree, slow corner: mean register arrival on the sign-off's
       extraction, skew by ``tests/layout``
     - 1.92 ns, 0.246 ns
     - 1.93 ns, 0.576 ns (the four registers behind the ECO's own clock gate
       at 1.39 ns)
     - the ECO revision's
   * - SRAM leads, slow corner
     - 0.320 to 0.630 ns
     - 0.331 to 0.641 ns
     - the ECO revision's
   * - cells without fill, area, utilisation
     - 40,692, 729,057 um2, 56.82%
     - 40,772, 729,877 um2, 56.85%
     - the same
   * - global route, gcell edges over the adjusted capacity
     - 8 first, 6 after the repairs
     -
     -
   * - detailed route and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

All six sign-offs of release 1.3 passed on runs 56, 56e and 56m (``signoff run
--record``). The worst setup path at 6.25 ns of the base runs from
``u_packer.word_valid`` through the arbiter's grant to
``u_bank_arb.parity_ready[0]``, and that of the ECO and metal revisions from
``u_packer.word_valid`` to bank 5 ``A_DIN[3]``; no arbiter register starts a
path within 0.8 ns of the period. The hold check's worst path is a scan path,
from ``u_bank_arb.column_position[1][3]`` to the scan input of
``u_colmux.g_lane[1].last[0]``.

.. list-table:: Final layouts of release 1.4 (runs 71, 71e and 71m), each signed off at both grades
   :header-rows: 1

   * - figure
     - run 71, base
     - run 71e, ECO
     - run 71m, metal
   * - worst setup slack, slow corner, at 6.25 ns and 7.5 ns
     - +0.129 and +1.379 ns
     - +0.165 and +1.415 ns
     - +0.165 and +1.415 ns
   * - worst hold slack, fast corner, both grades
     - +0.077 ns
     - +0.077 ns
     - +0.077 ns
   * - loop through the urgent flag at 6.25 ns and 7.5 ns
     -
     - +0.228 and +1.478 ns
     - +0.245 and +1.495 ns
   * - workload power, typical corner, at 160 and 133 MHz
     - 48.07 and 40.06 mW
     - 48.07 and 40.06 mW
     - 48.39 and 40.33 mW
   * - clock tree, slow corner: mean register arrival on the sign-off's
       extraction, skew by ``tests/layout`` and in the sign-off report
     - 1.99 ns, 0.206 ns, 0.272 ns
     - 1.99 ns, 0.206 ns, 0.272 ns
     - 1.99 ns, 0.205 ns, 0.272 ns
   * - SRAM leads, slow corner (``tests/layout``)
     - 0.459 to 0.619 ns
     - 0.459 to 0.619 ns
     - 0.459 to 0.620 ns
   * - cells without fill, area, utilisation
     - 38,638, 712,143 um2, 56.44%
     - 38,709, 712,834 um2, 56.47%
     - the same
   * - die
     - 2,030.40 x 1,341.90 um, 2,724,594 um2
     - the same
     - the same
   * - global route, gcell edges over the adjusted capacity
     - 12 first, 2 after the repairs
     -
     -
   * - detailed route and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

All six sign-offs of release 1.4 passed on runs 71, 71e and 71m (``signoff
run --record``). The hold check's worst path runs from
``u_rs_enc.g_lane[0].words[0][32]`` to bank 0 ``A_DIN``, at +0.066 ns on the
first release candidate (run 66) and +0.077 ns in run 71.

.. list-table:: Final layouts of release 1.5 (runs 88, 88e and 88m), each signed off at both grades
   :header-rows: 1

   * - figure
     - run 88, base
     - run 88e, ECO
     - run 88m, metal
   * - worst setup slack, slow corner, at 6.25 ns and 7.5 ns
     - +0.184 and +1.434 ns
     - +0.192 and +1.442 ns
     - +0.056 and +1.306 ns
   * - worst hold slack, fast corner, both grades
     - +0.081 ns
     - +0.081 ns
     - +0.081 ns
   * - loop through the urgent flag at 6.25 ns and 7.5 ns
     -
     - +0.254 and +1.504 ns
     - +0.056 and +1.306 ns
   * - workload power, typical corner, at 160 and 133 MHz
     - 47.76 and 39.80 mW
     - 47.77 and 39.81 mW
     - 48.09 and 40.08 mW
   * - clock tree, slow corner: mean register arrival on the sign-off's
       extraction, skew by ``tests/layout`` and in the sign-off report
     - 1.67 ns, 0.185 ns, 0.216 ns
     - 1.67 ns, 0.184 ns, 0.217 ns
     - 1.67 ns, 0.183 ns, 0.217 ns
   * - SRAM leads, slow corner (``tests/layout``)
     - 0.465 to 0.565 ns
     - 0.465 to 0.565 ns
     - 0.465 to 0.566 ns
   * - cells without fill, area, utilisation
     - 38,432, 711,502 um2, 56.13%
     - 38,499, 712,083 um2, 56.15%
     - the same
   * - die
     - 2,034.72 x 1,345.68 um, 2,738,082 um2
     - the same
     - the same
   * - global route, gcell edges over the adjusted capacity
     - 0 first, 0 after the repairs
     -
     -
   * - detailed route and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

All six sign-offs of release 1.5 passed on runs 88, 88e and 88m. The worst
setup path at 6.25 ns of the base and ECO revisions runs from
``s_axis_tkeep[1]`` into the packer's skid buffer, that of the metal revision
through the urgent flag to ``u_bank_arb.parity_ready[0]``; the hold check's
worst path runs from ``u_rs_enc.g_lane[0].words[0][33]`` to bank 5
``A_DIN``. The skew is 0.185 ns (release 1.4: 0.206 ns). On the way, run 84's
placement, without the port registers' row ties and the thinner zones beyond
the mouths, read 0.284 ns, its earliest registers the packer's ``next_set``
and the column multiplexer's ``col_last`` at 1.543 ns; its cause was not
traced, since run 88 ended below release 1.4's figure.

Every run is listed in ``runs/runs.csv``. ``doc/layout.png`` is drawn from the
final DEF by ``make picture``.

Flow
----

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - result
   * - ``synth``
     - ``build/dsf/synth/dsf_top.v`` and the stages for the equivalence check
   * - ``floorplan``
     - outline, pins, macros, read and port registers, scan swap, power grid
   * - ``place``
     - global placement, scan stitching, detailed placement, ``build/dsf/place/dsf_top.def``
   * - ``cts``
     - clock tree with the SRAM taps, constraints read again, repair
   * - ``grt``
     - global route, repair, antenna repair
   * - ``route``
     - fill, detailed route
   * - ``eco``
     - slew, load and setup repaired on the extracted wires, routed again
   * - ``final``
     - ``build/dsf/final/dsf_top.{odb,def,gds,v,spef}``, the GDS merged with the SRAM's
   * - ``eco-source``, ``eco-synth``
     - the ECO revision's patched sources in ``build/eco/src`` and their netlist
   * - ``eco-final``
     - golden netlist, the change on the routed base, ``build/eco/final/dsf_top.{odb,def,gds,v,spef}``
   * - ``metal-source``, ``metal-synth``
     - the metal patch on top of the ECO patch in a copy of the sources, and its synthesis, the reference of the metal revision's equivalence check
   * - ``metal-final``
     - the metal change on the ECO revision's final layout (``build/metal/route``), ``build/metal/final/dsf_top.{odb,def,gds,v,spef}``
   * - ``signoff``
     - the sign-off of the three revisions, and the scan shift, four-state and layout checks of each
   * - ``handoff``
     - GDS, LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and the SDC of each mode, for each revision in ``build/dsf/handoff``, ``build/eco/handoff`` and ``build/metal/handoff``
   * - ``ci-flow``
     - synthesis to global placement, the flow checks, and the equivalence of that netlist with the RTL
   * - ``check-floorplan``
     - ``tests/floorplan/check_floorplan.py`` on the placed DEF
   * - ``report``, ``report-final``
     - slack, arbiter loop, area and cells of the placed or the routed design
   * - ``picture``
     - ``doc/layout.png`` from the final DEF

``make signoff`` runs the whole sign-off of each revision at its release bars,
into ``build/signoff/dsf`` and ``build/signoff/dsf_eco``, then the scan shift,
four-state and layout checks of each final netlist and layout, and the
comparison of the two supply grids. It runs every part and fails if any fails.

A stage is redone when the SHA-256 of its inputs changes, whatever their dates,
and each keeps the stock flow's database of its step. From a clean build,
``ci-flow`` takes about half a minute on six threads and ``final`` about two and
a half minutes. The flow checks of ``ci-flow`` fail on an unconstrained
endpoint, an unclocked register or a loop (``check_setup``), a constraint that
matches nothing, a macro that is unplaced, turned, outside the core, off the
grid or overlapping, and a supply pin or grid that is not connected.

.. list-table:: Flow hooks
   :header-rows: 1

   * - variable
     - script
   * - ``POST_SYNTH_TCL``
     - ``flow/clock_gates.tcl``
   * - ``PRE_FLOORPLAN_TCL``
     - ``flow/outline.tcl``
   * - ``FOOTPRINT_TCL``
     - ``flow/pins.tcl``
   * - ``MACRO_PLACEMENT_TCL``
     - ``flow/floorplan.tcl``, which ends with ``flow/port_registers.tcl``
   * - ``POST_FLOORPLAN_TCL``
     - ``flow/scan_swap.tcl``
   * - ``MAKE_TRACKS``
     - ``flow/tracks.tcl``
   * - ``PDN_TCL``
     - ``flow/pdn.tcl``
   * - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/scan_stitch.tcl``
   * - ``POST_DETAIL_PLACE_TCL``
     - ``flow/place.tcl``
   * - ``PRE_CTS_TCL``
     - ``flow/cts_pre.tcl``
   * - ``POST_CTS_TCL``
     - ``flow/cts.tcl``
   * - ``PRE_GLOBAL_ROUTE_TCL``
     - ``flow/global_route.tcl``
   * - ``PRE_DETAIL_ROUTE_TCL``
     - ``flow/detail_route.tcl``

The floorplan check holds the placed DEF to the outline (3:2 within 1%),
utilisation (56% or less before the tree), macro columns, facing pairs and
orientations, the keep-outs, the pin edges and bus order, the cell density of
the strips, the central channel and the pin channels (70% or less), eight scan
chains within one flop where chains exist, and the routing and supply layers of
the configuration and the specification's limits.
