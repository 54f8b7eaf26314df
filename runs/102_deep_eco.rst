Runs 102 to 104: the derivative's ECO revision
==============================================

The derivative's ECO revision ``dsf_deep_eco`` is the urgent-row patch
(``eco/urgent_rows.patch``) applied to a copy of the derivative's sources
(``make deep-eco-source`` into ``build/deep_eco/src``) and made on the
derivative's routed database of run 98 with its macros, pins, clock tree and
power grid frozen (``make deep-eco-final``, eight threads, 7.5 ns). The base
ECO's scripts do the work with the derivative's settings: the 512-word macro's
LEF and Liberty (``DSF_MACRO``), the top ``dsf_deep_top`` (``ECO_TOP``), and
``u_dsf.`` on names from the RTL alone (``ECO_PREFIX``, ``PATHS_PREFIX``).
Names that the flow made at the top (``spare_*``, ``tree_*``, ``clknet_*``)
keep no prefix.

The released revisions as they were
-----------------------------------

The one RTL change is an elaboration check at the end of ``dsf_sram_bank``:
a build whose address width from the slot count does not fit the macro that
``DSF_DEEP`` selects stops with ``$error``. The check is a generate branch
that elaborates to nothing in a released build, so synthesis of the base, the
ECO revision, the metal revision and the derivative gives netlists
text-identical to release 1.6's (``cmp`` against the netlists of runs 88, 88e,
88m and 98, before run 102 and again in run 103). ``tests/pairing/run.sh``
elaborates the four pairings: the base with two slots and the derivative with
four pass, the 256-word banks with four slots and the 512-word banks with two
stop on the wrapper's message, and with the check taken out both wrong
pairings elaborate and the script fails.

.. code-block:: text

   pairing: base_two_slots elaborates
   pairing: deep_four_slots elaborates
   pairing: base_banks_four_slots refused: dsf_sram_bank: 9 address bits from the slot count, the macro takes 8
   pairing: deep_banks_two_slots refused: dsf_sram_bank: 8 address bits from the slot count, the macro takes 9

The patched copy of the derivative's sources is the base ECO's patched copy
file for file (``diff -r build/eco/src build/deep_eco/src``), since both copy
all of ``rtl/`` and ``tb/``. The ECO scripts' new settings keep the base's
values as defaults, and the base ECO and metal revisions rebuilt with them
give final DEFs line for line those of runs 88e and 88m.

