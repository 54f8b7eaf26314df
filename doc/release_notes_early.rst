Release notes of releases 1.0 to 1.4
====================================

These releases built up the base block with its ECO and metal revisions, to
the speed grades and the area recovery. Later releases are described in
*Release notes*.

Release 1.0
-----------

Release 1.0 is commit ``0dcca66``. It delivers the base revision and the
urgent-row ECO revision at 133 MHz, the ECO made on the routed base. Its
release run 37 built the base from synthesis to GDS, made the ECO revision on
its routed database and signed off each at the release bars with the
project's own checks, in 30 minutes with exit 0. The two layouts are those of
runs 34 (base) and 36 (ECO), figure for figure (*Run 37: release sign-off of
both revisions from a clean checkout*). There is no earlier release to compare
with, and its figures are given beside release 1.1's (section Release 1.1).

Layout of release 1.0
~~~~~~~~~~~~~~~~~~~~~

The first outline (runs 02 to 19) was sized from the synthesized netlist, with
the scan swap counted flop by flop and a fifth added for the tree, hold and
repair. It gave a core of 2,023.20 x 1,349.46 um, on which run 19 reached
54.1%. The pin channels were widened from 16 to 21 rows in run 04, and the
inner zone of each channel was 160 um up to release 1.3. The 260 port
registers lie within 137 um of their pins (runs 30 to 36). A second,
combinational clock on the same pin was tried and not kept, because it
captured the cfg registers at 7.5 ns and left the AXI4-Lite inputs, due at
7.5 ns, no time.

The tree builder kept a distance of 160 um between tree cells
(``CTS_BUF_DISTANCE``) until release 1.0 and stacked the tree 25 to 29 cells
deep. In run 34 the 5,998 core_clk registers receive the clock between 2.007
and 2.329 ns at the slow corner on the flow's extraction, a spread of 0.322 ns
(0.358 ns on the sign-off's extraction, 0.118 ns at the fast corner). The
earliest registers are the RS encoder's in the top strip and the latest stand
in the pin channels and the central channel. The 15 branches at the tree's
13th level account for 77% of the variance of the arrivals, the branches into
the pin channels arriving 0.10 to 0.24 ns after those in the strips. The
spread was 0.438 ns in run 31, when the six nodes that fed the banks also
carried the banks' pins, and fell to 0.330 ns in run 33 with each SRAM tap
through its own buffer (*Run 33: SRAM clocks through tap buffers*). The SRAM
clock window of run 34 was 0.25 to 1.33 ns.

In run 34 the global route left one Metal4 gcell edge one track over its
adjusted capacity after 24 extra rounds (1,035 tracks over before them), with
free tracks on that edge, and the detailed route ended with no violation. The
flow has no overflow check, so the overflow is read from the step's log. Run 31
ended with no overflow (*Run 31: global route without overflow*). The routed
repair of run 34 buffered 10 bank inputs, resized 98 cells for 332 endpoints
under its margin and routed 254 nets again. It stops at +0.996 ns on the
nominal extraction, short of the 1.2 ns it aims at, where further steps would
cost more area than they gain, and the sign-off reads +0.802 ns (*Run 34:
routed repair with 1.2 ns in hand*).

The ECO of run 36 on run 34 added 77 cells (74 by the netlist update, 3
buffers by repair), removed 9 left without loads, resized 83 base cells and
moved 27 of them, and routed 251 nets again with no detailed route violation.
Its worst setup slack on the nominal extraction went from +0.127 ns before the
repair to +0.997 ns after it. The urgent flag ``u_framer.row_urgent`` is a
``sg13g2_sdfrbpq_1`` at (875.52, 994.14) um in the central channel beside bank
0, in chain 1 (761 flops), clocked from the existing leaf
``clknet_leaf_176_core_clk`` (*Runs 33e1 to 36: the urgent-row ECO*).

Release 1.1
-----------

Release 1.1 is commit ``393f594`` (release run 42, layouts of runs 40 and 40e).
Run 41, of commit ``16c06e9``, passed in the same way and built the same
layouts, line for line in their final DEF files (*Runs 41 and 42: release 1.1
from a clean checkout*).

Release 1.1 recovered power in both revisions. The clock gates of one enable
were merged (1,184 gates of 67 enables became 67), each gate stands among its
registers and small gates drive them as leaves of the tree, the tree has no
forced distance between cells, timing-driven placement keeps none of its trial
buffers, and the outline was derived again at 56% (*Runs 38 to 40: power
recovery for release 1.1*).

.. list-table:: Release 1.0 and release 1.1 (base revision; ECO revision where it differs)
   :header-rows: 1

   * - figure
     - release 1.0 (runs 34, 36)
     - release 1.1 (runs 40, 40e)
   * - power on the workload
     - 47.16 mW; 47.19 mW
     - 39.74 mW; 39.76 mW
   * - clock tree cells
     - 9.39 mW
     - 5.54 mW
   * - clock gates
     - 3.72 mW
     - 0.27 mW
   * - registers
     - 16.38 mW
     - 16.43 mW
   * - SRAMs
     - 7.46 mW
     - 7.46 mW
   * - repair buffers
     - 4.58 mW
     - 4.52 mW
   * - other logic
     - 5.64 mW
     - 5.53 mW
   * - setup slack, sign-off
     - +0.802 ns; +0.605 ns
     - +0.532 ns; +0.558 ns
   * - hold slack, sign-off
     - +0.091 ns
     - +0.052 ns
   * - clock gates
     - 1,184
     - 67
   * - clock tree cells (with the SRAM taps)
     - 3,105
     - 1,152
   * - insertion, mean register arrival, slow corner
     - 2.20 ns
     - 1.71 ns
   * - clock skew, sign-off
     - 0.358 ns
     - 0.424 ns
   * - placed cells, without fill
     - 40,484; 40,552
     - 37,318; 37,390
   * - core, die
     - 1,989.12 x 1,326.78 um, 2.783 mm2
     - 1,957.44 x 1,304.10 um, 2.694 mm2
   * - utilisation
     - 56.04%; 56.07%
     - 56.31%; 56.33%

Layout of release 1.1
~~~~~~~~~~~~~~~~~~~~~

The clock tree was planned before run 39 from release 1.0's power table (run
34) and from run 38 (*Runs 38 to 40: power recovery for release 1.1*), and
run 40 measured it as follows.

