# Porirua-DSF

Porirua-DSF is the write-path data set formatter of a tape drive controller, a
single flat block (`dsf_top`) in IHP SG13G2, sold in two speed grades, 133 MHz
and 160 MHz. It packs host records from a 64-bit AXI4-Stream into sub data sets
of 128 rows by 48 columns of 10-bit symbols, encodes every column with
RS(128,112) over GF(2^10) and every row with a quasi-cyclic LDPC code, and
sends each row as five 128-bit beats on a credit-based write channel. Eight
256x64 SRAMs, placed flat with about 40,700 standard cells, hold two sub data
sets. Software controls the block over AXI4-Lite.

## Revisions

| revision | sign-off configuration | what it changes | how it is made |
| --- | --- | --- | --- |
| base | `signoff/dsf.toml` | the SRAM banks are arbitrated round robin | RTL in `rtl/`, synthesis to GDS (`make final`) |
| ECO | `signoff/dsf_eco.toml` | urgent row reads: while the write channel holds three or fewer beats in flight, row reads win every bank over column reads and parity writes | the patch `eco/urgent_rows.patch`, made on the routed base by a scripted ECO (`make eco-final`) with the base's macros, pins, clock tree and power grid frozen |
| metal | `signoff/dsf_metal.toml` | the urgent flag sets at five beats in flight (one row) in place of three, and `STATUS` bit 4 reads it | the patch `eco/metal_status.patch` on top of the ECO patch, made on the ECO revision's final layout by rewiring spare and existing cells on Metal1 to Metal5 alone (`make metal-final`), with every cell, fill included, and the TopMetal1 grid frozen |

From release 1.2 the base carries 1,230 spare cells in 68 groups and two
reserves (15,618 um2, 0.84% of the core outside the macros), so that a late change can be
made in metal on base layers already committed, as the metal revision is.

## Speed grades

Each revision is one layout, one GDS and one netlist, built at the 160 MHz
grade's period and signed off at both grades (*Porirua-DSF data set
formatter*, section Speed grades).

| grade | core_clk, cfg_clk in `func` | scan shift | workload power | sign-off configurations |
| --- | --- | --- | --- | --- |
| 133 MHz | 7.5 ns, 15 ns | 40 ns | at most 42.0 mW | `signoff/dsf.toml`, `dsf_eco.toml`, `dsf_metal.toml` (`signoff/dsf.limits.toml`) |
| 160 MHz | 6.25 ns, 12.5 ns | 40 ns | at most 50.4 mW | `signoff/dsf_160.toml`, `dsf_eco_160.toml`, `dsf_metal_160.toml` (`signoff/dsf_160.limits.toml`) |

Cycles, latencies, the register map and the port budgets in nanoseconds are
the same in both grades. One SDC a mode serves both: the functional
constraints take the period from `DSF_CORE_PERIOD`, which each grade's
sign-off mode sets, and 7.5 ns when it is unset. The flow builds at 6.25 ns.

![Layout of run 56, the base revision of release 1.3](doc/layout.png)

## Targets and results