The testbench gained 11 lines and lost none, clear of both patches' lines and
context (``patch -p1 -F0``, the metal patch on the ECO copy, both exit 0; the
ECO patch's third testbench hunk moved from offset 244 to 248 lines):

- an ``APPLY`` or ``FLUSH`` of the run ``urgent_slots`` is queued for the slot
  check, as in ``slot_limits`` (4 lines);
- ``urgent_slots`` runs the slot watches (2 lines);
- at its end ``urgent_slots`` prints ``FIGURE held_sets``, fails unless it is
  4 with the right resume cycle, and runs the checks of ``slot_limits`` (5
  lines with a comment).

With those lines the released benches pass with their recorded figures:
``dsf`` 14 of 14 (941, 1,029 cycles, held sets 2), ``dsf_eco`` 15 of 15 (935,
1,039, 929 under pressure), ``dsf_metal`` 15 of 15 (955, 1,036, 958),
``dsf_deep`` 15 of 15 (941, 1,029, held sets 4), and the released grant traces
pass (12, 14, 14 and 13 cases).

Model, cases and bench
----------------------

The model and the case generator take ``--eco`` with ``--slots 4``.
``gen_cases.py --eco --slots 4`` writes the ECO traces of the twelve
derivative cases beside their own, and two ECO cases of four slots, and checks
the minimum counts of changed grants and the threshold's edges at four slots.
All five sets were written again one after the other (base, ``--eco``,
``--metal``, ``--slots 4``, ``--eco --slots 4``), and every released case file
kept its checksum.

``credit_pressure`` at four slots starts like the two-slot case at limit 16,
which gives the edges, then loads the credit floor of 5 until the flag has won
every bank for the row reader of every slot, then loads 16 again for the
interval under pressure. ``urgent_slots`` is ``slot_limits`` in the ECO
revision with a credit delay of 2, since with the 4 of ``slot_limits`` the flag
was never set while four slots were held.

.. code-block:: text

   credit_pressure: grants changed by the flag at each working limit: 195 at 5, 19 at 16
   credit_pressure: 15 grants decided by a flag set by exactly 3 beats in flight, the first in cycle 1110
   credit_pressure: 159 grants decided by a flag clear with exactly 4 beats in flight, the first in cycle 924
   credit_pressure: 3 grants decided by the flag's lag of one cycle, the first in cycle 1176
   credit_pressure: slot 3: the flag wins banks 0 to 7 for the row reader first in cycles 6578, 6370, 6276, 6650, 6304, 6678, 6428, 6290
   credit_pressure: sub data sets end in cycles 2443, 4355, 6270, 7322, 8124, 8924, the last two 800 cycles apart
   urgent_slots: stream stops in cycle 3666 with 4 slots held, resumes in cycle 4251 after the stall ends in cycle 3866
   urgent_slots: the urgent flag is clear when the stream stops in cycle 3666
   urgent_slots: FLUSH acts in cycle 4981 with 3 slots held
   urgent_slots: core reset in cycle 11143 with 4 slots held, 5 stream beats taken and 8 beats sent in the eight cycles before it
   urgent_slots: the urgent flag is set in cycle 11145, the core's last before the reset

The interval of ``credit_pressure``, 800 cycles, is paced by the row reader
working through the sets held at the floor, not by the fill. The generator's
new checks were seen to fail on wrong inputs (``workload``'s ECO run judged as
either case, ``slot_limits``' judged as ``urgent_slots``, and the watched flag
inverted).

.. list-table:: Function sign-off of ``dsf_deep_eco`` (``signoff/dsf_deep_eco.toml``, twelve runs)
   :header-rows: 1

   * - check
     - result
     - bar
   * - bench
     - 12 of 12 runs; ``FIGURE set_cycles 935``, ``short_set_cycles 1039``,
       ``pressure_set_cycles 800``, ``held_sets 4``
     - held sets at least 4, interval at most 1,200
   * - coverage
     - 100% of lines (677), 99.07% of branches (318 of 321)
     - 90%
   * - mutants
     - 29 of 30 (1 proved equivalent), 19 of 20 in control
     - 26 of 30, 14 of 20
   * - grant traces (``DEEP=1 ECO_RTL=build/deep_eco/src/rtl``)
     - 14 cases cycle for cycle, and the copy with one grant changed fails
     -

The three branches left are the ``test_mode`` arms of the reset selection in
``dsf_clkctl``, as in every revision. The two surviving mutants are the
derivative's own. Bit 0 of ``parity_done`` stuck at 1 in the enable of
``groups`` reloads the value held, since ``groups`` never holds 8 and without a
parity word done its next value is its value. Bank 2's ``enable & read`` stuck
at 1 loads the read register at every edge, but the column select and the
framer use that register only in the cycle after a read, when both designs
hold the same data. Each testbench check of ``urgent_slots`` fails on its
injection (``held_sets``, ``resume``, ``slot_count``, ``slot_wraps``,
``cfg_traffic``, ``reset_access``, ``reset_beat``), ``interval`` fails
``credit_pressure``, and the unpatched derivative fails the new cases at their
first beat and the grant traces at their first masked grant.

Run 102: the ECO on run 98's database
-------------------------------------

Synthesis of the patched copy gives 30,375 cells. The golden netlist carries
the derivative's scan cells and chains into it. One of the 68 clock gates takes
its base gate's name, and the four registers ``parity_row[1][0..3]`` that the
ECO's synthesis gates apart go back to their base gate ``clockgate$_727``, each
held by a multiplexer. The framer's credit counters stand at about (1112, 1414)
um, 460 to 570 um above the arbiter's registers at about (1115, 890) um, so the
flag's scan neighbour is chosen beside the 43 base registers that its output
reaches within six gates (``ECO_CHAIN_NEIGHBOUR=loads``), whose mean place is
(1189, 869) um:

.. code-block:: text

   eco golden: u_dsf.u_framer.row_urgent$_DFF_PP0_ joins the chain of scan_out[3] after u_dsf.u_bank_arb.row\[4\]$_DFFE_PP0P_, 60 um from it; 766 elements
   eco golden: 43 base registers on the loads side of u_dsf.u_framer.row_urgent$_DFF_PP0_, mean place 1189 869 um

The netlist update brings 51 gates and changes the pins of 160 nets. New cells
go to the mean place of what they connect to, and the flag settles at
(1116.48, 1009.26) um among its arbiter loads. Its reset and scan enable landed
on full buffer-tree leaves, so each shares a new buffer with the leaf's nearest
load, as in the base ECO, and its clock comes from ``clknet_leaf_49_core_clk``,
a leaf of arbiter registers 38.9 um away. No clock-network cell is added and
the 1,662 spare cells stand in their places.

The repair trial ran the ECO step's repair unchanged at 7.5 ns, with 1.2 ns of
setup in hand, and listed what each pass did:

.. code-block:: text

   eco: repair_design added 3, resized 0, moved 0
   eco: repair_timing added 0, resized 0, moved 0
   eco: legalisation added 0, resized 0, moved 0
   eco: cells added 85, removed 10, resized 0, moved 0

The three buffers are ``repair_design``'s, on nets of the change: a fanout
buffer of the flag's output among the arbiter's registers (1133.8, 903.4 um),
and near the credit counters a fanout buffer and the slew buffer that drives
the flag's data input over 417 um (1107.8, 1409.9 and 1141.0, 1402.4 um). The trial
stays far under 150 added and 300 moved or resized, so the repair is not
confined. The derivative's read paths lie under the 1.2 ns margin, as in its
own routed repair, and ``repair_timing`` found no move that mends them here
either. 168 nets were routed again with no violation left.

.. list-table:: The flag's nets in run 102 (routed length)
   :header-rows: 1

   * - net
     - length
     - ends
   * - output ``u_dsf.u_framer.row_urgent``
     - 243.2 um
     - 6 loads, one a fanout buffer to the mask gates
   * - data input
     - 417.2 um
     - from the comparison of the beats in flight near the counters
   * - scan input
     - 261.6 um
     - a net of ``row[4]``'s output that it shares

The frozen check counts 11 changes: the 10 gates that the update swept as dead
and the flag, a new sink on a leaf of the tree. They are the exceptions of
``signoff/dsf_deep_eco_frozen.toml`` (``runs/frozen_changes.py`` on the
sign-off folder). The supply shapes are unchanged against run 98
(``tests/layout/grid_frozen.py``: 52,411 shapes). The ECO's global route is
incremental and prints no overflow, so ``runs/grt_overflow.tcl`` routes each
final placement again, with the wires taken off in its session: run 98 and run
102 both end with no gcell edge over, the tightest gcell at 117%.

.. list-table:: Run 98 and run 102 (sign-off at 7.5 ns and ``tests/layout``)
   :header-rows: 1

   * - figure
     - ``dsf_deep`` (run 98)
     - ``dsf_deep_eco`` (run 102)
   * - setup, slow corner
     - +0.478 ns
     - +0.470 ns
   * - hold, fast corner
     - +0.080 ns
     - +0.080 ns
   * - arbiter loop (``runs/loop_slack.py``)
     - +1.061 ns
     - +1.059 ns
   * - loop through the flag (``runs/flag_paths.tcl``, slow)
     -
     - +0.834 ns, into bank 3 ``A_DIN[1]`` (base ECO at 7.5 ns: +1.504 ns)
   * - worst SRAM read path
     - +0.496 ns (bank 2)
     - +0.496 ns (bank 2)
   * - SRAM clock window, leads (``runs/sram_window.py``)
     - 0.284 to 1.775 ns, leads 0.468 to 0.610 ns
     - 0.284 to 1.387 ns, leads 0.469 to 0.610 ns
   * - skew of the ``core_clk`` registers (``tests/layout``), sign-off's
     - 0.217 ns, 0.237 ns
     - 0.217 ns, 0.237 ns
   * - cells, area without fill, utilisation
     - 39,459, 724,076 um2, 56.13%
     - 39,534, 724,724 um2, 56.15%
   * - workload power at 133 MHz
     - 42.575 mW
     - 42.578 mW
   * - global route, edges over; detailed route
     - 0; clean
     - 0; clean
   * - ties, port registers
     - 938 within 93.5 um; 63.6, 78.7, 52.8 um
     - the same
   * - scan chains
     - 765 flops, chain 6 766, one lockup latch
     - chain 3 766 with the flag, the rest as before

The flag's path into bank 3 now sets the upper end of the SRAM clock window,
and the leads stay inside it and inside run 91's window of 0.172 to 0.982 ns.
Power by class (``runs/power_classes.py``) moves by under 0.01 mW in every
class: clock tree and gates 5.61 mW, registers 15.98 mW, SRAMs 9.43 mW, repair
buffers and trees 6.88 mW, other logic 4.68 mW.

Sign-off of run 102
-------------------

``signoff run signoff/dsf_deep_eco.toml --release`` passed every check but
two: the lock, since a case README had been edited (it is again the locked
file), and the record, which had no row of the revision yet. The row was
written with ``--record`` in a run of its own.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 164 s
   PASS  gatesim      24 of 24 items passed, 201 s
   PASS  power        3 of 3 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 284 s
   figures: bench_set_cycles=935 bench_short_set_cycles=1039 bench_pressure_set_cycles=800 bench_held_sets=4 ... power_mw=42.578 period_ns=7.5 setup_slack_ns=0.47002 hold_slack_ns=0.079801 ... cells_disturbed=0

The scan shift through all eight chains and the four-state simulation pass on
the final netlist.

Protocol model with the flag
----------------------------

The arbiter's protocol model runs with the urgent flag as the variant
``urgent`` of ``model/murphi/arbiter.m`` at two and four slots (``make model``,
one thread, 28 of 28 runs passed, 54 minutes while run 103 shared the
machine). At four slots it explores 2,814,745 states in 1,258 s. No bank
grants a column read or parity write while the flag is set and the row reader
requests it, and each seeded fault of the flag fails the run with its
message. The longest parity word wait at the model's size rises to 6 cycles
with the flag (4 and 5 cycles without it at two and four slots), with an
urgent row read granted at both ends of the wait, which is the
specification's bound (*Porirua-DSF data set formatter*, section Bounds under
urgency). The sequence that reaches 6 needs the packer back in the same bank
after three words, which the model's four banks allow and the design's eight
do not, so no case can drive it. The case generator measures the longest
parity wait of the two four-slot ECO cases instead and stops above 6 cycles:
``credit_pressure`` reaches 1 cycle and ``urgent_slots`` 3, granted in cycle
8352 with the flag set throughout, and with the bound set to 2 the generator
stops on ``urgent_slots``. The case files kept their bytes.