* Gates are 67 (66 and the divider's), 17 of them leaves, as planned.
* Depth is 5 to 11 cells from the port to a register against 6 to 9 planned.
  The subtrees below the four largest gates (916 to 960 registers each) take
  one level more than planned.
* Tree cells are 1,152 against about 950 planned.
* Insertion is 1.71 ns at sign-off against 1.0 to 1.4 ns planned, because of
  the extra subtree level and the builder's choice of one buffer family.
* The spread is 0.365 ns at the slow corner and 0.198 ns at the fast corner on
  the flow's extraction, and the sign-off's skew report reads 0.424 ns.
* The SRAM leads are 0.33 to 0.61 ns, inside the window of 0.25 to 1.33 ns
  derived on run 34 and not derived again on run 40. The taps reach nodes
  within 400 um of the bank's clock pin (200 um until run 38).
* Clock power is 5.80 mW against about 5 mW planned. The trunk draws 1.56 mW
  and the gates 0.27 mW as planned, and the subtrees 3.52 mW against 1.5 mW,
  because their leaves switch with the RS column enables (39% of the cycles).

.. list-table:: Trees and final layouts of run 34 (release 1.0) and run 40 (release 1.1), base revision
   :header-rows: 1

   * - figure
     - run 34
     - run 40
   * - latency at the registers, tree builder's estimate
     - 2.15 to 2.25 ns
     - 1.67 to 1.80 ns
   * - cells from the port to a register or bank, gates counted
     - 19 to 29
     - 5 to 11
   * - register arrivals, flow's extraction, slow and fast corner
     - 2.007 to 2.329 ns, 0.861 to 0.980 ns
     - 1.522 to 1.887 ns, 0.671 to 0.869 ns
   * - clock slew at the registers, sign-off, typical corner
     - 55.3 ps
     - 98.7 ps
   * - clock network power on the workload (tree and gates)
     - 13.11 mW
     - 5.80 mW
   * - arbiter loop, sign-off (ECO revision in brackets)
     - +0.831 ns (+0.605 ns)
     - +0.532 ns (+0.558 ns)
   * - die
     - 2,050.56 x 1,357.02 um
     - 2,018.88 x 1,334.34 um
   * - wire length (ECO revision in brackets)
     - 3,146,055 um (3,154,360 um)
     - 3,000,584 um (3,009,055 um)
   * - static IR drop, worst rail
     - 0.18% (2.18 mV)
     - 0.22% (2.63 mV)

The worst setup path of run 40 runs from ``u_packer.word_valid`` through the
arbiter to bank 5 ``A_ADDR[2]``. Release 1.1 made the ECO again on run 40 by
the same script (run 40e), with 77 cells added, 5 removed, 50 resized and 16
moved. The merged clock gates pass through unchanged, since the golden netlist
goes through the same merge. The flag stands at (901.92, 986.58) um in the
central channel, in chain 1, on the existing leaf ``clknet_leaf_64_core_clk``.

Release 1.2
-----------

Release 1.2 is commit ``47c54b1`` (release runs 48 and 49, layouts of runs 43,
44e and 46m). Run 47, of ``b6779a2``, the same code without the documents,
stopped at the ECO revision's sign-off on files that an earlier attempt in the
same folder had left. Run 48 passed in 50 minutes with exit 0, and run 49
repeated it on the replaced build machine in 43 minutes. The old DEF files went
with the old machine, so run 49's layouts were compared with run 48's by their
sign-off figures, not line for line (*Runs 43 and 44: spare cells in the base
and the metal revision*).

The RTL of the base revision stays frozen at commit ``e1064e5``, as in release
1.1. Release 1.2 adds the spares, widens the outline by their area, widens the
pin channels' mouths, makes the ECO revision again on the new base and adds
the metal revision (*Floorplan*, sections Spare cells and Pin channels). The
metal change is described in *Floorplan of the ECO and metal revisions*,
section Metal revision. Power by
class comes from ``runs/power_classes.py`` on each sign-off's power table (run
49 for release 1.2).

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1

   * - figure
     - release 1.1, base (run 40); ECO (40e)
     - release 1.2, base (run 43); ECO (44e); metal (46m)
   * - power on the workload
     - 39.74 mW; 39.76 mW
     - 39.31 mW; 39.34 mW; 39.60 mW
   * - clock tree cells
     - 5.54 mW
     - 5.35 mW; 5.35 mW; 5.36 mW
   * - clock gates
     - 0.27 mW
     - 0.26 mW in all three
   * - registers
     - 16.43 mW
     - 16.47 mW; 16.47 mW; 16.59 mW
   * - SRAMs
     - 7.46 mW
     - 7.46 mW; 7.46 mW; 7.45 mW
   * - repair buffers
     - 4.52 mW
     - 4.23 mW; 4.24 mW; 4.24 mW
   * - spare cells
     - none
     - 0.2 uW of leakage; the same; 2 uW with 11 in use
   * - other logic
     - 5.53 mW
     - 5.54 mW; 5.56 mW; 5.70 mW
   * - setup slack, sign-off
     - +0.532 ns; +0.558 ns
     - +0.674 ns; +0.606 ns; +0.609 ns
   * - hold slack, sign-off, fast corner
     - +0.052 ns; +0.052 ns
     - +0.087 ns in all three
   * - clock skew, sign-off, slow corner
     - 0.424 ns; 0.425 ns
     - 0.240 ns in all three
   * - insertion, mean register arrival, slow corner
     - 1.71 ns
     - 1.53 ns
   * - placed cells, without fill
     - 37,318; 37,390
     - 38,415; 38,484; 38,484
   * - cell area, without fill
     - 691,885 um2; 692,616 um2
     - 702,969 um2; 703,857 um2; 703,857 um2
   * - spare cells
     - none
     - 1,230 in 68 groups and 2 reserves, 15,618 um2; 11 used by the metal
       revision
   * - core, die
     - 1,957.44 x 1,304.10 um, 2.694 mm2
     - 1,972.80 x 1,315.44 um, 2.737 mm2
   * - utilisation
     - 56.31%; 56.33%
     - 55.81%; 55.85%; 55.85%
   * - global route, gcell edges over the adjusted capacity, first route and
       after repairs
     - 31 and 42 (run 40)
     - 4 and 2 (run 43)

