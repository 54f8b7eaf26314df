# Porirua-DSF

Porirua-DSF is the write-path data set formatter of a tape drive controller, a
single flat block (`dsf_top`) in IHP SG13G2, sold in two speed grades, 133 MHz
and 160 MHz. It packs host records from a 64-bit AXI4-Stream into sub data sets
of 128 rows by 48 columns of 10-bit symbols, encodes every column with
RS(128,112) over GF(2^10) and every row with a quasi-cyclic LDPC code, and
sends each row as five 128-bit beats on a credit-based write channel. Eight
256x64 SRAMs, placed flat with about 38,400 standard cells, hold two sub data
sets. Software controls the block over AXI4-Lite.

From release 1.6 the same RTL also makes a derivative product, `dsf_deep`
(block `dsf_deep_top`), with eight 512x64 SRAMs and four sub data set slots,
so that four sub data sets are held before a write-channel stall stops the
host stream. It carries the base revision's function, is sold at 133 MHz
alone, and has its own sign-off level, layout and hand-off views. From
release 1.7 the derivative is delivered, like the base, in two revisions: as
released in 1.6, and `dsf_deep_eco` with the urgent row reads, made on the
derivative's routed database with its macros, pins, clock tree and power grid
frozen. No metal revision of the derivative is made, and the urgent flag in
`STATUS` stays with the base (*Porirua-DSF data set formatter*, sections
Derivative with 512-word banks and ECO revision of the derivative).

## Revisions

| revision | sign-off configuration | what it changes | how it is made |
| --- | --- | --- | --- |
| base | `signoff/dsf.toml` | the SRAM banks are arbitrated round robin | RTL in `rtl/`, synthesis to GDS (`make final`) |
| ECO | `signoff/dsf_eco.toml` | urgent row reads: while the write channel holds three or fewer beats in flight, row reads win every bank over column reads and parity writes | the patch `eco/urgent_rows.patch`, made on the routed base by a scripted ECO (`make eco-final`) with the base's macros, pins, clock tree and power grid frozen |
| metal | `signoff/dsf_metal.toml` | the urgent flag sets at five beats in flight (one row) in place of three, and `STATUS` bit 4 reads it | the patch `eco/metal_status.patch` on top of the ECO patch, made on the ECO revision's final layout by rewiring spare and existing cells on Metal1 to Metal5 alone (`make metal-final`), with every cell, fill included, and the TopMetal1 grid frozen |
| derivative `dsf_deep` | `signoff/dsf_deep.toml` | the base function with eight RM_IHPSG13_1P_512x64_c2_bm_bist banks and four slots (bank address 128s + r, 9 bits), `ID` 0x44534634 | the same RTL with `SLOTS = 4` through the wrapper `rtl/dsf_deep_top.sv` and the define `DSF_DEEP` in `deep/design.json`, synthesis to GDS at 7.5 ns in its own build folder (`make deep-final`, settings in `flow/deep/`) |
| derivative ECO `dsf_deep_eco` | `signoff/dsf_deep_eco.toml` | the ECO revision's urgent row reads on the derivative, with the same threshold of three beats in flight | the patch `eco/urgent_rows.patch` on a copy of the derivative's sources (`eco/deep_design.json`), made on the derivative's routed layout by the ECO's scripts with its settings (`make deep-eco-final`) with the derivative's macros, pins, clock tree and power grid frozen |

From release 1.2 the base carries 1,230 spare cells in 68 groups and two
reserves (15,618 um2, 0.84% of release 1.5's core outside the macros), so that a late change can be
made in metal on base layers already committed, as the metal revision is.

## Speed grades

Each revision is one layout, one GDS and one netlist, built at the 160 MHz
grade's period and signed off at both grades (*Porirua-DSF data set
formatter*, section Speed grades).

| grade | core_clk, cfg_clk in `func` | scan shift | workload power | sign-off configurations |
| --- | --- | --- | --- | --- |
| 133 MHz | 7.5 ns, 15 ns | 40 ns | at most 42.0 mW | `signoff/dsf.toml`, `dsf_eco.toml`, `dsf_metal.toml` (`signoff/dsf.limits.toml`) |
| 160 MHz | 6.25 ns, 12.5 ns | 40 ns | at most 50.4 mW | `signoff/dsf_160.toml`, `dsf_eco_160.toml`, `dsf_metal_160.toml` (`signoff/dsf_160.limits.toml`) |
| 133 MHz, derivative | 7.5 ns, 15 ns | 40 ns | at most 44.5 mW | `signoff/dsf_deep.toml`, `dsf_deep_eco.toml` (`signoff/dsf_deep.limits.toml`) |

The derivative and its ECO revision are built and signed off at 7.5 ns alone: the 512-word banks
read in 6.42 to 6.73 ns at the slow corner, which leaves no SRAM clock window
at 6.25 ns.

