# Porirua-DSF

Porirua-DSF is the write-path data set formatter of a tape drive controller, a
single flat block (`dsf_top`) in IHP SG13G2 at 133 MHz. It packs host records
from a 64-bit AXI4-Stream into sub data sets of 128 rows by 48 columns of
10-bit symbols, encodes every column with RS(128,112) over GF(2^10) and every
row with a quasi-cyclic LDPC code, and sends each row as five 128-bit beats on
a credit-based write channel. Eight 256x64 SRAMs, placed flat with about 37,000
standard cells, hold two sub data sets. Software controls the block over
AXI4-Lite.

The block is delivered in two revisions. The base revision arbitrates the
SRAM banks round robin. The ECO revision adds urgent row reads: while the write
channel holds three or fewer beats, row reads win every bank over column reads
and parity writes. It is made from the routed base by a scripted engineering
change, with the base's macros, pins, clock tree and power grid frozen.

![Layout of run 40, the base revision of release 1.1](doc/layout.png)

## Targets and results

Release 1.1 is commit `393f594`. A `make signoff` from a clean checkout of it,
run with an empty home folder and no environment but `PATH` (run 42), rebuilt
the base revision from synthesis to GDS, made the ECO revision on its routed
database and passed the release sign-off of each: `SIGNOFF PASS dsf: 30 passed`
and `SIGNOFF PASS dsf_eco: 31 passed`, with the project's own checks of both
final layouts and netlists (*Runs 41 and 42: release 1.1 from a clean
checkout*). The figures below come from that run, whose layouts are those of runs 40 (base)
and 40e (ECO revision). Release 1.0 is commit `0dcca66` (run 37, layouts of
runs 34 and 36). The block is flat, so the sign-off's timing, in both modes at
the slow, typical and fast corners with extracted parasitics, is its flat
timing.

| target | specification | base revision | ECO revision |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty | 7.5 ns | setup slack +0.532 ns | +0.558 ns |
| hold, slow and fast corners, 0.05 ns uncertainty | met | +0.272 ns slow, +0.052 ns fast | +0.272 ns, +0.052 ns |
| scan shift at 25 MHz | met | setup +18.9 ns, hold +0.052 ns | +18.8 ns, +0.052 ns |
| arbiter loop, sign-off slack at the bank pins and counters (`runs/loop_slack.py`) | one cycle | one cycle, +0.532 ns | one cycle, +0.558 ns |
| power on the workload, typical corner | at most 42.0 mW | 39.74 mW | 39.76 mW |
| sub data set interval at full input rate | at most 1,200 cycles | 941 cycles (`workload`) | 935 cycles, 929 under credit pressure |
| standard cells | about 31,000 | 27,808 logic, 30,039 synthesized, 37,318 placed | 27,696 logic, 37,390 placed |
| utilisation, cells without fill plus macros over the core | 56% | 56.31% | 56.33% |
| outline, die area | 3:2, at most 2,782,700 um2 | die 2,018.88 x 1,334.34 um, 2,693,872 um2 | the same |
| static IR drop per rail | at most 3% | 0.22% (2.6 mV) | 0.22% (2.6 mV) |
| DRC and LVS, kit decks without the extra rules (release bar) | clean | clean | clean |
| DRC with the kit's extra rules (`signoff/dsf_extra_drc.toml`, 862 rules, on the GDS of run 42) | clean | clean, 0 markers | clean, 0 markers |
| ECO disturbance | at most 150 cells added, 300 moved or resized | | 77 added, 5 removed, 50 resized, 16 moved |
| frozen macros, pins, clock tree and grid | unchanged | | sign-off frozen check passes; 41,684 supply shapes unchanged |
| scan | eight chains within one flop | 760 and 761 flops, one lockup latch | the new flop in chain 1, 760 and 761 flops |
| port registers | at the pins | within 145 um of their pins | the same |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | 100%, 99.0% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |

### Release 1.0 and release 1.1

Release 1.1 recovers power in both revisions: the clock gates of one enable
are merged (1,184 gates of 67 enables became 67), each gate stands among its
registers and small gates drive them as leaves of the tree, the tree has no
forced distance between cells, timing-driven placement keeps none of its trial
buffers, and the outline is derived again at 56% from the smaller cell area
(*Runs 38 to 40: power recovery for release 1.1*; the tree's plan and its
measurement are in the floorplan document, section Clock tree). Power by class
comes from `runs/power_classes.py` on each sign-off's power table.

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
| cells from the clock port to a register | 19 to 29 | 5 to 11 |
| insertion, mean register arrival, slow corner | 2.20 ns | 1.71 ns |
| clock skew, sign-off | 0.358 ns | 0.424 ns |
| clock slew at the registers, typical corner | 55 ps | 99 ps |
| placed cells, without fill | 40,484; 40,552 | 37,318; 37,390 |
| cell area, without fill | 733,478 um2 | 691,885 um2 |
| core, die | 1,989.12 x 1,326.78 um, 2.783 mm2 | 1,957.44 x 1,304.10 um, 2.694 mm2 |
| utilisation | 56.04%; 56.07% | 56.31%; 56.33% |

