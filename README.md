# Porirua-DSF

Porirua-DSF is the write-path data set formatter of a tape drive controller, a
single flat block (`dsf_top`) in IHP SG13G2 at 133 MHz. It packs host records
from a 64-bit AXI4-Stream into sub data sets of 128 rows by 48 columns of
10-bit symbols, encodes every column with RS(128,112) over GF(2^10) and every
row with a quasi-cyclic LDPC code, and sends each row as five 128-bit beats on
a credit-based write channel. Eight 256x64 SRAMs, placed flat with about 40,000
standard cells, hold two sub data sets. Software controls the block over
AXI4-Lite.

![Layout of run 31](doc/layout.png)

## Targets and results

The figures below come from layout run 31, rebuilt from synthesis on a clean
checkout of commit `d9a9127` with `make final` and signed off with
`make signoff`. The sign-off command gave `SIGNOFF PASS dsf: 30 passed`, and
the project's own checks of the final layout and netlist passed
(*Run 31: sign-off from a clean checkout*). The
block is flat, so the sign-off's timing, in both modes at the slow, typical and
fast corners with extracted parasitics, is its flat timing.

| target | specification | measured |
| --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty | 7.5 ns | setup slack +0.646 ns |
| hold, slow and fast corners, 0.05 ns uncertainty | met | +0.246 ns slow, +0.078 ns fast |
| scan shift at 25 MHz | met | setup +18.5 ns, hold +0.078 ns |
| arbiter loop (grant to SRAM enable and address pins) | one cycle | one cycle, slack +1.173 ns (flow figure) |
| sub data set interval at full input rate | at most 1,200 cycles | 941 cycles (`workload`) |
| standard cells | about 31,000 | 27,808 logic cells, 30,039 synthesized, 40,022 placed |
| utilisation, cells without fill plus macros over the core | 56% | 55.94% |
| outline | 3:2 | core 1,989.12 x 1,326.78 um, die 2,050.56 x 1,357.02 um (2.78 mm2) |
| static IR drop per rail | at most 3% | 0.18% (2.2 mV), feed points at assumed TopMetal2 strap crossings |
| power, `workload` activity | | 47.2 mW |
| DRC and LVS (kit decks, extra rules left to the release run) | clean | clean |
| scan | eight chains within one flop | 760 and 761 flops, one lockup latch, shift simulation passes |
| port registers | at the pins | within 137 um of their pins |
| coverage | 90% lines and branches | 100% lines, 99.0% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 |

## What is closed and what is open

Closed in the base revision: the RTL, the reference model and its test cases,
the testbench, the protocol models, constraints for the `func` and `shift`
modes, synthesis, scan, floorplan, power grid, clock tree, routing, the merged
GDS, the hand-off views and a whole sign-off run that passes. Since run 31 the
global route ends without overflow before detailed routing.

Open:

- The functional ECO (urgent row reads) and its second revision are not built.
  The base RTL keeps the in-flight beat count as a register and the arbiter's
  priority takes the urgent flag as one term per bank.
- The SRAM clocks lead the register mean by 0.28 to 0.52 ns at the slow corner
  in the layout check of run 31, against the plan's 0.5 ns, so some banks lead
  by less. Setup and hold are met.
- DRC ran without the kit's extra rules, which take over an hour at this size
  and are left to the release run.
- Two mutants survive because no output can show them; `tb/README.rst` gives
  the reason for each.

## Building and testing

The test command is `bash tests/run_all.sh`. It runs the sign-off command's
function checks (lock, design, bench, coverage, mutants), the unit tests, the
grant-trace test, the flow through placement with its checks and the
equivalence proof of the placed netlist, the early sign-off run on the placed
layout, the floorplan check, and the scan shift and four-state simulations. It
takes about 5 minutes. `make signoff` also runs the layout checks of
`tests/layout/`.

| command | result |
| --- | --- |
| `make synth` | synthesized netlist in `build/dsf/synth/` |
| `make place` | floorplan, scan, placement |
| `make final` | clock tree, routing, ECO stage, fill, merged GDS, final netlist and SPEF in `build/dsf/final/` |
| `make signoff` | the whole sign-off run and the project's own checks of the final netlist |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in `build/dsf/handoff/` |
| `make model` | the protocol models (not in CI) |

The project needs the installed `signoff` command, which is the sign-off of
record, OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

## Documents

| document | contents |
| --- | --- |
| `doc/spec.rst` | data format, codes, units, pipeline, clocks, resets and the micro-architecture |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/floorplan.rst` | outline, macros, pins, power grid, clock tree and routing |
| `doc/integration.rst` | hand-off views, clocks, resets, port budgets, supply and scan for the chip |
| `doc/scan.rst` | scan chains and the scan checks |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `runs/` | table of every layout run and a record of each run that decided something |
