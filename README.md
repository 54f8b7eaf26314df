# Porirua-DSF

Porirua-DSF is the write-path data set formatter of a tape drive controller, a
single flat block (`dsf_top`) in IHP SG13G2 at 133 MHz. It packs host records
from a 64-bit AXI4-Stream into sub data sets of 128 rows by 48 columns of
10-bit symbols, encodes every column with RS(128,112) over GF(2^10) and every
row with a quasi-cyclic LDPC code, and sends each row as five 128-bit beats on
a credit-based write channel. Eight 256x64 SRAMs, placed flat with about 38,500
standard cells, hold two sub data sets. Software controls the block over
AXI4-Lite.

## Revisions

| revision | sign-off configuration | what it changes | how it is made |
| --- | --- | --- | --- |
| base | `signoff/dsf.toml` | the SRAM banks are arbitrated round robin | RTL in `rtl/`, synthesis to GDS (`make final`) |
| ECO | `signoff/dsf_eco.toml` | urgent row reads: while the write channel holds three or fewer beats in flight, row reads win every bank over column reads and parity writes | the patch `eco/urgent_rows.patch`, made on the routed base by a scripted ECO (`make eco-final`) with the base's macros, pins, clock tree and power grid frozen |
| metal | `signoff/dsf_metal.toml` | the urgent flag sets at five beats in flight (one row) in place of three, and `STATUS` bit 4 reads it | the patch `eco/metal_status.patch` on top of the ECO patch, made on the ECO revision's final layout by rewiring spare and existing cells on Metal1 to Metal5 alone (`make metal-final`), with every cell, fill included, and the TopMetal1 grid frozen |

From release 1.2 the base carries 1,230 spare cells in 68 groups and two
reserves (15,618 um2, 0.84% of the core outside the macros), so that a late change can be
made in metal on base layers already committed, as the metal revision is.

![Layout of run 43, the base revision of release 1.2](doc/layout.png)

## Targets and results

Release 1.2 is commit `47c54b1`. A `make signoff` from a clean checkout of it,
run with an empty home folder and no environment but `PATH`, rebuilt the base
revision from synthesis to GDS, made the ECO revision on its routed database
and the metal revision on the ECO revision's final layout, and passed the
release sign-off of each, with the project's own checks of each final layout
and netlist: `SIGNOFF PASS dsf: 30 passed`, `SIGNOFF PASS dsf_eco: 31 passed`
and `SIGNOFF PASS dsf_metal: 31 passed`. It did so twice: in run 48 (50
minutes), and in run 49 on a replaced machine with the sign-off command at
version 1.6d (43 minutes), with the same figures (*Runs 43 and 44:
spare cells in the base and the metal revision*, sections Release 1.2, runs 47
and 48, and Run 49: release 1.2 on a replaced machine). The
figures below come from those runs, whose layouts are those of runs 43 (base),
44e (ECO revision) and 46m (metal revision). Release 1.1 is commit `393f594`
(run 42, layouts of runs 40 and 40e) and release 1.0 is commit `0dcca66` (run
37, layouts of runs 34 and 36). The block is flat, so the sign-off's timing,
in both modes at the slow, typical and fast corners with extracted parasitics,
is its flat timing.

| target | specification | base revision | ECO revision | metal revision |
| --- | --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty | 7.5 ns | setup slack +0.674 ns | +0.606 ns | +0.609 ns |
| hold, slow and fast corners, 0.05 ns uncertainty | met | +0.282 ns slow, +0.087 ns fast | +0.283 ns, +0.087 ns | +0.283 ns, +0.087 ns |
| scan shift at 25 MHz | met | setup +18.9 ns, hold +0.087 ns | +18.9 ns, +0.087 ns | +18.9 ns, +0.087 ns |
| arbiter loop, sign-off slack at the bank pins and counters (`runs/loop_slack.py`) | one cycle | one cycle, +0.674 ns | one cycle, +0.606 ns | one cycle, +0.609 ns |
| loop through the urgent flag, sign-off (`runs/flag_paths.tcl`) | one cycle | | +1.059 ns | +1.082 ns |
| urgent flag to the read data of `STATUS` bit 4 (core_clk to cfg_clk) | met | | | setup +5.206 ns slow, hold +0.516 ns fast |
| power on the workload, typical corner | at most 42.0 mW | 39.31 mW | 39.34 mW | 39.60 mW |
| sub data set interval at full input rate, working credit limit of at least 11 plus the credit round trip | at most 1,200 cycles | 941 cycles (`workload`) | 935 cycles, 929 under credit pressure | 955 cycles, 958 under credit pressure |
| standard cells | about 31,000 | 30,039 synthesized, 38,415 placed (1,230 spares) | 29,848 synthesized, 38,484 placed | 29,892 synthesized, the ECO revision's 38,484 placed |
| utilisation, cells without fill plus macros over the core | 56% | 55.81% | 55.85% | 55.85% |
| outline, die area | 3:2, at most 2,782,700 um2 | die 2,034.24 x 1,345.68 um, 2,737,440 um2 | the same | the same |
| static IR drop per rail | at most 3% | 0.18% (2.15 mV) | 0.18% (2.15 mV) | 0.18% (2.17 mV) |
| DRC and LVS, kit decks without the extra rules (release bar) | clean | clean | clean | clean |
| DRC with the kit's extra rules (`signoff/dsf_extra_drc.toml`, 862 rules) | clean | clean, 0 markers (runs 48 and 49) | clean, 0 markers | clean, 0 markers |
| change against the revision below | ECO: at most 150 cells added, 300 moved or resized; metal: none | | 76 added, 7 removed, 62 resized, 30 moved | 0 added, removed, resized or moved |
| frozen macros, pins, clock tree and grid | unchanged | | sign-off frozen check passes; supply shapes unchanged | sign-off frozen check passes with the ECO revision's base layers, no exception; 42,533 supply shapes unchanged |
| scan | eight chains within one flop | 760 and 761 flops, one lockup latch; 68 spare flops outside the chains | the new flop in chain 1 | the ECO revision's chains |
| port registers | at the pins | within 147 um of their pins | the same | the same |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | 100%, 99.0% | 100%, 99.0% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |

