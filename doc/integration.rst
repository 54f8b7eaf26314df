Integration
===========

The base formatter is delivered as one hard block, ``dsf_top``, in three
revisions: the base revision, the ECO revision with urgent row reads
(*Porirua-DSF data set formatter*, section ECO revision: urgent row reads) and
the metal revision, which moves the urgent threshold to one row and shows the
flag in ``STATUS`` bit 4 (*Porirua-DSF data set formatter*, section Metal
revision: urgent flag in STATUS).
Each comes with its GDS, LEF, Liberty views at the slow, typical and fast
corners, the final netlist, its SPEF and the SDC of each mode. Each revision is
one layout sold in two speed grades, 133 MHz and 160 MHz, and is signed off at
both (*Porirua-DSF data set formatter*, section Speed grades). ``make handoff``
writes the base revision's views to ``build/dsf/handoff/``, the ECO revision's
to ``build/eco/handoff/`` and the metal revision's to ``build/metal/handoff/``,
under the same file names. The block's ports, registers and protocol rules are
in *Porirua-DSF interface*, and its pin and supply plan in *Floorplan*. The
ECO and metal revisions' layouts are described in *Floorplan of the ECO and
metal revisions*.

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
       TopMetal1, obstruction up to TopMetal1
   * - timing
     - ``dsf_top_slow.lib``, ``dsf_top_typ.lib``, ``dsf_top_fast.lib``
     - each corner written in a session of its own, from the SDC without the
       driving cells of the port budgets
   * - netlist and parasitics
     - ``dsf_top.v``, ``dsf_top.spef``
     - for flat timing of the chip, with the scan chains stitched
   * - constraints
     - ``dsf_top_func_133.sdc``, ``dsf_top_func_160.sdc``, ``dsf_top_shift.sdc``
     - the functional mode at each grade (the same constraints with
       ``DSF_CORE_PERIOD`` set to 7.5 or 6.25 ns ahead of them) and scan
       shift, which is the same in both grades

Every view but the functional constraints serves both grades: the layout,
netlist and parasitics are those of the one layout, and the Liberty views hold
the block's delays, which do not depend on the clock that the chip drives. The
timing views were written with the 160 MHz constraints.

The derivative's views are made in the same way, under its block name.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``dsf_deep_top.gds``
     - merged with the SRAM layouts, fill included
   * - abstract
     - ``dsf_deep_top.lef``
     - pins on Metal2 (north) and Metal3 (west, east), supply pins on
       TopMetal1, obstruction up to TopMetal1, as the base's
   * - timing
     - ``dsf_deep_top_slow.lib``, ``dsf_deep_top_typ.lib``,
       ``dsf_deep_top_fast.lib``
     - each corner written in a session of its own, from the 133 MHz
       constraints without the driving cells of the port budgets
   * - netlist and parasitics
     - ``dsf_deep_top.v``, ``dsf_deep_top.spef``
     - for flat timing of the chip, with the scan chains stitched
   * - constraints
     - ``dsf_deep_top_func_133.sdc``, ``dsf_deep_top_shift.sdc``
     - the functional mode at 7.5 ns and scan shift

The derivative's ECO revision has the same views under the same file names and
block name, made from its own final layout.

The three revisions of the base have the same outline, pins, macro places,
clock tree and power grid, so any of them can stand in the same place of the
chip. Their netlists, SPEF and timing views differ, and the ECO and metal
revisions have one more flop than the base, in scan chain 5. The block
measures 2,034.72 x 1,345.68 um (2,738,082 um2, run 88), the same in releases
1.5 to 1.7. It is 4.32 um wider and 3.78 um taller than release 1.4's block
(2,030.40 x 1,341.90 um) and 0.48 um wider than that of releases 1.2 and 1.3,
with the same pin order and sides. A chip floorplan made for release 1.4 or
earlier must therefore place the block and its pins again. The metal
revision has the ECO revision's cells and fill in the same places and differs
from it only in wiring on Metal1 to Metal5, so a chip built with the ECO
revision's base layers takes it with new metal masks. From release 1.2 the base
carries 1,230 spare cells for such changes (*Floorplan*, section Spare cells).

The derivative has a larger outline of its own, with the base's pin sides, so
it cannot stand in the base's place. Its die measures 2,329.44 x 1,542.24 um
(3,592,556 um2, run 98), and its outline and pin positions are given in
*Floorplan of the derivative*, sections Outline of the derivative and Pins of
the derivative. Its ECO revision is made on the derivative's layout with the
macros, pins, clock tree and power grid left as they are, and it has the same
pins, outline and abstract. It is a
drop-in for ``dsf_deep`` in the chip's floorplan, and its netlist, SPEF and
timing views take the place of the derivative's. It has one more flop than the
derivative, in scan chain 3, and uses none of the derivative's spare cells
(*Floorplan of the derivative*, section Placement of the flag).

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

Timing budgets
--------------

The port budgets are those of the specification, the same in nanoseconds in
both grades, counted from the mean clock arrival at the block's registers,
which is 1.67 ns after ``core_clk`` at the slow corner and 0.71 ns at the
fast corner on the sign-off's extraction in all three revisions (runs 88, 88e
and 88m, the fast figure read from run 105's sign-off of the same layouts).
The arrival does not depend on the grade. The port registers sit within 149 um of their pins
(run 88), so the budgets are spent outside the block. The derivative has the
same budgets, counted from its own clock arrival, which is 1.870 ns at the
slow corner (run 98). Its port registers stand at most 63.6 um (stream), 78.7
um (write channel) and 52.8 um (AXI4-Lite) from their pins (runs 98 and 102).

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

The base block has eight scan chains of 762 or 763 flops (run 88), from
``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` and ``test_mode`` held at 1
while shifting at up to 25 MHz. ``test_mode`` opens every clock gate and bypasses the reset
synchronisers. In functional use both must be held at 0. *Scan* gives the
chain rules and the shift simulation. The derivative and its ECO revision have
the same scan ports, modes and shift rate, with eight chains whose lengths are
given in *Scan*, section Derivative with 512-word banks.
