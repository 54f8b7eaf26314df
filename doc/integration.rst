Integration
===========

The base formatter is delivered as one hard block, ``dsf_top``, in three
revisions: the base revision, the ECO revision with urgent row reads
(*Porirua-DSF data set formatter*, section ECO revision: urgent row reads) and
the metal revision, which moves the urgent threshold to one row and shows the
flag in ``STATUS`` bit 4 (*Porirua-DSF data set formatter*, section Metal
revision: urgent flag in STATUS).
Each revision is one layout sold in two speed grades, 133 MHz and 160 MHz,
and is signed off at both (*Porirua-DSF data set formatter*, section Speed
grades). ``make handoff`` writes the base revision's views to
``build/dsf/handoff/``, the ECO revision's to ``build/eco/handoff/`` and the
metal revision's to ``build/metal/handoff/``, under the same file names. The
block's ports, registers and protocol rules are in *Porirua-DSF interface*,
and its pin and supply plan in *Floorplan*. The ECO and metal revisions'
layouts are described in *Floorplan of the ECO and metal revisions*.

A second product, the derivative with 512-word banks, is delivered as the hard
block ``dsf_deep_top`` (*Porirua-DSF data set formatter*, section Derivative
with 512-word banks). It carries the base revision's function with four sub data
set slots and eight 512-word banks, and comes in one speed grade, 133 MHz, and
two revisions: the derivative itself and, from release 1.7, its ECO revision
``dsf_deep_eco`` with the urgent row reads of the base's ECO revision. No metal
revision of it is made. ``make handoff`` writes the derivative's views to
``build/deep/handoff/`` and those of its ECO revision to
``build/deep_eco/handoff/``, under the same file names.

Views
-----

Every view is written from the final layout by ``make handoff``, and the
parasitics, constraints and models come once for each corner. The derivative's
files carry its block name, ``dsf_deep_top``, in place of ``dsf_top``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``dsf_top.gds``
     - merged with the SRAM layouts, fill included
   * - abstract
     - ``dsf_top.lef``
     - pins on Metal2 (north) and Metal3 (west, east), supply pins on
       TopMetal1, obstruction up to TopMetal1, antenna figures on every signal
       pin (section Antenna figures)
   * - netlist
     - ``dsf_top.v``
     - for flat timing of the chip, with the scan chains stitched; every
       cell with a signal pin, the antenna diodes (``sg13g2_antennanp``)
       included, since their input pins load their nets; fill cells, which
       have supply pins alone, left out
   * - parasitics
     - ``dsf_top_slow.spef``, ``dsf_top_typ.spef``, ``dsf_top_fast.spef``
     - the sign-off's extraction at each corner (section Parasitics)
   * - constraints
     - ``dsf_top_func_133_CORNER.sdc``, ``dsf_top_func_160_CORNER.sdc``,
       ``dsf_top_shift_CORNER.sdc``, with ``CORNER`` ``slow``, ``typ`` or
       ``fast``
     - the functional mode at each grade and scan shift, which is the same in
       both grades (section Constraints); the derivative has
       ``func_133`` and ``shift`` alone
   * - timing models
     - ``dsf_top_slow.lib``, ``dsf_top_typ.lib``, ``dsf_top_fast.lib``
     - each written in a session of its own from that corner's parasitics and
       constraints (section Timing models)

Every view but the functional constraints serves both grades. The layout,
netlist and parasitics are those of the one layout, and the models hold the
block's delays, which do not depend on the clock that the chip drives. The
base revisions' models were written with the 160 MHz constraints and the
derivative's with its 133 MHz constraints. The derivative's ECO revision has
the same views under the same file names and block name, made from its own
final layout.

The three revisions of the base have the same outline, pins, macro places,
clock tree and power grid, so any of them can stand in the same place of the
chip. Their netlists, parasitics and timing views differ, and the ECO and metal
revisions have one more flop than the base, in scan chain 5. The block
measures 2,025.60 x 1,350.30 um (2,735,168 um2, run 124), with the same pin
order and sides as before. It is 9.12 um narrower and 4.62 um taller than the
block of releases 1.5 to 1.9 (2,034.72 x 1,345.68 um), so a chip floorplan
made for an earlier release must place the block and its pins again. The metal
revision has the ECO revision's cells and fill in the same places and differs
from it only in wiring on Metal1 to Metal5, so a chip built with the ECO
revision's base layers takes it with new metal masks. From release 1.2 the base
carries 1,230 spare cells for such changes (*Floorplan*, section Spare cells).

