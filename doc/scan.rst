Scan
====

The formatter has full scan in eight chains. Every flip-flop of the netlist is
replaced by its scan twin after the floorplan, and the chains are stitched by
placement after the first global placement. Synthesis adds no scan logic, and
the RTL only declares the scan ports, with ``scan_out`` tied low.

Shift mode
----------

In shift, ``scan_en`` and ``test_mode`` are 1, both reset ports are held high
and core_clk runs at 40 ns. ``test_mode`` opens the clock gates through their
test pins and bypasses the reset synchronisers, so that all flops are clocked
by core_clk and none is held in reset. A bit given on ``scan_in[i]`` before a
rising edge appears on ``scan_out[i]`` after as many rising edges as chain
``i`` has flops. The shift constraints hold ``test_mode`` at 1 by case
analysis and time ``scan_en`` as an input at the shift budget of 16 ns, since
it falls between the last shift edge and the capture edge.

Replacement
-----------

``flow/scan_swap.tcl`` runs in ``POST_FLOORPLAN_TCL``. It must run before the
power grid is built, because scan replacement on IHP is known to crash once the
grid exists. The grid step then also connects the supply pins of the new flops.
Each ``sg13g2_dfrbp_*`` and ``sg13g2_dfrbpq_*`` becomes the matching
``sg13g2_sdfrbp_*`` or ``sg13g2_sdfrbpq_*`` under the same name, with the same
connections, place and orientation. The twins have two pins more, which
``swapMaster`` refuses, so each flop is removed and created again.

``SCE`` of each scan flop is connected to ``scan_en``. ``SCD`` is connected to
the ``Q`` of the same flop until the chains are stitched, so no tie cell is
needed in between. The test pin ``SCE`` of each ``sg13g2_slgcp_1`` must reach
``test_mode``. Synthesis usually ties it low and the flow moves it after
synthesis, so the script only checks it, and moves a pin that is still tied low.
The SRAMs and the latches inside the clock gates are not scan cells. A flop of
any other kind stops the run.

Stitching
---------

``flow/scan_stitch.tcl`` runs in ``POST_GLOBAL_PLACE_TCL``. The pins are placed
with the floorplan, so the flow skips the global placement without pins, and
the first global placement of the cells is the one that ends just before this
hook. The script adds
the lockup latches, their tie cells and one output buffer a chain, and gives
them places, which detailed placement then legalises.

The flops are divided into eight regions of equal count by cutting the set in
halves three times, each time across its longer side. The chains are numbered
from west to east by the centre of their region, as the scan pins are. Each
chain is then ordered by a nearest-neighbour walk that starts at its
``scan_in`` pin, and the last flop drives ``scan_out`` through an
``sg13g2_buf_1`` that takes the place of the tie cell.

Two kinds of flop are kept together:

- The flops clocked through the divider gate in ``dsf_clkctl`` (the cfg_clk
  branch) form one run in one chain. That chain is the one whose region holds
  most of them, and each one from another region changes place with the nearest
  plain core_clk flop of that chain.
- The two stages of each ``dsf_sync`` instance, found by their register names
  ``first`` and ``q``, follow each other in one chain, first stage first. The
  first stage then feeds only its second stage, and no chain can end on it.

A lockup latch (``sg13g2_dllrq_1``) is placed wherever a chain passes between
the cfg_clk and core_clk branches, in either direction. It is transparent while
the launching clock is low. The cell is open when ``GATE_N`` is low, so
``GATE_N`` takes the launching flop's clock net without an inverter.
``RESET_B`` is held high by a ``sg13g2_tiehi`` beside the latch. The latch
holds the launched bit through the high phase, so it adds no cycle to the chain
and gives the capturing branch half a period of clock skew.

The script writes the order to ``chains.txt`` in the flow's results folder
(``build/dsf/orfs/results/ihp-sg13g2/dsf/base``), one line a flop from ``scan_in`` to ``scan_out``, with the chain number and the
instance name. Lockup latches are named ``scan_lockup_<chain>_<n>`` and are not
listed.

Chains
------

Chain lengths must not differ by more than one flop. The released base layout
(run 124) has 6,111 flops in chains of 763 and 764 flops, with one lockup latch,
and its 68 spare flops stand outside the chains; release 1.10's ``FLUSH``
repair added nine. The table gives the chains of
run 56 (release 1.3) at global placement, with the same 6,102 flops. The skid
buffer's entries and the banks' request registers added 18 flops in release 1.3
(6,084 in run 40).

