Runs 50 to 58: the 160 MHz speed grade
======================================

Release 1.3 builds each revision's layout at the 160 MHz grade's 6.25 ns and
signs it off at 6.25 and 7.5 ns (*Porirua-DSF data set formatter*, section
Speed grades). Every run below is a full flow from synthesis to the metal
revision, about six minutes on six threads, judged by the sign-off's timing
groups at 6.25 ns (``signoff run ... --only timing``) unless a whole sign-off
is named.

First run at 6.25 ns
--------------------

Run 50 is release 1.2's RTL and flow with only the period changed. Synthesis
and the flow's repair closed it at once: sign-off setup +0.192 ns at the slow
corner and hold +0.089 ns at the fast corner. The worst classes were not those
of release 1.2's reports at 7.5 ns, since the repair now aimed at the shorter
period:

.. list-table:: Worst setup endpoints, run 50, 6.25 ns, slow corner
   :header-rows: 1

   * - class
     - worst path
     - slack
   * - arbiter loop
     - ``u_bank_arb.column_active[1]`` to bank 5 ``A_ADDR[2]``
     - +0.192 ns
   * - scan output in ``func``
     - ``u_framer.wch_data[127]`` to ``scan_out[7]``
     - +0.207 ns
   * - packer to its gate enables
     - ``u_packer.word_valid`` to ``clockgate$_935``
     - +0.245 ns
   * - packer count
     - ``u_packer.remaining[13]`` to ``u_packer.acc[82]``
     - +0.270 ns
   * - reset recovery
     - ``u_clkctl.core_rst_late_n`` to the column state registers
     - +1.336 ns

Three faults showed. The scan-out buffer of chain 7, a size-1 cell placed at
the chain's last flop, drove 311.9 fF to its port (at most 300). Two SRAM clock
taps hung on a leaf of seven registers (fanout 9). And the whole sign-off found
the final netlist unequal to synthesis at banks 4 and 5 ``A_CLK``, whose taps
had been taken from nodes below clock gates (``clknet_0__00761_``,
``clknet_0__00749_``); in gate-level simulation those banks lost their data.
The scan-out buffers now stand at their ports, and a tap takes only a node of
the free-running tree that drives fewer than eight pins.

Transition limit, run 51
------------------------