The derivative has a larger outline of its own, with the base's pin sides, so
it cannot stand in the base's place. Its die measures 2,321.28 x 1,547.28 um
(3,591,670 um2, run 131; releases 1.6 to 1.9: 2,329.44 x 1,542.24 um), and its outline and pin positions are given in
*Floorplan of the derivative*, sections Outline of the derivative and Pins of
the derivative. Its ECO revision is made on the derivative's layout with the
macros, pins, clock tree and power grid left as they are, and it has the same
pins, outline and abstract. It is a
drop-in for ``dsf_deep`` in the chip's floorplan, and its netlist, parasitics and
timing views take the place of the derivative's. It has one more flop than the
derivative, in scan chain 3, and uses none of the derivative's spare cells
(*Floorplan of the derivative*, section Placement of the flag).

Parasitics
~~~~~~~~~~

Each final layout is extracted once, with the sign-off's settings, and the
three files differ only in their capacitance unit.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - rules
     - the kit's ``IHP_rcx_patterns.rules``, model 0
   * - wire resistance
     - the technology LEF's, per square
   * - cut resistance
     - the technology LEF's: Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1
       4 ohm, TopVia2 2.2 ohm
   * - coupling
     - kept above 0.1 fF, grounded below
   * - slow (max RC)
     - capacitance x1.12 (``*C_UNIT 1.12 PF``), resistance as extracted
   * - typical
     - as extracted
   * - fast (min RC)
     - capacitance x0.88 (``*C_UNIT 0.88 PF``)

The fifteen files of the five layouts equal the sign-off's own parasitics but
for the date line (run 107). The flow's final SPEF of earlier releases took the
platform's cut resistance (2 ohm on Via1 to Via4, 0.4 ohm on TopVia1) and no
corner scaling, and is no longer shipped.

Constraints
~~~~~~~~~~~

The hand-off SDC are the project's functional and shift constraints as the
sign-off reads them, resolved on the final layout and written out by
``flow/handoff_sdc.tcl``. They read no other file and call no procedure of the
project or the sign-off. They were read with OpenSTA alone, and their port and
pin filters use its direction names (``input``, ``output``). The grade's
period is a number, the divider's clock gate is named by its instance
(``u_clkctl.u_cfg_gate.u_cell``, and ``u_dsf.u_clkctl.u_cfg_gate.u_cell`` in
the derivative), and every budget counts from the clock pin of one register,
given with ``-reference_pin``.

That register is the one whose clock arrival lies nearest the mean of the
core_clk (or cfg_clk) registers at that corner. The timer starts an input
from that pin's late, derated arrival with no reconvergence credit, which a
latency number cannot reproduce (it would move the stream input's slack by
about 84 ps at slow). The pin differs from corner to corner, so there is one
file for each corner. In each revision the picks are the same in both grades
and both modes, and each file gives the mean arrival in a comment beside the
pin.

.. list-table:: Mean clock arrival of the core_clk registers (ns), from the hand-off SDC's comment beside the pin (run 135)
   :header-rows: 1

   * - block
     - slow
     - typical
     - fast
   * - base, ECO and metal revisions
     - 1.719
     - 1.101
     - 0.739
   * - derivative and its ECO revision
     - 1.752
     - 1.116
     - 0.752

The ECO and metal revisions' means lie within 1 ps of the base's, and the
derivative's ECO revision's within 2 ps of the derivative's.

Flat timing
~~~~~~~~~~~

For flat timing, the chip reads the corner's Liberty of the kit's cells and
SRAM, the hand-off netlist, the SDC of the grade, mode and corner, and the
SPEF of the corner. No project file or sign-off library is needed. Timed so,
with the kit's Liberty and the hand-off folder alone,
every port's worst setup and hold slack (the worst path from each input and
to each output) equals the sign-off's per-path report of the same layout, in
both modes, at slow and fast, in all eight configurations. ``make signoff``
holds them within 5 ps (``tests/handoff/flat_run.sh``).

.. list-table:: Flat timing of the hand-off views against the sign-off (run 135)
   :header-rows: 1

   * - configurations
     - comparisons
     - worst difference of a port's slack
   * - base, ECO and metal revisions at 133 and 160 MHz
     - 24 (two modes, slow and fast, setup and hold each)
     - 0.000 ns
   * - derivative and its ECO revision at 133 MHz
     - 8
     - 0.000 ns

The comparison fails on a copy of the derivative's slow SDC with the
``-max`` budget of the AXI4-Lite write address cut from 7.5 to 7.0 ns, which
``make signoff`` requires. It compares the worst path of each endpoint, as the
sign-off reports them. An input whose worst path ends at an endpoint where
another start is worse does not show in that report, so a budget error on such
an input would go unseen.

