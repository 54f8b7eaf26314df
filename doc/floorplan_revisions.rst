Floorplan of the ECO and metal revisions
========================================

The ECO revision (*Porirua-DSF data set formatter*, section ECO revision:
urgent row reads) is made on the routed base layout by an engineering change,
and the metal revision (*Porirua-DSF data set formatter*, section Metal
revision: urgent flag in STATUS) on the ECO revision's final layout by
rewiring alone. Both keep the base's macros, pins, pin order, outline, clock
tree and power grid, which are described in *Floorplan*. Their final layouts
are run 124e, made on the base of run 124, and run 124m, made on run 124e.
The tables of the ECO's and the metal change's steps give release 1.5's runs
88e and 88m, made by the same scripts on the base of run 88.

ECO revision
------------

The patched RTL is synthesised (``make eco-synth``), and a golden netlist is
built from it (``flow/eco_chains.tcl``, ``flow/eco_golden.tcl``). Every flop of
the base keeps its scan cell, scan input and scan enable as in the routed base,
the lockup latch is rebuilt behind the same flop, and the scan outputs are
driven through the base's buffers. A new flop joins the shortest chain after
the flop of that chain that lies nearest the registers feeding it. The spare
flops are not in the chain list.

The golden netlist keeps the base's clock network. The ECO's synthesis numbers
and groups its clock gates in its own way, and the netlist update matches cells
by name, so each gate of the ECO takes the name of the base gate whose registers
it shares most, largest shares first, and the update keeps the base's gates and
trees. Every base register stays on its base gate. A register that the ECO's
synthesis clocks from another gate (the four of ``u_bank_arb.parity_row[1]``,
which it gates apart from ``clockgate$_725``) goes back to its base gate, and a
multiplexer before D, selected by the enable of the gate that synthesis gave
it, holds it while that enable is low. The gate that synthesis made for them is
left out. The base gate's enable covers theirs, which the equivalence check of
the ECO revision proves.

``flow/eco.tcl`` then takes the routed base over to the golden netlist with the
router's netlist update, which pairs cells by name and brings in only the gates
of the cones whose function changed. The A_DOUT nets, held against buffering,
are released for the update and must come out of it unchanged. The update keeps
only cells that drive something, so the script records the spares and their tie
nets before it, puts back any that it drops, and stops if a spare's cell or
place differs from the base after the repair.