The spares' flops add no clock sink, since their clocks are tied. The new
outline and placement (a core 15 um wider and 11 um taller, 22-row pin
channels, wider mouth halos) came with a better tree, with a skew of 0.240 ns
against 0.424 ns and fast-corner hold of +0.087 ns against +0.052 ns. Which of
these moved the tree was not isolated by a run of its own.

Layout of release 1.2
~~~~~~~~~~~~~~~~~~~~~

The core is sized for 56% utilisation (standard cells without fill and decap
plus macros, over the core area) on the standard-cell area of a routed layout.
Release 1.0 took run 19's 731,601 um2 and release 1.1 run 39's 685,014 um2.
Release 1.2 takes run 40's 691,980 um2 and adds the spare groups' 15,600 um2,
which gives 2,594,786 um2 at 56%, a core of 1,972.80 x 1,315.44 um (3:2 on the
0.48 x 3.78 um site grid) and a die of 2,034.24 x 1,345.68 um with 64 sites a
side across and 4 rows a side upright. Run 43 lands at 55.81%.

On release 1.1's outline the global route left 31 gcell edges over the
adjusted capacity at the west column's lower mouth (run 40). The trials of
release 1.2 kept 22-row channels, a halo of 14.4 um and a mouth density of
10%, which gave 1 edge after the first route and 2 after the repairs. Holding
the rest of each channel to a lower density made the mouths worse, and a
23-row channel moved the bank edges against the gcell grid. Run 43 ends with 4
edges after the first route and 2 after each repair, at the corners where a
channel's top meets the bank above it, each one track over with free tracks
(*Runs 43 and 44: spare cells in the base and the metal revision*, section
Global route).