Run 51 adds the transition limit of 0.75 ns (*Floorplan*, section Maximum
transition). Setup at 6.25 ns fell to +0.166 ns, from
``u_packer.entry[0][17]`` (bit 0 of the head beat's ``tkeep``) to
``clockgate$_50``, and 25 clock-gate test inputs read up to 1.07 ns, since the
repair leaves ``test_mode``'s net alone under case analysis. Hold at the fast
corner was +0.054 ns at bank 4 ``A_DIN[50]``. The ECO revision on it (run 51e:
85 cells added, 9 removed, 50 resized, 22 moved) had +0.057 ns, from
``u_bank_arb.column_active[0]`` to a gate enable.

Packer and arbiter, runs 52 and 53
----------------------------------

Run 52 forms the head beat's byte count and its comparison with ``tuser`` as
the beat enters the skid buffer, and repairs the test ports' nets with their
case analysis lifted. The ``tkeep`` class left the worst paths (the stream
input that now carries it had +0.41 ns) and electrical checks passed; setup
was +0.183 ns, from ``column_active[0]`` to bank 2 ``A_ADDR[3]``, hold +0.095
ns.

Run 53 registers each bank's column and row requests beside the bank. No
arbiter path remained among the worst: setup +0.121 ns from
``u_packer.remaining[1]`` to ``u_packer.acc[41]``, the packer's own cycle, and
+1.371 ns at 7.5 ns. Its SRAM window at 6.25 ns was 0.272 to 0.669 ns, with
every lead 0.222 ns or more above its bank's hold bound.

ECO on the new bases, runs 52e to 54e
-------------------------------------

The ECO's netlist update matches cells by name, and the ECO's synthesis numbers
and groups clock gates in its own way. On run 52 it left the write-bank
registers ungated and so shifted every later gate's name by three: the update
took 846 cells as new, and the ungated registers landed on the clock port's
own net, 1.56 ns ahead of the registers' mean (hold -1.108 ns). Gates now take
the base gate's name by the registers they share. On run 53 a smaller gate won
a name first, and the larger gate (917 registers) was hung inside the base
gate's own tree: 5.98 ns of clock arrival and 753 cells added by the repair.
With the largest shares matched first, the ECO added 79 cells, but the four
registers that the ECO's synthesis gates apart (``u_bank_arb.parity_row[1]``)
now had a gate of their own:

.. list-table:: The split-off clock gate of run 53e, sign-off at 6.25 ns
   :header-rows: 1

   * - where the gate takes its clock
     - result
   * - where the update hung it, driving its registers
     - clock slew 357 ps at the typical corner (at most 150), hold -0.596 ns
   * - a free leaf, through a buffer
     - hold -0.347 ns at the slow corner (the gate and buffer came late)
   * - the clock net of the base gate of its registers, through a buffer
     - hold -0.018 ns at the fast corner on two scan paths, setup +0.011 ns
   * - the same, with hold repair at 0.1 ns on the whole revision
     - 695 cells added (rejected)

The ECO script now clocks such a gate from the base gate's clock net, drives
its registers through one buffer for each eight, and puts a delay cell on the
scan input of every register on a new clock driver and of its chain neighbour
(10 cells in run 56e). ``runs/frozen_changes.py`` lists the reclocked pins and
the new tree cells for the frozen exceptions.

Buffer chains, run 54
---------------------

The metal revision on run 53e missed setup by 0.098 ns, from the urgent flag to
bank 3 ``A_DIN[1]``. The path ran through twelve buffers in series on the
select of the bank's write-data multiplexer (3.25 ns of the 8.49 ns arrival):

::

   _25675_/Y (sg13g2_inv_2)          4.831
   load_slew66235/X (sg13g2_buf_4)   5.145
   ...                               (ten more buffers)
   fanout76906/X (sg13g2_buf_1)      8.083
   u_buffer.g_bank[3].u_bank.u_macro/A_DIN[1]   8.489

The stock slew and fanout repair makes such chains for every net with many
loads: 32 buffers in series on ``scan_en``, 29 on the core reset to its 4,531
pins, 16 on a select with 60 loads. ``flow/buffer_trees.tcl`` takes out every
chain deeper than a tree of eight by more than two levels and gives the net a
median-split tree. Run 54 rebuilt 38 nets (3,462 chain buffers out, 3,307 in):
base setup +0.193 ns and hold +0.087 ns at 6.25 ns, ECO revision +0.125 ns,
loop through the flag in the ECO revision +0.162 ns (run 53e: +0.104 ns). The
core reset now reaches its pins through four levels.

Reserves and taps, runs 55 and 56
---------------------------------

The reserve buffers stood where release 1.2's flag lay (945, 968 um), 130 to
170 um from the flag of runs 53e and 54e, and the metal revision's STATUS tap
became a size-8 spare 84 um away on the flag's net (77 fF on the flag's output
in run 53m against 29 fF in the ECO revision). Run 55 moved the reserves to
(1030, 815 um). Its tree then had no free node near bank 4 within 400 um, and
the tap clocked bank 4 0.21 ns after the registers' mean, so that its read
path missed by 0.189 ns; the search now reaches 600 um and twenty nodes.

Run 56 is the flow with all of the above:

.. list-table:: Run 56, sign-off timing groups
   :header-rows: 1

   * - revision
     - setup at 6.25 ns
     - setup at 7.5 ns
     - hold, fast corner
   * - base
     - +0.156 ns
     - see the release run
     - +0.077 ns
   * - ECO (88 added, 8 removed, 16 resized, 7 moved)
     - +0.085 ns
     - see the release run
     - +0.078 ns
   * - metal (flag 28 um from the reserve)
     - +0.084 ns
     - +1.334 ns
     - +0.078 ns

Its routed cells took 729,057 um2 without fill, 56.82% of release 1.2's core,
within the utilisation check's point of the 56% target.

SRAM clock window by bank, runs 56 and 56e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The windows of run 56 and its ECO revision are copied as they stood in release
1.7's *Floorplan*, section SRAM clock window.