Mutant verdicts that rest on a proof
------------------------------------

The sign-off's proofs of equivalent mutants are bounded in time, so a mutant
that no output can show is caught as equivalent in one run and counted as a
survivor, or set aside, in another. Run 103 gave (over all modules, in
control logic):

.. list-table:: Mutants in run 103
   :header-rows: 1

   * - configuration
     - all
     - control
     - ``dsf_framer.sv`` line 72 (``row_grant[5]`` inverted in ``|row_grant``)
     - ``dsf_framer.sv`` line 91 (``turn[0][1]`` for ``turn[1][1]``)
   * - ``dsf``, ``dsf_160``
     - 29 of 30
     - 19 of 20
     - proved equivalent
     - survived (proof undecided)
   * - ``dsf_eco``
     - 30 of 30
     - 19 of 20
     - proved equivalent
     - set aside
   * - ``dsf_eco_160``, ``dsf_metal``, ``dsf_metal_160``
     - 30 of 30
     - 19 of 20
     - proved equivalent
     - proved equivalent
   * - ``dsf_deep``, ``dsf_deep_eco``
     - 29 of 30
     - 19 of 20
     - not drawn
     - not drawn

In the release check of ``e2acd44`` on a loaded machine both survived in the
base and metal revisions and the first in the ECO revision. No output can show
either, for the reasons given in *Top-level testbench*, section Mutants. The
first leaves ``turn[0]`` loaded with the same row offset in every cycle that
``turn[1]`` copies it, since a bank grants a row word once a row and the next
row's first grant comes at least five cycles after the last grant of the row
before; the second reads ``turn[0]`` where ``turn[1]`` holds the same row's
offset whenever ``arrived[1]`` has a bit set, and every flag is 0 otherwise.
So no better test can catch them, and their verdicts are taken as resting on
the proof's time. The control survivor of the base revisions is bank 3's
row request never reset, which is 0 before any allowed reset ends. The
derivative's two draws leave a survivor each that changes no output:
``parity_done`` bit 0 stuck at 1 in the enable of ``groups`` (both
derivatives' ``all`` draw) and bank 2's ``read_issued`` stuck at 1 (control),
as given above and in *Top-level testbench*, section ECO revision of the
derivative.

Run 103: release run
--------------------

``make signoff`` from a clean checkout of ``4fc8b87``, with an empty home
folder and no environment but ``PATH``, while the release 1.6 layouts were
rebuilt from ``c5901ca`` beside it for the comparison and the protocol model
ran: 59 minutes, exit status 0.

.. code-block:: text

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_deep_eco: 31 passed; not applicable: rebuilt, levels, faults

Every revision's own checks passed (utilisation, clock tree, port registers,
ties, scan shift, four-state, supply grid). The final DEFs of the base, ECO,
metal and derivative are ``cmp``-identical to those that ``make final
eco-final metal-final deep-final`` built from release 1.6's commit
``c5901ca`` (runs 88, 88e, 88m and 98), and the synthesized netlists of the
base, ECO, metal and derivative are ``cmp``-identical to that commit's. Every
record check passed, so no recorded figure moved, those of ``dsf_deep_eco``
included (setup +0.470 ns, hold +0.080 ns, 42.578 mW, 30,367 synthesized
cells, none disturbed). ``make handoff`` then wrote the views of all five
layouts in 49 s, the derivative ECO's in ``build/deep_eco/handoff`` (GDS, LEF
of 2,329.44 x 1,542.24 um, Liberty for the slow, typical and fast corners,
netlist, SPEF, functional SDC at 7.5 ns, shift SDC).

Run 104: DRC with the kit's extra rules
---------------------------------------

``signoff run signoff/dsf_deep_eco_extra_drc.toml --only drc -j 8`` on the
final GDS of ``dsf_deep_eco`` from run 103: ``PASS drc 3 of 3 items passed,
1392 s``, no marker (``SIGNOFF PARTIAL``, as every ``--only`` run, since the
other checks are not run there).
