Floorplan
=========

The formatter is placed flat in a 3:2 core, wider than tall, with the eight
SRAM banks in two columns against the west and east core edges. Each column is
a stack of two facing pairs, so every macro opens its pins into one of two
horizontal pin channels. The stacks are centred between a bottom strip, which
holds the stream input and the write channel, and a top strip under the north
pins. The space between the columns is the central channel, which holds the
bank arbiter at the die centre.

The layout described here is the base revision ``dsf``, built at the 160 MHz
grade's 6.25 ns and signed off at 6.25 ns and 7.5 ns. Its final layout is run
88, which the release runs 101 and 103 rebuilt line for line. The ECO and metal
revisions are made on it and described in *Floorplan of the ECO and metal
revisions*, and the derivative with 512-word banks in *Floorplan of the
derivative*.

The floorplan is built by the stock flow with the hooks in ``flow/``, from the
synthesized netlist, and every object is found by query: macros by their master,
read registers by their A_DOUT nets, port registers by their ports, clock gates
by their master.

Outline
-------

The specification fixes a 3:2 outline at 56% utilisation, counted as standard
cells without fill and decap plus macros, over the core area, inside its die
area goal. The outline is the die, which the chip places (the GDS and the
abstract's ``SIZE``). The outline is frozen on the standard-cell area of a routed layout,
which holds the scan flops, the clock tree, the hold buffers, every repair and
the spare groups. The figure is run 122's 724,780 um2, the routed cells of
release 1.10's RTL.

The core is derived on the site grid of 0.48 x 3.78 um:

* core area at 56%: (724,780 + 745,444) / 0.56 = 2,625,400 um2, with the eight
  macros of 784.48 x 118.78 um;
* 350 rows by 4,126 sites (1,980.48 x 1,323.00 um) puts the utilisation at
  56.11%, inside the band of 56.0% within 0.3 points;
* the die is the core plus 47 sites a side across (22.56 um), 27 horizontal
  tracks below (11.34 um, three rows) and 38 above (15.96 um), 2,025.60 x
  1,350.30 um, 2,735,168 um2, 0.15 um off 3:2 and inside the die goal of at
  most 2,738,100 um2;
* 348 rows at 3:2 hold those cells at 56.76%, and 351 rows give a die of
  2,750,624 um2, over the goal.

The margins keep the core on the track grids of both directions (0.48 um
upright, 0.42 um across). Rows start on the die's row grid, so the bottom
margin is a whole number of rows. Three rows keep the banks where they stood
against the 7.2 um gcells on the earlier 348-row core: a stack 2.52 um higher
overflowed the global route at the west lower channel mouth (run 110). The
east column moves by 7.2 um, one gcell. The width margin is the only upright
route past the banks on the west and east sides. At 15 um it overflowed the
global route (runs 10 and 11).

A step that sizes the core from a cell area tips between outlines on a few
square microns, and a maximum cannot reject a smaller wrong outline. So
``flow/outline.tcl`` builds the core from its row and site counts, and
``flow/outline_rule.tcl`` stops the step before placement unless

* the die is within one site of 3:2: width less 1.5 times height at most
  0.48 um (4,126 sites: 0.15 um);
* the bottom margin is a whole number of rows;
* the die is within the specification's die area goal read from
  ``signoff/dsf.limits.toml``, at most 2,738,100 um2;
* the utilisation predicted from a cell area that names its run (run 122's
  724,780 um2) lies within 56.0% and 0.3 points (56.11%).

``tests/floorplan/stops.sh``, a CI step, shows each stop failing on its own
bad case: 4,124 sites (0.81 um off 3:2), 348 rows at 3:2 (56.76%), release
1.4's cell figure of 712,143 um2 (55.63%), 351 rows (die 2,750,624 um2) and a
bottom margin of 28 tracks (349 rows). The floorplan check holds the placed
die to the same one-site aspect, and the script shows it failing on a copy of
the placed layout whose die is made release 1.9's 2,034.72 x 1,345.68 um
(1.512:1).

.. list-table:: Outline of run 124
   :header-rows: 1

   * - item
     - value
   * - core (350 rows by 4,126 sites)
     - 1,980.48 x 1,323.00 um, 2,620,175 um2
   * - die
     - 2,025.60 x 1,350.30 um, 2,735,168 um2 (goal at most 2,738,100 um2)
   * - standard cells without fill, macros
     - 723,390 um2, 745,444 um2
   * - utilisation
     - 56.06%; the band of 56.0% within 0.3 points holds 713,993 to
       729,714 um2 of cells on this core

The trials of this outline are in the run record *Runs 124 to 134: the
350-row outline and the derivative's 400 rows*.

Macros
------

Banks 0 to 3 form the west column and banks 4 to 7 the east column, each from
top to bottom. A macro has all its pins on one long edge (A_DOUT, A_DIN and the
address and enables on Metal2 at the bottom edge in R0), and its Metal4 supply
pins run upright across it. The macros keep their metal directions: the west
column uses R0 (pins down) and MX (pins up), and the east column is its mirror
image, MY and R180, so that both columns have the same bit order outward from
the die centre.

.. list-table:: Stack of run 88, from the top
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
     - centred on the row grid, strips of 332.64 um below and 333.80 um above

The west column stands flush with the west core edge and the east column within
one site of the east edge. The central channel is the rest of the width,
1,973.28 - 2 x 784.48 = 404.32 um, less a 4.8 um halo on each side.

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
pin together, was 0.0070 pF (bank 2, A_DOUT[59]) and the median 0.0052 pF,
both far below the 0.064 pF at which the SRAM's delay table ends.

Pin channels
------------

Each channel mouth carries about 260 data, address and enable wires of two
banks into the central channel. The channels are 22 rows tall. Placement is
held to 10% density over the inner 240 um of every channel, which keeps the
mouth for these wires. The five rows along each pin edge, with the keep-out
row and the fixed read registers, are left out of that zone. Without it the
mouths held most of the global-route overflow (runs 10 to 18). Across each
mouth the halo is 14.4 um wide, two gcells beyond the half-macro gcell at the
column's edge, and the four gcells beyond each mouth halo (28.8 um) are held to
30%.

The zone beyond the halo is there because the read-data multiplexers
(``a22oi``) of banks 2 and 3 packed at the halo's edge, where the mouth's wires
fan into the central channel, and the repairs added buffers among them (run 86:
6 gcell edges over the adjusted capacity after the repairs, just beyond the west
lower mouth's halo). Holding the rest of each channel to a lower density makes
the mouths worse, because the banks' own steering and tie cells then leave the
channel and their wires cross the mouth, and a 23-row channel moves the bank
edges against the gcell grid and overflows along them (*Runs 43 and 44: spare
cells in the base and the metal revision*).

The first route and each repair route of run 88 end with no gcell edge over
the adjusted capacity, and the detailed route has no violation.

Pins
----

Pins are placed in bus order by ``flow/pins.tcl``, each interface in a span of
its own. Pins on the west and east edges are on Metal3 and those on the north
edge on Metal2. The stream and write-channel spans run from 20 um to a quarter
of the die height. The north spans are centred on the die, 3 um a pin, with
30 um between the groups. The spans below follow from these rules on run 88's
die.

.. list-table:: Pin spans of run 88
   :header-rows: 1

   * - interface
     - edge
     - span (um)
     - pins
   * - stream input, ``s_axis_*``
     - west
     - 20.0 to 336.4 (lower quarter, bottom strip)
     - 91
   * - write channel, ``wch_*``
     - east
     - 20.0 to 336.4 (lower quarter, bottom strip)
     - 130
   * - scan, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 792.4 to 846.4
     - 18
   * - clocks and resets, ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``
     - north
     - 876.4 to 888.4
     - 4
   * - AXI4-Lite write, ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``
     - north
     - 918.4 to 1,074.4
     - 52
   * - AXI4-Lite read, ``s_axil_ar*``, ``s_axil_r*``
     - north
     - 1,104.4 to 1,242.4
     - 46

The supply pins are the TopMetal1 straps of the power grid.

Every register that a stream, write-channel or AXI4-Lite port reaches through
buffers is placed by ``flow/port_registers.tcl`` at the end of the floorplan,
on the nearest free sites to its pin, and fixed, so the port budgets are spent
outside the block. The row on either side of a bank is left free, since a
register there broke the kit's Metal1 spacing against the bank (run 29). The
port registers place their ties among them (section Tie cells). In run 88 the
farthest stream register stands 130.3 um from its pin, the farthest
write-channel register 148.8 um and the farthest AXI4-Lite register 66.7 um,
against the layout check's 150 um.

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
     - vertical straps, 3.0 um every 75.6 um (20 rows), to the die edge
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

Every stack still takes a horizontal track a row on each layer it passes. In
the mouth zone, where all of a channel's wires have joined, the global route
overflowed at whichever strap stood there (runs 110 to 117). The hook
``flow/pdn_channels.tcl`` therefore takes the rail stacks and their pads out of
the gaps between each column's banks, from 250 um inside the inner edge to the
end of the mouth's fan 43.2 um outside it. Those rails are fed by the straps
further into the channel and in the central channel.

The chip is expected to run horizontal TopMetal2 straps across the block, VDD
and VSS alternating, each net every 150 um. The block is fed only where such a
strap crosses a TopMetal1 strap of the same net. ``flow/power_sources.py``
writes these points from the final DEF into the sign-off settings, and must be
run again whenever the outline or the grid changes. The base's sign-off
settings hold 234 points for each net, written from run 40's final DEF, and
they equal the points written from the final DEFs of runs 88, 88e and 88m
(``tests/layout/power_sources_check.py``, run 107). The
static IR drop limit is the specification's 3% a rail, and run 88 reads 0.16%
at 133 MHz and 0.19% at 160 MHz.

Clocks
------

``core_clk`` enters on the north edge. ``cfg_clk`` is core_clk behind the
divider's clock gate in ``dsf_clkctl`` (``u_clkctl.u_cfg_gate.u_cell``), which
is enabled every other cycle. The constraints create it as a clock generated
from core_clk with edges 1, 2 and 5 on the gate's output. The gate is an
integrated clock gate whose output has a timing arc from CLK only, so the
generated clock's latency follows the clock pin.

Synthesis gates every register bank with an enable by ``sg13g2_slgcp_1`` and
ties the gates' test pins low. ``flow/clock_gates.tcl`` moves each such test
pin to ``test_mode`` as soon as the flow reads the netlist, so every gate is
open in scan shift. Synthesis puts at most eight registers behind a gate, for
the gate's fanout limit, and so splits one enable into up to 192 gates. Gates
of the same enable, test pin and clock compute the same gated clock, so
``flow/clock_gates.tcl`` keeps one of each such group (the least name, so that
the ECO revision's netlist keeps the same gates) and hangs all the group's
registers on it: 67 gates, the divider's among them, from run 39 on. The
equivalence check of the placed netlist takes a library clock gate as the
enable of its flops and proves the merged netlist equal to the RTL.

Clock tree
----------

One tree is built for core_clk, through the merged clock gates and the divider
gate, so the cfg_clk branch is balanced with the core registers. Leaves drive
at most 8 sinks (``CTS_CLUSTER_SIZE``), since the Liberty fanout limit of 8
binds the tree too. No distance between tree cells is set: at 160 um
(``CTS_BUF_DISTANCE``) the builder stacked the tree 25 to 29 cells deep
(run 34).

Before the tree is built, ``flow/cts_pre.tcl`` puts each gate at the middle of
its registers and legalises it. A gate of at most eight registers whose load
(register clock pins and estimated wire) stays within 26 fF drives them as a
leaf of the tree (the tree builder's setting for such gates, sourced from
``tools/cts_leaf_gates.tcl``): at that load its edge is 0.18 ns at the slow
corner and 0.12 ns at the typical one by its Liberty tables, under the
sign-off's 150 ps at the typical corner with room for the routed wire. The
other gates root a subtree, which switches only while their enable is on.

.. list-table:: Clock tree of run 88 (``runs/area_classes.py``)
   :header-rows: 1

   * - part
     - cells
     - area (um2)
   * - leaves below a gate
     - 785
     - 12,699
   * - inner cells below a gate
     - 192
     - 4,601
   * - clock gates, as the script counts them
     - 66
     - 2,036
   * - root and trunk
     - 116
     - 1,778
   * - free-running leaves
     - 28
     - 490
   * - SRAM taps
     - 8
     - 116
   * - total
     - 1,195
     - 21,720

The eight SRAM clock pins are taken off core_clk before the tree is built
(``flow/cts_pre.tcl``) and tapped from the register tree afterwards
(``flow/cts.tcl``). Each bank is clocked through a buffer of its own
(``sram_clock_tap_0`` to ``sram_clock_tap_7``, ``sg13g2_buf_4``), which is
placed beside a node of the tree within 600 um of the bank's clock pin. The
node then carries only the buffer's input, and the bank's pin and wire stay off
a node that the tree builder has already balanced. In run 31 the banks were
connected to the nodes directly, which delayed the registers below those nodes
by up to 0.25 ns.

Nodes are taken at buffers and at inverters whose output has the clock's own
sense, because the tree builder makes its upper levels of inverters and the
buffers alone offer no node early enough (run 28). Only nodes of the
free-running tree that drive fewer than eight pins serve. A node below a clock
gate stops the bank's clock with the gate's enable (run 50 lost banks 4 and 5's
data in gate-level simulation that way). Nodes are ranked by their arrival
plus 0.12 ns for the buffer and 1 ps a micron for the wire, and of the first
twenty the one that brings the bank closest to the target, measured once
connected, is kept. A node takes at most two tap buffers. The target is 0.5 ns
ahead of the mean arrival at the registers. The lead serves hold at the bank
inputs, and the read path needs none (section SRAM clock window). With 400 um
and ten nodes, run 55 found no free node near bank 4 and clocked it 0.21 ns
after the registers' mean.

Then the constraints are read again with ``clock_tree_built`` set, so that the
port budgets count from the mean register arrival, and setup and hold are
repaired before detailed placement. Setup is repaired with 0.3 ns of margin,
because the sign-off's extraction at maximum RC read the long wires into the
banks up to 0.6 ns slower than the flow's estimate (run 19). Hold is repaired
with 0.1 ns of margin, which the SRAM inputs need (A_DIN hold is about 1.0 ns
at the slow corner and 0.39 ns at the fast one). Slew and load are repaired
with 20% in hand.

``scan_en`` reaches its 6,102 scan flops through a buffer tree (section Buffer
trees) and ``test_mode`` its 71 pins, the gates' test pins among them, through
the buffers that repair adds (run 88). Every ``scan_in`` port drives a buffer
that the stitching adds.

Register arrival spread
~~~~~~~~~~~~~~~~~~~~~~~

The core_clk registers of run 88 receive the clock between 1.576 and
1.793 ns at the slow corner, 1.673 ns on average, a skew of 0.216 ns, as the
layout check reads them (run 108). The layout check and the sign-off read the
same extraction of each corner, so this skew equals the 0.216 ns of the
sign-off's report, and the mean equals the sign-off's 1.67 ns.

.. list-table:: Clock arrivals of run 88 (``tests/layout``, run 108)
   :header-rows: 1

   * - pins
     - slow, least / mean / most (ns)
     - slow skew (ns)
     - fast, least / mean / most (ns)
     - fast skew (ns)
   * - core_clk registers (6,016)
     - 1.576 / 1.673 / 1.793
     - 0.216
     - 0.672 / 0.712 / 0.762
     - 0.090
   * - cfg_clk registers (86)
     - 1.663 / 1.683 / 1.699
     - 0.036
     - 0.719 / 0.726 / 0.733
     - 0.014
   * - SRAM clock pins (8)
     - 1.089 / 1.153 / 1.218
     - 0.129
     - 0.462 / 0.507 / 0.544
     - 0.083

At the fast corner the SRAM clock pins stand 0.168 to 0.250 ns ahead of the
core_clk register mean (the slow corner's figures are in section SRAM clock
window).
The cfg_clk mean lies 0.011 ns after the core_clk mean at the slow corner and
0.014 ns after it at the fast one.

The arrivals are read with the views of one corner, the final database, the
SPEF of that corner and the functional constraints with ``clock_tree_built``
set, as the layout check reads them, and each register's arrival is the
midpoint of ``arrival_max_rise`` and ``arrival_min_rise``. The SPEF of each
corner (``dsf_top_slow.spef``, ``dsf_top_fast.spef`` of the final folder) is
extracted as the sign-off extracts it, with the kit's rules and cut resistance
and the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.
The flow's own ``dsf_top.spef`` takes the platform's via resistance, and on it
the skew of the same layout reads 0.185 ns (run 105), which is why the check
does not read it. The effect of the SRAM taps on the registers below their nodes
is the difference between two runs of ``estimate_parasitics -placement``, with
the tap buffers' inputs connected and disconnected.

SRAM clock window
~~~~~~~~~~~~~~~~~

A bank's clock may stand ahead of the registers within a window that the bank's
paths set. Its lead is counted from the mean core_clk register arrival at
the slow corner on the sign-off's extraction. Moving a bank's clock earlier
changes the slack of each of its paths by that amount times the derate on the
SRAM side of the path. Each bound on the lead is therefore the present lead
plus the path's slack over 0.95 where the SRAM clock is taken early (setup at
the bank inputs, hold at the read registers), or minus the slack over 1.05
where it is taken late (setup at the read registers, hold at the bank inputs).
A bound found at the fast corner is scaled to the slow corner by the bank's
ratio of slow to fast lead (2.32 to 2.71 in run 88, measured in run 107). The
common path credit is taken as it stands.

The read path bounds the lead from below. The 256-word bank reads in 5.55 ns
at the slow corner (run 43). In run 88 the tightest read path, that of bank 6,
allows the SRAM clock up to 1.305 ns after the register mean at 7.5 ns and
0.115 ns after it at 6.25 ns, since the shorter period raises such a bound by
1.25 / 1.05 = 1.19 ns. The read registers keep +0.716 to +0.777 ns of setup
slack at 6.25 ns (run 88, measured in run 107). Hold at the bank inputs (A_DIN)
bounds the lead from below as well, and the higher of the two is the lower
bound. In run 88 hold sets it in every bank.
The upper bound comes from setup at the bank inputs. Each bank's column and
row requests are registers of its own beside it, so the arbiter sets no upper
bound. In run 88 the worst bank paths of seven banks start at the packer's
``word_valid``, and those of bank 4 at ``u_packer.word[29]``. At
6.25 ns the upper bounds fall by the period's 1.25 ns over the derate. Hold
repair can lower a lower bound by delaying the A_DIN paths, and setup repair can
raise an upper bound by shortening the paths into the bank inputs.

.. list-table:: SRAM clock window of run 88 at 6.25 ns (ns ahead of the register mean, slow corner)
   :header-rows: 1

   * - figure
     - value
   * - common window (``runs/sram_window.py``)
     - 0.299 to 1.609 ns
   * - leads (``runs/sram_window.py``)
     - 0.455 to 0.584 ns
   * - leads (``tests/layout``, run 108)
     - 0.455 to 0.584 ns

Bank 5 sets the lower end of the common window and bank 3 its upper end. Every
bank's clock stands at least 0.204 ns above its lower bound (bank 5). The
window of each bank, with the pin and path that set each bound, is recorded
in the run record of runs 107 to 109 (run 107). At 7.5 ns
the common window of run 88 is 0.299 to 2.925 ns (run 107).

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

The global route runs up to 100 extra rounds to remove overflow, and the
incremental routes after the repairs of the same step run alike. The flow has
no overflow check (``flow/global_route.tcl`` only sets the layers) and stops
only if the router itself fails, so the overflow is read from the step's log as
gcell edges over the capacity as the router adjusts it (5% off Metal2 to
Metal5). In run 88 the first route and the three repair routes end with no
edge over, and the detailed route ends with no violation.

Antennas are repaired after the global route and again by the detailed router.
Fill cells (``sg13g2_fill_*``, no decap, which breaks the kit's Metal1 spacing
rule) are placed before the detailed route.

Routed repair
-------------

``make eco`` repairs the routed database before the final views are written
(``flow/eco_electrical.tcl``). Every cut layer first takes the technology
LEF's resistance (``flow/cut_resistance.tcl``), 20 ohm for Via1 to Via4. The
platform's RC setting, which serves the placement estimate, leaves each via
with a tiny resistance, and in run 81 a ``test_mode`` net of 1,300 um to five
clock-gate test pins read 0.548 ns on it and 0.909 ns at the sign-off.

The step extracts the routed wires with the kit's nominal rules and repairs
slew and load with a fifth in hand, because the sign-off reads 12% more
capacitance at the slow corner. Repair leaves bank inputs whose slew it blames
on neighbouring wires, so every SRAM data, address and enable pin that has used
three quarters of its 0.595 ns limit gets a buffer beside it.

It then repairs setup on the same wires with 1.2 ns of margin. Small cells on
long wires into the bank address pins read up to 0.5 ns slower at maximum RC
than on these nominal wires (run 26). With 0.8 ns of margin, a chain of them
into bank 2 A_ADDR[0] read 0.53 ns slower at sign-off and left +0.270 ns of
setup slack (run 33). Fill is removed for the edit, the nets whose pins or cells
changed or moved lose their wires, and the global and detailed routes are run
again incrementally before fill is placed anew.

Three steps handle the held buffer trees and the cells sized down:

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
  nets it touches are routed again (none in run 88).

The setup pass stops short of its 1.2 ns where further steps would cost more
area than they gain, so it always ends with endpoints under its margin.

Maximum transition
------------------

The constraints of both modes set a transition limit of the block's own,
0.75 ns on every net, in both speed grades, and the placement repair and the
routed repair hold it with a fifth in hand. The Liberty's own limit is its
table end, 2.5 ns, and release 1.2, built at 7.5 ns with no limit of its own,
ran its worst paths at 0.94 to 1.05 ns of slew (run 43).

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
The limit is 12% of the 160 MHz period. Clock nets run at 0.1 to 0.3 ns, far
below it. ``test_mode`` and ``scan_en`` are constants in the functional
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

The tree nets are held as soon as they are built, and ``flow/tree_size.tcl``
sizes the tree's buffers itself: each buffer whose loads see an edge slower
than 0.6 ns (the transition limit less the repair's fifth) takes the next size
up, round by round, on the placement's estimates and again on the routed wires
before the routed repair. Run 66, sized at placement only, read 0.759 ns at two
``scan_en`` tree pins at sign-off. Timing repair may still size the tree's
buffers, and a load that the ECO adds to a full leaf shares a new buffer with
that leaf's nearest load.

.. list-table:: Buffer trees of run 88 (``runs/area_classes.py``)
   :header-rows: 1

   * - net
     - sinks
     - buffers
     - deepest path
   * - ``scan_en``
     - 6,102
     - 878 (876 tree)
     - 5
   * - core reset
     - 4,531
     - 650, all tree
     - 5
   * - trees in all
     -
     - 2,516 tree buffers, 20,029 um2
     -

The reset's recovery and removal checks pass at both grades.

Tie cells
---------

Each bank has 210 constant pins: the bit mask and ``A_DLY`` tied high (65),
and the upper four data bits, the BIST port and its controls tied low (145).
The floorplan's tie repair gives every such pin a tie of its own.
``flow/ties.tcl``, at the start of ``flow/place.tcl``, lets neighbouring pins of
one value on a bank's edge share a tie: pins are taken in order along the edge,
at most eight a tie (the library's fanout limit binds ties too) and within
70 um along the edge. The kept tie stands at the middle pin, on the first free
row beyond the pin edge's keep-out. The tie nets are held from then on, because
the repair at placement gives each bank pin a tie of its own again otherwise
(1,456 ties put back in run 60).

Every tie net is bound to 100 um, half-perimeter of its pins. A tie net never
switches, so the bound is set by coupling. At 100 um a net holds about 17 fF of
wire (Metal2 in the flow's wire model), of which at most half faces a
neighbour, against eight bit-mask pins of 2.86 fF each. A neighbour that
switches along the whole length could move the net, were the tie not driving
it, by about 8.5 / (17 + 23) of the supply, 0.26 V, well inside the input's
noise margin, and the tie pulls it back at once. Eight bit-mask pins at the
11.24 um bit pitch span 78.7 um, so such groups hold seven pins within 70 um.

The bound binds the flops' ties as well as the banks'. The router's repair
shares neighbouring flop ties itself, and some of its shared nets reached
142.6 um in release 1.4 (run 71: 11 of 735 tie nets over 100 um, all on flop
reset pins that the router's repair shared or whose tie the legaliser had
moved, and one bank tie that a later legalisation had moved to 107.2 um). Two
measures hold the bound:

* The port registers fill rows of up to seven cells beside their pins, on the
  east edge over 130 um of rows, and no free site is left within 100 um of the
  outer ones. ``flow/port_registers.tcl`` therefore places their ties with
  them. The first tie-held register of each row that stands against the pin
  edge puts a row tie on the edge site first, one tie a row, which moves that
  row's registers inward by the tie's 1.92 um. Once all registers stand, each
  takes the row tie that it spans least with, within 90 um of the cells'
  centres and up to eight a tie, and a register beyond every row tie puts its
  own tie on the free site nearest it, beyond the registers. A tie wherever a
  register found none to share (run 84) moved the outer write-channel
  registers 4.9 um, to 156.7 um from their pins, past the port check's 150 um.
  Run 88 has 60 ties for 209 registers, and the nets are held.
* ``flow/tie_bound.tcl``, after the last legalisation of placement, takes each
  tie net over the bound to the free site nearest its loads' centre, or to the
  nearest site that only movable cells hold (the legaliser then moves those
  aside), and if the net is still over the bound halves its loads along the
  longer side of their box and serves each half so. Every tie net is then
  held and every tie made firm, so that no later repair joins or moves it. The
  step stops if a tie net is over the bound after legalisation. The repair aims
  at 85 um on the pins' centres, since the check measures the pins' boxes and
  later repairs move the loads (at 95 um a routed net read 100.8 um, run 122).

.. list-table:: Ties of run 88
   :header-rows: 1

   * - figure
     - value
   * - ties outside the spares, area
     - 512, 3,716 um2
   * - ties on the banks' 1,680 constant pins
     - 232
   * - tie nets served anew by ``flow/tie_bound.tcl``, ties added
     - 2, 1
   * - tie nets, longest (``tests/layout``)
     - 786, 100.0 um

Area recovery
-------------

The outline at 56% holds the cells only if repair gives back the slack beyond
its margins. The area by class, by unit and by buffer tree is read from a final
DEF and netlist by ``runs/area_classes.py``.

.. list-table:: Standard cells without fill by class, run 88 (``runs/area_classes.py``)
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - scan flops of the function and the lockup latch
     - 6,103
     - 388,015
   * - other logic
     - 20,479
     - 212,581
   * - repair buffers (timing, slew and load, hold, ports, fanout)
     - 6,397
     - 49,823
   * - buffer trees
     - 2,516
     - 20,029
   * - clock tree, clock gates and SRAM taps
     - 1,195
     - 21,720
   * - ties outside the spares
     - 512
     - 3,716
   * - spares with their ties and diodes
     - 1,230
     - 15,618
   * - total
     - 38,432
     - 711,502

Four measures keep the area down:

* Shared ties on the banks' constant pins (section Tie cells).
* Buffer trees in full groups of eight, held from placement on and sized for
  the transition limit (section Buffer trees). The trees keep the buffers that
  the later repairs would otherwise take over, and the repair buffers on those
  nets go.
* The router's own area setting (``tools/repair_area.tcl``): repair gives slack
  beyond its margins back as smaller cells and fewer buffers, and a percent of
  period is priced at 0.6% of area far from the target, half the router's
  default.
* Cells sized down after the routed repair. ``make size-down-list`` times the
  final layouts of a trial base, its ECO and its metal revision at 6.25 ns
  (``flow/size_down_slack.tcl``), and ``runs/size_down.py`` lists each cell
  whose worst setup slack is above 1.5 ns in all three, with the same master
  there and where the step acts (``ECO_MASTERS``), outside the clock network,
  trees, ties and spares and the logic around the urgent flag. In the routed
  repair (``flow/size_down.tcl``) listed cells step down one drive at a time
  while their loads see at most 0.5 ns and their slack stays above 1.2 ns (at
  0.6 ns a net read 0.777 ns at sign-off, run 69). The base's list is empty:
  run 124 fills its core to 56.06% without one, and the list from trial runs
  124, 124e and 124m (up to 9,344 um2) would leave 55.7%.

No limit or margin is given away for area: the transition limit, the repairs'
setup margins (0.05 ns at placement, 0.3 ns after the tree, 1.2 ns on the
routed wires) and the hold margin of 0.1 ns stand. A list names the cells of
one netlist, so it is made again from new trial layouts whenever the netlist
or the flow changes; the size-down step stops on a listed cell that is
missing or of another master. The measures and their trials are in the run
record *Runs 60 to 73: area recovery at 56% utilisation*.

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

The base carries spare cells, so that a late fix can be made in metal alone on
base layers that are already committed, as the metal revision is. Each spare
group holds the cells that small fixes of this design are made of, with the
cells that a metal-only change needs because it can add none: an antenna diode
for a rerouted net that breaks an antenna rule, and a delay cell for a path
that falls short of hold.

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
central channel and one on the centre line of each pin channel, outside the
inner 160 um of the channel, which is left to the mouth's wires. Eight groups
more stand around the arbiter, at the urgent flag and at the credit counters
and control registers. Two reserves of two ``sg13g2_buf_4`` each are aimed
beside the urgent flag, where the ECO places it, at (1,030, 815) um, and under
the read data registers of the control registers, at (1,085, 1,290) um. In
run 88 the first reserve stands at (1,026.24, 816.48) um, 76.6 um from the flag
of run 88e (``runs/flag_place.py``, run 107).
``flow/spares.tcl`` places them after the floorplan and before global
placement, fixed, each at the first free spot of two rows (one row in the pin
channels) found outward from its grid point, so that placement and repair work
around them.

.. list-table:: Spares of run 88
   :header-rows: 1

   * - figure
     - value
   * - groups and reserves
     - 68 groups, 2 reserves
   * - cells
     - 1,230, among them 68 spare flops outside the scan chains
   * - area
     - 15,618 um2: 0.84% of the core outside the macros, 2.2% of the standard
       cells' area

The mix was measured against a real change. Of the 79 cells that the
urgent-row ECO of run 88e added, 53 find an unused spare of their function
within 150 um on run 88's spares (``runs/spare_reach.py``, run 107). Every
buffer, both AOI21 and the flop find one, as do 11 of 12 NOR2, 11 of 14 NAND2
and 15 of 24 inverters. None of the 9 cells of kinds that the group does not
hold (``nor2b``, ``nand2b``, ``and2``, ``nor4``, ``or2``) finds one.

.. list-table:: Spares within 150 um of the cells that run 88e added, on run 88's spares (run 107)
   :header-rows: 1

   * - function
     - added
     - served
   * - inv
     - 24
     - 15
   * - nand2
     - 14
     - 11
   * - nor2
     - 12
     - 11
   * - o21ai
     - 9
     - 7
   * - buf
     - 4
     - 4
   * - mux2
     - 4
     - 2
   * - nor2b
     - 4
     - 0
   * - a21oi
     - 2
     - 2
   * - nand2b
     - 2
     - 0
   * - and2, flop, nor4, or2
     - 1 each
     - 0, 1, 0, 0
   * - total
     - 79
     - 53

The group mix covers functions by composition, as the metal revision shows (a
mux2 serves for an AND with an inverted input), but a change of the ECO's size
would need more inverters near the arbiter.

Results
-------

Run 124 is signed off at both grades by the sign-off's ``dsf`` and ``dsf_160``
configurations, each with SIGNOFF PASS and 29 checks passed in the recorded
run 132. The layout checks (``tests/layout``) and the scan shift and
four-state simulations pass on it.

.. list-table:: Final layout of the base, run 124
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, slow corner, at 6.25 ns and 7.5 ns
     - +0.299 and +1.549 ns
   * - worst hold slack, fast corner, both grades
     - +0.086 ns
   * - reset recovery at 6.25 ns, slow corner
     - +2.819 ns
   * - workload power, typical corner, at 160 and 133 MHz
     - 47.80 and 39.83 mW
   * - static IR drop, worst rail, at 133 and 160 MHz
     - 0.34% and 0.40%
   * - clock tree, slow corner: mean register arrival and skew
       (``tests/layout``), skew in the sign-off report
     - 1.719 ns, 0.220 ns, 0.220 ns
   * - SRAM leads, slow corner (``tests/layout``)
     - 0.362 to 0.486 ns
   * - cells without fill, area, utilisation
     - 39,151, 723,390 um2, 56.06%
   * - die
     - 2,025.60 x 1,350.30 um, 2,735,168 um2
   * - global route, gcell edges over the adjusted capacity, first and after
       the repairs
     - 2 and 0
   * - detailed route and DRC violations
     - 0 and 0
   * - tie nets, longest
     - 764, 96.3 um
   * - farthest port register, stream, write channel and AXI4-Lite
     - 121.3, 142.4 and 74.8 um

The worst setup path at 6.25 ns runs from ``s_axis_tkeep[2]`` into the
packer's skid buffer, and the hold check's worst path from ``s_axis_tuser[8]``
into it.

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
     - ``build/dsf/final/dsf_top.{odb,def,gds,v,spef}``, the GDS merged with the SRAM's, and
       ``dsf_top_{slow,typ,fast}.spef`` extracted as the sign-off extracts
   * - ``eco-source``, ``eco-synth``
     - the ECO revision's patched sources in ``build/eco/src`` and their netlist
   * - ``eco-final``
     - golden netlist, the change on the routed base, ``build/eco/final/dsf_top.{odb,def,gds,v,spef}``
   * - ``metal-source``, ``metal-synth``
     - the metal patch on top of the ECO patch in a copy of the sources, and its synthesis, the reference of the metal revision's equivalence check
   * - ``metal-final``
     - the metal change on the ECO revision's final layout (``build/metal/route``), ``build/metal/final/dsf_top.{odb,def,gds,v,spef}``
   * - ``size-down-list``
     - the list of cells to size down, from trial layouts of the three revisions
   * - ``signoff``
     - the sign-off of the three revisions at both grades and of the derivative and its ECO revision, the scan shift, four-state and layout checks of each, and the hand-off checks
   * - ``handoff``
     - GDS, LEF and netlist, and at the slow, typical and fast corners the SPEF, Liberty and the SDC of each grade and mode, for each revision in ``build/dsf/handoff``, ``build/eco/handoff`` and ``build/metal/handoff`` (*Integration*, section Views)
   * - ``ci-flow``
     - synthesis to global placement, the flow checks, and the equivalence of that netlist with the RTL
   * - ``check-floorplan``
     - ``tests/floorplan/check_floorplan.py`` on the placed DEF
   * - ``report``, ``report-final``
     - slack, arbiter loop, area and cells of the placed or the routed design
   * - ``picture``
     - ``doc/layout.png`` from the final DEF

The derivative's targets are given in *Floorplan of the derivative*.

``make signoff`` runs the whole sign-off of the base, ECO and metal revisions
at both grades, the two grades of a revision side by side, and of the
derivative and its ECO revision at 133 MHz, each into its own folder under
``build/signoff``. After each it runs the scan shift, four-state and layout
checks of the final netlist and layout, and for the ECO and metal revisions the
comparison of the supply grid with the layout below. It runs every part and
fails if any fails.

A stage is redone when the SHA-256 of its inputs changes, whatever their dates,
and each keeps the stock flow's database of its step. The flow checks of
``ci-flow`` fail on an unconstrained endpoint, an unclocked register or a loop
(``check_setup``), a constraint that matches nothing, a macro that is unplaced,
turned, outside the core, off the grid or overlapping, and a supply pin or grid
that is not connected.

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

The floorplan check holds the placed DEF to the outline (3:2 within one site),
utilisation (56.5% or less before the tree), macro columns, facing pairs and
orientations, the keep-outs, the pin edges and bus order, the cell density of
the strips, the central channel and the pin channels (70% or less), eight scan
chains within one flop where chains exist, and the routing and supply layers of
the configuration and the specification's limits.