The spares came in at 68 groups and 2 reserves against about 70 planned,
1,230 cells against about 1,250, and 0.21 uW of leakage. The ECO was made on
the base with spares (run 44e on run 43), with 76 cells added, 7 removed, 62
resized and 30 moved. The script records the spares and their tie nets before
the netlist update and puts back any that it drops (none in run 44e). The
update first hung the urgent flag on a branch net of the tree 0.77 ns ahead of
the leaves, which gave 0.95 ns of skew at sign-off (run 43e). A new flop now
takes its clock from the nearest free-running leaf with fewer than eight
sinks, and the flag stands at (959.52, 967.68) um on
``clknet_leaf_57_core_clk``.

The metal change of run 46m on run 44e used 11 spares, changed 31 nets and
added 2,837 um of wire with no rule or antenna fault. On the flow's extraction
the loop through the flag keeps +1.385 ns and the flag to ``STATUS`` bit 4 has
+5.281 ns of setup. At sign-off the loop through the flag has +1.059 ns in the
ECO revision and +1.082 ns in the metal revision, and the path to ``STATUS``
bit 4 +5.206 ns of setup slow and +0.516 ns of hold fast. The metal revision
draws 0.26 mW more than the ECO revision on its own workload, in which the flag
sets at five beats in flight. The worst setup path of all three runs from
``u_bank_arb.column_active[0]`` to bank 3 ``A_ADDR[2]``.

The SRAM clock window was derived again on run 43 with ``runs/sram_window.py``
by the method of *Floorplan*, section SRAM clock window, from a register mean
of 1.527 ns. The read path needs no lead (bank 6, +1.885 ns). The upper bound,
1.14 ns, comes from setup at bank 3 ``A_ADDR[2]`` from
``u_bank_arb.column_active[0]`` (+0.674 ns), and the lower bound, 0.22 ns, from
hold at bank 2 ``A_DIN[44]`` at the fast corner from ``u_packer.word[44]``
(+0.110 ns). The leads of 0.388 to 0.567 ns lie at least 0.215 ns above the
bank's lower bound and 0.709 ns below its upper bound (both bank 3). In the ECO
revision (run 44e) and the metal revision (run 46m) the leads are within 0.001
ns of run 43's, and their own windows close at 1.07 ns, bank 3 keeping 0.638
and 0.641 ns below it.

.. list-table:: Final layouts of release 1.2, figures beside those above
   :header-rows: 1

   * - figure
     - run 43, base
     - run 44e, ECO
     - run 46m, metal
   * - wire length
     - 2,983,393 um
     - 2,991,402 um
     - 2,994,239 um
   * - clock network power (tree and gates)
     - 5.61 mW
     - 5.61 mW
     - 5.62 mW
   * - static IR drop, worst rail
     - 0.18% (2.15 mV)
     - 0.18% (2.15 mV)
     - 0.18% (2.17 mV)

Release 1.3
-----------

Release 1.3 is commit ``572972f`` (release run 58, layouts of runs 56, 56e and
56m). Run 58 rebuilt the three revisions with final DEFs identical to those of
runs 56, 56e and 56m and signed each off at ``--release`` at both grades with
the project's own checks, in 2,256 s (*Runs 50 to 58: the 160 MHz speed
grade*).

