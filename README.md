# Porirua-DSF

Porirua-DSF is the write-path data set formatter of a tape drive controller, a
single flat block (`dsf_top`) in IHP SG13G2, sold in two speed grades, 133 MHz
and 160 MHz. It packs host records from a 64-bit AXI4-Stream into sub data sets
of 128 rows by 48 columns of 10-bit symbols, encodes every column with
RS(128,112) over GF(2^10) and every row with a quasi-cyclic LDPC code, and
sends each row as five 128-bit beats on a credit-based write channel. Eight
256x64 SRAMs, placed flat with about 39,600 standard cells, hold two sub data
sets. Software controls the block over AXI4-Lite.

The same RTL also makes a derivative product, `dsf_deep` (block
`dsf_deep_top`), with eight 512x64 SRAMs and four sub data set slots, so that
four sub data sets are held before a write-channel stall stops the host
stream. It carries the base function, is sold at 133 MHz alone, and has its
own sign-off level, layout and hand-off views. The derivative comes in two
revisions, as first released and `dsf_deep_eco` with the urgent row reads,
made on the derivative's routed database with its macros, pins, clock tree and
power grid frozen. No metal revision of the derivative is made, and the urgent
flag in `STATUS` stays with the base (*Porirua-DSF data set formatter*,
sections Derivative with 512-word banks and ECO revision of the derivative).

This page describes release 1.11, commit `7041685` with later commits of
documents and records. Release 1.10 (commit `7d6274b`) repaired `FLUSH` for
records already in the stream buffer and `wch_data` through a core reset, made
the delivered die 3:2 at 56% utilisation, timed `scan_en` in the shift mode,
and made every layout anew: runs 124 (the base, ECO and metal revisions) and
131 (the derivative and its ECO revision), each configuration's whole sign-off
recorded in run 132 (SIGNOFF PASS in all eight). Its release run ended with
exit 1 on the project's flat hand-off correlation at two scan inputs of the
derivative. Release 1.11 writes the hand-off netlist with the antenna diodes
that the sign-off times, and makes the summary of `make signoff` name what
missed. `make signoff` from a clean checkout of `7041685` with an empty
environment (run 135) rebuilt the five layouts, gave SIGNOFF PASS in all eight
configurations at the release bars with every recorded figure equal, passed
every check of the project's own, and ended with `make signoff: pass` and
exit 0. Every figure below
comes from the run named beside it, and *Release notes* compares each release
with the one before.

## Revisions

| revision | sign-off configuration | what it changes | how it is made |
| --- | --- | --- | --- |
| base | `signoff/dsf.toml` | the SRAM banks are arbitrated round robin | RTL in `rtl/`, synthesis to GDS (`make final`) |
| ECO | `signoff/dsf_eco.toml` | urgent row reads: while the write channel holds three or fewer beats in flight, row reads win every bank over column reads and parity writes | the patch `eco/urgent_rows.patch`, made on the routed base by a scripted ECO (`make eco-final`) with the base's macros, pins, clock tree and power grid frozen |
| metal | `signoff/dsf_metal.toml` | the urgent flag sets at five beats in flight (one row) in place of three, and `STATUS` bit 4 reads it | the patch `eco/metal_status.patch` on top of the ECO patch, made on the ECO revision's final layout by rewiring spare and existing cells on Metal1 to Metal5 alone (`make metal-final`), with every cell, fill included, and the TopMetal1 grid frozen |
| derivative `dsf_deep` | `signoff/dsf_deep.toml` | the base function with eight RM_IHPSG13_1P_512x64_c2_bm_bist banks and four slots (bank address 128s + r, 9 bits), `ID` 0x44534634 | the same RTL with `SLOTS = 4` through the wrapper `rtl/dsf_deep_top.sv` and the define `DSF_DEEP` in `deep/design.json`, synthesis to GDS at 7.5 ns in its own build folder (`make deep-final`, settings in `flow/deep/`) |
| derivative ECO `dsf_deep_eco` | `signoff/dsf_deep_eco.toml` | the ECO revision's urgent row reads on the derivative, with the same threshold of three beats in flight | the patch `eco/urgent_rows.patch` on a copy of the derivative's sources (`eco/deep_design.json`), made on the derivative's routed layout by the ECO's scripts with its settings (`make deep-eco-final`) with the derivative's macros, pins, clock tree and power grid frozen |