Cycles, latencies, the register map and the port budgets in nanoseconds are
the same in both grades. One SDC a mode serves both: the functional
constraints take the period from `DSF_CORE_PERIOD`, which each grade's
sign-off mode sets, and 7.5 ns when it is unset. The flow builds at 6.25 ns.

![Layout of run 88, the base revision of release 1.5](doc/layout.png)

## Targets and results

Release 1.7 is commit `4fc8b87` with the later commits of documents, the
protocol model and the case generator's parity-wait check, which change no
file that the build or the sign-off reads but the generator. It adds the
derivative's ECO revision `dsf_deep_eco` (*Runs 102 to 104: the derivative's
ECO revision*). A `make signoff` from a clean checkout of it (run 103: an
empty home folder, no environment but `PATH`, 59 minutes on a shared machine)
rebuilt the five layouts, passed the release sign-off of the three revisions
at both grades and of the derivative and its ECO revision (`SIGNOFF PASS dsf:
30 passed`, `dsf_160: 30 passed`, `dsf_eco: 31 passed`, `dsf_eco_160: 31
passed`, `dsf_metal: 31 passed`, `dsf_metal_160: 31 passed`, `dsf_deep: 30
passed`, `dsf_deep_eco: 31 passed`) and the project's own checks of each, and
ended with exit status 0. The final DEFs and synthesized netlists of the
base, ECO, metal and derivative are `cmp`-identical to those built from
release 1.6's commit, and every record check passed, so no recorded figure
moved. `make handoff` then wrote the views of all five in 49 s. The extra
rules of the kit's DRC found no marker on the derivative ECO's GDS (run 104).
The mutant verdicts of the framer's two `turn` mutants rest on proofs bounded
in time and move between runs (run 103: the `|row_grant` mutant proved
equivalent in all six base configurations, the `turn[1]` mutant surviving in
the base, set aside in the ECO revision at 133 MHz and proved elsewhere);
no output can show either (`tb/README.rst`, section Mutants).

