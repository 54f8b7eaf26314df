# Porirua-DSF

Porirua-DSF is the write-path data set formatter of a tape drive controller, a
single flat block (`dsf_top`) in IHP SG13G2, sold in two speed grades, 133 MHz
and 160 MHz. It packs host records from a 64-bit AXI4-Stream into sub data sets
of 128 rows by 48 columns of 10-bit symbols, encodes every column with
RS(128,112) over GF(2^10) and every row with a quasi-cyclic LDPC code, and
sends each row as five 128-bit beats on a credit-based write channel. Eight
256x64 SRAMs, placed flat with about 38,400 standard cells, hold two sub data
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

This page describes release 1.9, commit `a2953cd` with later commits of
documents alone. It changes no layout and makes the hand-off views those that
were signed off. Every figure below comes from the run named beside it, and
*Release notes* compares each release with the one before.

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

The figures come from the recorded sign-off runs of each layout
(`runs/signoff.csv`) and from `tests/layout` on the same layouts. Every
release run since run 101 rebuilt these layouts line for line from a clean
checkout, and the five final DEFs and synthesized netlists of runs 105 to 109
are `cmp`-identical, so every figure of a run outside `make signoff` carries
over with its run.
The layout runs from run 01 on are listed in `runs/runs.csv`.

The block is flat, so the sign-off's timing, in both modes at the slow,
typical and fast corners with extracted parasitics, is its flat timing. The
release sign-off checks DRC with the kit's main rules only, because the release
bar leaves the extra rules out above 10,000 cells. The extra rules were run on
the final GDS of every layout in runs of their own (runs 90, 100 and 104).

### Base, ECO and metal revisions

![Layout of run 88, the base revision](doc/layout.png)