Release 1.3 builds every revision at 6.25 ns and signs it off at both grades.
It sets a transition limit of 0.75 ns, rebuilds buffer chains of high-fanout
nets as trees, taps the SRAM clocks from the free-running tree alone, and
makes the ECO script follow clock gates that the ECO's synthesis numbers or
splits otherwise. The RTL of the base revision, frozen at ``e1064e5`` through
releases 1.1 and 1.2, changes twice, each change named in its commit with the
sign-off path report at 6.25 ns that called for it. The packer's skid buffer
holds each beat's byte count and its comparison with ``tuser`` (run 51), and
each bank registers its column and row requests (run 52). Neither change alters
a cycle. The locked testbench, the reference model's grant traces of all three
revisions and the equivalence proofs pass.

Power by class comes from ``runs/power_classes.py`` on each sign-off's power
table (run 49 for release 1.2, runs 56, 56e and 56m for release 1.3), and the
buffer trees count as repair.

.. list-table:: Release 1.2 and release 1.3 (base; ECO; metal)
   :header-rows: 1

   * - figure
     - release 1.2 at 7.5 ns (runs 43, 44e, 46m)
     - release 1.3 at 7.5 ns (runs 56, 56e, 56m)
     - release 1.3 at 6.25 ns
   * - setup slack, sign-off
     - +0.674 ns; +0.606 ns; +0.609 ns
     - +1.406 ns; +1.335 ns; +1.334 ns
     - +0.156 ns; +0.085 ns; +0.084 ns
   * - power on the workload
     - 39.31 mW; 39.34 mW; 39.60 mW
     - 40.30 mW; 40.33 mW; 40.60 mW
     - 48.36 mW; 48.39 mW; 48.71 mW
   * - clock tree cells
     - 5.35 mW; 5.35 mW; 5.36 mW
     - 5.50 mW; 5.53 mW; 5.53 mW
     - 6.60 mW; 6.63 mW; 6.64 mW
   * - clock gates
     - 0.26 mW in all three
     - 0.27 mW in all three
     - 0.32 mW; 0.33 mW; 0.33 mW
   * - registers
     - 16.47 mW; 16.47 mW; 16.59 mW
     - 15.94 mW; 15.94 mW; 16.06 mW
     - 19.13 mW; 19.13 mW; 19.27 mW
   * - SRAMs
     - 7.46 mW; 7.46 mW; 7.45 mW
     - 7.46 mW in all three
     - 8.95 mW in all three
   * - repair buffers and buffer trees
     - 4.23 mW; 4.24 mW; 4.24 mW
     - 6.42 mW; 6.42 mW; 6.44 mW
     - 7.70 mW; 7.70 mW; 7.73 mW
   * - other logic
     - 5.54 mW; 5.56 mW; 5.70 mW
     - 4.72 mW; 4.72 mW; 4.84 mW
     - 5.66 mW; 5.66 mW; 5.81 mW
   * - hold slack, sign-off, fast corner
     - +0.087 ns in all three
     - +0.077 ns; +0.078 ns; +0.078 ns
     - the same
   * - clock skew, sign-off, slow corner
     - 0.240 ns in all three
     - 0.246 ns; 0.576 ns; 0.576 ns
     - the same
   * - insertion, mean register arrival, slow corner
     - 1.53 ns
     - 1.92 ns
     - the same
   * - repair buffers and buffer trees, cells
     - 7,296 (run 49)
     - 9,782; 9,794; 9,794
     - the same
   * - placed cells, without fill
     - 38,415; 38,484; 38,484
     - 40,692; 40,772; 40,772
     - the same
   * - cell area, without fill
     - 702,969 um2; 703,857 um2; 703,857 um2
     - 729,057 um2; 729,877 um2; 729,877 um2
     - the same
   * - spare cells
     - 1,230 in 68 groups and 2 reserves; 11 used by the metal revision
     - 1,230 in 68 groups and 2 reserves; 11 used by the metal revision
     - the same
   * - core, die
     - 1,972.80 x 1,315.44 um, 2.737 mm2
     - the same
     - the same
   * - utilisation
     - 55.81%; 55.85%; 55.85%
     - 56.82%; 56.85%; 56.85%
     - the same
   * - global route, gcell edges over the adjusted capacity, first route and
       after repairs
     - 4 and 2 (run 43)
     - 8 and 6 (run 56)
     - the same