Release 1.6 is commit `c5901ca`. It adds the derivative `dsf_deep` and leaves
the base, ECO and metal revisions as released in 1.5: their synthesized
netlists are text-identical to release 1.5's, both patches apply with no fuzz,
and the release run rebuilt their final layouts line for line those of runs
88, 88e and 88m (*Runs 91 to 101: the derivative*). A `make signoff` from a clean checkout of it (run 101: an empty home
folder, no environment but `PATH`, 36 minutes) rebuilt the four layouts,
passed the release sign-off of the three revisions at both grades and of the
derivative (`SIGNOFF PASS dsf: 30 passed`, `dsf_160: 30 passed`, `dsf_eco: 31
passed`, `dsf_eco_160: 31 passed`, `dsf_metal: 31 passed`, `dsf_metal_160: 31
passed`, `dsf_deep: 30 passed`) and the project's own checks of each, and
ended with exit status 0. `make handoff` then wrote the views of all four in
28 s, the derivative's abstract 2,329.44 x 1,542.24 um. Run 99, the same from
commit `2b61b9b`, failed only the base's record check, which lacked the
figure of the new `held_sets` run. The base's function checks ran again in
run 101, since its testbench gained lines (the `held_sets` run and the
derivative's define), and pass with the same figures but one: the framer's
`turn[1]` mutant survives where release 1.5's proof had finished. The base
revision's other figures below are those of release 1.5 and its runs, which
run 101 repeated.

Release 1.5 is commit `f46ad6a`. It puts the outline on the specification's 56%
rule at release 1.4's recovered cell area: a 3:2 core of 348 rows by 4,111
sites, within a die goal of at most 2,738,100 um2 (*Runs 80 to 90: the outline
on the 56% rule*). A `make signoff` from a clean checkout of it, run with an
empty home folder and no environment but `PATH` (run 89, 28 minutes),
rebuilt the three revisions with layouts line for line those of runs 88, 88e
and 88m, passed the release sign-off of each at both grades (`SIGNOFF PASS
dsf: 30 passed`, `SIGNOFF PASS dsf_160: 30 passed`, `SIGNOFF PASS dsf_eco: 31
passed`, `SIGNOFF PASS dsf_eco_160: 31 passed`, `SIGNOFF PASS dsf_metal: 31
passed`, `SIGNOFF PASS dsf_metal_160: 31 passed`) and the project's own checks
of each (utilisation, clock tree, port registers, ties, scan shift, four-state
simulation, supply grid), and ended with exit status 0. `make handoff` then
wrote each revision's views in 19 s, the abstract 2,034.72 x 1,345.68 um. The figures below come from the
recorded sign-off runs of runs 88 (base), 88e (ECO) and 88m (metal) at each
grade (`runs/signoff.csv`), which run 89 repeated, and from `tests/layout` on
those layouts. Release 1.4 is commit `2607f08` (run 73, layouts of runs 71,
71e and 71m), release 1.3 is commit `572972f` (run 58, layouts of runs 56, 56e
and 56m), release 1.2 is commit `47c54b1` (runs 48 and 49, layouts of runs 43,
44e and 46m), release 1.1 is commit `393f594` (run 42, layouts of runs 40 and
40e) and release 1.0 is commit `0dcca66` (run 37, layouts of runs 34 and 36).
The block is flat, so the sign-off's timing, in both modes at the slow, typical
and fast corners with extracted parasitics, is its flat timing.

| target | specification | base revision | ECO revision | metal revision |
| --- | --- | --- | --- | --- |
| sign-off at `--release`, 133 MHz grade (runs 89 and 101) | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed |
| sign-off at `--release`, 160 MHz grade (runs 89 and 101) | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed |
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
| clock skew of the `core_clk` registers, slow corner (`tests/layout`) | the ECO's equal to the base's within 10 ps | 0.185 ns | 0.184 ns | 0.183 ns |
| clock skew in the sign-off report (`clock_skew_ns`), slow corner | | 0.216 ns | 0.217 ns | 0.217 ns |
| static IR drop per rail, 133 and 160 MHz | at most 3% | 0.16% and 0.19% (2.30 mV) | 0.16% and 0.19% | 0.16% and 0.19% |
| DRC and LVS, kit decks without the extra rules (release bar) | clean | clean | clean | clean |
| DRC with the kit's extra rules (`signoff/dsf_extra_drc.toml`; 862 rule categories in the nine reports of its decks) | clean | clean, 0 markers on run 89's GDS (run 90) | clean, 0 markers | clean, 0 markers |
| change against the revision below | ECO: at most 150 cells added, 300 moved or resized; metal: none | | 79 added, 12 removed, 1 resized, 1 moved; no clock-network cell | 0 added, removed, resized or moved |
| frozen macros, pins, clock tree and grid | unchanged | | sign-off frozen check passes with 14 exceptions (the change's cells and the flag); supply shapes unchanged | sign-off frozen check passes with the ECO revision's base layers, no exception |
| tie nets (`tests/layout`) | | 786, the longest 100.0 um (bound 100 um) | the same | the same |
| scan | eight chains within one flop | 762 and 763 flops, one lockup latch; 68 spare flops outside the chains | the new flop in chain 5 (763) | the ECO revision's chains |
| port registers | at the pins | within 149 um of their pins | the same | the same |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | 100%, 99.1% | 100%, 99.1% |
| mutants (run 103; verdicts that rest on a proof bounded in time may move between runs) | 26 of 30, 14 of 20 in control | 29 of 30 in runs 101 and 103 (30 of 30 in run 89), 19 of 20 | 30 of 30 (the `turn[1]` mutant set aside at 133 MHz, proved at 160 MHz), 19 of 20 | 30 of 30, 19 of 20 |

The interval of 1,200 cycles is claimed where the specification's throughput
section claims it: at a working credit limit of at least 11 plus the credit
round trip (*Porirua-DSF data set formatter*, sections Throughput and Metal
revision: urgent flag in STATUS). Below that, every revision waits for
credits: at the floor limit of 5 one row starts every 11 to 12 cycles, a sub
data set takes about 1,400 to 1,550 cycles, and no interval is claimed there.

### The derivative `dsf_deep` (release 1.6) and its ECO revision `dsf_deep_eco` (release 1.7)

![Layout of run 98, the derivative](doc/layout_deep.png)

![Layout of run 102, the derivative's ECO revision](doc/layout_deep_eco.png)

Targets of `signoff/dsf_deep.limits.toml` against the recorded sign-off of
run 98 (`runs/signoff.csv`), which the release run repeated, and
`tests/layout` on that layout. Power by class is from `runs/power_classes.py`
on the sign-off power tables of run 98 and of the base's run 88 at 133 MHz.

| target | specification | `dsf_deep` (run 98) | `dsf_deep_eco` (run 102) |
| --- | --- | --- | --- |
| sign-off at `--release`, 133 MHz | SIGNOFF PASS | PASS, 30 passed (runs 101 and 103) | PASS, 31 passed (run 103) |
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
| clock skew of the `core_clk` registers, slow corner (`tests/layout`) | | 0.217 ns (base 0.185 ns) | 0.217 ns, within 10 ps of the derivative's |
| clock skew in the sign-off report (`clock_skew_ns`), slow corner | | 0.237 ns (base 0.216 ns) | 0.237 ns |
| global route, gcell edges over the adjusted capacity, first route and after the repairs | none | 0 and 0; detailed route clean | 0 (`runs/grt_overflow.tcl` on the final placement; the ECO's own route is incremental); detailed route clean |
| DRC and LVS, kit decks without the extra rules (release bar) | clean | clean | clean |
| DRC with the kit's extra rules (`signoff/dsf_deep_extra_drc.toml`, `dsf_deep_eco_extra_drc.toml`) | clean | clean, 0 markers on run 98's GDS (run 100) | clean, 0 markers on run 103's GDS (run 104) |
| tie nets (`tests/layout`) | within 100 um | 938, the longest 93.5 um | 938, the longest 93.5 um |
| port registers (`tests/layout`) | within 150 um of their pins | stream 63.6 um, write channel 78.7 um, AXI4-Lite 52.8 um | the same |
| supply grid (`tests/layout/grid_pattern.py`) | the base's pattern | TopMetal1 3.0 um every 75.6 um a net, 401 follow-pins for 400 rows, Metal5 straps at 20 um over every bank | run 98's supply shapes unchanged (`tests/layout/grid_frozen.py`, 52,411 shapes) |
| scan | eight chains within one flop | 765 flops (chain 6: 766), one lockup latch; 92 spare flops outside the chains | the flag in chain 3 (766 flops), the others as run 98's |
| change against the derivative (sign-off's frozen figures) | at most 150 cells added, 300 moved or resized | | 85 added, 10 removed, 0 resized, 0 moved; no clock-network cell, no spare used |
| frozen macros, pins, clock tree and grid | unchanged | | frozen check passes with 11 exceptions (the 10 swept gates and the flag) |
| loop through the urgent flag at 7.5 ns (`runs/flag_paths.tcl`) | one cycle | | +0.834 ns, into bank 3 `A_DIN[1]`; the flag's output net 243.2 um |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | 100% lines, 99.1% branches |
| mutants (run 103; verdicts that rest on a proof bounded in time may move between runs) | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30 (1 proved equivalent), 19 of 20 |

The derivative's standard cells are 12,574 um2 above the base's: its 92 spare
groups on the larger core (21,105 um2 against 15,618 um2), repair buffers on
the longer wires (60,028 um2 against 49,823 um2) and no list of cells to size
down (*Floorplan*, section Derivative with 512-word banks). Its SRAMs draw
1.98 mW more than the base's at the workload, and the repair buffers 0.62 mW
of the remaining 0.80 mW of the rise.

### Path classes at 6.25 ns (release 1.3)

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
run 88m (floorplan document, sections Metal revision and Results):

| figure | value |
| --- | --- |
| frozen check | 7 of 7 items passed at both grades; 0 cells added, removed, resized or moved |
| spares used | 11: two AOI21, two mux2, two NOR2, a NAND2, an inverter, two `sg13g2_buf_8` and one reserve `sg13g2_buf_4` beside the flag |
| nets changed | 33, and 2 of 19 held neighbours freed and moved, since the first route left three rule faults at hemmed-in pins |
| wire added | 2,021 um: Metal1 -47, Metal2 +190, Metal3 +515, Metal4 +1,362, Metal5 +1 |
| rule and antenna faults of the changed nets | 0 and 0 |
| clock arrivals | 6,180 register clock pins, largest shift 3.2 ps, no clock net routed again |
| loop through the urgent flag, sign-off | +0.056 ns at 6.25 ns and +1.306 ns at 7.5 ns (ECO revision +0.254 and +1.504 ns) |
| flag to `STATUS` bit 4 read data, sign-off | setup +4.046 ns at 6.25 ns and +5.296 ns at 7.5 ns at the slow corner, hold +0.518 ns at the fast corner |
| the ECO's old cone of the flag (three dead gates) | five inputs stay on their live nets within the fanout limit, one goes to the nearest tie with room (62.1 um net) |

### Release 1.4 and release 1.5

Release 1.5 keeps the RTL, the constraints, the margins, the transition limit
and release 1.4's area levers. It builds the outline from 348 rows by 4,111
sites, holds every tie net to 100 um (the port registers place their ties
among them), thins the placement beyond each channel mouth's halo, and changes
the routed repair in four places that sign-off misses on the new outline called
for: the technology LEF's cut resistance in the flow's extraction, root
buffers on trees whose top buffers see a slow edge, tree buffers sized for the
repair's setup margin, and cells sized down checked again after the detailed
route (*Runs 80 to 90: the outline on the 56% rule*). Area comes from
`runs/area_classes.py` on the final layouts (`runs/area_71.rst`,
`runs/area_88.rst`) and power by class from `runs/power_classes.py` on the
sign-off power tables of the base at both grades (runs 71 and 88; ECO and
metal in brackets where they differ).

| figure | release 1.4 (runs 71, 71e, 71m) | release 1.5 (runs 88, 88e, 88m) |
| --- | --- | --- |
| core, die | 347 rows by 4,102 sites, 1,968.96 x 1,311.66 um; 2,030.40 x 1,341.90 um, 2,724,594 um2 | 348 rows by 4,111 sites, 1,973.28 x 1,315.44 um; 2,034.72 x 1,345.68 um, 2,738,082 um2 |
| utilisation (`tests/layout`) | 56.44% (56.47%), missed | 56.13% (56.15%) |
| scan flops of the function and the lockup latch | 6,103 cells, 387,904 um2 | 6,103 cells, 388,015 um2 |
| other logic | 20,544 cells, 211,904 um2 | 20,479 cells, 212,581 um2 |
| repair buffers: timing, slew and load, fanout, hold, ports | 6,669 cells, 52,385 um2 | 6,397 cells, 49,823 um2 |
| buffer trees, with the deepest path of `scan_en` and of the core reset | 2,352 cells, 18,552 um2; 5 and 4 buffers | 2,516 cells, 20,029 um2; 5 and 5 buffers (the reset's root buffer) |
| clock tree, gates and SRAM taps | 1,275 cells, 22,411 um2 | 1,195 cells, 21,720 um2 |
| ties outside the spares, longest tie net (`tests/layout`, every tie) | 461, of them 232 on the banks' pins; 142.6 um, 11 nets over 100 um | 512, of them 232 on the banks' pins and 60 among the port registers; 100.0 um |
| spares | 1,230 cells, 15,618 um2 | the same |
| cells without fill | 38,638, 712,143 um2 (38,709, 712,834 um2) | 38,432, 711,502 um2 (38,499, 712,083 um2) |
| setup slack at 6.25 ns and 7.5 ns, sign-off | base +0.129 and +1.379 ns; ECO +0.165 and +1.415 ns; metal +0.165 and +1.415 ns | base +0.184 and +1.434 ns; ECO +0.192 and +1.442 ns; metal +0.056 and +1.306 ns |
| hold slack, fast corner | +0.077 ns in all three | +0.081 ns in all three |
| clock skew of the `core_clk` registers (`tests/layout`), slow corner | 0.206 ns; 0.206 ns; 0.205 ns | 0.185 ns; 0.184 ns; 0.183 ns |
| clock skew in the sign-off report (`clock_skew_ns`) | 0.272 ns in all three | 0.216 ns; 0.217 ns; 0.217 ns |
| workload power at 133 and 160 MHz | 40.06 and 48.07 mW (ECO the same, metal 40.33 and 48.39) | 39.80 and 47.76 mW (ECO 39.81 and 47.77, metal 40.08 and 48.09) |
| power at 133 and 160 MHz: clock tree and gates | 5.78 and 6.94 mW | 5.56 and 6.67 mW |
| power at 133 and 160 MHz: registers | 15.95 and 19.14 mW | 15.90 and 19.08 mW |
| power at 133 and 160 MHz: SRAMs | 7.46 and 8.95 mW | 7.46 and 8.95 mW |
| power at 133 and 160 MHz: repair buffers and trees | 6.23 and 7.48 mW | 6.27 and 7.52 mW |
| power at 133 and 160 MHz: other logic | 4.64 and 5.57 mW | 4.62 and 5.54 mW |
| wire length | 3,148,465 um | 3,133,864 um |
| global route, gcell edges over the adjusted capacity, first route and after the repairs | 12 and 2 | 0 and 0 |

The area moved by 641 um2: the repair buffers fell by 2,562 um2 on the larger
core, while the trees grew by 1,477 um2 (root buffers and timing sizes) and the
ties by 370 um2 (the port registers' row ties). Utilisation is 56.13%, inside
56.0% within 0.3 points, because the core grew by one row and nine sites. The
base's setup slack at 6.25 ns rose by 0.055 ns; the metal revision's fell to
+0.056 ns, on the loop through the flag, where its spares add two gates to the
ECO's path (the ECO revision has +0.254 ns there). Hold rose to +0.081 ns, at
bank 5 `A_DIN` from `u_rs_enc.g_lane[0].words[0][33]`. The skew fell from
0.206 to 0.185 ns and the ECO and metal revisions keep the base's within 2 ps.
Power fell by 0.26 mW at 133 MHz, most of it in the clock tree.

### Release 1.3 and release 1.4

Release 1.4 keeps the RTL, the constraints, the margins and the transition
limit of release 1.3. It shares the banks' tie cells, holds the buffer trees
from placement on in full groups of eight, gives the repair's spare slack back
as area, sizes cells down after the routed repair where all three revisions
keep 1.5 ns, puts the outline on the 347-row core of the die goal, and keeps
every register of the ECO on its base clock gate (*Runs 60 to 73: area
recovery at 56% utilisation*). Area comes from `runs/area_classes.py` on the
final layouts and power by class from `runs/power_classes.py` on the sign-off
power tables of the base at both grades (runs 56 and 71; ECO and metal in
brackets where they differ).

| figure | release 1.3 (runs 56, 56e, 56m) | release 1.4 (runs 71, 71e, 71m) |
| --- | --- | --- |
| scan flops of the function and the lockup latch | 6,103 cells, 387,911 um2 | 6,103 cells, 387,904 um2 |
| other logic | 20,505 cells, 212,073 um2 | 20,544 cells, 211,904 um2 |
| repair buffers: timing, slew and load, fanout, hold, ports | 7,513 cells, 60,969 um2 | 6,669 cells, 52,385 um2 |
| buffer trees, with the deepest path of `scan_en` and of the core reset | 2,268 cells, 16,858 um2; 37 and 17 buffers | 2,352 cells, 18,552 um2; 5 and 4 buffers |
| clock tree, gates and SRAM taps | 1,163 cells, 21,767 um2 | 1,275 cells, 22,411 um2 |
| ties outside the spares | 1,909, one for each of the banks' 1,680 constant pins | 461, of them 232 on the banks' pins |
| spares | 1,230 cells, 15,618 um2 | the same |
| cells without fill | 40,692, 729,057 um2 (ECO and metal 40,772, 729,877 um2) | 38,638, 712,143 um2 (38,709, 712,834 um2) |
| core, die | 1,972.80 x 1,315.44 um (348 rows), 2,737,436 um2 | 1,968.96 x 1,311.66 um (347 rows), 2,724,594 um2 |
| utilisation | 56.82% (56.85%) | 56.44% (56.47%) |
| setup slack at 6.25 ns and 7.5 ns, sign-off | base +0.156 and +1.406 ns; ECO +0.085 and +1.335 ns; metal +0.084 and +1.334 ns | base +0.129 and +1.379 ns; ECO +0.165 and +1.415 ns; metal +0.165 and +1.415 ns |
| hold slack, fast corner | +0.077 ns (+0.078 ns) | +0.077 ns in all three |
| clock skew of the `core_clk` registers (`tests/layout`), slow corner | 0.246 ns; ECO and metal 0.576 ns | 0.206 ns; 0.206 ns; 0.205 ns |
| clock skew in the sign-off report (`clock_skew_ns`) | 0.277 ns; ECO and metal 0.617 ns | 0.272 ns in all three |
| workload power at 133 and 160 MHz | 40.30 and 48.36 mW (ECO 40.33 and 48.39, metal 40.60 and 48.71) | 40.06 and 48.07 mW (ECO the same, metal 40.33 and 48.39) |
| power at 133 and 160 MHz: clock tree and gates | 5.77 and 6.92 mW | 5.78 and 6.94 mW |
| power at 133 and 160 MHz: registers | 15.94 and 19.13 mW | 15.95 and 19.14 mW |
| power at 133 and 160 MHz: SRAMs | 7.46 and 8.95 mW | 7.46 and 8.95 mW |
| power at 133 and 160 MHz: repair buffers and trees | 6.42 and 7.70 mW | 6.23 and 7.48 mW |
| power at 133 and 160 MHz: other logic | 4.72 and 5.66 mW | 4.64 and 5.57 mW |
| wire length | 3,075,950 um | 3,148,465 um |
| global route, gcell edges over the adjusted capacity, first route and after the repairs | 8 and 6 | 12 and 2 |

Area fell by 16,914 um2 (2.3%): the ties gave 10,500 um2, the repair 8,600
um2, and the trees grew by 1,700 um2 because they keep the buffers that later
repairs used to take over. Power fell by 0.25 mW at 133 MHz and 0.29 mW at
160 MHz, in the repair buffers and the other logic; the metal revision draws
0.27 mW more than the ECO revision, in its registers and logic, as in release
1.3. The base's setup slack at 6.25 ns fell by 0.027
ns, as the repair gave slack beyond its margins back as area; the ECO and
metal revisions rose by 0.08 ns, since the ECO no longer clocks four
registers early. Hold stays at +0.077 ns, now at bank 0 ``A_DIN`` from
``u_rs_enc.g_lane[0].words[0][32]``. The ECO and metal revisions' skew now
equals the base's, and the tree's skew fell from 0.246 to 0.206 ns. The wire
grew by 2.4% on the smaller die, as the mouth zone of 240 um moves logic out
of the pin channels.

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
and each bank registers its column and row requests (run 52); releases 1.4
and 1.5 leave it as it is. Release 1.6 gives it the slot count `SLOTS`
(default 2) through the packer and the arbiter, the `ID` value as a strap of
the top, the bank address width from the slot count and the 512-word macro
behind the define `DSF_DEEP`, for the derivative; at the default the
synthesized netlists of all three revisions are text-identical to release
1.5's. Release 1.7 adds an elaboration check to the bank wrapper, which stops a
build whose slot count does not fit the selected macro and adds no cell (every
released netlist text-identical to release 1.6's). Neither change alters a cycle: the locked testbench, the reference model's grant traces of all three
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
constraints of each grade (`make handoff`), the power goals of both grades, the
outline on the 56% rule with the die area goal and the utilisation target in
every revision, the tie bound on every tie, the global route's edge counts,
and a whole release sign-off run of each revision at each grade that passes. The release run checks DRC with the kit's main rules, since the
release bar leaves the extra rules out above 10,000 cells; the extra rules ran
on each revision's final GDS in runs of their own (`signoff run
signoff/dsf_extra_drc.toml --only drc -D layout=...`), on run 89's three GDS
files, in run 90, and found no marker (about 16 minutes each, three side by
side). The ECO and the metal
change are scripts on the routed databases below them, and the sign-off's
equivalence checks prove each against its patched RTL. The ECO adds no cell to
the clock network and moves no clock pin, and its step stops if it would.

Closed for the derivative `dsf_deep`: its specification beside the base, the
model and its cases at four slots (`tests/cases/deep`), the protocol model of
the slot hand-over at two and four slots, the testbench under `DSF_DEEP` with
the `held_sets` and `slot_limits` runs, the grant traces at four slots, its
layout at 7.5 ns with the outline on the 56% rule, its hand-off views (`make
handoff` into `build/deep/handoff`), and its release sign-off with the
project's own checks. The extra rules of the kit's DRC ran on its final GDS in
a run of its own (`signoff run signoff/dsf_deep_extra_drc.toml --only drc`).

Closed for the derivative's ECO revision `dsf_deep_eco`: the patch on a copy
of the derivative's sources, the model and the case generator at four slots in
the ECO revision with the two four-slot ECO cases, its twelve-run bench with
coverage and mutants, its grant traces, the ECO on the derivative's routed
layout with the frozen check and its goals, its hand-off views (`make handoff`
into `build/deep_eco/handoff`), and its release sign-off with the project's
own checks. The extra rules of the kit's DRC ran on its final GDS in a run of
its own (`signoff run signoff/dsf_deep_eco_extra_drc.toml --only drc`).

Open:

- The derivative has no metal revision and no 160 MHz grade (no SRAM clock
  window at 6.25 ns). Its slot count and its macro are set apart, by `SLOTS`
  in `rtl/dsf_deep_top.sv` and by the define `DSF_DEEP` in `deep/design.json`;
  the bank wrapper stops a build whose address width does not fit the macro,
  but the counters of the slot indices wrap by overflow, and a count that is
  not a power of two (3, say) passes that check with the 512-word banks, so
  `SLOTS` must be 2 or 4.
- In the derivative's ECO revision the loop through the urgent flag keeps
  +0.834 ns at 7.5 ns (the base ECO +1.504 ns), and its path into bank 3 now
  sets the upper end of the SRAM clock window (1.387 ns, 1.775 ns before the
  ECO). The flag's data input carries the 417 um from the credit counters. A
  later change on that loop, or a larger SRAM clock lead, has less room than
  in the base.
- The protocol model reaches the parity bound of 6 cycles with the urgent
  flag only at its size of four banks; the cases check the bound on the
  derivative ECO's two four-slot cases (longest wait 3 cycles) but no case
  drives a 6-cycle wait in the design.
- The derivative ECO's frozen exceptions (run 102) are cell names, which hold
  while the derivative and its ECO stay deterministic at eight threads.
- `urgent_slots` runs with a credit return delay of 2, since at the 4 of
  `slot_limits` the flag is never set while four slots are held; the interval
  of the four-slot `credit_pressure` (800 cycles) is paced by the row reader
  working off the sets held at the credit floor, not by the fill.
- The derivative's cells (724,076 um2) lie 5,750 um2 under the top of its
  utilisation band, and its trial runs moved by up to 6,400 um2 (runs 91 to
  97). The routed repair's setup margin of 1.2 ns lies above the 512-word read
  paths (+0.50 to +0.77 ns), so the repair works on about 720 endpoints it
  cannot mend (no buffer kept in run 98; 458 in run 92 for 0.017 ns).
- The held-sets figure is measured at the first stop of the stream only. The
  testbench's check that write-channel data holds between beats, added for a
  surviving mutant, states what the framer already did; the interface document
  now states it as a rule of all revisions.
- The metal revision's setup slack at 6.25 ns is +0.056 ns, on the loop through
  the urgent flag, which its spares lengthen by two gates (the ECO revision
  has +0.254 ns there; release 1.4's metal revision had +0.245 ns). A later
  metal change on that loop has almost no time left at the 160 MHz grade.
- The longest tie net is 100.0 um, at the bound (a bank read register's tie,
  after its repair aimed at 95 um on the pins' centres).
- The list of cells sized down (`flow/size_down.txt`, from trial runs 87, 87e
  and 87m) and the ECO's frozen exceptions (run 88e) are cell names, which hold
  while the flows stay deterministic at their pinned thread counts. A change
  ahead of the routed repair makes the list stale and stops the base flow;
  `make size-down-list` makes it again from a trial built with an empty list.
  The base's trial area moved by 7,546 um2 between trial runs 82 and 86
  (712,671 and 720,217 um2), which differed only in the port registers' ties
  and the tie repair's aim; the band of 56.0% within 0.3 points (700,400 to
  715,900 um2) leaves the ECO revision 3,817 um2 in hand.
- The buffer trees' groups are full, so a load that an ECO adds to a tree leaf
  needs a buffer of its own (two in run 88e, for the urgent flag's reset and
  scan enable); the flag's clock comes from a leaf 239 um away.
- The flow's final views (`make final`'s SPEF, which `tests/layout` reads)
  still take the platform's via resistance; the routed repair and the ECO
  extract with the technology LEF's, as the sign-off does.
- The RS encoder holds 245,936 um2 (34.6% of the standard cells), most of it
  the lanes' words; its storage was not examined against the specification's
  cycle behaviour in this release.
- One mutant of each revision's draw survives in run 88's sign-offs, bank 3's
  row request never reset, because no output that the specification allows
  can show it; the framer's inverted `turn[1]` constant, a survivor of release
  1.4's base, is proved equivalent in all three. `tb/README.rst` gives the
  reason for each.
- Two mutants of the derivative's draw survive: `|parity_done` with bit 0
  stuck at 1, which reloads the value that `groups` already holds (its proof
  ran out of time), and bank 2's read flag stuck at 1, which changes no
  output. In the base's draw of release 1.6 the framer's `turn[1]` constant
  survives again, its proof having run out of time where release 1.5's
  finished.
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
traces, and the outline's stops (`tests/floorplan/stops.sh`: the outline
rule on its bad cases and the floorplan check on a 349-row copy of the placed
layout). For the derivative it runs the function checks (lock, design, bench,
coverage, mutants), the grant traces at four slots, the flow through placement
with its checks and the equivalence proof of the placed netlist, the floorplan
check, the outline's stops (`tests/floorplan/stops_deep.sh`), the early
sign-off run on the placed layout, and the scan shift and four-state
simulations, and for the derivative's ECO revision the patched copy, its
function checks (lock, design, bench) and its grant traces. The elaboration
check of the bank wrapper (`tests/pairing/run.sh`) runs with the unit tests. It
takes about 7 minutes (29 steps).

| command | result |
| --- | --- |
| `make synth` | synthesized netlist in `build/dsf/synth/` |
| `make place` | floorplan, spares, scan, placement |
| `make final` | clock tree, routing, routed repair, fill, merged GDS, final netlist and SPEF in `build/dsf/final/` |
| `make eco-final` | the ECO revision on the routed base, final views in `build/eco/final/` |
| `make metal-final` | the metal revision on the ECO revision's final layout, final views in `build/metal/final/` |
| `make deep-final` | the derivative from its synthesis to its final views in `build/deep/final/`, at 7.5 ns (stages `deep-synth` to `deep-final`) |
| `make deep-eco-final` | the derivative's ECO revision on the derivative's routed layout, final views in `build/deep_eco/final/` (stages `deep-eco-source` to `deep-eco-final`) |
| `make signoff` | the three revisions, the derivative and its ECO revision rebuilt as needed, the sign-off of each base revision at both grades and of the derivative and its ECO at 133 MHz, at the release bars (the two grades of a revision side by side), and the project's own checks of each |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, the functional SDC of each grade and the shift SDC, in `build/dsf/handoff/`, `build/eco/handoff/` and `build/metal/handoff/`, and the derivative's and its ECO revision's (block `dsf_deep_top`, functional SDC at 7.5 ns) in `build/deep/handoff/` and `build/deep_eco/handoff/` |
| `make picture`, `make deep-picture`, `make deep-eco-picture` | `doc/layout.png`, `doc/layout_deep.png` and `doc/layout_deep_eco.png` from the final layouts |
| `make model` | the protocol models at two and four slots (not in CI) |

The project needs the installed `signoff` command, which is the sign-off of
record, OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

## Documents

| document | contents |
| --- | --- |
| `doc/spec.rst` | data format, codes, units, pipeline, clocks, resets, the micro-architecture, the ECO revision, the metal revision, the derivative and its ECO revision |
| `doc/interface.rst` | ports, registers and the outcome where requests meet, in each revision and the derivative's two |
| `doc/floorplan.rst` | outline, macros, pins, power grid, clock tree, routing, spare cells, the ECO's and the metal change's layout, the derivative's layout and its ECO's, and the results |
| `doc/integration.rst` | hand-off views of the three revisions and the derivative's two, clocks, resets, port budgets, supply and scan for the chip |
| `doc/scan.rst` | scan chains, spare flops and the scan checks, of the base and the derivative |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `tb/README.rst` | testbenches, cases, coverage and mutants of each revision and of the derivative |
| `runs/` | table of every layout run, a record of each run that decided something (the 160 MHz grade in `runs/50_speed_grade.rst`, area recovery in `runs/60_area_recovery.rst`, the outline on the 56% rule in
`runs/80_outline.rst`, the derivative in `runs/91_derivative.rst`, its ECO revision in `runs/102_deep_eco.rst`), the sign-off records (`signoff.csv`), the area by class (`area_classes.py`), the cells to size down (`size_down.py`), the power table by class (`power_classes.py`), the SRAM clock window (`sram_window.py`), the loop and flag paths (`flag_paths.tcl`), the spares' reach (`spare_reach.py`), the ECO's frozen changes (`frozen_changes.py`) and the overflow of a final placement (`grt_overflow.tcl`) |