Timing models
~~~~~~~~~~~~~

Each corner's model is written from that corner's parasitics and constraints
without the ports' driving cells, which the writer would count into every arc,
and without derates, which it would keep in the setup and hold arcs alone. The
models therefore hold the block at unit derate, and the chip adds the block's
on-chip variation margin of the table below to the slack that the model gives.

A chip that times the block by its model sees the clock insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``, the
earliest and latest clock-pin arrival over the registers and SRAMs. These are
not the mean arrival, since the SRAM clock pins lead the register mean by
0.362 to 0.486 ns at slow in the base revisions and 0.366 to 0.651 ns in the
derivative and its ECO revision (``tests/layout``, run 135). The mean is given in section Constraints.

The models were checked in a harness, a top whose one cell is the model, with
the hand-off SDC's budgets moved to the clock port by the reference pin's
arrival, its drivers, loads and functional case analysis, and derates at 1.
Timed at slow (setup) and fast (hold) at each grade that the revision is sold
in, each port group's worst slack agrees with flat timing at unit derate
within 20 ps, as do the clock-tree figures with the flat earliest and latest
clock-pin arrivals (``tests/handoff/model_run.sh``, in ``make signoff``).

.. list-table:: Model against flat timing at unit derate (run 135)
   :header-rows: 1

   * - configurations
     - comparisons
     - worst difference, port groups
     - worst difference, clock tree
   * - base, ECO and metal revisions at 133 and 160 MHz
     - 12
     - 7.4 ps
     - 4.5 ps
   * - derivative and its ECO revision at 133 MHz
     - 4
     - 5.9 ps
     - 4.8 ps

The check fails with the typical model timed as the slow one, which ``make
signoff`` requires.

.. list-table:: On-chip variation margin that the model leaves out (ns), base revision, flat slack with derates against without (run 135)
   :header-rows: 1

   * - port group
     - setup, slow
     - hold, fast
   * - stream inputs (``s_axis_*``)
     - 0.261
     - 0.083
   * - ``s_axis_tready``
     - 0.043
     - 0.018
   * - ``wch_credit``
     - 0.191
     - 0.079
   * - ``wch_data``, ``wch_valid``
     - 0.043
     - 0.011
   * - ``core_rst_n``, ``cfg_rst_n``
     - 0.197
     - 0.084
   * - ``cfg_phase``
     - 0.039
     - 0.015
   * - scan inputs
     - 0.209
     - 0.083
   * - scan outputs
     - 0.073
     - 0.012
   * - AXI4-Lite inputs
     - 0.189
     - 0.026
   * - AXI4-Lite outputs
     - 0.041
     - 0.011

The ECO and metal revisions' margins lie within 3 ps of the base's. The
derivative's are larger on its inputs, up to 0.312 ns on the stream at slow
and 0.226 ns on the AXI4-Lite inputs, and its outputs' at most 0.109 ns, on
the scan outputs (run 135).

The AXI4-Lite ports are timed inside the block on cfg_clk, which the block
makes from core_clk. The model gives them arcs on ``core_clk``, through the
divider's clock gate. A chip that times them by the model must therefore give
the paths between its AXI4-Lite clock, which rises on every other core_clk
rising edge (``cfg_phase``), and core_clk two cycles for setup and the
launching edge for hold:

.. code-block:: tcl

   set_multicycle_path 2 -setup -end -from [get_clocks cfg_clk] -to [get_clocks core_clk]
   set_multicycle_path 1 -hold -end -from [get_clocks cfg_clk] -to [get_clocks core_clk]
   set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks cfg_clk]
   set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks cfg_clk]

Here cfg_clk stands for the chip's AXI4-Lite clock. With these paths the
AXI4-Lite ports correlate within the same 20 ps as the other groups. Without
them the model times them one core period short (7.5 ns at 133 MHz), which the
harness check requires to fail. Flat timing needs no such paths, since the
hand-off SDC makes cfg_clk on the clock gate.

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of the abstract carries the figures that a chip's router and
antenna check read. ``ANTENNAGATEAREA`` stands on the 161 inputs, the sum of
the cell gate areas on the pin's net. ``ANTENNADIFFAREA`` stands on the 180
outputs, the diffusion of the cell that drives the pin, and on any input whose
net holds an antenna diode, the diode's diffusion. The figures stand on the
highest layer that the pin's net uses inside the block, since the cells join
the pin only once that layer is built.