## What is closed and what is open

The RTL of the base revision is frozen at commit `e1064e5`; release 1.1 did
not change it. A later change to `rtl/` must name in its commit the report,
review finding or failing test that calls for it. The ECO revision's RTL and
testbench changes are the patch `eco/urgent_rows.patch`, which `make` applies
to a copy in `build/eco/src/`. The testbench and its cases are held as
released: power was recovered in the layout alone.

Closed in both revisions: the specification and its review, the reference
model with the ECO rule behind a switch and the test cases of both revisions,
the testbenches, the protocol models, constraints for the `func` and `shift`
modes, synthesis, scan, floorplan, power grid, clock tree, routing, the merged
GDS, the hand-off views of each revision, the power goal, and a whole sign-off
run of each that passes. The release run checks DRC with the kit's main rules,
since the release bar leaves the extra rules out above 10,000 cells. The extra
rules ran on the same GDS files in runs of their own (`signoff run
signoff/dsf_extra_drc.toml --only drc`, with `-D layout=build/eco/final` for
the ECO revision) and found no marker, on the GDS files of runs 40 and 40e, of run 41 and of the release
run 42, in about 25 minutes on one core each. The ECO is a script on the routed base
database and is proven equivalent to the patched RTL by the sign-off's
equivalence checks.

Open:

- The global route of release 1.1 (run 40) ends with 31 gcell edges one track
  over the adjusted capacity after its first route and 42 after the step's
  repairs, all with free tracks, at the inner mouth of the
  west column's lower pin channel, where the smaller outline narrowed the
  central channel by 32 um (release 1.0 had one such edge on Metal4). The
  detailed route has no violation and the sign-off's routing check passes.
- The banks' constant pins keep one tie cell each (1,680): setup repair gives
  every pin of a block its own tie back when they are shared (runs 38 and 40).
  They cost area, not power.
- Hold at the fast corner is +0.052 ns (release 1.0: +0.091 ns); the clock skew
  is 0.424 ns against 0.358 ns, from the subtrees below the four largest gates.
- The SRAM clock window (0.25 to 1.33 ns) was derived on release 1.0's layout
  and not derived again; release 1.1's leads, 0.33 to 0.61 ns, lie inside it.
- Two mutants survive in each revision because no output can show them;
  `tb/README.rst` gives the reason for each.
- At 18 columns the parity hand-off bound does not hold (*Porirua-DSF data set
  formatter*, section Parity hand-off). The block is built at 12.

## Building and testing

The test command is `bash tests/run_all.sh`. It runs the sign-off command's
function checks (lock, design, bench, coverage, mutants), the unit tests, the
grant-trace test, the flow through placement with its checks and the
equivalence proof of the placed netlist, the early sign-off run on the placed
layout, the floorplan check, the scan shift and four-state simulations, and for
the ECO revision the patched copy, its function checks (lock, design, bench)
and its grant trace, and the test of the power table script. It takes about 5
minutes.

| command | result |
| --- | --- |
| `make synth` | synthesized netlist in `build/dsf/synth/` |
| `make place` | floorplan, scan, placement |
| `make final` | clock tree, routing, routed repair, fill, merged GDS, final netlist and SPEF in `build/dsf/final/` |
| `make eco-final` | the ECO revision on the routed base, final views in `build/eco/final/` |
| `make signoff` | both revisions rebuilt as needed, the sign-off of each at its release bars, and the project's own checks of each |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC by mode, in `build/dsf/handoff/` and `build/eco/handoff/` |
| `make model` | the protocol models (not in CI) |

The project needs the installed `signoff` command, which is the sign-off of
record, OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

## Documents

| document | contents |
| --- | --- |
| `doc/spec.rst` | data format, codes, units, pipeline, clocks, resets, the micro-architecture and the ECO revision |
| `doc/interface.rst` | ports, registers and the outcome where requests meet, in both revisions |
| `doc/floorplan.rst` | outline, macros, pins, power grid, clock tree, routing, the ECO's layout and the results |
| `doc/integration.rst` | hand-off views of both revisions, clocks, resets, port budgets, supply and scan for the chip |
| `doc/scan.rst` | scan chains and the scan checks |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `runs/` | table of every layout run, a record of each run that decided something, the power table by class (`power_classes.py`) and the ECO's frozen changes (`frozen_changes.py`) |
