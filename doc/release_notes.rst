Release notes
=============

A release of Porirua-DSF is a commit that its release run, a ``make signoff``
from a clean checkout with an empty home folder and no environment but
``PATH``, rebuilds and signs off. Releases 1.0 to 1.5 build up the base block
with its ECO and metal revisions, releases 1.6 and 1.7 add the derivative and
its ECO revision, release 1.8 changes documents alone, release 1.9 makes
the hand-off views those of the sign-off, and release 1.10 repairs ``FLUSH``
and ``wch_data``, makes the die 3:2 and times ``scan_en`` in shift, and
release 1.11 puts the antenna diodes in the hand-off netlist. Releases 1.0 to 1.4 are described in
*Release notes of releases 1.0 to 1.4*.

Release 1.5
-----------

Release 1.5 is commit ``f46ad6a``. It puts the outline on the specification's
56% rule at release 1.4's recovered cell area, a 3:2 core of 348 rows by 4,111
sites within a die goal of at most 2,738,100 um2 (*Runs 80 to 90: the outline
on the 56% rule*). A ``make signoff`` from a clean checkout of it (run 89, 28
minutes) rebuilt the three revisions with layouts line for line those of runs
88, 88e and 88m, passed the release sign-off of each at both grades
(SIGNOFF PASS, 30 passed for the base and 31 for the ECO and metal revisions)
and the project's own checks of each (utilisation, clock tree, port
registers, ties, scan shift, four-state simulation, supply grid), and ended
with exit status 0. ``make handoff`` then wrote each revision's views in 19 s,
the abstract 2,034.72 x 1,345.68 um. The extra rules of the kit's DRC ran on
run 89's three GDS files in run 90 and found no marker (about 16 minutes each,
three side by side).

Release 1.5 keeps the RTL, the constraints, the margins, the transition limit
and release 1.4's area levers. It builds the outline from 348 rows by 4,111
sites, holds every tie net to 100 um (the port registers place their ties
among them), thins the placement beyond each channel mouth's halo, and changes
the routed repair in four places that sign-off misses on the new outline
called for. These are the technology LEF's cut resistance in the flow's
extraction, root buffers on trees whose top buffers see a slow edge, tree
buffers sized for the repair's setup margin, and cells sized down checked
again after the detailed route. Area comes from ``runs/area_classes.py`` on
the final layouts (``runs/area_71.rst``, ``runs/area_88.rst``) and power by
class from ``runs/power_classes.py`` on the sign-off power tables of the base
at both grades (runs 71 and 88, ECO and metal in brackets where they differ).