The base carries 1,230 spare cells in 68 groups and two reserves (15,618 um2,
0.84% of the core outside the macros), which lets a late change be made in
metal on base layers already committed, as the metal revision is.

## Speed grades

Each base revision is one layout, one GDS and one netlist, built at the 160 MHz
grade's period and signed off at both grades (*Porirua-DSF data set
formatter*, section Speed grades).

| grade | core_clk, cfg_clk in `func` | scan shift | workload power | sign-off configurations |
| --- | --- | --- | --- | --- |
| 133 MHz | 7.5 ns, 15 ns | 40 ns | at most 42.0 mW | `signoff/dsf.toml`, `dsf_eco.toml`, `dsf_metal.toml` (`signoff/dsf.limits.toml`) |
| 160 MHz | 6.25 ns, 12.5 ns | 40 ns | at most 50.4 mW | `signoff/dsf_160.toml`, `dsf_eco_160.toml`, `dsf_metal_160.toml` (`signoff/dsf_160.limits.toml`) |
| 133 MHz, derivative | 7.5 ns, 15 ns | 40 ns | at most 44.5 mW | `signoff/dsf_deep.toml`, `dsf_deep_eco.toml` (`signoff/dsf_deep.limits.toml`) |

The derivative and its ECO revision are built and signed off at 7.5 ns alone.
The 512-word banks read in 6.42 to 6.73 ns at the slow corner, which leaves no
SRAM clock window at 6.25 ns.

Cycles, latencies, the register map and the port budgets in nanoseconds are
the same in both grades. The functional constraints take the period from
`DSF_CORE_PERIOD`, which each grade's sign-off mode sets (7.5 ns when unset),
and the flow builds at 6.25 ns.

## Targets and results

The figures come from the sign-off's recorded runs of run 132 and from
`tests/layout` on the layouts of runs 124 and 131. The layout runs from run 01
on are listed in `runs/runs.csv`, and `runs/signoff.csv` holds the recorded
figures that CI and the release runs compare.

The block is flat, so the sign-off's timing, in both modes at the slow,
typical and fast corners with extracted parasitics, is its flat timing. The
release sign-off checks DRC with the kit's main rules only, because the release
bar leaves the extra rules out above 10,000 cells; the extra rules run in
`signoff/dsf_extra_drc.toml` and its derivative twins with `--only drc`, and
passed on the base's GDS (run 134).

### Base, ECO and metal revisions

![Layout of run 124, the base revision](doc/layout.png)

