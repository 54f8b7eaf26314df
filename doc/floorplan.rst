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
standard-cell area of the first routed layout (run 19), which holds the scan
flops, the clock tree, the hold buffers and every repair. ``flow/outline.tcl``
derives the core and die from that figure.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - standard cells of run 19, routed, without fill
     - 731,601 um2
   * - macros (8 x 784.48 x 118.78 um)
     - 745,444 um2
   * - core area at 56%
     - 2,637,581 um2
   * - core (3:2, on the 0.48 x 3.78 um site grid)
     - 1,989.12 x 1,326.78 um
   * - die (core plus 64 sites a side across and 4 rows a side upright)
     - 2,050.56 x 1,357.02 um, 2.783 mm2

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
     - centred, strips of 343.98 um below and 341.36 um above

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
(run 06). In run 31 the largest A_DOUT load at the slow corner, wire and register
pin together, is 0.0069 pF (bank 2, A_DOUT[59]) and the median is 0.0052 pF,
both far below the 0.064 pF at which the SRAM's delay table ends.

Pin channels
------------

Each channel mouth carries about 260 data, address and enable wires of two
banks into the central channel. Placement is held to 20% density over the inner
160 um of every channel, which keeps the mouth for these wires. The five rows
along each pin edge, with the keep-out row and the fixed read registers, are
left out of that zone. Without it the mouths held most of the global-route
overflow (runs 10 to 18). The channels were widened from 16 to 21 rows for the
same reason in run 04, and 24 rows did not help (run 13).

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
     - 20.0 to 339.3 (lower quarter, bottom strip)
     - 91
   * - write channel, ``wch_*``
     - east
     - 20.0 to 339.3 (lower quarter, bottom strip)
     - 130
   * - scan, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 800.3 to 854.3
     - 18
   * - clocks and resets, ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``
     - north
     - 884.3 to 896.3
     - 4
   * - AXI4-Lite write, ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``
     - north
     - 926.3 to 1,082.3
     - 52
   * - AXI4-Lite read, ``s_axil_ar*``, ``s_axil_r*``
     - north
     - 1,112.3 to 1,250.3
     - 46

The north spans are centred on the die, 3 um a pin, with 30 um between the
groups. The supply pins are the TopMetal1 straps of the power grid.

Every register that a stream, write-channel or AXI4-Lite port reaches through
buffers is placed by ``flow/port_registers.tcl`` at the end of the floorplan,
on the nearest free sites to its pin, and fixed. The row on either side of a
bank is left free, since a register there broke the kit's Metal1 spacing
against the bank (run 29). The 260 registers lie within 137 um of their pins
(run 30), so the port budgets are spent outside the block.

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
open in scan shift.

Clock tree
----------

One tree is built for core_clk, through the 1,184 clock gates and the divider
gate, so the cfg_clk branch is balanced with the core registers. Leaves drive
at most 8 sinks (``CTS_CLUSTER_SIZE``), since the Liberty fanout limit of 8
binds the tree too, and tree cells stand at most 160 um apart
(``CTS_BUF_DISTANCE``).

The eight SRAM clock pins are taken off core_clk before the tree is built
(``flow/cts_pre.tcl``) and tapped from the register tree afterwards
(``flow/cts.tcl``). The SRAM's clock-to-DOUT of about 5.3 ns at the slow corner
leaves the read register only about 1.4 ns otherwise. Each bank is connected to
a node of the tree within 200 um of its clock pin, at a buffer or at an inverter
whose output has the clock's own sense. The tree builder makes its upper levels
of inverters, so the buffers alone offer no node early enough (run 28). The
nodes are ranked by their arrival plus an allowance for the wire, and the
closest of the first ten, measured once connected, is kept. A node feeds two
banks at most, which keeps the slew at their clock pins within the limit. The
target is 0.5 ns ahead of the mean arrival at the registers.

Then the constraints are read again with ``clock_tree_built`` set, so that the
port budgets count from the mean register arrival, and setup and hold are
repaired before detailed placement. Setup is repaired with 0.3 ns of margin,
because the sign-off's extraction at maximum RC read the long wires into the
banks up to 0.6 ns slower than the flow's estimate (run 19). Hold is repaired
with 0.1 ns of margin, which the SRAM inputs need (A_DIN hold is about 1.0 ns
at the slow corner and 0.35 ns at the fast one). Slew and load are repaired
with 20% in hand.

``scan_en`` and ``test_mode`` reach their 6,084 scan flops and 1,184 gate test
pins through buffer trees of fanout 8 that repair builds, and every
``scan_in`` port drives a buffer that the stitching adds.