Release 1.3 is commit `572972f`. A `make signoff` from a clean checkout of it,
run with an empty home folder and no environment but `PATH` (run 58, 38
minutes), rebuilt the three revisions with layouts line for line those of runs
56, 56e and 56m and passed the release sign-off of each at both grades, with
the project's own checks of each final layout and netlist: `SIGNOFF PASS dsf:
30 passed`, `SIGNOFF PASS dsf_160: 30 passed`, `SIGNOFF PASS dsf_eco: 31
passed`, `SIGNOFF PASS dsf_eco_160: 31 passed`, `SIGNOFF PASS dsf_metal: 31
passed` and `SIGNOFF PASS dsf_metal_160: 31 passed`. The figures below come
from the sign-off runs of runs 56 (base), 56e (ECO) and 56m (metal) at each
grade, which run 58 repeated figure for figure (*Runs 50 to 58: the 160 MHz speed grade*). Release 1.2 is commit
`47c54b1` (runs 48 and 49, layouts of runs 43, 44e and 46m), release 1.1 is
commit `393f594` (run 42, layouts of runs 40 and 40e) and release 1.0 is commit
`0dcca66` (run 37, layouts of runs 34 and 36). The block is flat, so the
sign-off's timing, in both modes at the slow, typical and fast corners with
extracted parasitics, is its flat timing.

| target | specification | base revision | ECO revision | metal revision |
| --- | --- | --- | --- | --- |
| sign-off at `--release`, 133 MHz grade (run 58) | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed |
| sign-off at `--release`, 160 MHz grade (run 58) | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed |
| core clock at 7.5 ns, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty | met | setup slack +1.406 ns | +1.335 ns | +1.334 ns |
| core clock at 6.25 ns, slow corner | met | setup slack +0.156 ns | +0.085 ns | +0.084 ns |
| hold, fast corner, 0.05 ns uncertainty, both grades | met | +0.077 ns | +0.078 ns | +0.078 ns |
| reset recovery at 6.25 ns, slow corner | met | +1.144 ns | +1.135 ns | +1.135 ns |
| scan shift at 25 MHz, both grades | met | setup +18.974 ns, hold +0.077 ns | +18.974 ns, +0.078 ns | +18.974 ns, +0.078 ns |
| loop through the urgent flag at 6.25 ns (`runs/flag_paths.tcl`) | one cycle | | +0.175 ns | +0.165 ns |
| urgent flag to the read data of `STATUS` bit 4 at 6.25 ns | met | | | setup +4.121 ns slow, hold +0.502 ns fast |
| workload power at 133 MHz, typical corner | at most 42.0 mW | 40.30 mW | 40.33 mW | 40.60 mW |
| workload power at 160 MHz, typical corner | at most 50.4 mW | 48.36 mW | 48.39 mW | 48.71 mW |
| sub data set interval at full input rate, working credit limit of at least 11 plus the credit round trip | at most 1,200 cycles | 941 cycles (`workload`) | 935 cycles, 929 under credit pressure | 955 cycles, 958 under credit pressure |
| standard cells | about 31,000 | 29,858 synthesized, 40,692 placed (1,230 spares) | 30,023 synthesized, 40,772 placed | 29,885 synthesized, the ECO revision's 40,772 placed |
| utilisation, cells without fill plus macros over the core | 56% | 56.82% | 56.85% | 56.85% |
| outline, die area | 3:2, at most 2,782,700 um2 | die 2,034.24 x 1,345.68 um, 2,737,436 um2 | the same | the same |
| static IR drop per rail, 133 and 160 MHz | at most 3% | 0.16% and 0.19% (2.32 mV) | 0.16% and 0.19% | 0.16% and 0.19% |
| DRC and LVS, kit decks without the extra rules (release bar) | clean | clean | clean | clean |
| DRC with the kit's extra rules (`signoff/dsf_extra_drc.toml`, 862 rules) | clean | clean, 0 markers on run 58's GDS | clean, 0 markers | clean, 0 markers |
| change against the revision below | ECO: at most 150 cells added, 300 moved or resized; metal: none | | 88 added, 8 removed, 16 resized, 7 moved | 0 added, removed, resized or moved |
| frozen macros, pins, clock tree and grid | unchanged | | sign-off frozen check passes; supply shapes unchanged | sign-off frozen check passes with the ECO revision's base layers, no exception |
| scan | eight chains within one flop | 762 and 763 flops, one lockup latch; 68 spare flops outside the chains | the new flop in chain 5 (763) | the ECO revision's chains |
| port registers | at the pins | within 147 um of their pins | the same | the same |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | 100%, 99.1% | 100%, 99.1% |
| mutants | 26 of 30, 14 of 20 in control | 29 or 30 of 30, 19 of 20 (run 58: 30 at 133 MHz, 29 at 160 MHz) | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |

The interval of 1,200 cycles is claimed where the specification's throughput
section claims it: at a working credit limit of at least 11 plus the credit
round trip (*Porirua-DSF data set formatter*, sections Throughput and Metal
revision: urgent flag in STATUS). Below that, every revision waits for
credits: at the floor limit of 5 one row starts every 11 to 12 cycles, a sub
data set takes about 1,400 to 1,550 cycles, and no interval is claimed there.

### Path classes at 6.25 ns

Release 1.2's sign-off at 7.5 ns had about 290 setup endpoints with less than
the 1.25 ns that the faster period takes away. Each class was read again on
the first layouts at 6.25 ns and closed at its cause; RTL changed only where a
path report at 6.25 ns called for it, and every cycle stayed (the locked
testbench, the model's grant traces of all three revisions and the equivalence
proofs pass).

| class | release 1.2 at 7.5 ns | what was done | release 1.3 at 6.25 ns (run 56) |
| --- | --- | --- | --- |
| packer skid buffer, from the head beat's `tkeep` | +0.855 to +1.25 ns, 258 endpoints | byte count and length comparison formed as the beat enters and stored in the entry (run 51's worst path at 6.25 ns, +0.166 ns) | gone from the worst paths; the stream input that forms them +0.196 ns |
| arbiter loop, `column_active` to the bank pins | +0.674 ns (ECO +0.606) | each bank's column and row requests registered beside it (run 52: +0.183 ns) | +0.832 ns from arbiter registers; the bank pins' worst path starts at `u_packer.word_valid`, +0.268 ns |
| packer count, to `pad_bytes` | +0.697 ns | none needed | +0.448 ns |
| column words to the encoders | +0.776 ns | none needed | +0.275 ns |
| reset recovery | +0.878 ns | the reset's chain of repair buffers rebuilt as a tree at placement | +1.144 ns |
| packer cycle, `remaining` to the accumulator and gate enables | above +1.25 ns | repair at 6.25 ns | +0.182 ns |
| the packer's write request through the grant, `word_valid` to `u_bank_arb.parity_ready[0]` | above +1.25 ns | repair at 6.25 ns | +0.156 ns, the base's worst path |

The SRAM clock windows were derived at 6.25 ns on trial layouts and again on
the release layouts (floorplan document, section SRAM clock window): with the
banks' own request registers every bank has a window, and every lead lies
inside the overlap of the base and ECO windows, 0.22 ns or more above its hold
bound.

### Metal revision: the frozen check and the change

`signoff/dsf_metal.toml` and `signoff/dsf_metal_160.toml` freeze the metal
layout against the ECO revision's final database: base layers (every cell in
its place, fill included), pins, pin order, outline and clock tree, and the
TopMetal1 and TopVia1 layers of the power grid, with no exception. Figures of
run 56m (floorplan document, sections Metal revision and Results):

| figure | value |
| --- | --- |
| frozen check | 7 of 7 items passed at both grades; 0 cells added, removed, resized or moved |
| spares used | 11: two AOI21, two mux2, two NOR2, a NAND2, an inverter and three `sg13g2_buf_8`; the STATUS tap is the size-8 spare of group 61, 28 um from the flag, so the two reserve buffers beside the flag stay unused |
| nets changed | 32, and 1 held neighbour freed and moved |
| wire added | 3,195 um: Metal1 -4, Metal2 +274, Metal3 +948, Metal4 +1,853, Metal5 +123 |
| rule and antenna faults of the changed nets | 0 and 0 |
| clock arrivals | 6,180 register clock pins, largest shift 6.8 ps, no clock net routed again |
| loop through the urgent flag, sign-off | +0.165 ns at 6.25 ns and +1.415 ns at 7.5 ns (ECO revision +0.175 and +1.425 ns) |
| flag to `STATUS` bit 4 read data, sign-off | setup +4.121 ns at 6.25 ns and +5.371 ns at 7.5 ns at the slow corner, hold +0.502 ns at the fast corner |

### Release 1.2 and release 1.3

Release 1.3 builds every revision at 6.25 ns and signs it off at both grades;
it changes two places of the RTL (the packer's skid buffer and the banks'
request registers), sets a transition limit of 0.75 ns, rebuilds buffer chains
of high-fanout nets as trees, taps the SRAM clocks from the free-running tree
alone, and makes the ECO script follow clock gates that the ECO's synthesis
numbers or splits otherwise (*Runs 50 to 58: the 160 MHz speed grade*). Power
by class comes from `runs/power_classes.py` on each sign-off's power table
(run 49 for release 1.2, runs 56, 56e and 56m for release 1.3); the buffer trees
count as repair.

| figure | release 1.2 at 7.5 ns, base (run 43); ECO (44e); metal (46m) | release 1.3 at 7.5 ns, base (run 56); ECO (56e); metal (56m) | release 1.3 at 6.25 ns, base; ECO; metal |
| --- | --- | --- | --- |
| setup slack, sign-off | +0.674 ns; +0.606 ns; +0.609 ns | +1.406 ns; +1.335 ns; +1.334 ns | +0.156 ns; +0.085 ns; +0.084 ns |
| power on the workload | 39.31 mW; 39.34 mW; 39.60 mW | 40.30 mW; 40.33 mW; 40.60 mW | 48.36 mW; 48.39 mW; 48.71 mW |
| clock tree cells | 5.35 mW; 5.35 mW; 5.36 mW | 5.50 mW; 5.53 mW; 5.53 mW | 6.60 mW; 6.63 mW; 6.64 mW |
| clock gates | 0.26 mW in all three | 0.27 mW in all three | 0.32 mW; 0.33 mW; 0.33 mW |
| registers | 16.47 mW; 16.47 mW; 16.59 mW | 15.94 mW; 15.94 mW; 16.06 mW | 19.13 mW; 19.13 mW; 19.27 mW |
| SRAMs | 7.46 mW; 7.46 mW; 7.45 mW | 7.46 mW in all three | 8.95 mW in all three |
| repair buffers and buffer trees | 4.23 mW; 4.24 mW; 4.24 mW | 6.42 mW; 6.42 mW; 6.44 mW | 7.70 mW; 7.70 mW; 7.73 mW |
| other logic | 5.54 mW; 5.56 mW; 5.70 mW | 4.72 mW; 4.72 mW; 4.84 mW | 5.66 mW; 5.66 mW; 5.81 mW |
| hold slack, sign-off, fast corner | +0.087 ns in all three | +0.077 ns; +0.078 ns; +0.078 ns | the same |
| clock skew, sign-off, slow corner | 0.240 ns in all three | 0.246 ns; 0.576 ns; 0.576 ns | the same |
| insertion, mean register arrival, slow corner | 1.53 ns | 1.92 ns | the same |
| repair buffers and buffer trees, cells | 7,296 (run 49) | 9,782; 9,794; 9,794 | the same |
| placed cells, without fill | 38,415; 38,484; 38,484 | 40,692; 40,772; 40,772 | the same |
| cell area, without fill | 702,969 um2; 703,857 um2; 703,857 um2 | 729,057 um2; 729,877 um2; 729,877 um2 | the same |
| spare cells | 1,230 in 68 groups and 2 reserves; 11 used by the metal revision | 1,230 in 68 groups and 2 reserves; 11 used by the metal revision | the same |
| core, die | 1,972.80 x 1,315.44 um, 2.737 mm2 | the same | the same |
| utilisation | 55.81%; 55.85%; 55.85% | 56.82%; 56.85%; 56.85% | the same |
| global route, gcell edges over the adjusted capacity, first route and after repairs | 4 and 2 (run 43) | 8 and 6 (run 56) | the same |

Release 1.2 was neither built nor signed off at 6.25 ns, so it has no column
at that grade: its reports at 7.5 ns put its worst setup path about 0.4 ns
short of the faster period (design review, finding SG-02), and its power at 160
MHz was not measured. The figures at 7.5 ns are of layouts built at 6.25 ns,
so their setup slack is about twice release 1.2's. Power at the same clock rose by 1.0 mW: the repair
at 6.25 ns kept about as many buffers (7,514 against 7,296, with 2,268 tree
buffers besides) but larger ones, which drew 2.2 mW more, while the registers
drew 0.5 mW and the other logic 0.8 mW less. Hold at the fast corner fell by 0.010 ns to a
scan path (`u_bank_arb.column_position[1][3]` to the scan input of
`u_colmux.g_lane[1].last[0]`), and the skew rose by 0.006 ns. The tree became
three levels deeper from run 51 on (13 against 10, insertion 1.92 ns against
1.53), the run that set the transition limit, placed the scan-out buffers at
their ports and gave the taps their fanout rule; which of these deepened it was
not isolated by a run of its own.

### Release 1.1 and release 1.2

Release 1.2 adds the spares, widens the outline by their area, widens the pin
channels' mouths, makes the ECO revision again on the new base and adds the
metal revision (*Runs 43 and 44: spare cells in the base and the metal
revision*; floorplan document, sections Spare cells, Pin channels and Metal
revision). Power by class comes from `runs/power_classes.py` on each
sign-off's power table (run 49 for release 1.2).

| figure | release 1.1, base (run 40); ECO (40e) | release 1.2, base (run 43); ECO (44e); metal (46m) |
| --- | --- | --- |
| power on the workload | 39.74 mW; 39.76 mW | 39.31 mW; 39.34 mW; 39.60 mW |
| clock tree cells | 5.54 mW | 5.35 mW; 5.35 mW; 5.36 mW |
| clock gates | 0.27 mW | 0.26 mW in all three |
| registers | 16.43 mW | 16.47 mW; 16.47 mW; 16.59 mW |
| SRAMs | 7.46 mW | 7.46 mW; 7.46 mW; 7.45 mW |
| repair buffers | 4.52 mW | 4.23 mW; 4.24 mW; 4.24 mW |
| spare cells | none | 0.2 uW of leakage; the same; 2 uW with 11 in use |
| other logic | 5.53 mW | 5.54 mW; 5.56 mW; 5.70 mW |
| setup slack, sign-off | +0.532 ns; +0.558 ns | +0.674 ns; +0.606 ns; +0.609 ns |
| hold slack, sign-off, fast corner | +0.052 ns; +0.052 ns | +0.087 ns in all three |
| clock skew, sign-off, slow corner | 0.424 ns; 0.425 ns | 0.240 ns in all three |
| insertion, mean register arrival, slow corner | 1.71 ns | 1.53 ns |
| placed cells, without fill | 37,318; 37,390 | 38,415; 38,484; 38,484 |
| cell area, without fill | 691,885 um2; 692,616 um2 | 702,969 um2; 703,857 um2; 703,857 um2 |
| spare cells | none | 1,230 in 68 groups and 2 reserves, 15,618 um2; 11 used by the metal revision |
| core, die | 1,957.44 x 1,304.10 um, 2.694 mm2 | 1,972.80 x 1,315.44 um, 2.737 mm2 |
| utilisation | 56.31%; 56.33% | 55.81%; 55.85%; 55.85% |
| global route, gcell edges over the adjusted capacity, first route and after repairs | 31 and 42 (run 40) | 4 and 2 (run 43) |

The spares' flops add no clock sink, since their clocks are tied. The new
outline and placement (a core 15 um wider and 11 um taller, 22-row pin
channels, wider mouth halos) came with a better tree: skew 0.240 ns against
0.424 ns and fast-corner hold +0.087 ns against +0.052 ns. Which of these
moved the tree was not isolated by a run of its own.

### Release 1.0 and release 1.1

Release 1.1 recovered power in both revisions: the clock gates of one enable
were merged (1,184 gates of 67 enables became 67), each gate stands among its
registers and small gates drive them as leaves of the tree, the tree has no
forced distance between cells, timing-driven placement keeps none of its trial
buffers, and the outline was derived again at 56% (*Runs 38 to 40: power
recovery for release 1.1*).

| figure (base revision; ECO revision where it differs) | release 1.0 (runs 34, 36) | release 1.1 (runs 40, 40e) |
| --- | --- | --- |
| power on the workload | 47.16 mW; 47.19 mW | 39.74 mW; 39.76 mW |
| clock tree cells | 9.39 mW | 5.54 mW |
| clock gates | 3.72 mW | 0.27 mW |
| registers | 16.38 mW | 16.43 mW |
| SRAMs | 7.46 mW | 7.46 mW |
| repair buffers | 4.58 mW | 4.52 mW |
| other logic | 5.64 mW | 5.53 mW |
| setup slack, sign-off | +0.802 ns; +0.605 ns | +0.532 ns; +0.558 ns |
| hold slack, sign-off | +0.091 ns | +0.052 ns |
| clock gates | 1,184 | 67 |
| clock tree cells (with the SRAM taps) | 3,105 | 1,152 |
| insertion, mean register arrival, slow corner | 2.20 ns | 1.71 ns |
| clock skew, sign-off | 0.358 ns | 0.424 ns |
| placed cells, without fill | 40,484; 40,552 | 37,318; 37,390 |
| core, die | 1,989.12 x 1,326.78 um, 2.783 mm2 | 1,957.44 x 1,304.10 um, 2.694 mm2 |
| utilisation | 56.04%; 56.07% | 56.31%; 56.33% |

## What is closed and what is open

The RTL of the base revision was frozen at commit `e1064e5` through releases
1.1 and 1.2. Release 1.3 changes it twice, each change named in its commit
with the sign-off path report at 6.25 ns that called for it: the packer's skid
buffer holds each beat's byte count and its comparison with `tuser` (run 51),
and each bank registers its column and row requests (run 52). Neither changes
a cycle: the locked testbench, the reference model's grant traces of all three
revisions and the equivalence proofs pass. A later change to `rtl/` must name
in its commit the report, review finding or failing test that calls for it.
The ECO and metal revisions' RTL and testbench changes are the patches
`eco/urgent_rows.patch` and `eco/metal_status.patch`, which `make` applies to
copies in `build/eco/src/` and `build/metal/src/`; the released testbench and
its cases are kept as they are, and the metal revision's cases
(`tests/cases_metal`) are made by the reference model in its metal mode.

Closed in all three revisions at both grades: the specification and its review,
the reference model with the ECO and metal rules behind its revision switch
and the test cases of each revision, the testbenches, the protocol models,
constraints for the `func` and `shift` modes with the period of each grade,
synthesis, scan, floorplan, spare cells, power grid, clock tree, routing, the
merged GDS, the hand-off views of each revision with the functional
constraints of each grade (`make handoff`), the power goals of both grades, and
a whole release sign-off run of each revision at each grade that passes. The
release run checks DRC with the kit's main rules, since the release bar leaves
the extra rules out above 10,000 cells; the extra rules ran on each revision's
final GDS in runs of their own (`signoff run signoff/dsf_extra_drc.toml --only
drc -D layout=...`) on run 58's three GDS files and found no marker (about 25
minutes each, side by side). The ECO and the metal change are scripts on the routed
databases below them, and the sign-off's equivalence checks prove each against
its patched RTL. The SRAM clock windows were derived at 6.25 ns on the release
layouts (`runs/sram_window.py`), and every lead lies inside its bank's window
in both the base and the ECO revision.

Open:

- Global route of release 1.3 (run 56) ends its first route with 8 gcell edges
  one track over the adjusted capacity and the incremental routes after the
  repairs with 6, all with free tracks (release 1.2: 4 and 2). An outline
  derived again at 56% from run 56's routed area (run 57) gave 44 at the west
  lower mouth, so release 1.2's outline is kept, at 56.82%. Detailed route has
  no violation and the sign-off's routing check passes.
- Hold at the fast corner is +0.077 ns, 0.010 ns under release 1.2's, on a scan
  path; the base's clock skew is 0.246 ns against 0.240 ns, and the tree is
  three levels deeper than release 1.2's. Which change of run 51 deepened it was
  not isolated.
- The ECO and metal revisions' skew is 0.576 ns (`tests/layout`, slow corner):
  the four registers behind the ECO's own clock gate are clocked from the base
  gate's clock net through the gate and one buffer, where the base gate had a
  subtree of two levels, so they arrive at about 1.39 ns against the mean of
  1.82 ns. Setup and hold pass at both grades with the scan delay cells; a
  gate with a subtree balanced to the mean is left for a later ECO.
- The buffer trees built at placement are partly chained again by the later
  repairs: in run 56's final netlist a `scan_en` pin lies behind up to 37
  buffers and a reset pin behind up to 17 (floorplan document, section Buffer
  trees).
- The ECO's synthesis gates four registers of `u_bank_arb.parity_row[1]` apart
  from the base's gate, so the ECO revision carries a clock gate of its own
  with a buffer, and delay cells on ten scan inputs; all are in its frozen
  exceptions, which are cell names of run 56e and hold while the flows stay
  deterministic at their pinned thread counts.
- The banks' constant pins keep one tie cell each (1,680): setup repair gives
  every pin of a block its own tie back when they are shared (runs 38 and 40).
  They cost area, not power.
- Two mutants of the release 1.3 draw survive because no output that the
  specification allows can show them; `tb/README.rst` gives the reason for
  each. The banks' request register never reset survives in all six
  sign-offs; the framer mutant's bounded proof finished in five of the six
  sign-offs of run 58 and not in the base's 160 MHz one.
- The sign-off's DRC notes that layer density is not checked, and the SRAMs
  are checked as the kit's black boxes. The block has no metal fill; density
  is left to the chip's fill step.
- At 18 columns the parity hand-off bound does not hold (*Porirua-DSF data set
  formatter*, section Parity hand-off). The block is built at 12.

## Building and testing

The test command is `bash tests/run_all.sh` (`.ci/run` installs `make` and
`patch` if they are missing and calls it). It runs the sign-off command's
function checks (lock, design, bench, coverage, mutants), the unit tests, the
grant-trace test, the tests of the power table and SRAM window scripts, the
flow through placement at the 160 MHz grade's constraints with its checks and
the equivalence proof of the placed netlist, the floorplan check, the early
sign-off run of the 160 MHz configuration on the placed layout, the
scan shift and four-state simulations, and for the ECO and metal revisions the
patched copies, their function checks (lock, design, bench) and their grant
traces. It takes about 4 minutes (16 steps).

| command | result |
| --- | --- |
| `make synth` | synthesized netlist in `build/dsf/synth/` |
| `make place` | floorplan, spares, scan, placement |
| `make final` | clock tree, routing, routed repair, fill, merged GDS, final netlist and SPEF in `build/dsf/final/` |
| `make eco-final` | the ECO revision on the routed base, final views in `build/eco/final/` |
| `make metal-final` | the metal revision on the ECO revision's final layout, final views in `build/metal/final/` |
| `make signoff` | the three revisions rebuilt as needed, the sign-off of each at both grades at its release bars (the two grades of a revision side by side), and the project's own checks of each |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, the functional SDC of each grade and the shift SDC, in `build/dsf/handoff/`, `build/eco/handoff/` and `build/metal/handoff/` |
| `make picture` | `doc/layout.png` from the final layout |
| `make model` | the protocol models (not in CI) |

The project needs the installed `signoff` command, which is the sign-off of
record, OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

## Documents

| document | contents |
| --- | --- |
| `doc/spec.rst` | data format, codes, units, pipeline, clocks, resets, the micro-architecture, the ECO revision and the metal revision |
| `doc/interface.rst` | ports, registers and the outcome where requests meet, in each revision |
| `doc/floorplan.rst` | outline, macros, pins, power grid, clock tree, routing, spare cells, the ECO's and the metal change's layout, and the results |
| `doc/integration.rst` | hand-off views of the three revisions, clocks, resets, port budgets, supply and scan for the chip |
| `doc/scan.rst` | scan chains, spare flops and the scan checks |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `tb/README.rst` | testbenches, cases, coverage and mutants of each revision |
| `runs/` | table of every layout run, a record of each run that decided something (the 160 MHz grade in `runs/50_speed_grade.rst`), the sign-off records (`signoff.csv`), the power table by class (`power_classes.py`), the SRAM clock window (`sram_window.py`), the loop and flag paths (`flag_paths.tcl`), the spares' reach (`spare_reach.py`) and the ECO's frozen changes (`frozen_changes.py`) |