The interval of 1,200 cycles is claimed where the specification's throughput
section claims it: at a working credit limit of at least 11 plus the credit
round trip (*Porirua-DSF data set formatter*, sections Throughput and Metal
revision: urgent flag in STATUS). Below that, every revision waits for
credits: at the floor limit of 5 one row starts every 11 to 12 cycles, a sub
data set takes about 1,400 to 1,550 cycles, and no interval is claimed there.

### Metal revision: the frozen check and the change

`signoff/dsf_metal.toml` freezes the metal layout against the ECO revision's
final database: base layers (every cell in its place, fill included), pins, pin
order, outline and clock tree, and the TopMetal1 and TopVia1 layers of the
power grid, with no exception. Figures of run 46m, made again alike by runs 48
and 49 (floorplan document, sections Metal revision and Results):

| figure | value |
| --- | --- |
| frozen check | 7 of 7 items passed; 0 cells added, removed, resized or moved |
| spares used | 11: two AOI21, two mux2, two NOR2, a NAND2, an inverter, an `sg13g2_buf_8` and both reserve `sg13g2_buf_4` beside the flag |
| nets changed | 31 (13 new, 17 with other pins, 1 left with its driver alone), and 1 held neighbour freed and moved to clear a Metal2 short |
| wire added | 2,837 um: Metal1 -6, Metal2 +377, Metal3 +712, Metal4 +1,683, Metal5 +72 |
| rule and antenna faults of the changed nets | 0 and 0 |
| clock arrivals | 6,162 register clock pins, largest shift 3.5 ps, no clock net routed again |
| loop through the urgent flag, sign-off | +1.082 ns (ECO revision +1.059 ns) |
| flag to `STATUS` bit 4 read data, sign-off | setup +5.206 ns, hold +0.516 ns |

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

The RTL of the base revision is frozen at commit `e1064e5`; releases 1.1 and
1.2 did not change it. A later change to `rtl/` must name in its commit the
report, review finding or failing test that calls for it. The ECO and metal
revisions' RTL and testbench changes are the patches `eco/urgent_rows.patch`
and `eco/metal_status.patch`, which `make` applies to copies in
`build/eco/src/` and `build/metal/src/`; the released testbench and its cases
are kept as they are, and the metal revision's cases (`tests/cases_metal`) are
made by the reference model in its metal mode.

Closed in all three revisions: the specification and its review, the reference
model with the ECO and metal rules behind its revision switch and the test
cases of each revision, the testbenches, the protocol models, constraints for
the `func` and `shift` modes, synthesis, scan, floorplan, spare cells, power
grid, clock tree, routing, the merged GDS, the hand-off views of each revision
(`make handoff`), the power goal, and a whole release sign-off run of each that
passes. The release run checks DRC with the kit's main rules, since the
release bar leaves the extra rules out above 10,000 cells. The extra rules ran
on each revision's final GDS in runs of their own (`signoff run
signoff/dsf_extra_drc.toml --only drc -D layout=...`) and found no marker
(on each of run 48's three GDS files, and again on run 49's, about 24 minutes each on the replaced machine). The ECO and the metal change are scripts on the routed
databases below them, and the sign-off's equivalence checks prove each against
its patched RTL. The SRAM clock window was derived again on release 1.2 (0.22
to 1.14 ns, `runs/sram_window.py`); the SRAM clock leads of all three
revisions, 0.38 to 0.57 ns, lie inside it.

Open:

- Global route of release 1.2 (run 43) ends its first route with 4 gcell edges
  one track over the adjusted capacity, and the incremental routes after the
  repairs with 2, all with free tracks, at the corners where the lower pin
  channels meet the banks above them. None was the aim. Twelve trials of
  channel width, mouth halo and density brought it down from 31 (release
  1.1); the floorplan document's section Pin channels has them. Detailed route
  has no violation and the sign-off's routing check passes.
- Of the ECO's 77 added cells (run 40e), 43 find an unused spare of their
  function within 150 um; a change of the ECO's size in metal would need more
  inverters near the arbiter and AND-OR gates with two pairs, which the group
  holds none of.
- The metal revision draws 0.26 mW more than the ECO revision on its own
  workload, where the flag sets at five beats in flight and changes more
  grants.
- The banks' constant pins keep one tie cell each (1,680): setup repair gives
  every pin of a block its own tie back when they are shared (runs 38 and 40).
  They cost area, not power.
- The frozen exceptions of the ECO revision are cell names from run 44e; they
  hold while the base and ECO flows stay deterministic at their pinned thread
  counts.
- Two mutants survive in each revision because no output can show them;
  `tb/README.rst` gives the reason for each.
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
flow through placement with its checks and the equivalence proof of the placed
netlist, the floorplan check, the early sign-off run on the placed layout, the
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
| `make signoff` | the three revisions rebuilt as needed, the sign-off of each at its release bars, and the project's own checks of each |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC by mode, in `build/dsf/handoff/`, `build/eco/handoff/` and `build/metal/handoff/` |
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
| `runs/` | table of every layout run, a record of each run that decided something, the sign-off records (`signoff.csv`), the power table by class (`power_classes.py`), the SRAM clock window (`sram_window.py`), the loop and flag paths (`flag_paths.tcl`), the spares' reach (`spare_reach.py`) and the ECO's frozen changes (`frozen_changes.py`) |