.. list-table:: Chains of run 56 at global placement
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - distance between flops (um)
   * - 0
     - 762
     - 0
     - 12,807
   * - 1
     - 763
     - 0
     - 14,285
   * - 2
     - 763
     - 0
     - 12,521
   * - 3
     - 763
     - 0
     - 13,431
   * - 4
     - 763
     - 1
     - 13,033
   * - 5
     - 762
     - 0
     - 13,061
   * - 6
     - 763
     - 0
     - 13,223
   * - 7
     - 763
     - 0
     - 12,542

The 86 cfg_clk flops (the control registers) come first in chain 4, because
they lie nearest to its ``scan_in`` pin, so the chain has one crossing. In run
56 its latch ``scan_lockup_4_0`` is placed between ``u_csr.s_axil_rdata[25]`` and
``u_packer.set_number[16]``. The synchronisers of the core reset and the cfg
reset lie inside chains 4 and 3.

Checks
------

Both checks run the simulator on a netlist with the kit's cell and SRAM models,
with cell timing off. A missing file, a crash or a time-out counts as a
failure.

``tests/scan/scan_shift.sh [NETLIST [CHAINS]]`` shifts through all chains at
once in shift mode. By default it reads the placed netlist
``build/dsf/gplace/dsf_top.v`` and ``chains.txt`` of the flow. It first checks
that the lengths differ by at most one flop and that the netlist has as many
scan flops as the file lists. Each chain then gets 32 bits of 1100, an 8-bit marker that
carries the chain number, and zeros. Each ``scan_out`` must return the chain's
pattern after as many cycles as the chain has flops. A cut or reordered link changes
the bits or the delay, and two swapped chains return the wrong marker.

``tests/xprop/four_state.sh [NETLIST]`` simulates the synthesized netlist
``build/dsf/synth/dsf_top.v`` by default, in four states from an unknown start.
Both resets are held low for 8 cycles with the clock running, and then released
with all inputs idle. For the 48 cycles that follow, ``s_axis_tready``,
``wch_valid``, ``cfg_phase``, all ``s_axil_*ready`` and ``s_axil_*valid``,
``s_axil_bresp`` and ``s_axil_rresp`` must be 0 or 1.

.. list-table:: Results on the current RTL
   :header-rows: 1

   * - check
     - netlist
     - result
   * - scan shift
     - placed
     - pass
   * - scan shift
     - after the clock tree
     - pass
   * - scan shift
     - placed, first ``SCD`` of the file tied to 0
     - fails, 22 bits wrong in one chain
   * - four-state
     - synthesized
     - pass
   * - four-state
     - placed, after the clock tree
     - pass
   * - four-state
     - synthesized, reset pin of the ``s_axil_bvalid`` flop tied high
     - fails, ``s_axil_bvalid`` unknown in all 48 cycles

The commands that make the two bad copies are given at the top of each script.

Two more runs were made on the same design outside these scripts. The stitched
placed netlist was proved equivalent to the RTL with ``scan_en`` and
``test_mode`` held at 0, once ``scan_out`` was taken off both sides. The RTL
ties ``scan_out`` low, so that port must always be left out of the comparison.
A static timing run in shift mode after the clock tree, at the fast corner with
placement parasitics, timed ``scan_lockup_4_0`` as a latch open on the low
clock phase, with 20.2 ns of hold slack to the core flop behind it. The worst
hold slack of any shift path was 0.15 ns, before any hold repair. On the
released layouts the sign-off's shift mode keeps +19.038 ns of setup slack and
+0.081 ns of hold slack in all three revisions (runs 88, 88e and 88m).

ECO revision
------------

The ECO revision adds one flop, the urgent flag ``u_framer.row_urgent``, which
joins one of the shortest chains and leaves the others unchanged. In the
released ECO revision (run 88e) it is in chain 5, which then holds 763 flops
(*Floorplan of the ECO and metal revisions*, section ECO revision). In release
1.0 (run 36) it joined chain 1 after
``u_rs_enc.g_lane[1].g_column[3].u_column.state[23]``, 248 um away. The ECO
stage writes the new order to ``build/eco/final/chains.txt``, and ``make
signoff`` runs the shift and four-state simulations on the ECO revision's final
netlist too. Both passed on runs 35 and 36, with every chain returning the
pattern after exactly its length, and they pass in the release run of release
1.7 (run 103).

Spare flops and the metal revision
----------------------------------

