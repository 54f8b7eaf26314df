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
read registers by their A_DOUT nets, clock gates by their master.

Outline
-------

The core is sized for 56% utilisation, counted as standard cells without fill
and decap plus macros, over the core area. The cell area is taken from the
synthesized netlist, the area that the scan swap will add is counted flop by
flop, and the clock tree, hold buffers and repair are allowed a fifth on top.
``flow/outline.tcl`` does this at every run, so the outline follows the RTL
until it is frozen.

.. list-table:: Outline from the first synthesis of the full RTL
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis
     - 564,101 um2 (29,850 cells)
   * - scan swap
     - 88,310 um2
   * - expected after tree, hold and repair (x 1.20)
     - 782,893 um2
   * - macros (8 x 784.48 x 118.78 um)
     - 745,444 um2
   * - core area at 56%
     - 2,729,173 um2
   * - core (3:2, on the 0.48 x 3.78 um site grid)
     - 2,023.20 x 1,349.46 um
   * - die (core plus 32 sites and 4 rows a side)
     - 2,053.92 x 1,379.70 um

The plan's first estimate of 700,000 um2 of cells gave a core of about
1,968 x 1,312 um. The measured netlist is larger, mostly by the scan swap.

Macros
------

Banks 0 to 3 form the west column and banks 4 to 7 the east column, each from
top to bottom. A macro has all its pins on one long edge (A_DOUT, A_DIN and the
address and enables on Metal2 at the bottom edge in R0), and its Metal4 supply
pins run upright across it. The macros keep their metal directions: the west
column uses R0 (pins down) and MX (pins up), and the east column is its mirror
image, MY and R180, so that both columns have the same bit order outward from
the die centre.

.. list-table:: Stack, from the top
   :header-rows: 1

   * - item
     - height (um)
     - notes
   * - bank 0 or 4, pins down
     - 118.78
     -
   * - pin channel A
     - 79.38
     - 21 rows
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
     - 79.38
     - 21 rows
   * - bank 3 or 7, pins up
     - 118.78
     -
   * - stack
     - 641.44
     - centred, strips of 355.3 um below and 352.7 um above

The west column stands flush with the west core edge and the east column within
one site of the east edge. The central channel is the rest of the width,
2,023.20 - 2 x 784.48 = 454.24 um, less a 4.8 um halo on each side.

Every macro has a hard keep-out of one row along its pin edge, for pin access,
and the 4.8 um halo along its edge that faces the central channel. The channels
were widened from 16 to 21 rows because their mouths were the worst congestion
of the first placement (run 04).

The 480 read registers (60 a bank) are placed by the floorplan in the two rows
beyond the keep-out row, each under its A_DOUT pin, and fixed. The Liberty view
gives A_DOUT a load limit of 6.4e-14 pF, which no wire meets, so the DOUT nets
are excluded from repair, and no cell stands between DOUT and its register
(run 06).

Pins
----

Pins are placed in bus order by ``flow/pins.tcl``, each interface in a span of
its own. Pins on the west and east edges are on Metal3 and those on the north
edge on Metal2.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - span (um)
     - pins
   * - stream input, ``s_axis_*``
     - west
     - 20.0 to 344.9 (lower quarter, bottom strip)
     - 91
   * - write channel, ``wch_*``
     - east
     - 20.0 to 344.9 (lower quarter, bottom strip)
     - 130
   * - scan, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 802.0 to 856.0
     - 18
   * - clocks and resets, ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``
     - north
     - 886.0 to 898.0
     - 4
   * - AXI4-Lite write, ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``
     - north
     - 928.0 to 1,084.0
     - 52
   * - AXI4-Lite read, ``s_axil_ar*``, ``s_axil_r*``
     - north
     - 1,114.0 to 1,252.0
     - 46

The north pins are centred on the die, 3 um apart, with 30 um between the
groups. The supply pins are the TopMetal1 straps of the power grid.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - joins
   * - Metal1
     - rails on every row, 0.44 um
     - TopMetal1 by via stacks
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
which signals can cross a macro. The static IR drop has not been analysed yet.
Its limit is the specification's 3% a rail.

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
open in scan shift.

The clock tree is the next stage. The plan taps the SRAM clock pins about
0.5 ns ahead of the registers' mean arrival, and the constraints are read again
after the tree with ``clock_tree_built`` set, so that the port budgets count
from the mean clock arrival.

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

Results
-------

.. list-table:: Placed design (run 06), slow corner, func, ideal clocks
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack
     - +1.026 ns
   * - TNS
     - 0
   * - arbiter loop, worst slack at A_MEN, A_WEN, A_REN, A_ADDR
     - +1.681 ns
   * - worst DOUT path
     - +1.653 ns
   * - standard cells
     - 35,107, 601,029 um2
   * - utilisation
     - 49.3%
   * - density of the bottom strip, top strip, central channel, pin channels
     - 29%, 24%, 51%, 34%
   * - congested gcells (global route estimate)
     - 1,901, up to 202%

Every run is listed in ``runs/runs.csv``.

Flow
----

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - result
   * - ``synth``
     - ``build/dsf/synth/dsf_top.v`` and the stages for the equivalence check
   * - ``floorplan``
     - outline, pins, macros, read registers, power grid
   * - ``place``
     - global and detailed placement, ``build/dsf/place/dsf_top.def``
   * - ``ci-flow``
     - synthesis to global placement, the flow checks, and the equivalence of that netlist with the RTL
   * - ``check-floorplan``
     - ``tests/floorplan/check_floorplan.py`` on the placed DEF
   * - ``report``
     - slack, arbiter loop, area, cells and congestion of the placed design

A stage is redone when the SHA-256 of its inputs changes, whatever their dates.
From a clean build, ``ci-flow`` takes about half a minute on six threads.
The flow checks of ``ci-flow`` fail on an unconstrained endpoint, an unclocked
register or a loop (``check_setup``), a constraint that matches nothing, a macro
that is unplaced, turned, outside the core, off the grid or overlapping, and a
supply pin or grid that is not connected.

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
     - ``flow/floorplan.tcl``
   * - ``PDN_TCL``
     - ``flow/pdn.tcl``
   * - ``POST_DETAIL_PLACE_TCL``
     - ``flow/place.tcl``
   * - ``POST_FLOORPLAN_TCL``
     - free, for the flop swap of scan insertion
   * - ``POST_GLOBAL_PLACE_TCL``
     - free, for the stitching of the scan chains

With ``flow/scan_swap.tcl`` and ``flow/scan_stitch.tcl`` set in these two hooks
on the command line, the placed design kept +0.569 ns of setup slack and
+1.412 ns on the arbiter loop, at 52.8% utilisation, with eight chains of 760
and 761 flops (run 09).

The floorplan check holds the placed DEF to the outline (3:2 within 1%),
utilisation (56% or less before the tree), macro columns, facing pairs and
orientations, the keep-outs, the pin edges and bus order, the cell density of
the strips, the central channel and the pin channels (70% or less), eight scan
chains within one flop where chains exist, and the routing and supply layers of
the configuration and the specification's limits.