.. list-table:: SRAM clock window by bank at 6.25 ns, runs 56 and 56e (ns ahead of the register mean, slow corner)
   :header-rows: 1

   * - bank
     - base window
     - ECO window
     - overlap
     - leads, base; ECO
     - least lead above the hold bound
   * - 0
     - 0.26 to 1.06
     - 0.26 to 0.90
     - 0.26 to 0.90
     - 0.488; 0.498
     - 0.233
   * - 1
     - 0.33 to 1.13
     - 0.34 to 0.95
     - 0.34 to 0.95
     - 0.555; 0.560
     - 0.225
   * - 2
     - 0.19 to 1.32
     - 0.16 to 0.80
     - 0.19 to 0.80
     - 0.431; 0.441
     - 0.243
   * - 3
     - 0.20 to 1.08
     - 0.18 to 0.88
     - 0.20 to 0.88
     - 0.423; 0.433
     - 0.218
   * - 4
     - 0.11 to 1.84
     - 0.12 to 1.50
     - 0.12 to 1.50
     - 0.376; 0.386
     - 0.264
   * - 5
     - -0.23 to 0.70
     - -0.23 to 0.42
     - -0.23 to 0.42
     - 0.320; 0.331
     - 0.546
   * - 6
     - 0.21 to 1.05
     - 0.18 to 0.99
     - 0.21 to 0.99
     - 0.630; 0.641
     - 0.424
   * - 7
     - 0.13 to 0.76
     - 0.12 to 0.62
     - 0.13 to 0.62
     - 0.479; 0.490
     - 0.351

Outline, run 57
---------------

Run 57 derived the outline again from run 56's routed area and the ECO's
820 um2: a core of 1,987.68 x 1,326.78 um and a die of 2,780,690 um2, 2,010
um2 under the locked ceiling, at 56.04%. Its global route ended with 44 gcell
edges over the adjusted capacity, at the west column's lower mouth (777 to 806
um by 475 to 504 um), against 8 in run 56: the pin channels and mouths were
tuned on release 1.2's outline (*Release notes of releases 1.0 to 1.4*, section Layout of release
1.2). Its metal revision also missed hold by 0.030 ns on a scan path that ran through a
buffer, which the ECO script now follows. Release 1.3 keeps release 1.2's
outline at 56.82%, which the die area goal and the utilisation check accept,
rather than a die 0.07% under the ceiling with a congested mouth.

Release 1.3, run 58
-------------------

``make signoff`` from a clean checkout of commit ``572972f``, with an empty
home folder and no environment but ``PATH``, in 2,256 s. It rebuilt the three
revisions with final DEFs identical to those of runs 56, 56e and 56m, and
signed each off at ``--release`` at both grades, two at a time, with the
project's own checks::

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   PASS scan_shift: every chain returns the pattern after exactly its length
   PASS four_state: every control output known for 48 cycles after reset
   pass clock_tree_slow core_clk 1.719/1.810/1.965 ns skew 0.246, ... SRAM lead 0.326 to 0.611 ns
   pass clock_tree_slow core_clk 1.389/1.822/1.965 ns skew 0.576, ... (ECO revision)
   pass grid_frozen 42533 shapes of the supply nets unchanged

Every figure of the six sign-offs equals run 56's record (the record check
passed 16 of 16 items in each). The ECO and metal revisions' skew of 0.576 ns
comes from the four registers of ``u_bank_arb.parity_row[1]`` behind the
ECO's own clock gate, at 1.42 to 1.57 ns against 1.77 to 1.95 ns for their
neighbours of ``parity_row[0]``. ``make handoff`` then wrote the views of the
three revisions in 31 s, each Liberty corner in a session of its own; the
first entry of ``wch_valid``'s clock-to-output table reads 0.99 ns in the fast
view, 1.47 ns in the typical and 2.30 ns in the slow one.

DRC with the kit's extra rules ran on run 58's three final GDS files, in the
release checkout (``signoff run signoff/dsf_extra_drc.toml --only drc -D
layout=build/<revision>/final``), the three side by side::

   PASS  drc          3 of 3 items passed, 1511 s     (base; ECO 1538 s, metal 1520 s)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Each ran the deck's 862 rules with no marker. Layer density is not checked by
it, and the block has no metal fill.