Release 1.2 was neither built nor signed off at 6.25 ns, so it has no column at
that grade. Its reports at 7.5 ns put its worst setup path about 0.4 ns short
of the faster period (finding SG-02 in *Design review*, section 160 MHz speed
grade), and its power at 160 MHz was not measured. The figures at 7.5 ns are of
layouts built at 6.25 ns, so their setup slack is about twice release 1.2's.
Power at the same clock rose by 1.0 mW. The repair at 6.25 ns kept about as
many buffers (7,514 against 7,296, with 2,268 tree buffers besides) but larger
ones, which drew 2.2 mW more, while the registers drew 0.5 mW and the other
logic 0.8 mW less. Hold at the fast corner fell by 0.010 ns to a scan path
(``u_bank_arb.column_position[1][3]`` to the scan input of
``u_colmux.g_lane[1].last[0]``), and the skew rose by 0.006 ns. The tree became
three levels deeper from run 51 on (13 against 10, insertion 1.92 ns against
1.53), the run that set the transition limit, placed the scan-out buffers at
their ports and gave the taps their fanout rule. Which of these deepened it was
not isolated by a run of its own.

Release 1.2's sign-off at 7.5 ns had about 290 setup endpoints with less than
the 1.25 ns that the faster period takes away. Each class was read again on the
first layouts at 6.25 ns and closed at its cause. RTL changed only where a path
report at 6.25 ns called for it.

.. list-table:: Path classes at 6.25 ns
   :header-rows: 1

   * - class
     - release 1.2 at 7.5 ns
     - what was done
     - release 1.3 at 6.25 ns (run 56)
   * - packer skid buffer, from the head beat's ``tkeep``
     - +0.855 to +1.25 ns, 258 endpoints
     - byte count and length comparison formed as the beat enters and stored
       in the entry (run 51's worst path at 6.25 ns, +0.166 ns)
     - gone from the worst paths, the stream input that forms them +0.196 ns
   * - arbiter loop, ``column_active`` to the bank pins
     - +0.674 ns (ECO +0.606)
     - each bank's column and row requests registered beside it (run 52:
       +0.183 ns)
     - +0.832 ns from arbiter registers, the bank pins' worst path starting at
       ``u_packer.word_valid``, +0.268 ns
   * - packer count, to ``pad_bytes``
     - +0.697 ns
     - none needed
     - +0.448 ns
   * - column words to the encoders
     - +0.776 ns
     - none needed
     - +0.275 ns
   * - reset recovery
     - +0.878 ns
     - the reset's chain of repair buffers rebuilt as a tree at placement
     - +1.144 ns
   * - packer cycle, ``remaining`` to the accumulator and gate enables
     - above +1.25 ns
     - repair at 6.25 ns
     - +0.182 ns
   * - the packer's write request through the grant, ``word_valid`` to
       ``u_bank_arb.parity_ready[0]``
     - above +1.25 ns
     - repair at 6.25 ns
     - +0.156 ns, the base's worst path

The SRAM clock windows were derived at 6.25 ns on trial layouts and again on
the release layouts (*Floorplan*, section SRAM clock window). With the banks'
own request registers every bank has a window, and every lead lies inside the
overlap of the base and ECO windows, 0.22 ns or more above its hold bound.

Layout of release 1.3
~~~~~~~~~~~~~~~~~~~~~

At 6.25 ns the upper bounds fall by the period's 1.25 ns over the derate, so on
release 1.2's bounds the windows of banks 2 and 3 were empty (finding SG-01 in
*Design review*, section 160 MHz speed grade). With each bank's requests
registered beside it, the arbiter no longer sets an upper bound. The windows
were derived at 6.25 ns on runs 51, 51e and 53 and again on runs 56 and 56e.
The leads are 0.320 to 0.630 ns in the base and 0.331 to 0.641 ns in the ECO
revision, the least of them 0.218 ns above its hold bound (bank 3).

The ECO of run 56e on run 56 added 88 cells, removed 8, resized 16 and moved 7.
The golden netlist gives each clock gate the name of the base gate whose
registers it shares most, so the update keeps the base's gates and trees. The
four registers of ``u_bank_arb.parity_row[1]``, which the ECO's synthesis
gates apart, stand behind a new gate on the base gate's clock net. Each
register on a new clock driver and its neighbour in the chain get a delay cell
on the scan input (ten in run 56e). These four registers, at
1.39 ns, give the ECO and metal revisions their skew of 0.576 ns. The flag
stands at (1,002.24, 763.56) um on ``clknet_leaf_36_core_clk``, in chain 5
(*Runs 50 to 58: the 160 MHz speed grade*, section ECO on the new bases, runs
52e to 54e). The loop through the flag keeps +0.175 and +1.425 ns at 6.25 and
7.5 ns in the ECO revision and +0.165 and +1.415 ns in the metal revision. At
6.25 ns the worst path of the ECO and metal revisions runs from
``u_packer.word_valid`` to bank 5 ``A_DIN[3]``, and no arbiter register starts
a path within 0.8 ns of the period.