Each new cell is placed at the mean place of the cells it connects to, over
eight rounds and without nets of more than 24 pins, so that a new flop sits
among its loads. A new flop takes its clock from the nearest free-running leaf
with fewer than eight sinks. The update once hung the urgent flag on a branch
net of the tree 0.77 ns ahead of the leaves, which gave 0.95 ns of clock skew at
sign-off (run 43e). The buffer trees' groups are full, so a load of the change
that the update hangs on a full leaf (the flag's reset and scan enable) shares
a new buffer with the leaf's nearest load. The new cells are legalised with
every unchanged base cell locked, and the nets whose pins changed or moved are
routed again, globally and in detail.

The script records the driver of every pin on the clock network before the
update and stops if any pin changes driver or a new cell other than a new
register on a base leaf joins the network. It adds no clock buffer and puts no
delay cell on a scan input.

The change is then repaired on the extracted wires, slew and load with a fifth
in hand and setup with 1.2 ns in hand, as in the routed repair of the base
(*Floorplan*, section Routed repair). With 0.8 ns (run 35) the sign-off read
+0.289 ns at bank 6 ``A_ADDR[0]``, where small cells on long wires into the bank
were 0.48 ns slower at maximum RC. The repaired cells are legalised again with
the base locked and routed a second time, and fill is placed anew.

The sign-off's frozen check compares the pins, pin order, outline, clock tree,
placement and the TopMetal1 and TopVia1 layers with the routed base and excepts
only the cells of the change itself: the swept gates, the cells that the
repair resized and moved, and the urgent flag, a new sink on a clock leaf. The
exceptions are written from the frozen check's snapshots by
``runs/frozen_changes.py``. The sign-off also bounds the cells added (150) and
the cells moved or resized (300). Metal5 carries both the supply straps and
signal wires, so ``tests/layout/grid_frozen.py`` compares the supply nets'
shapes in the two final DEF files.

.. list-table:: ECO of run 88e on the base of run 88
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved (sign-off's figures)
     - 79, 12, 1, 1
   * - clock network
     - no cell added, no clock pin on another driver
   * - frozen exceptions
     - 14: 12 swept cells, 1 moved cell and the flag
   * - supply shapes (``tests/layout/grid_frozen.py``, run 89)
     - 42,533, unchanged
   * - the urgent flag, ``u_framer.row_urgent$_DFF_PP0_`` (``runs/flag_place.py``,
       measured in run 107)
     - origin at (960.96, 827.82) um in the central channel, 145.8 um from the
       west column and level with the upper pin channels, with its 7 loads
       within 69.2 um
   * - the urgent flag's clock leaf (measured in run 107)
     - ``clknet_leaf_61_core_clk``, 7 sinks with the flag, its buffer 224.3 um
       from the flag
   * - the urgent flag's scan chain (measured in run 107)
     - chain 5, which then holds 763 flops, after ``u_framer.words[4][49]``
   * - clock skew of the core_clk registers, slow corner (``tests/layout``,
       run 108)
     - 0.217 ns, against the base's 0.216 ns
   * - SRAM clock window at 6.25 ns (``runs/sram_window.py``)
     - 0.299 to 0.898 ns, leads 0.455 to 0.584 ns

The ECO's paths into the bank inputs are longer than the base's, so its SRAM
clock window is narrower than the base's 0.299 to 1.609 ns, and the leads lie
inside both (*Floorplan*, section SRAM clock window). The upper bound of banks
1 to 7 is set by setup at the bank inputs on paths from the urgent flag, and
that of bank 0 by ``u_bank_arb.g_bank[0].column_request[0]`` to A_ADDR[0].
Bank 5 sets both ends of the common window, and its clock stands 0.204 ns
above the lower bound and 0.395 ns under the upper one. At 7.5 ns the common window
is 0.299 to 2.214 ns.

.. list-table:: SRAM clock window by bank at 6.25 ns, runs 88e and 88, measured in run 107 (ns ahead of the register mean, slow corner)
   :header-rows: 1

   * - bank
     - ECO window
     - base window
     - ahead of the mean, ECO (base)
     - least margin above the lower bound, either revision
   * - 0
     - 0.097 to 1.829
     - 0.097 to 2.192
     - 0.544 (0.544)
     - 0.447
   * - 1
     - 0.086 to 1.907
     - 0.086 to 2.384
     - 0.542 (0.542)
     - 0.455
   * - 2
     - 0.065 to 1.479
     - 0.066 to 1.820
     - 0.455 (0.455)
     - 0.389
   * - 3
     - 0.141 to 1.092
     - 0.141 to 1.609
     - 0.462 (0.461)
     - 0.320
   * - 4
     - 0.278 to 1.903
     - 0.278 to 2.073
     - 0.500 (0.500)
     - 0.223
   * - 5
     - 0.299 to 0.898
     - 0.299 to 1.677
     - 0.503 (0.503)
     - 0.204
   * - 6
     - 0.192 to 1.115
     - 0.192 to 1.976
     - 0.571 (0.571)
     - 0.379
   * - 7
     - 0.240 to 1.151
     - 0.239 to 1.826
     - 0.584 (0.584)
     - 0.345

The metal revision keeps the ECO revision's tree, and its SRAM clock arrivals
equal the ECO revision's to 1 ps (``tests/layout``, run 108).

Metal revision
--------------

No cell is added, removed, moved or resized, fill included, and the power
grid's TopMetal1 and TopVia1 are untouched. ``flow/metal_map.py`` maps the
change onto spare and existing cells and writes it as connection edits:

* The urgent flag loads when in_flight[7:3] are all 0 and in_flight[2] and
  in_flight[1] are not both 1. Two NOR2 gates, an AOI21, a NAND2 and a mux2 of
  group ``spare_64`` build this from the counter's register outputs, and the
  flag's D pin moves to the mux output.
* The ECO's old cone of the flag stays in place and drives nothing. Each of its
  inputs stays on its live net where that net keeps to the fanout limit of 8,
  and otherwise goes to the nearest tie net with room, within the tie bound of
  100 um (*Floorplan*, section Tie cells). The new cone's own group put such
  inputs 201 to 252 um from their ties in run 88m's first map.
* ``STATUS`` bit 4 leaves the flag's net through the spare buffer
  ``spare_63_buf`` beside the flag, and the buffer of group ``spare_33`` near
  the control registers drives the rest of a long wire. The flag's gate loads
  move behind the reserve buffer ``spare_reserve_0_buf_0``, so that the
  flag's net, which closes the arbiter loop, drives only the repair buffers of
  the loop's worst paths and the two buffers, less than in the ECO revision.
* The read data of bit 4 becomes ``old | (read & flag)``, where ``read`` is a
  ``STATUS`` read accepted outside core reset, in an AOI21, an inverter and a
  mux2 of group ``spare_33`` under the control registers. ``read`` is found in
  the netlist as the Boolean difference of bit 3's read data with respect to
  limit_pending, which ``STATUS`` bit 3 reads. No single net carries it, and it
  is taken as the AND of two nets of that cone.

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
incremental route of the same kind of change also moves neighbouring nets.

The sign-off freezes the metal layout against the ECO revision's final
database with no exception: base layers (every cell in its place, fill
included), pins, pin order, outline, clock tree, and the TopMetal1 and TopVia1
layers.

.. list-table:: Metal change on the ECO layout of run 88e (run 88m)
   :header-rows: 1

   * - figure
     - value
   * - frozen check
     - 7 of 7 items passed at both grades; 0 cells added, removed, resized or
       moved
   * - spares used
     - 11: two AOI21, two mux2, two NOR2, a NAND2, an inverter, two
       ``sg13g2_buf_8`` and one reserve ``sg13g2_buf_4`` beside the flag
   * - nets changed
     - 33
   * - held neighbours freed for the second route
     - 19, of which 2 moved; the first route left three rule faults at
       hemmed-in pins
   * - wire added
     - 2,021 um: Metal1 -47, Metal2 +190, Metal3 +515, Metal4 +1,362,
       Metal5 +1
   * - rule faults, antenna faults of the changed nets
     - 0, 0
   * - clock arrivals
     - 6,180 register clock pins, largest shift 3.2 ps, no clock net routed
       again
   * - inputs of the ECO's old flag cone
     - five on their live nets, one on the nearest tie with room (62.1 um net)

The wire to the read data crosses from core_clk to cfg_clk under the north
pins, and it has a whole core_clk period.

Results of the revisions
------------------------

Runs 124e and 124m are signed off at both grades, each configuration with
SIGNOFF PASS and 30 checks passed in the recorded run 132. The layout checks,
the scan shift and four-state simulations through each revision's chains and
the comparison of the supply grids pass on them. The loop through the flag is
read with ``runs/flag_paths.tcl`` on the sign-off's extraction.

.. list-table:: Final layouts of the base (run 124), the ECO revision (run 124e) and the metal revision (run 124m)
   :header-rows: 1

   * - figure
     - run 124, base
     - run 124e, ECO
     - run 124m, metal
   * - worst setup slack, slow corner, at 6.25 ns and 7.5 ns
     - +0.299 and +1.549 ns
     - +0.289 and +1.539 ns
     - +0.128 and +1.378 ns
   * - worst hold slack, fast corner, both grades
     - +0.086 ns
     - +0.086 ns
     - +0.086 ns
   * - loop through the urgent flag at 6.25 ns and 7.5 ns
     -
     - +0.289 and +1.539 ns
     - +0.128 and +1.378 ns
   * - flag to the read data of ``STATUS`` bit 4, setup at 6.25 ns and
       7.5 ns (slow), hold (fast)
     -
     -
     - +3.872 and +5.122 ns, +0.581 ns
   * - workload power, typical corner, at 160 and 133 MHz
     - 47.80 and 39.83 mW
     - 47.83 and 39.86 mW
     - 48.14 and 40.12 mW
   * - clock skew, slow corner, in the sign-off report
     - 0.220 ns
     - 0.225 ns
     - 0.226 ns
   * - cells without fill, area, utilisation
     - 39,151, 723,390 um2, 56.06%
     - 39,240, 724,098 um2, 56.09%
     - the ECO revision's
   * - die
     - 2,025.60 x 1,350.30 um, 2,735,168 um2
     - the same
     - the same
   * - tie nets, longest (``tests/layout``)
     - 764, 96.3 um
     - 765, 96.3 um
     - 765, 96.3 um
   * - detailed route and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

The worst setup path of the ECO and metal revisions at both grades is the
loop through the urgent flag to bank 2's ``A_ADDR[3]``, and the base's runs
from ``s_axis_tkeep[2]`` into the packer's skid buffer.