From release 1.2 the base holds 68 spare flops (``spare_<n>_flop``,
``sg13g2_sdfrbpq_1``) with every input tied low, the clock and reset included.
They are outside the chains: the stitch and the ECO's chain list pass them by
name, and the shift simulation and the layout check's clock trees leave them
out. A metal change that puts one to use also splices it into a chain between
two neighbouring flops and writes the new order. The metal revision uses none,
so its chains are the ECO revision's (``build/metal/final/chains.txt``), and
``make signoff`` runs the shift and four-state simulations on its netlist too.
Both passed in runs 43, 44e and 46m and in run 103.

Derivative with 512-word banks
------------------------------

The derivative ``dsf_deep_top`` (*Porirua-DSF data set formatter*, section
Derivative with 512-word banks) has the base's scan ports, shift mode and
rules. Shift runs with ``scan_en`` and ``test_mode`` at 1 and core_clk at 40
ns, and the swap and stitch scripts run unchanged on its netlist, whose names
carry the wrapper's prefix ``u_dsf.``. The four slots add flops, and the eight
chains of run 98 hold 6,121 of them (``build/deep/final/chains.txt``). The 92
spare flops stay outside the chains, as in the base.

.. list-table:: Chains of the derivative (run 98) and of its ECO revision (run 102)
   :header-rows: 1

   * - chain
     - flops, run 98
     - flops, run 102
     - lockup latches
   * - 0
     - 765
     - 765
     - 0
   * - 1
     - 765
     - 765
     - 0
   * - 2
     - 765
     - 765
     - 0
   * - 3
     - 765
     - 766
     - 0
   * - 4
     - 765
     - 765
     - 1
   * - 5
     - 765
     - 765
     - 0
   * - 6
     - 766
     - 766
     - 0
   * - 7
     - 765
     - 765
     - 0

The 86 cfg_clk flops again come first in chain 4, and its one lockup latch,
``scan_lockup_4_0``, stands between ``u_dsf.u_csr.s_axil_rdata[9]`` and
``u_dsf.u_packer.records[17]``. The final netlist holds no other cell named
``scan_lockup_*``. Both reset synchronisers lie in chain 3.

The shift and four-state simulations take the derivative's netlist when
``DEEP=1`` is set, which defines ``DSF_DEEP`` so that the testbench instantiates
``dsf_deep_top``:

.. code-block:: text

   DEEP=1 tests/scan/scan_shift.sh build/deep/final/dsf_deep_top.v build/deep/final/chains.txt
   DEEP=1 tests/xprop/four_state.sh build/deep/final/dsf_deep_top.v

The CI runs the shift simulation on the placed netlist
``build/deep/gplace/dsf_deep_top.v`` and the four-state check on the
synthesized one, and ``make signoff`` runs both on the final netlist. The checks
and their pass criteria are the base's (section Checks). On run 98's final
netlist the shift simulation passed, with every chain returning its pattern
after exactly its length, and the four-state check passed, with every control
output known for 48 cycles after reset.

The sign-off's slack group times the shift mode at the three corners. On run 98
its worst shift hold slack is +0.080 ns at the fast corner, at the scan input of
``u_dsf.u_buffer.g_bank[6].u_bank.read_issued``, and the path from
``scan_lockup_4_0`` to the flop behind it keeps more than 19 ns of setup slack.

The derivative's ECO revision adds one flop, the urgent flag
``u_dsf.u_framer.row_urgent$_DFF_PP0_``. It joins chain 3, one of the shortest,
after ``u_dsf.u_bank_arb.row[4]$_DFFE_PP0P_``. The neighbour is chosen among
the base registers that the flag's output reaches through at most six gates,
not among those that feed it, because the flag stands among its arbiter loads
and the framer's credit counters stand 460 to 570 um above them (*Floorplan of
the derivative*, section Golden netlist). Chain 3 then holds 766 flops like
chain 6, and the other chains, the lockup latch and the synchronisers are as
in run 98. The ECO stage writes the new order to
``build/deep_eco/final/chains.txt``, and ``make signoff`` runs the shift and
four-state simulations with ``DEEP=1`` on the ECO revision's final netlist too.
On run 102 both passed. The derivative has no metal revision.

What is left out of the checks (section Not covered) applies to the
derivative too, and its 512-word banks, like the base's banks, are outside the
chains with their BIST ports tied off.

Not covered
-----------

The simulations have no cell delays, so they do not test shift timing, hold
between clock branches or the polarity of the lockup latches. Those rest on
static timing in the shift mode, which sign-off runs with ``scan_en`` timed as
an input to every ``SCE`` pin. The capture cycle, ATPG and fault coverage
are not tested. The four-state check looks only at the control outputs listed
above, with idle inputs, and says nothing about the data outputs or about a
start from random two-state values.