Release 1.4
-----------

Release 1.4 is commit ``2607f08`` (release run 73, layouts of runs 71, 71e and
71m). Run 73 rebuilt the three revisions with final DEFs identical to those of
runs 71, 71e and 71m, and all six configurations passed the sign-off at
``--release``. The project's utilisation check failed in all three revisions
(56.44% and 56.47% against 56.0% within 0.3 points), so ``make signoff`` ended
with an error. The miss was listed as open and closed in release 1.5
(*Runs 60 to 73: area recovery at 56% utilisation*).

Release 1.4 keeps the RTL, the constraints, the margins and the transition
limit of release 1.3. It shares the banks' tie cells, holds the buffer trees
from placement on in full groups of eight, gives the repair's spare slack back
as area, sizes cells down after the routed repair where all three revisions
keep 1.5 ns, puts the outline on the 347-row core of the die goal, and keeps
every register of the ECO on its base clock gate. Area comes from
``runs/area_classes.py`` on the final layouts and power by class from
``runs/power_classes.py`` on the sign-off power tables of the base at both
grades (runs 56 and 71, ECO and metal in brackets where they differ).

.. list-table:: Release 1.3 and release 1.4
   :header-rows: 1

   * - figure
     - release 1.3 (runs 56, 56e, 56m)
     - release 1.4 (runs 71, 71e, 71m)
   * - scan flops of the function and the lockup latch
     - 6,103 cells, 387,911 um2
     - 6,103 cells, 387,904 um2
   * - other logic
     - 20,505 cells, 212,073 um2
     - 20,544 cells, 211,904 um2
   * - repair buffers: timing, slew and load, fanout, hold, ports
     - 7,513 cells, 60,969 um2
     - 6,669 cells, 52,385 um2
   * - buffer trees, with the deepest path of ``scan_en`` and of the core reset
     - 2,268 cells, 16,858 um2; 37 and 17 buffers
     - 2,352 cells, 18,552 um2; 5 and 4 buffers
   * - clock tree, gates and SRAM taps
     - 1,163 cells, 21,767 um2
     - 1,275 cells, 22,411 um2
   * - ties outside the spares
     - 1,909, one for each of the banks' 1,680 constant pins
     - 461, of them 232 on the banks' pins
   * - spares
     - 1,230 cells, 15,618 um2
     - the same
   * - cells without fill
     - 40,692, 729,057 um2 (ECO and metal 40,772, 729,877 um2)
     - 38,638, 712,143 um2 (38,709, 712,834 um2)
   * - core, die
     - 1,972.80 x 1,315.44 um (348 rows), 2,737,436 um2
     - 1,968.96 x 1,311.66 um (347 rows), 2,724,594 um2
   * - utilisation
     - 56.82% (56.85%)
     - 56.44% (56.47%)
   * - setup slack at 6.25 ns and 7.5 ns, sign-off
     - base +0.156 and +1.406 ns; ECO +0.085 and +1.335 ns; metal +0.084 and
       +1.334 ns
     - base +0.129 and +1.379 ns; ECO +0.165 and +1.415 ns; metal +0.165 and
       +1.415 ns
   * - hold slack, fast corner
     - +0.077 ns (+0.078 ns)
     - +0.077 ns in all three
   * - clock skew of the ``core_clk`` registers (``tests/layout``), slow corner
     - 0.246 ns; ECO and metal 0.576 ns
     - 0.206 ns; 0.206 ns; 0.205 ns
   * - clock skew in the sign-off report (``clock_skew_ns``)
     - 0.277 ns; ECO and metal 0.617 ns
     - 0.272 ns in all three
   * - workload power at 133 and 160 MHz
     - 40.30 and 48.36 mW (ECO 40.33 and 48.39, metal 40.60 and 48.71)
     - 40.06 and 48.07 mW (ECO the same, metal 40.33 and 48.39)
   * - power at 133 and 160 MHz: clock tree and gates
     - 5.77 and 6.92 mW
     - 5.78 and 6.94 mW
   * - power at 133 and 160 MHz: registers
     - 15.94 and 19.13 mW
     - 15.95 and 19.14 mW
   * - power at 133 and 160 MHz: SRAMs
     - 7.46 and 8.95 mW
     - 7.46 and 8.95 mW
   * - power at 133 and 160 MHz: repair buffers and trees
     - 6.42 and 7.70 mW
     - 6.23 and 7.48 mW
   * - power at 133 and 160 MHz: other logic
     - 4.72 and 5.66 mW
     - 4.64 and 5.57 mW
   * - wire length
     - 3,075,950 um
     - 3,148,465 um
   * - global route, gcell edges over the adjusted capacity, first route and
       after the repairs
     - 8 and 6
     - 12 and 2