.. list-table:: Tree of run 30, slow corner
   :header-rows: 1

   * - figure
     - value
   * - latency at the registers (tree builder)
     - 2.04 to 2.20 ns
   * - depth
     - 25 to 29 cells, 2,404 leaf buffers
   * - SRAM clock pins ahead of the mean, placement estimate
     - 0.43 to 0.55 ns
   * - SRAM clock pins ahead of the mean, extracted after the ECO
     - 0.34 to 0.55 ns

Routing
-------

Signals use Metal1 to Metal5. Placement is judged with Metal2 to Metal5, and
Metal1 is opened to signals from the global route on, where it adds horizontal
tracks in the pin channels (run 14). The tracks follow the technology pitches,
0.48 um upright and 0.42 um across, on every signal layer (``flow/tracks.tcl``).
The platform's tracks lie off the cells' pin grid and give the horizontal layers
0.48 um.

The global route runs up to 100 rounds and must end without overflow, or the
flow stops there. Since run 31 it does so after the first route and after each
repair. Antennas are repaired after the global route and
again by the detailed router. Fill cells (``sg13g2_fill_*``, no decap, which
breaks the kit's Metal1 spacing rule) are placed before the detailed route.

ECO
---

``make eco`` repairs the routed database before the final views are written
(``flow/eco_electrical.tcl``). It extracts the routed wires with the kit's
nominal rules and repairs slew and load with a fifth in hand, because the
sign-off reads 12% more capacitance at the slow corner. Repair leaves bank
inputs whose slew it blames on neighbouring wires, so every SRAM data, address
and enable pin that has used three quarters of its 0.595 ns limit gets a buffer
beside it. It then repairs setup on the same wires with 0.8 ns of margin, because small
cells on long wires into the bank address pins read up to 0.5 ns slower at
maximum RC than on these nominal wires (run 26). Fill is removed for the edit,
the nets whose pins or cells changed or moved lose their wires, and the global
and detailed routes are run again incrementally before fill is placed anew. In
run 30 it buffered 12 bank inputs, resized 99 cells, routed 235 nets again and
took about 20 seconds.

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

.. list-table:: Final layout (run 31)
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, sign-off, slow corner with maximum RC
     - +0.646 ns
   * - worst hold slack, sign-off, fast corner with minimum RC
     - +0.078 ns
   * - arbiter loop, worst slack at A_MEN, A_WEN, A_REN, A_ADDR (flow)
     - +1.173 ns
   * - standard cells without fill
     - 40,022, 730,971 um2
   * - utilisation, sign-off
     - 55.94%
   * - die
     - 2,050.56 x 1,357.02 um
   * - power on the workload, typical corner
     - 47.2 mW
   * - static IR drop, worst rail
     - 0.18% (2.2 mV)
   * - clock skew, sign-off, slow corner
     - 0.468 ns
   * - mean arrival at the core_clk and cfg_clk registers, sign-off, slow corner
     - 2.210 ns and 2.154 ns
   * - port registers, worst distance to the pin (stream, write channel, AXI4-Lite)
     - 122, 137 and 121 um
   * - global route, overflowing tracks
     - 0
   * - detailed route and DRC violations
     - 0 and 0

The whole sign-off of run 31 passed, with 30 checks passed and none open. The
scan shift and four-state checks passed on the final netlist.
``runs/signoff.csv`` holds the run's main figures, written by
``signoff run --record``.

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
     - slew and load repaired on the extracted wires, routed again
   * - ``final``
     - ``build/dsf/final/dsf_top.{odb,def,gds,v,spef}``, the GDS merged with the SRAM's
   * - ``signoff``
     - ``signoff run signoff/dsf.toml``, and the scan shift and four-state checks of the final netlist
   * - ``handoff``
     - GDS, LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and SDC in ``build/dsf/handoff``
   * - ``ci-flow``
     - synthesis to global placement, the flow checks, and the equivalence of that netlist with the RTL
   * - ``check-floorplan``
     - ``tests/floorplan/check_floorplan.py`` on the placed DEF
   * - ``report``, ``report-final``
     - slack, arbiter loop, area and cells of the placed or the routed design
   * - ``picture``
     - ``doc/layout.png`` from the final DEF

``make signoff`` takes ``SIGNOFF_CONFIG`` and ``SIGNOFF_OUT`` to run another
configuration or into another folder, and fails if the sign-off or either of the
two simulations fails.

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