| target | specification | base revision (run 88) | ECO revision (run 88e) | metal revision (run 88m) |
| --- | --- | --- | --- | --- |
| sign-off at `--release`, 133 MHz grade | SIGNOFF PASS | PASS, 30 passed (runs 89, 101, 103, 105, 106, 108 and 109) | PASS, 31 passed (the same runs) | PASS, 31 passed (the same runs) |
| sign-off at `--release`, 160 MHz grade | SIGNOFF PASS | PASS, 30 passed (runs 89, 101, 103, 105, 106, 108 and 109) | PASS, 31 passed (the same runs) | PASS, 31 passed (the same runs) |
| core clock at 7.5 ns, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty | met | setup slack +1.434 ns | +1.442 ns | +1.306 ns |
| core clock at 6.25 ns, slow corner | met | setup slack +0.184 ns | +0.192 ns | +0.056 ns (the loop through the flag) |
| hold, fast corner, 0.05 ns uncertainty, both grades | met | +0.081 ns | +0.081 ns | +0.081 ns |
| reset recovery at 6.25 ns, slow corner | met | +2.953 ns | +2.952 ns | +2.951 ns |
| scan shift at 25 MHz, both grades | met | setup +19.038 ns, hold +0.081 ns | the same | the same |
| loop through the urgent flag at 6.25 ns and 7.5 ns (`runs/flag_paths.tcl`) | one cycle | | +0.254 ns, +1.504 ns | +0.056 ns, +1.306 ns |
| urgent flag to the read data of `STATUS` bit 4 at 6.25 ns and 7.5 ns | met | | | setup +4.046 ns and +5.296 ns slow, hold +0.518 ns fast |
| workload power at 133 MHz, typical corner | at most 42.0 mW | 39.80 mW | 39.81 mW | 40.08 mW |
| workload power at 160 MHz, typical corner | at most 50.4 mW | 47.76 mW | 47.77 mW | 48.09 mW |
| sub data set interval at full input rate, working credit limit of at least 11 plus the credit round trip | at most 1,200 cycles | 941 cycles (`workload`) | 935 cycles, 929 under credit pressure | 955 cycles, 958 under credit pressure |
| standard cells | about 31,000 | 29,858 synthesized, 38,432 placed (1,230 spares) | 30,023 synthesized, 38,499 placed | 29,885 synthesized, the ECO revision's 38,499 placed |
| utilisation, cells without fill plus macros over the core (`tests/layout`) | 56.0% within 0.3 points | 56.13% (711,502 um2) | 56.15% (712,083 um2) | 56.15% |
| outline, die area | 3:2, at most 2,738,100 um2 | core of 348 rows by 4,111 sites, 1,973.28 x 1,315.44 um (0.12 um off 3:2); die 2,034.72 x 1,345.68 um, 2,738,082 um2 | the same | the same |
| clock skew of the `core_clk` registers, slow corner (`tests/layout`, run 108) | the ECO's equal to the base's within 10 ps | 0.216 ns | 0.217 ns | 0.217 ns |
| clock skew in the sign-off report (`clock_skew_ns`), slow corner | | 0.216 ns | 0.217 ns | 0.217 ns |
| static IR drop per rail, 133 and 160 MHz | at most 3% | 0.16% and 0.19% (2.30 mV) | 0.16% and 0.19% | 0.16% and 0.19% |
| DRC and LVS, kit decks without the extra rules (release bar) | clean | clean | clean | clean |
| DRC with the kit's extra rules (`signoff/dsf_extra_drc.toml`, 862 rule categories in the nine reports of its decks) | clean | clean, 0 markers on run 89's GDS (run 90) | clean, 0 markers (run 90) | clean, 0 markers (run 90) |
| change against the revision below | ECO: at most 150 cells added, 300 moved or resized; metal: none | | 79 added, 12 removed, 1 resized, 1 moved; no clock-network cell | 0 added, removed, resized or moved |
| frozen macros, pins, clock tree and grid | unchanged | | sign-off frozen check passes with 14 exceptions (the change's cells and the flag); supply shapes unchanged | sign-off frozen check passes with the ECO revision's base layers, no exception |
| tie nets (`tests/layout`) | | 786, the longest 100.0 um (bound 100 um) | the same | the same |
| scan | eight chains within one flop | 762 and 763 flops, one lockup latch; 68 spare flops outside the chains | the new flop in chain 5 (763) | the ECO revision's chains |
| port registers | at the pins | within 149 um of their pins | the same | the same |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | 100%, 99.1% | 100%, 99.1% |
| mutants (run 109; verdicts that rest on a proof bounded in time can move between runs) | 26 of 30, 14 of 20 in control | 29 of 30 in runs 101 to 109 (30 of 30 in run 89), 19 of 20 | 30 of 30 (`turn[1]` set aside at both grades, proof out of time; equivalent in run 106), 19 of 20 | 30 of 30, 19 of 20 |

The interval of 1,200 cycles is claimed at a working credit limit of at least
11 plus the credit round trip (*Porirua-DSF data set formatter*, sections Throughput and Metal revision: urgent flag in STATUS). At the floor limit of 5 one row starts every 11 to 12
cycles and a sub data set takes about 1,400 to 1,550 cycles.
The metal change of run 88m is described in *Floorplan of the ECO and metal
revisions*, section Metal revision.

### Derivative and its ECO revision

![Layout of run 98, the derivative](doc/layout_deep.png)

![Layout of run 102, the derivative's ECO revision](doc/layout_deep_eco.png)

The targets are those of `signoff/dsf_deep.limits.toml`. Power by class comes
from `runs/power_classes.py` on the sign-off power tables of run 98 and of the
base's run 88 at 133 MHz.

| target | specification | `dsf_deep` (run 98) | `dsf_deep_eco` (run 102) |
| --- | --- | --- | --- |
| sign-off at `--release`, 133 MHz | SIGNOFF PASS | PASS, 30 passed (runs 101, 103, 105, 106, 108 and 109) | PASS, 31 passed (runs 103, 105, 106, 108 and 109) |
| core clock at 7.5 ns, slow corner, 5% OCV, 0.22 ns uncertainty | met | setup slack +0.478 ns (`u_packer.remaining` to `pad_bytes`); fast +2.591 ns | +0.470 ns |
| SRAM read path at 7.5 ns, slow corner | met | +0.496 ns (bank 2), bank clocks 0.468 to 0.610 ns ahead of the register mean, inside the window of 0.172 to 0.982 ns derived on the first layout (run 91) | +0.496 ns (bank 2), bank clocks 0.469 to 0.610 ns ahead, inside run 91's window and its own of 0.284 to 1.387 ns |
| arbiter loop (`runs/loop_slack.py`) | one cycle | +1.061 ns | +1.059 ns |
| hold, fast corner, 0.05 ns uncertainty | met | +0.080 ns | +0.080 ns |
| reset recovery, slow corner | met | +3.420 ns | +3.420 ns |
| scan shift at 25 MHz | met | setup +18.712 ns, hold +0.080 ns | setup +19.100 ns, hold +0.080 ns |
| workload power at 133 MHz, typical corner | at most 44.5 mW | 42.58 mW (base 39.80 mW) | 42.58 mW |
| power by class: clock tree and gates | | 5.61 mW (base 5.56 mW) | 5.61 mW |
| power by class: registers | | 15.98 mW (15.90 mW) | 15.98 mW |
| power by class: SRAMs | | 9.43 mW (7.46 mW) | 9.43 mW |
| power by class: repair buffers and trees | | 6.89 mW (6.27 mW) | 6.88 mW |
| power by class: other logic | | 4.67 mW (4.62 mW) | 4.68 mW |
| sub data sets held when a write-channel stall stops the stream (`FIGURE held_sets`) | at least 4 | 4 (base 2) | 4 (`urgent_slots`) |
| sub data set interval at full input rate | at most 1,200 cycles | 941 cycles (`workload`) | 935 cycles (`workload`), 800 under credit pressure |
| standard cells | at most 62,000 | 30,054 synthesized, 39,459 placed (1,662 spares) | 30,367 synthesized, 39,534 placed (1,662 spares, none used) |
| standard-cell area without fill | | 724,076 um2 (base 711,502 um2) | 724,724 um2 |
| utilisation (`tests/layout`) | 56.0% within 0.3 points | 56.13% (and 8 macros of 1,200,819 um2) | 56.15% |
| outline, die area | 3:2, at most 3,592,600 um2 | core of 400 rows by 4,725 sites, 2,268.00 x 1,512.00 um (on 3:2); die 2,329.44 x 1,542.24 um, 3,592,556 um2 | the derivative's |
| static IR drop | at most 3% | 0.14% (1.72 mV) | 0.14% (1.72 mV) |
| clock skew of the `core_clk` registers, slow corner (`tests/layout`, run 108) | | 0.237 ns (base 0.216 ns) | 0.237 ns, within 10 ps of the derivative's |
| clock skew in the sign-off report (`clock_skew_ns`), slow corner | | 0.237 ns (base 0.216 ns) | 0.237 ns |
| global route, gcell edges over the adjusted capacity, first route and after the repairs | none | 0 and 0; detailed route clean | 0 (`runs/grt_overflow.tcl` on the final placement, since the ECO's own route is incremental); detailed route clean |
| DRC and LVS, kit decks without the extra rules (release bar) | clean | clean | clean |
| DRC with the kit's extra rules (`signoff/dsf_deep_extra_drc.toml`, `dsf_deep_eco_extra_drc.toml`) | clean | clean, 0 markers on run 98's GDS (run 100) | clean, 0 markers on run 103's GDS (run 104) |
| tie nets (`tests/layout`) | within 100 um | 938, the longest 93.5 um | 938, the longest 93.5 um |
| port registers (`tests/layout`) | within 150 um of their pins | stream 63.6 um, write channel 78.7 um, AXI4-Lite 52.8 um | the same |
| supply grid (`tests/layout/grid_pattern.py`) | the base's pattern | TopMetal1 3.0 um every 75.6 um per net, 401 follow-pins for 400 rows, Metal5 straps at 20 um over every bank | run 98's supply shapes unchanged (`tests/layout/grid_frozen.py`, 52,411 shapes) |
| scan | eight chains within one flop | 765 flops (chain 6: 766), one lockup latch; 92 spare flops outside the chains | the flag in chain 3 (766 flops), the others as run 98's |
| change against the derivative (sign-off's frozen figures) | at most 150 cells added, 300 moved or resized | | 85 added, 10 removed, 0 resized, 0 moved; no clock-network cell, no spare used |
| frozen macros, pins, clock tree and grid | unchanged | | frozen check passes with 11 exceptions (the 10 swept gates and the flag) |
| loop through the urgent flag at 7.5 ns (`runs/flag_paths.tcl`) | one cycle | | +0.834 ns, into bank 3 `A_DIN[1]`; the flag's output net 243.2 um |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | 100% lines, 99.1% branches |
| mutants (run 109; verdicts that rest on a proof bounded in time can move between runs) | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30 (1 proved equivalent), 19 of 20 |

*Floorplan of the derivative*, section Results of the derivative, explains
its area and power against the base's.

### Hand-off views

`make signoff` compares the views of *Integration*, section Views, with the
sign-off.

| target | limit | result, all five layouts (run 108) |
| --- | --- | --- |
| parasitics | the sign-off's extraction at slow, typical and fast | equal to the sign-off's files but for the date line (run 107) |
| constraints | no outside file, budgets on the sign-off's reference pins | one SDC for each grade, mode and corner, 36 picks equal to the sign-off's |
| port slacks, flat with the hand-off views, slow and fast, both modes, 8 configurations | within 5 ps of the sign-off | 0.000 ns in 32 comparisons |
| models against flat timing at unit derate, port groups and clock tree | within 20 ps | within 5.7 ps in 16 comparisons |
| antenna figures on the abstract's signal pins | every pin | 341 of 341, equal to the kit's |

## What is closed and what is open

Closed are the three base revisions at both grades, the derivative and its ECO
revision at 133 MHz, each from the specification, model, cases and testbench
through the layout, the hand-off views (`make handoff`), which take the
sign-off's parasitics and constraints and correlate with its timing, and a
release sign-off that passes with the project's own checks. The flow's SPEF
with the platform's via resistance is no longer read or shipped (run 108). The extra-rule DRC of every final
GDS is clean (runs 90, 100 and 104). What each release closed is given in
*Release notes* and in the run records.

The ECO and metal revisions' RTL and testbench changes are the patches
`eco/urgent_rows.patch` and `eco/metal_status.patch`, which `make` applies to
copies in `build/eco/src/` and `build/metal/src/`. The released testbench and
its cases are kept as they are, and the metal revision's cases
(`tests/cases_metal`) are made by the reference model in its metal mode. A
change to `rtl/` must name in its commit the report, review finding or failing
test that calls for it.

Open:

- The derivative has no metal revision and no 160 MHz grade (no SRAM clock
  window at 6.25 ns). Its slot count and its macro are set apart, by `SLOTS`
  in `rtl/dsf_deep_top.sv` and by the define `DSF_DEEP` in `deep/design.json`.
  The bank wrapper stops a build whose address width does not fit the macro,
  but the counters of the slot indices wrap by overflow, and a count that is
  not a power of two (3, for example) passes that check with the 512-word
  banks. `SLOTS` must therefore be 2 or 4.
- In the derivative's ECO revision the loop through the urgent flag keeps
  +0.834 ns at 7.5 ns (the base ECO +1.504 ns), and its path into bank 3 sets
  the upper end of the SRAM clock window (1.387 ns, 1.775 ns before the ECO).
  The flag's data input carries the 417 um from the credit counters. A later
  change on that loop, or a larger SRAM clock lead, has less room than in the
  base (run 102).
- The protocol model reaches the parity bound of 6 cycles with the urgent flag
  only at its size of four banks. The cases check the bound on the derivative
  ECO's two four-slot cases (longest wait 3 cycles), but no case drives a
  6-cycle wait in the design.
- The derivative ECO's frozen exceptions (run 102) are cell names, which hold
  while the derivative and its ECO stay deterministic at eight threads.
- `urgent_slots` runs with a credit return delay of 2, because at the delay of
  4 used by `slot_limits` the flag is never set while four slots are held. The
  interval of the four-slot `credit_pressure` case (800 cycles) is paced by the
  row reader working off the sets held at the credit floor, not by the fill.
- The derivative's cells (724,076 um2, run 98) lie 5,750 um2 under the top of
  its utilisation band, and its trial runs moved by up to 6,400 um2 (runs 91
  to 97). The routed repair's setup margin of 1.2 ns lies above the 512-word
  read paths (+0.50 to +0.77 ns), so the repair works on about 720 endpoints
  it cannot mend (no buffer kept in run 98, 458 in run 92 for 0.017 ns).
- The held-sets figure is measured at the first stop of the stream only. The
  testbench's check that write-channel data holds between beats, added for a
  surviving mutant, states what the framer already did, and *Porirua-DSF
  interface* states it as a rule of all revisions.
- The metal revision's setup slack at 6.25 ns is +0.056 ns (run 88m), on the
  loop through the urgent flag, which its spares lengthen by two gates. The
  ECO revision has +0.254 ns there, and release 1.4's metal revision had
  +0.245 ns. A later metal change on that loop has almost no time left at the
  160 MHz grade.
- The longest tie net is 100.0 um, at the bound (run 88, a bank read
  register's tie, after its repair aimed at 95 um on the pins' centres).
- The list of cells sized down (`flow/size_down.txt`, from trial runs 87, 87e
  and 87m) and the ECO's frozen exceptions (run 88e) are cell names, which hold
  while the flows stay deterministic at their pinned thread counts. A change
  ahead of the routed repair makes the list stale and stops the base flow, and
  `make size-down-list` makes it again from a trial built with an empty list.
  The base's trial area moved by 7,546 um2 between trial runs 82 and 86
  (712,671 and 720,217 um2), which differed only in the port registers' ties
  and the tie repair's aim. The band of 56.0% within 0.3 points (700,400 to
  715,900 um2) leaves the ECO revision 3,817 um2 in hand.
- The buffer trees' groups are full, so a load that an ECO adds to a tree leaf
  needs a buffer of its own (two in run 88e, for the urgent flag's reset and
  scan enable). The flag's clock comes from a leaf 239 um away.
- The flat comparison judges an input only where it starts an endpoint's
  worst path, and not at the typical corner.
- The models hold no on-chip variation, and a chip that times the AXI4-Lite
  ports by the model needs two-cycle paths between its AXI4-Lite clock and
  `core_clk` (*Integration*, section Timing models).
- No project script measures the largest `A_DOUT` load, which keeps run 34's
  figure in *Floorplan*.
- The RS encoder holds 245,936 um2 (34.6% of the standard cells, run 88), most
  of it the lanes' words. Its storage has not been examined against the
  specification's cycle behaviour.
- One mutant of each revision's draw survives in run 88's sign-offs, bank 3's
  row request never reset, because no output that the specification allows
  can show it. The framer's inverted `turn[1]` constant, a survivor of release
  1.4's base, is proved equivalent in all three in run 88. The reasons are
  given in *Top-level testbench*, section Mutants.
- Two mutants of the derivative's draw survive. One is `|parity_done` with bit
  0 stuck at 1, which reloads the value that `groups` already holds (its proof
  ran out of time), and the other is bank 2's read flag stuck at 1, which
  changes no output. In the base's draw the framer's `turn[1]` constant
  survives again in runs 101, 103, 105, 106, 108 and 109, its proof having run out of time where
  release 1.5's finished.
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
| `make signoff` | the five layouts rebuilt as needed, their hand-off views, the sign-off of each base revision at both grades and of the derivative and its ECO at 133 MHz at the release bars, the project's own checks of each, and the hand-off checks (`tests/handoff/README.rst`) |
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
104: the derivative's ECO revision* and *Runs 107 to 109: hand-off views at
the sign-off's parasitics and constraints*. The scripts beside them measure the area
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
| 1.9 | `a2953cd`, documents up to this page's commit | run 109, layouts as release 1.8's | hand-off views at the sign-off's parasitics and constraints, correlated with it |