Area fell by 16,914 um2 (2.3%). The ties gave 10,500 um2 and the repair 8,600
um2, and the trees grew by 1,700 um2 because they keep the buffers that later
repairs used to take over. Power fell by 0.25 mW at 133 MHz and 0.29 mW at
160 MHz, in the repair buffers and the other logic. The metal revision draws
0.27 mW more than the ECO revision, in its registers and logic, as in release
1.3. The base's setup slack at 6.25 ns fell by 0.027 ns, as the repair gave
slack beyond its margins back as area. The ECO and metal revisions rose by
0.08 ns, since the ECO no longer clocks four registers early. Hold stays at
+0.077 ns, now at bank 0 ``A_DIN`` from ``u_rs_enc.g_lane[0].words[0][32]``.
The ECO and metal revisions' skew now equals the base's, and the tree's skew
fell from 0.246 to 0.206 ns. The wire grew by 2.4% on the smaller die, as the
mouth zone of 240 um moves logic out of the pin channels.

Layout of release 1.4
~~~~~~~~~~~~~~~~~~~~~

Release 1.4 took the outline from a die area goal of at most 2,730,000 um2. At
3:2 with release 1.3's margins a 348-row core gives a die of 2,734,206 um2, so
the core has at most 347 rows (1,968.96 x 1,311.66 um). ``flow/outline.tcl``
keeps the 56% sizing and stops before placement if the die is over the goal.
Run 71 routed 712,143 um2 with the spares, more than that core holds at 56.0%,
so the layout lands at 56.44%. The central channel is 3.84 um narrower than
release 1.3's. Its first trials left 19 to 25 gcell edges over at the west
column's lower mouth, and the thin zone of 240 um into each channel brought
runs 70 and 71 to 12 edges after the first route and 2 after the repairs
(mouth zone of 160 um in run 65: 53 and 14). The stream input and write
channel pins span 20.0 to 335.5 um of the west and east edges, and the scan,
clock and reset and AXI4-Lite pins 790.2 to 1,240.2 um of the north edge.

The levers of the area recovery are read from ``runs/area_classes.py`` (*Runs
60 to 73: area recovery at 56% utilisation*). The banks' 1,680 constant pins
share 232 ties (10,500 um2, longest bank tie net 84.2 um in run 69). The
buffer trees are held from placement on and sized by ``flow/tree_size.tcl``
for an edge of 0.6 ns, so ``scan_en`` takes 874 buffers at a depth of 5 (1,205
and 37 in run 56) and the core reset 649 at a depth of 4 (801 and 17). The
router's area setting gives slack beyond each repair's target back as area,
with a percent of period priced at 0.6% of area (runs 67 and 70: 721,937 and
716,537 um2). After the routed repair the cells listed from trial runs 70,
70e and 70m with more than 1.5 ns in all three step down one drive at a time
while their loads see at most 0.5 ns (1,001 of 2,323 in run 71, 4,394 um2).
Taking timing-repair buffers out (run 72) gained nothing and is not in the
flow. No limit or margin was given away, and the miss of 0.14 and 0.17 points
stood in ``signoff/pending``. The area by unit puts 245,924 um2 in the RS
encoder.

The ECO leaves the clock network as it is. A register that the ECO's synthesis
clocks from another gate goes back to its base gate behind a multiplexer before
D, and the ECO script stops if any pin of the clock network changes driver or a
new cell other than a new register on a base leaf joins it (five changes on
release 1.3's base). Run 71e added 82 cells and removed 11, and the sign-off
counts 24 resized and 2 moved. In run 71e the flag stands at (1,036.32, 816.48)
um on ``clknet_leaf_35_core_clk`` in chain 5. The metal change of run 71m used
11 spares, changed 32 nets, freed 16 held neighbours for its second route and
moved 2 of them, and added 1,895 um of wire. The loop through the flag keeps
+0.228 and +1.478 ns at 6.25 and 7.5 ns in the ECO revision and +0.245 and
+1.495 ns in the metal revision. The SRAM leads are 0.459 to 0.619 ns (metal
0.620), and ``runs/sram_window.py`` passes in both revisions with the windows'
overlap at 0.348 to 0.755 ns.