| target | specification | base revision (run 124) | ECO revision (run 124e) | metal revision (run 124m) |
| --- | --- | --- | --- | --- |
| sign-off at `--release`, both grades (runs 133 and 135; recorded in run 132) | SIGNOFF PASS | PASS at 133 and 160 MHz | PASS at both | PASS at both |
| core clock at 7.5 ns, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty (sign-off's slack check) | met | setup slack +1.549 ns | +1.539 ns | +1.378 ns |
| core clock at 6.25 ns, slow corner | met | setup slack +0.299 ns | +0.289 ns | +0.128 ns |
| hold, fast corner, 0.05 ns uncertainty | met | +0.086 ns | +0.086 ns | +0.086 ns |
| transition limit 0.75 ns (sign-off's electrical check) | met | met | met | met |
| `scan_en` in scan shift at 25 MHz, setup at the slow corner and hold at the fast corner (sign-off's per-path table) | met | +19.988 ns and +0.652 ns over 6,111 `SCE` pins | the same over 6,112 | the same over 6,112 |
| workload power, typical corner, 133 and 160 MHz | at most 42.0 and 50.4 mW | 39.83 and 47.80 mW | 39.86 and 47.83 mW | 40.12 and 48.14 mW |
| static IR drop at the chip's feed points, 133 and 160 MHz | at most 3% | 0.34% and 0.40% | 0.34% and 0.41% | 0.34% and 0.41% |
| DRC (kit's main rules), LVS, antenna | clean | clean | clean | clean |
| utilisation, cells without fill plus macros over the core (`tests/layout`) | 56.0% within 0.3 points | 56.06% (723,390 um2) | 56.09% (724,098 um2) | 56.09% |
| outline, die area | 3:2, at most 2,738,100 um2 | die 2,025.60 x 1,350.30 um, 2,735,168 um2, 0.15 um off 3:2; core of 350 rows by 4,126 sites, 1,980.48 x 1,323.00 um | the same | the same |
| standard cells | about 31,000 | 39,151 placed (30,228 from synthesis) | 39,240 placed | 39,240 placed |
| clock skew of the `core_clk` registers, slow corner (sign-off) | | 0.220 ns | 0.225 ns | 0.226 ns |
| global route, gcell edges over the adjusted capacity, first route and after the repairs | none | 2 and 0 | | |
| tie nets (`tests/layout`) | within 100 um | 764, the longest 96.3 um | 765, 96.3 um | 765, 96.3 um |
| port registers (`tests/layout`) | within 150 um of their pins | stream 121.3 um, write channel 142.4 um, AXI4-Lite 74.8 um | the same | the same |
| frozen macros, pins, clock tree and grid | unchanged | | frozen check passes with 16 exceptions (run 124e); supply shapes unchanged | frozen check passes; every cell and the TopMetal1 grid unchanged |
| line and branch coverage, mutants caught over all modules and in control (sign-off, 133 MHz) | | 100%, 99.09%; 28 and 19 of 30 and 20 | 100%, 99.09%; 27 and 19 | 100%, 99.09%; 28 and 19 |

The interval of 1,200 cycles is claimed at a working credit limit of at least
11 plus the credit round trip (*Porirua-DSF data set formatter*, sections Throughput and Metal revision: urgent flag in STATUS). At the floor limit of 5 one row starts every 11 to 12
cycles and a sub data set takes about 1,400 to 1,550 cycles.
The metal change is described in *Floorplan of the ECO and metal
revisions*, section Metal revision.

### Derivative and its ECO revision

![Layout of run 131, the derivative](doc/layout_deep.png)

![Layout of run 131e, the derivative's ECO revision](doc/layout_deep_eco.png)

The targets are those of `signoff/dsf_deep.limits.toml`.

| target | specification | `dsf_deep` (run 131) | `dsf_deep_eco` (run 131e) |
| --- | --- | --- | --- |
| sign-off at `--release`, 133 MHz (runs 133 and 135; recorded in run 132) | SIGNOFF PASS | PASS | PASS |
| core clock at 7.5 ns, slow corner, 5% OCV, 0.22 ns uncertainty (sign-off's slack check) | met | setup slack +0.214 ns | +0.353 ns |
| hold, fast corner, 0.05 ns uncertainty | met | +0.076 ns | +0.076 ns |
| transition limit 0.75 ns (sign-off's electrical check) | met | met | met |
| workload power, typical corner | at most 44.5 mW | 43.87 mW | 43.89 mW |
| static IR drop at the chip's feed points | at most 3% | 0.54% | 0.53% |
| DRC (kit's main rules), LVS, antenna | clean | clean, with one Metal2 patch of the routed repair (`flow/deep/patches.txt`) | clean |
| utilisation (`tests/layout`) | 56.0% within 0.3 points | 56.19% (726,596 um2) | 56.22% (727,583 um2) |
| outline, die area | 3:2, at most 3,592,600 um2 | die 2,321.28 x 1,547.28 um, 3,591,670 um2, 0.36 um off 3:2; 400 rows by 4,726 sites | the derivative's |
| clock skew of the `core_clk` registers, slow corner (sign-off) | | 0.312 ns | 0.316 ns |
| global route, gcell edges over the adjusted capacity, first route and after the repairs | none | missed: 5 and 3 (run 129), in the west margin beside the lower channel; detailed route clean | |
| tie nets (`tests/layout`) | within 100 um | 947, the longest 99.4 um | 947, 99.4 um |
| port registers (`tests/layout`) | within 150 um of their pins | stream 59.7 um, write channel 74.4 um, AXI4-Lite 57.0 um | the same |
| frozen macros, pins, clock tree and grid | unchanged | | frozen check passes with 31 exceptions (read on run 129e) |
| mutants caught over all modules and in control (sign-off) | | 29 and 19 of 30 and 20 | 28 and 19 |

*Floorplan of the derivative*, section Results of the derivative, explains
its area and power against the base's.

### Hand-off views

`make signoff` compares the views of *Integration*, section Views, with the
sign-off.

The hand-off checks of run 135 on release 1.11's five layouts (those of runs
124 and 131):

| target | limit | result (run 135) |
| --- | --- | --- |
| port slacks, flat with the hand-off views, slow and fast, both modes, 8 configurations | within 5 ps of the sign-off | 32 of 32 comparisons, every port 0.000 ns from the sign-off; the negative control fails as it must |
| models against flat timing at unit derate, port groups and clock tree | within 20 ps | 16 of 16 comparisons pass (port groups 7.4 ps at most, clock tree 4.8 ps); the negative controls fail as they must |
| antenna figures on the abstract's signal pins | every pin | every pin of the five abstracts, equal to the kit's (`lef_antenna`) |

## What is closed and what is open

Release 1.10 closes the four repairs in the RTL, constraints and outline:
a `FLUSH` covers every record whose first beat was taken before it acts,
`wch_data` holds its last beat through a core reset, the delivered die is
within one site of 3:2 in both products, and the shift mode times `scan_en`.
Each has its test (the four flush cases, the data-hold check over the reset
window, the outline stops on release 1.9's die) and every revision's bench and
grant traces pass. The five layouts were made anew on it at 56% utilisation,
with every tie net within 100 um, and each configuration's whole sign-off
passed with its figures recorded (run 132) and again at the release bars from
a clean checkout (runs 133 and 135). Every ECO and metal script and
patch is used by the new layouts.

The ECO and metal revisions' RTL and testbench changes are the patches
`eco/urgent_rows.patch` and `eco/metal_status.patch`, which `make` applies to
copies in `build/eco/src/` and `build/metal/src/`. The released testbench and
its cases are kept as they are, and the metal revision's cases
(`tests/cases_metal`) are made by the reference model in its metal mode. A
change to `rtl/` must name in its commit the report, review finding or failing
test that calls for it.

Release 1.11 closes the flat hand-off correlation that release 1.10's
release run missed at `scan_in[0]` and `scan_in[5]` of the derivative and its
ECO revision (5.2 to 5.5 ps over the sign-off at the slow corner): the
hand-off netlist left out the antenna diodes on those nets, which the sign-off
times (*Run 135: the hand-off netlist with its antenna diodes*).

Open:

- The kit's extra DRC rules passed on the base's GDS of run 124
  (`signoff/dsf_extra_drc.toml --only drc`, 7,647 s on one core) but were not
  run on the ECO, metal and derivative GDS files of releases 1.10 and 1.11,
  whose layouts are the same (release 1.9's passed them in runs 90, 100 and
  104).
- The derivative's global route ends its repairs three gcell edges over the
  adjusted capacity in the west margin beside its lower channel (run 129), and
  its detailed route is clean.
- The sign-off's DRC reads the banks' pins from the GDS while the router reads
  their abstracts, so a wire beside a bank pin can leave a notch that only the
  sign-off sees. The derivative's one such notch is filled by a listed metal
  patch (`flow/deep/patches.txt`, runs 129 to 131); a new layout needs its
  list made again from its own sign-off.
- The derivative's clock tree brings the packer's registers about 0.12 ns
  after the RS encoder's (skew 0.312 ns against 0.238 ns in release 1.9's
  run), and hold repair took about 150 buffers more after the tree (runs 125
  and 129).
- The sign-off's bench runs at most twelve runs a configuration, so only
  `flush_slot_wait` is among the base's sign-off runs. The four flush cases run
  in every revision in the testbench with `+test=` and in the grant-trace
  tests of CI.
- The derivative has no metal revision and no 160 MHz grade (no SRAM clock
  window at 6.25 ns). Its slot count and its macro are set apart, by `SLOTS`
  in `rtl/dsf_deep_top.sv` and by the define `DSF_DEEP` in `deep/design.json`.
  The bank wrapper stops a build whose address width does not fit the macro,
  but the counters of the slot indices wrap by overflow, and a count that is
  not a power of two (3, for example) passes that check with the 512-word
  banks. `SLOTS` must therefore be 2 or 4.
- In the derivative's ECO revision the loop through the urgent flag keeps
  +0.941 ns at 7.5 ns (the base ECO +1.539 ns), and its path into bank 3 sets
  the upper end of the SRAM clock window (1.050 ns, 1.183 ns before the ECO;
  leads 0.366 to 0.651 ns, run 131e). The flag's data input carries the long
  wire from the credit counters. A later change on that loop, or a larger SRAM
  clock lead, has less room than in the base.
- The protocol model reaches the parity bound of 6 cycles with the urgent flag
  only at its size of four banks. The cases check the bound on the derivative
  ECO's two four-slot cases (longest wait 3 cycles), but no case drives a
  6-cycle wait in the design.
- `urgent_slots` runs with a credit return delay of 2, because at the delay of
  4 used by `slot_limits` the flag is never set while four slots are held. The
  interval of the four-slot `credit_pressure` case (800 cycles) is paced by the
  row reader working off the sets held at the credit floor, not by the fill.
- The derivative ECO's cells (727,583 um2, run 131) lie 2,655 um2 under the top
  of its utilisation band, and its trials moved by up to 10,343 um2 with the
  placement (736,939 um2 in run 125, 726,596 um2 in run 129). The routed
  repair's setup margin of 1.2 ns lies above the 512-word read paths (+0.50 to +0.77 ns), so the repair works on about 720 endpoints
  it cannot mend (no buffer kept in run 98, 458 in run 92 for 0.017 ns).
- The held-sets figure is measured at the first stop of the stream only.
- The derivative's list of cells sized down (`flow/deep/size_down.txt`, from
  trial runs 129 and 129e), its metal patch and both ECO revisions' frozen
  exceptions (runs 124e and 129e) are cell and net names, which hold while the
  flows stay deterministic at their pinned thread counts. A change ahead of the
  routed repair makes the list stale and stops the flow, and `make
  deep-size-down-list` makes it again from a trial built with an empty list.
  The base's list is empty, since its cells fill the core to 56.06% without one.
  The base's trial area moved by 7,546 um2 between trial runs 82 and 86
  (712,671 and 720,217 um2), which differed only in the port registers' ties
  and the tie repair's aim.
- The ECO's synthesis leaves the packer write counter's enable as
  multiplexers, so those registers sit behind their base gate held open
  (`flow/eco_golden.tcl`, runs 122e and 124e).
- The buffer trees' groups are full, so a load that an ECO adds to a tree leaf
  needs a buffer of its own.
- The flat comparison judges an input only where it starts an endpoint's
  worst path, and not at the typical corner.
- The models hold no on-chip variation, and a chip that times the AXI4-Lite
  ports by the model needs two-cycle paths between its AXI4-Lite clock and
  `core_clk` (*Integration*, section Timing models).
- No project script measures the largest `A_DOUT` load, which keeps run 34's
  figure in *Floorplan*.
- The RS encoder held 245,936 um2 (34.6% of the standard cells, run 88), most
  of it the lanes' words. Its storage has not been examined against the
  specification's cycle behaviour.
- Mutants survive that change no output (*Top-level testbench*, section
  Mutants). In the base revisions' recorded sign-offs (run 132) the packer's
  `zero_fill` match on the idle state, the framer's `|row_grant` mutant of
  line 73 and bank 3's row request never reset survive in all six
  configurations, and the framer's `turn[1]` constant of line 92 in three,
  their proofs having run out of time or not applying. In the derivative's
  draw `|parity_done` with bit 0 stuck at 1 and bank 2's read flag stuck at 1
  survive, and in its ECO revision also the `turn[1]` constant in the select
  of `turned_a`.
- The sign-off's DRC does not check layer density, and the SRAMs are checked
  as the kit's black boxes. The block has no metal fill, and density is left
  to the chip's fill step.
- At 18 columns the parity hand-off bound does not hold (*Porirua-DSF data set
  formatter*, section Parity hand-off). The block is built at 12.

## Building and testing

The test command is `bash tests/run_all.sh` (`.ci/run` installs `make` and
`patch` if they are missing and calls it). For the base it runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), the unit,
pairing, grant-trace, power-table and SRAM-window tests, the flow through
placement at the 160 MHz grade's constraints with its checks and the
equivalence proof of the placed netlist, the floorplan check and the outline's
stops, the early sign-off run on the placed layout, and the scan shift and
four-state simulations. The ECO and metal revisions get their patched copies,
function checks (lock, design, bench) and grant traces. The derivative gets
the base's steps at four slots, and its ECO revision a patched copy, function
checks and grant traces. The `citations` step fails on any citation of a
document that does not resolve, and `lef_antenna` runs the read-back check of
the abstracts' antenna figures on a sample. The whole takes about 7 minutes
(31 steps).

| command | result |
| --- | --- |
| `make synth` | synthesized netlist in `build/dsf/synth/` |
| `make place` | floorplan, spares, scan, placement |
| `make final` | clock tree, routing, routed repair, fill, merged GDS, final netlist and SPEF in `build/dsf/final/` |
| `make eco-final` | the ECO revision on the routed base, final views in `build/eco/final/` |
| `make metal-final` | the metal revision on the ECO revision's final layout, final views in `build/metal/final/` |
| `make deep-final` | the derivative from its synthesis to its final views in `build/deep/final/`, at 7.5 ns (stages `deep-synth` to `deep-final`) |
| `make deep-eco-final` | the derivative's ECO revision on the derivative's routed layout, final views in `build/deep_eco/final/` (stages `deep-eco-source` to `deep-eco-final`) |
| `make signoff` | the five layouts rebuilt as needed, their hand-off views, the sign-off of each base revision at both grades and of the derivative and its ECO at 133 MHz at the release bars, the project's own checks of each, and the hand-off checks (`tests/handoff/README.rst`); its last line is `make signoff: pass`, or `make signoff: FAIL in` with the checks that missed, and make then exits 2. Run it without `-j`: the stock flow's stages follow each other only in a serial make |
| `make handoff` | GDS, LEF, netlist, and for each corner the SPEF, the Liberty model and the SDC of each grade and mode, in `build/NAME/handoff/` for `dsf`, `eco`, `metal`, `deep` and `deep_eco` |
| `make picture`, `make deep-picture`, `make deep-eco-picture` | `doc/layout.png`, `doc/layout_deep.png` and `doc/layout_deep_eco.png` from the final layouts |
| `make model` | the protocol models at two and four slots (not in CI) |

The project needs the installed `signoff` command, which is the sign-off of
record, OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
*Tools*, which also says which tool runs each step.

## Documents

| document | file | contents |
| --- | --- | --- |
| *Porirua-DSF data set formatter* | `doc/spec.rst` | data format, codes, units, pipeline, clocks, resets, the micro-architecture, the ECO and metal revisions, the derivative and its ECO revision |
| *Porirua-DSF interface* | `doc/interface.rst` | ports, registers and the outcome where requests meet, in every revision |
| *Floorplan* | `doc/floorplan.rst` | the base layout: outline, macros, pins, power grid, clock tree, routing, repair, tie cells, spare cells and results |
| *Floorplan of the ECO and metal revisions* | `doc/floorplan_revisions.rst` | the ECO and the metal change on the base's layout, and their results |
| *Floorplan of the derivative* | `doc/floorplan_derivative.rst` | the derivative's layout and its ECO revision, and their results |
| *Integration* | `doc/integration.rst` | hand-off views of every revision, clocks, resets, port budgets, supply and scan for the chip |
| *Scan* | `doc/scan.rst` | scan chains, spare flops and the scan checks of the base and the derivative |
| *Design review* | `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| *Release notes*, *Release notes of releases 1.0 to 1.4* | `doc/release_notes.rst`, `doc/release_notes_early.rst` | each release against the one before, with its runs |
| *Top-level testbench* | `tb/README.rst` | testbenches, cases, coverage and mutants of every revision |
| *Reference model* | `model/README.rst` | the reference model and the case generator |
| *Test cases*, *Test cases of the metal revision*, *Test cases of the derivative*, *Layout checks*, *Hand-off checks* | `tests/cases/README.rst`, `tests/cases_metal/README.rst`, `tests/cases/deep/README.rst`, `tests/layout/README.rst`, `tests/handoff/README.rst` | the cases and the project's own layout and hand-off checks |
| run records | `runs/*.rst` | a record of each run that decided something, the table of every layout run (`runs/runs.csv`) and the sign-off records (`runs/signoff.csv`) |

The run records of the later releases are *Runs 50 to 58: the 160 MHz speed
grade*, *Runs 60 to 73: area recovery at 56% utilisation*, *Runs 80 to 90: the
outline on the 56% rule*, *Runs 91 to 101: the derivative*, *Runs 102 to
104: the derivative's ECO revision*, *Runs 107 to 109: hand-off views at
the sign-off's parasitics and constraints*, *Runs 110 to 123: FLUSH,
wch_data, the 3:2 die and scan_en*, *Runs 124 to 134: the 350-row outline and
the derivative's 400 rows* and *Run 135: the hand-off netlist with its antenna
diodes*. The scripts beside them measure the area
by class (`area_classes.py`), the cells to size down (`size_down.py`), the
power by class (`power_classes.py`), the SRAM clock window
(`sram_window.py`), the loop and flag paths (`flag_paths.tcl`), the flag's place
(`flag_place.py`), the spares' reach (`spare_reach.py`), two GDS with their
time stamps masked (`gds_compare.py`), the ECO's frozen changes (`frozen_changes.py`) and
the overflow of a final placement (`grt_overflow.tcl`).

## Releases

| release | commit | release run | what it adds |
| --- | --- | --- | --- |
| 1.0 | `0dcca66` | run 37 (layouts of runs 34 and 36) | the base and its urgent-row ECO revision at 133 MHz |
| 1.1 | `393f594` | run 42 (layouts of runs 40 and 40e) | power recovery in the clock tree and its gates |
| 1.2 | `47c54b1` | runs 48 and 49 (layouts of runs 43, 44e and 46m) | spare cells in the base and the metal revision |
| 1.3 | `572972f` | run 58 (layouts of runs 56, 56e and 56m) | the 160 MHz speed grade |
| 1.4 | `2607f08` | run 73 (layouts of runs 71, 71e and 71m), utilisation check missed | area recovery at 56% utilisation |
| 1.5 | `f46ad6a` | run 89 (layouts of runs 88, 88e and 88m), extra-rule DRC run 90 | the outline on the 56% rule and every tie within 100 um |
| 1.6 | `c5901ca` | run 101 (layouts of runs 88, 88e, 88m and 98), extra-rule DRC run 100 | the derivative `dsf_deep` |
| 1.7 | `4fc8b87`, documents up to `1463e5e` | run 103 (the layouts of release 1.6 and run 102), extra-rule DRC run 104 | the derivative's ECO revision `dsf_deep_eco` |
| 1.8 | `3e3f172`, documents up to `fe81cdb` | run 106, identical to run 105 | the documents as a reference manual, with release notes and a citation check |
| 1.9 | `a2953cd`, documents up to `3d8a939` | run 109, layouts as release 1.8's | hand-off views at the sign-off's parasitics and constraints, correlated with it |
| 1.10 | `7d6274b`, documents and records up to `2929f0d` | run 133 (layouts of runs 124, 124e, 124m, 131 and 131e): SIGNOFF PASS in all eight; hand-off flat correlation missed at two derivative inputs | `FLUSH` and `wch_data` repairs, the 3:2 die at 56%, `scan_en` timed in shift |
| 1.11 | `7041685`, documents and records up to this page's commit | run 135 (layouts of release 1.10): SIGNOFF PASS in all eight, every hand-off check passes, exit 0 | the hand-off netlist with its antenna diodes; `make signoff` names what missed |
