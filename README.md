# Porirua-DSF

Porirua-DSF is the write-path data set formatter of a tape drive controller, a
single flat block (`dsf_top`) in IHP SG13G2 at 133 MHz. It packs host records
from a 64-bit AXI4-Stream into sub data sets of 128 rows by 48 columns of
10-bit symbols, encodes every column with RS(128,112) over GF(2^10) and every
row with a quasi-cyclic LDPC code, and sends each row as five 128-bit beats on
a credit-based write channel. Eight 256x64 SRAMs, placed flat with about 40,000
standard cells, hold two sub data sets. Software controls the block over
AXI4-Lite.

The block is delivered in two revisions. The base revision arbitrates the
SRAM banks round robin. The ECO revision adds urgent row reads: while the write
channel holds three or fewer beats, row reads win every bank over column reads
and parity writes. It is made from the routed base by a scripted engineering
change, with the base's macros, pins, clock tree and power grid frozen.

![Layout of run 34, the base revision](doc/layout.png)

## Targets and results

Release 1.0 is commit `0dcca66`. A `make signoff` from a clean checkout of it,
run with an empty home folder and no environment but `PATH` (run 37), rebuilt the base revision from synthesis to GDS, made the ECO revision
on its routed database and passed the release sign-off of each:
`SIGNOFF PASS dsf: 30 passed` and `SIGNOFF PASS dsf_eco: 31 passed`, with the
project's own checks of both final layouts and netlists (*Run 37: release
sign-off of both revisions from a clean checkout*). The figures below come from
that run, whose layouts are those of runs 34 (base) and 36 (ECO revision). The
block is flat, so the sign-off's timing, in both modes at the slow, typical and
fast corners with extracted parasitics, is its flat timing.

| target | specification | base revision | ECO revision |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty | 7.5 ns | setup slack +0.802 ns | +0.605 ns |
| hold, slow and fast corners, 0.05 ns uncertainty | met | +0.291 ns slow, +0.091 ns fast | +0.292 ns, +0.091 ns |
| scan shift at 25 MHz | met | setup +19.0 ns, hold +0.091 ns | +19.0 ns, +0.091 ns |
| arbiter loop, sign-off slack at the bank pins and counters (`runs/loop_slack.py`) | one cycle | one cycle, +0.831 ns | one cycle, +0.605 ns |
| sub data set interval at full input rate | at most 1,200 cycles | 941 cycles (`workload`) | 935 cycles, 929 under credit pressure |
| standard cells | about 31,000 | 27,808 logic, 30,039 synthesized, 40,484 placed | 27,696 logic, 40,552 placed |
| utilisation, cells without fill plus macros over the core | 56% | 56.04% | 56.07% |
| outline, die area | 3:2, at most 2,782,700 um2 | die 2,050.56 x 1,357.02 um, 2,782,651 um2 | the same |
| static IR drop per rail | at most 3% | 0.18% (2.2 mV) | 0.18% (2.2 mV) |
| power, `workload` activity | | 47.2 mW | 47.2 mW |
| DRC and LVS, kit decks without the extra rules (release bar) | clean | clean | clean |
| DRC with the kit's extra rules (`signoff/dsf_extra_drc.toml`, on the GDS of runs 34 and 36) | clean | clean, 0 markers | clean, 0 markers |
| ECO disturbance | at most 150 cells added, 300 moved or resized | | 77 added, 9 removed, 83 resized, 27 moved |
| frozen macros, pins, clock tree and grid | unchanged | | sign-off frozen check passes; 43,689 supply shapes unchanged |
| scan | eight chains within one flop | 760 and 761 flops, one lockup latch | the new flop in chain 1, 760 and 761 flops |
| port registers | at the pins | within 137 um of their pins | the same |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | 100%, 99.0% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |

## What is closed and what is open

The RTL of the base revision is frozen at commit `e1064e5`. A later change to
`rtl/` must name in its commit the report, review finding or failing test that
calls for it. The ECO revision's RTL and testbench changes are the patch
`eco/urgent_rows.patch`, which `make` applies to a copy in `build/eco/src/`.

Closed in both revisions: the specification and its review, the reference
model with the ECO rule behind a switch and the test cases of both revisions,
the testbenches, the protocol models, constraints for the `func` and `shift`
modes, synthesis, scan, floorplan, power grid, clock tree, routing, the merged
GDS, the hand-off views of each revision, and a whole sign-off run of each that
passes. The release run checks DRC with the kit's main rules, since the release
bar leaves the extra rules out above 10,000 cells. The extra rules ran on the
same GDS files in runs of their own (`signoff run signoff/dsf_extra_drc.toml
--only drc`, with `-D layout=build/eco/final` for the ECO revision) and found
no marker, in 86 and 83 minutes on one core. The ECO is a script on the routed base database and is proven
equivalent to the patched RTL by the sign-off's equivalence checks.

Open:

- The global route of runs 33 to 36 ends with one Metal4 gcell edge one track
  over the adjusted capacity, with free tracks left. The detailed route has no
  violation.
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
and its grant trace. It takes about 5 minutes.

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
| `runs/` | table of every layout run and a record of each run that decided something |