.. list-table::
   :header-rows: 1

   * - Revisions
     - Figures
     - Largest gate area
     - Largest diffusion area
   * - base, ECO, metal
     - 341: 161 gate, 180 diffusion; no pin's net holds an antenna diode
     - 1.451 um2 (``core_clk``)
     - 0.709 um2 (``cfg_phase``)
   * - derivative, derivative ECO
     - 343: 161 gate, 182 diffusion; the nets of ``scan_in[0]`` and
       ``scan_in[5]`` each hold an ``sg13g2_antennanp`` diode, so these two
       inputs carry a diffusion area beside their gate area
     - 1.451 um2 (``core_clk``)
     - 2.015 um2 (``scan_in[0]`` and ``scan_in[5]``)

``flow/pin_antenna.py`` holds each figure to the sum of the kit's cell figures
on the pin's net, and ``make signoff`` reads the abstracts back and fails on a
signal pin without them.

Clocks and resets
-----------------

The chip drives ``core_clk`` at 133 MHz (7.5 ns) or, for the faster grade, 160
MHz (6.25 ns). The derivative and its ECO revision take 133 MHz alone. cfg_clk
is made inside the block by a clock gate that passes every other core_clk pulse,
so its rising edges fall on core_clk rising edges. The AXI4-Lite master must run
on a clock aligned to those edges; ``cfg_phase`` is high in the core cycle that
ends on a cfg_clk rising edge and can be used to align it.

Both resets are synchronised inside the block in assertion and release, so
each must be held low for at least four core_clk cycles while the clock runs.
When both resets rise in cycle R, the master must not change its AXI4-Lite
signals in cycle R + 3 (*Porirua-DSF interface*, section AXI4-Lite slave). The
host and the write channel must be reset with ``core_rst_n``. The derivative
has the same clocks and resets.

The write channel must return the credit of every beat it takes within a
bounded time, without waiting for later beats, because a credit-limit load
waits for an empty channel (*Porirua-DSF interface*, section Write channel).

Timing budgets
--------------

The port budgets are those of the specification, the same in nanoseconds in
both grades, counted from the mean clock arrival at the block's registers
(section Constraints). The arrival does not depend on the grade. The port
registers sit within 143 um of their pins (run 124), so the budgets are spent
outside the block. The derivative has the same budgets, counted from its own
clock arrival. Its port registers stand at most 59.7 um (stream), 74.4 um
(write channel) and 57.0 um (AXI4-Lite) from their pins (run 131).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, functional mode
   * - ``s_axis_*``
     - core_clk
     - 3.4 ns
   * - ``wch_*``
     - core_clk
     - 3.8 ns, with a load of 20 fF
   * - ``s_axil_*``
     - cfg_clk (15 ns or 12.5 ns)
     - 7.5 ns
   * - ``cfg_phase`` and the other ports
     - core_clk
     - 3.75 ns
   * - every port in scan shift
     - core_clk at 40 ns
     - 16 ns

Power
-----

The supply pins are the block's vertical TopMetal1 stripes, VDD and VSS
alternating. TopMetal2 is left to the chip. The block's grid was checked with
feed points where horizontal TopMetal2 straps, each net every 150 um, would
cross the TopMetal1 stripes of their own net. With those feeds the static drop
on each rail is at most 0.16% in the 133 MHz grade and 0.19% (2.30 mV) in the
160 MHz grade, in all three revisions (runs 88, 88e and 88m), at a workload
power of 39.80 to 40.08 mW and 47.76 to 48.09 mW. The specification's 3% is
shared between the block and the chip, since their drops add, so the chip
keeps almost all of it.

The derivative's supply pins and grid follow the same pattern. Its workload
power at the typical corner is at most 44.5 mW, the 133 MHz grade's 42.0 mW
plus 2.5 mW for its larger banks (*Porirua-DSF data set formatter*, section
Derivative with 512-word banks). It draws 42.58 mW, with a static drop of
0.14% (1.72 mV) on the worst rail (run 98). Its ECO revision has the same
supply pins, grid and goal, and the same figures (run 102).

Scan
----

The base block has eight scan chains of 763 or 764 flops (run 124), from
``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` and ``test_mode`` held at 1
while shifting at up to 25 MHz. ``test_mode`` opens every clock gate and bypasses the reset
synchronisers. In functional use both must be held at 0. *Scan* gives the
chain rules and the shift simulation. The derivative and its ECO revision have
the same scan ports, modes and shift rate, with eight chains whose lengths are
given in *Scan*, section Derivative with 512-word banks.