.. list-table:: Release 1.4 and release 1.5
   :header-rows: 1

   * - figure
     - release 1.4 (runs 71, 71e, 71m)
     - release 1.5 (runs 88, 88e, 88m)
   * - core, die
     - 347 rows by 4,102 sites, 1,968.96 x 1,311.66 um; 2,030.40 x 1,341.90
       um, 2,724,594 um2
     - 348 rows by 4,111 sites, 1,973.28 x 1,315.44 um; 2,034.72 x 1,345.68
       um, 2,738,082 um2
   * - utilisation (``tests/layout``)
     - 56.44% (56.47%), missed
     - 56.13% (56.15%)
   * - scan flops of the function and the lockup latch
     - 6,103 cells, 387,904 um2
     - 6,103 cells, 388,015 um2
   * - other logic
     - 20,544 cells, 211,904 um2
     - 20,479 cells, 212,581 um2
   * - repair buffers: timing, slew and load, fanout, hold, ports
     - 6,669 cells, 52,385 um2
     - 6,397 cells, 49,823 um2
   * - buffer trees, with the deepest path of ``scan_en`` and of the core reset
     - 2,352 cells, 18,552 um2; 5 and 4 buffers
     - 2,516 cells, 20,029 um2; 5 and 5 buffers (the reset's root buffer)
   * - clock tree, gates and SRAM taps
     - 1,275 cells, 22,411 um2
     - 1,195 cells, 21,720 um2
   * - ties outside the spares, longest tie net (``tests/layout``, every tie)
     - 461, of them 232 on the banks' pins; 142.6 um, 11 nets over 100 um
     - 512, of them 232 on the banks' pins and 60 among the port registers;
       100.0 um
   * - spares
     - 1,230 cells, 15,618 um2
     - the same
   * - cells without fill
     - 38,638, 712,143 um2 (38,709, 712,834 um2)
     - 38,432, 711,502 um2 (38,499, 712,083 um2)
   * - setup slack at 6.25 ns and 7.5 ns, sign-off
     - base +0.129 and +1.379 ns; ECO +0.165 and +1.415 ns; metal +0.165 and
       +1.415 ns
     - base +0.184 and +1.434 ns; ECO +0.192 and +1.442 ns; metal +0.056 and
       +1.306 ns
   * - hold slack, fast corner
     - +0.077 ns in all three
     - +0.081 ns in all three
   * - clock skew of the ``core_clk`` registers (``tests/layout``), slow corner
     - 0.206 ns; 0.206 ns; 0.205 ns
     - 0.185 ns; 0.184 ns; 0.183 ns
   * - clock skew in the sign-off report (``clock_skew_ns``)
     - 0.272 ns in all three
     - 0.216 ns; 0.217 ns; 0.217 ns
   * - workload power at 133 and 160 MHz
     - 40.06 and 48.07 mW (ECO the same, metal 40.33 and 48.39)
     - 39.80 and 47.76 mW (ECO 39.81 and 47.77, metal 40.08 and 48.09)
   * - power at 133 and 160 MHz: clock tree and gates
     - 5.78 and 6.94 mW
     - 5.56 and 6.67 mW
   * - power at 133 and 160 MHz: registers
     - 15.95 and 19.14 mW
     - 15.90 and 19.08 mW
   * - power at 133 and 160 MHz: SRAMs
     - 7.46 and 8.95 mW
     - 7.46 and 8.95 mW
   * - power at 133 and 160 MHz: repair buffers and trees
     - 6.23 and 7.48 mW
     - 6.27 and 7.52 mW
   * - power at 133 and 160 MHz: other logic
     - 4.64 and 5.57 mW
     - 4.62 and 5.54 mW
   * - wire length
     - 3,148,465 um
     - 3,133,864 um
   * - global route, gcell edges over the adjusted capacity, first route and
       after the repairs
     - 12 and 2
     - 0 and 0

The area moved by 641 um2. The repair buffers fell by 2,562 um2 on the larger
core, while the trees grew by 1,477 um2 (root buffers and timing sizes) and the
ties by 370 um2 (the port registers' row ties). Utilisation is 56.13%, inside
56.0% within 0.3 points, because the core grew by one row and nine sites. The
base's setup slack at 6.25 ns rose by 0.055 ns. The metal revision's fell to
+0.056 ns, on the loop through the flag, where its spares add two gates to the
ECO's path (the ECO revision has +0.254 ns there). Hold rose to +0.081 ns, at
bank 5 ``A_DIN`` from ``u_rs_enc.g_lane[0].words[0][33]``. The skew fell from
0.206 to 0.185 ns, and the ECO and metal revisions keep the base's within
2 ps. Power fell by 0.26 mW at 133 MHz, most of it in the clock tree.

The metal change was made again on run 88e. ``signoff/dsf_metal.toml`` and
``signoff/dsf_metal_160.toml`` freeze the metal layout against the ECO
revision's final database with no exception. The frozen items are the base
layers (every cell in its place, fill included), pins, pin order, outline and
clock tree, and the TopMetal1 and TopVia1 layers of the power grid
(*Floorplan of the ECO and metal revisions*, section Metal revision).

.. list-table:: Metal change of run 88m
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
     - 33, and 2 of 19 held neighbours freed and moved, since the first route
       left three rule faults at hemmed-in pins
   * - wire added
     - 2,021 um: Metal1 -47, Metal2 +190, Metal3 +515, Metal4 +1,362, Metal5
       +1
   * - rule and antenna faults of the changed nets
     - 0 and 0
   * - clock arrivals
     - 6,180 register clock pins, largest shift 3.2 ps, no clock net routed
       again
   * - loop through the urgent flag, sign-off
     - +0.056 ns at 6.25 ns and +1.306 ns at 7.5 ns (ECO revision +0.254 and
       +1.504 ns)
   * - flag to ``STATUS`` bit 4 read data, sign-off
     - setup +4.046 ns at 6.25 ns and +5.296 ns at 7.5 ns at the slow corner,
       hold +0.518 ns at the fast corner
   * - the ECO's old cone of the flag (three dead gates)
     - five inputs stay on their live nets within the fanout limit, one goes to
       the nearest tie with room (62.1 um net)

Layout of release 1.5
~~~~~~~~~~~~~~~~~~~~~

The specification fixes a 3:2 rectangle at 56% utilisation and no die area,
and release 1.4's goal of 2,730,000 um2 came from a recovery that three
attempts did not reach. At run 71's 712,143 um2, 56% gives a core of 348 rows,
and the die goal of at most 2,738,100 um2 admits 348 rows of 4,110 or 4,111
sites and nothing wider. The central channel between the bank columns is 404
um again (about 420 um in release 1.0, 388 um in release 1.1 and 400 um in
release 1.4).

Release 1.4's mouth zones left 3 gcell edges over after the first route and 2
after the repairs (runs 80 and 81). With the port registers' row ties run 86
had 3 and 6, just beyond the west lower mouth's halo, where the read-data
multiplexers of banks 2 and 3 packed at the halo's edge. ``flow/floorplan.tcl``
now holds the four gcells beyond each mouth halo to 30%, and run 88 ends its
first route and each repair route with no edge over. On the way, run 84 read
0.284 ns of clock skew, its earliest registers at 1.543 ns. Its cause was not
traced, since run 88 ended below release 1.4's 0.206 ns.

Release 1.6
-----------

Release 1.6 is commit ``c5901ca``. It adds the derivative ``dsf_deep`` and
leaves the base, ECO and metal revisions as released in 1.5. Their synthesized
netlists are text-identical to release 1.5's, both patches apply with no fuzz,
and the release run rebuilt their final layouts line for line those of runs 88,
88e and 88m (*Runs 91 to 101: the derivative*). A ``make signoff`` from a clean
checkout of it (run 101, 36 minutes) rebuilt the four layouts, passed the
release sign-off of the three revisions at both grades and of the derivative
(SIGNOFF PASS in all seven) and the project's own checks of each, and ended
with exit status 0. ``make handoff`` then wrote the views of all four in 28 s,
the derivative's abstract 2,329.44 x 1,542.24 um. The extra rules of the kit's
DRC found no marker on run 98's GDS (run 100).

Run 99, the same from commit ``2b61b9b``, failed only the base's record check,
which lacked the figure of the new ``held_sets`` run. The base's function
checks ran again in run 101, since its testbench gained lines (the
``held_sets`` run and the derivative's define), and pass with the same figures
but one. The framer's ``turn[1]`` mutant survives where release 1.5's proof had
finished. The base revision's other figures are those of release 1.5 and its
runs, which run 101 repeated.

The RTL gains the slot count ``SLOTS`` (default 2) through the packer and the
arbiter, the ``ID`` value as a strap of the top, the bank address width from
the slot count and the 512-word macro behind the define ``DSF_DEEP``, for the
derivative. At the default the synthesized netlists of all three revisions are
text-identical to release 1.5's, and no cycle changes. Closed for the
derivative are its specification beside the base, the model and its cases at
four slots (``tests/cases/deep``), the protocol model of the slot hand-over at
two and four slots, the testbench under ``DSF_DEEP`` with the ``held_sets``
and ``slot_limits`` runs, the grant traces at four slots, its layout at 7.5 ns
with the outline on the 56% rule, its hand-off views and its release sign-off
with the project's own checks (*Floorplan of the derivative*).

.. list-table:: Release 1.5 and release 1.6
   :header-rows: 1

   * - figure
     - release 1.5 (run 89)
     - release 1.6 (run 101)
   * - configurations signed off at ``--release``
     - 6, all SIGNOFF PASS
     - 7, all SIGNOFF PASS (``dsf_deep`` added)
   * - base, ECO and metal netlists and final DEFs
     - layouts of runs 88, 88e and 88m
     - netlists text-identical to release 1.5's, final DEFs line for line
       those of runs 88, 88e and 88m
   * - base mutants, all modules
     - 30 of 30
     - 29 of 30 (``turn[1]`` survives, its proof out of time)
   * - release run, ``make handoff``
     - 28 minutes, 19 s
     - 36 minutes, 28 s

Layout of release 1.6
~~~~~~~~~~~~~~~~~~~~~

Run 93 aimed the derivative's SRAM taps at 0.95 ns, the middle of run 92's
window, so that the read paths would clear the routed repair's margin. The
taps reached only 0.515 to 0.811 ns, since no tree node within reach gave an
earlier clock, the worst setup slack fell from +0.611 to +0.539 ns, and the
aim went back to 0.5 ns. Placed as one group at the tracks' pitch, the 130
write-channel pins stood in the top 108 um of their span against bank 7, and
the last port registers stood 150.1 to 154.7 um from their pins, past the port
check's 150 um (runs 91 to 96). Spread over the span, the port registers stand
in rows of one or two at their pins.

Release 1.7
-----------

Release 1.7 is commit ``4fc8b87`` with the later commits of documents, the
protocol model and the case generator's parity-wait check, up to ``1463e5e``.
These change no file that the build or the sign-off reads but the generator.
It adds the derivative's ECO revision ``dsf_deep_eco`` (*Runs 102 to 104: the
derivative's ECO revision*). A ``make signoff`` from a clean checkout of it
(run 103, 59 minutes on a shared machine) rebuilt the five layouts, passed the
release sign-off of the three revisions at both grades and of the derivative
and its ECO revision (SIGNOFF PASS in all eight) and the project's own checks
of each, and ended
with exit status 0. The final DEFs and synthesized netlists of the base, ECO,
metal and derivative are ``cmp``-identical to those built from release 1.6's
commit, and every record check passed, so no recorded figure moved. ``make
handoff`` then wrote the views of all five in 49 s. The extra rules of the
kit's DRC found no marker on the derivative ECO's GDS (run 104).

The mutant verdicts of the framer's two ``turn`` mutants rest on proofs bounded
in time and move between runs. In run 103 the ``|row_grant`` mutant was proved
equivalent in all six base configurations, and the ``turn[1]`` mutant survived
in the base, was set aside in the ECO revision at 133 MHz and was proved
elsewhere. No output can show either (*Top-level testbench*, section
Mutants). The verdicts of run 103 are listed in *Runs 102 to 104: the
derivative's ECO revision*, section Mutant verdicts that rest on a proof.

The bank wrapper gains an elaboration check, which stops a build whose slot
count does not fit the selected macro and adds no cell (every released netlist
text-identical to release 1.6's). Closed for the derivative's ECO revision are
the patch on a copy of the derivative's sources, the model and the case
generator at four slots in the ECO revision with the two four-slot ECO cases,
its twelve-run bench with coverage and mutants, its grant traces, the ECO on
the derivative's routed layout with the frozen check and its goals, its
hand-off views and its release sign-off with the project's own checks
(*Floorplan of the derivative*, section ECO revision of the derivative).

.. list-table:: Release 1.6 and release 1.7
   :header-rows: 1

   * - figure
     - release 1.6 (run 101)
     - release 1.7 (run 103)
   * - configurations signed off at ``--release``
     - 7, all SIGNOFF PASS
     - 8, all SIGNOFF PASS (``dsf_deep_eco`` added)
   * - base, ECO, metal and derivative netlists and final DEFs
     - layouts of runs 88, 88e, 88m and 98
     - ``cmp``-identical to release 1.6's
   * - derivative's ECO revision
     - none
     - layout of run 102, rebuilt by run 103
   * - extra-rule DRC
     - run 100 on the derivative, 0 markers
     - run 104 on the derivative's ECO revision, 0 markers
   * - release run, ``make handoff``
     - 36 minutes, 28 s for four layouts
     - 59 minutes, 49 s for five layouts

Release 1.8
-----------

Release 1.8 is commit ``3e3f172``. It changes documents alone and makes
them a reference manual of the released design for the integration of the
block into a chip. The README is the front page of the released design, with
the targets of every product and revision, what is open, and a line for each
release. The comparisons of each release with the one before moved from the
README into these notes. The floorplan document is split in three, *Floorplan*
for the base layout, *Floorplan of the ECO and metal revisions* and
*Floorplan of the derivative*. A citation check of the documents
(``tests/docs/check_citations.py``) joins the test list as the step
``citations``, which fails on any citation of a document that does not
resolve.

No file that the build, the sign-off or the patches read changed, so the
layouts, netlists and recorded figures are those of release 1.7. Run 105 is a
``make signoff`` of release 1.7's commit ``1463e5e``, the reference build.
Run 106 is the release run, a ``make signoff`` from a clean checkout of the
release commit with an empty home folder and no environment but ``PATH``. Its
five final DEFs and synthesized netlists are compared with ``cmp`` against
those of run 105.

.. list-table:: Release 1.7 and release 1.8
   :header-rows: 1

   * - figure
     - release 1.7 (run 103)
     - release 1.8 (run 106)
   * - configurations at ``--release``, own checks
     - 8 SIGNOFF PASS, every check passes, exit 0
     - the same
   * - five final DEFs and synthesized netlists
     - base, ECO, metal, derivative as release 1.6's
     - all five ``cmp``-identical to run 105's
   * - release run, ``make handoff``
     - 59 minutes, 49 s
     - 43 minutes, 26 s
   * - steps of the test list
     - 29
     - 30 (``citations``)

Release 1.9
-----------

Release 1.9 is commit ``a2953cd``. It makes the views that a chip team
receives those that were signed off, for all five layouts, and shows it by
correlation. No layout changes. The clock-tree script's error message now names
the 600 um that it searches, a build input whose change the release comparison
shows to leave every layout as it was.

Each final layout is extracted with the sign-off's settings at the slow,
typical and fast corners, and the hand-off ships these three SPEF files in
place of the flow's own, which took the platform's cut resistance of 2 ohm on
Via1 to Via4 against the kit's 20 ohm and no corner scaling. The hand-off SDC
of each grade, mode and corner reads no outside file, names the divider's clock
gate by its instance, and gives each budget against the register clock pin
that the sign-off's library picks at that corner. The models of each corner
are written from that corner's parasitics and constraints, without derates.
The project's layout checks read the parasitics of their corner, so their
clock-tree figures move to the sign-off's (the base's skew from 0.185 to
0.216 ns).

``make signoff`` gains the hand-off views and four checks: flat timing of the
hand-off views against the sign-off's per-path report, the models against flat
timing, the abstracts' pin antenna figures, and the sign-off settings' supply
feed points against each final DEF. Each is seen to fail on a bad copy.

.. list-table:: Release 1.8 and release 1.9
   :header-rows: 1

   * - figure
     - release 1.8 (run 106)
     - release 1.9 (run 109)
   * - parasitics shipped
     - one SPEF, the flow's, platform cut resistance
     - three per layout, equal to the sign-off's but for the date line
       (run 107)
   * - hand-off SDC
     - sources the sign-off's library at a path of the build machine
     - one for each grade, mode and corner, self-contained
   * - port slacks, flat with the hand-off views, against the sign-off
     - not compared
     - 32 comparisons, 0.000 ns apart (run 108)
   * - models against flat timing at unit derate
     - not compared; derates kept in the check arcs
     - within 5.7 ps per port group, 4.2 ps on the clock tree (run 108)
   * - ``core_clk`` skew of the base, slow corner, ``tests/layout``
     - 0.185 ns (flow SPEF)
     - 0.216 ns, as the sign-off's (run 108)
   * - release run, ``make handoff`` after it
     - 43 minutes, 26 s
     - 55 minutes 43 s with the hand-off views and checks (run 109), 3 s
   * - steps of the test list
     - 30
     - 31 (``lef_antenna``)
   * - five final DEFs and synthesized netlists
     - as release 1.7's
     - ``cmp``-identical to release 1.8's, GDS equal with time stamps masked
       (runs 107 and 109)

Release 1.10
------------

Release 1.10 is commit ``7d6274b`` with later commits of documents and
records. A ``FLUSH`` now covers every record whose first beat was taken at the
pins before it acts, where it followed the packer's own record position and
lost records still in the stream buffer. ``wch_data`` no longer takes a beat at
the edge at which the synchronised core reset clears ``wch_valid``. Both dies
are within one site of 3:2 at 56% utilisation: the base's core has 350 rows by
4,126 sites and the derivative's 400 rows by 4,726 sites, each with a bottom
margin of whole rows, and the outline rule and floorplan check measure the
die. The shift constraints time ``scan_en`` as an input. The power grid takes
its rail vias out of the pin channels' mouth zones, the routed repair sizes up
drivers whose routed loads are slow, tie nets are placed to 85 um, the
derivative sizes cells down from a list of its own, and the routed repair adds
a layout's listed metal patches. Every layout is new (*Runs 110 to 123: FLUSH,
wch_data, the 3:2 die and scan_en* and *Runs 124 to 134: the 350-row outline
and the derivative's 400 rows*).

.. list-table:: Release 1.9 and release 1.10
   :header-rows: 1

   * - figure
     - release 1.9 (runs 88, 98, 109)
     - release 1.10 (runs 124, 131, 132)
   * - base die
     - 2,034.72 x 1,345.68 um (1.512:1), 2,738,082 um2
     - 2,025.60 x 1,350.30 um (0.15 um off 3:2), 2,735,168 um2
   * - derivative die
     - 2,329.44 x 1,542.24 um (1.510:1)
     - 2,321.28 x 1,547.28 um (0.36 um off 3:2)
   * - base setup slack at 7.5 and 6.25 ns
     - +1.434 and +0.184 ns
     - +1.549 and +0.299 ns
   * - derivative setup slack at 7.5 ns
     - +0.478 ns
     - +0.214 ns
   * - utilisation, base and derivative
     - 56.13% and 56.13%
     - 56.06% and 56.19%
   * - longest tie net, base and derivative
     - 100.0 and 93.5 um
     - 96.3 and 99.4 um
   * - workload power at 133 MHz, base and derivative
     - 39.80 and 42.58 mW
     - 39.83 and 43.87 mW
   * - release run
     - SIGNOFF PASS in all eight configurations, exit 0
     - SIGNOFF PASS in all eight configurations, layouts rebuilt identical;
       exit 1 on the flat hand-off correlation (4 of 32 comparisons 0.2 to
       0.5 ps over 5 ps, derivative scan inputs)

Release 1.11
------------

Release 1.11 is commit ``7041685`` with later commits of documents and
records. Release 1.10's release run ended with exit 1 because flat timing with
the hand-off views read ``scan_in[0]`` and ``scan_in[5]`` of the derivative and
its ECO revision 5.2 to 5.5 ps above the sign-off at the slow corner. The
hand-off netlist was the flow's final netlist, which leaves out physical-only
cells, and so the antenna diodes on those two nets, whose input pins the
sign-off counts. The hand-off netlist is now written from the final database
with every cell that has a signal pin, fill cells alone left out. The summary
of ``make signoff`` no longer prints a negative control's expected miss as a
``FAIL`` line, and its last line names the checks that missed. The RTL,
constraints, flow and layouts are release 1.10's (*Run 135: the hand-off
netlist with its antenna diodes*).

.. list-table:: Release 1.10 and release 1.11
   :header-rows: 1

   * - figure
     - release 1.10 (run 133)
     - release 1.11 (run 135)
   * - sign-off at the release bars
     - SIGNOFF PASS in all eight configurations, every recorded figure equal
     - the same
   * - flat hand-off correlation, 32 comparisons within 5 ps
     - 28 pass; 4 miss by 0.2 to 0.5 ps (derivative ``scan_in[0]`` and
       ``scan_in[5]``)
     - 32 pass, every port 0.000 ns from the sign-off
   * - model correlation, 16 comparisons within 20 ps
     - 16 pass
     - 16 pass
   * - release run
     - exit 1, 6,860 s
     - ``make signoff: pass``, exit 0, 7,700 s
