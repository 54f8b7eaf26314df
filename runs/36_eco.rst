Runs 33e1 to 36: the urgent-row ECO
===================================

The ECO revision is made by ``make eco-final`` on the routed base (``flow/eco.tcl``
and the scripts before it). The runs below decided its shape. Figures of
sign-off are at the slow corner with maximum RC for setup and at the fast
corner for hold.

Netlist update
--------------

The router's netlist update was first given the synthesised netlist of the
patched RTL as it stands. It paired every register by name but changed the
kind of all 6,084 of them, since that netlist has no scan cells, and would have
removed 7,610 cells. A golden netlist that carries the base's scan cells, chain
order, lockup latch and scan output buffers (``flow/eco_golden.tcl``) left only
the clock gates' test pins, which synthesis ties low, and with those moved to
``test_mode`` as in the base flow the update touched 9 register and macro
inputs::

   [INFO ECO-0020] Of 36427 inputs of registers, blocks and output ports 9 get another signal.
   41 gates of the new netlist come, 0 signals are mended by a few gates, 68 inputs of gates move.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 1 come, 0 go, 0 change their kind,
   0 their name, 0 hold the inverse. Ports: 0 come, 0 go.

Placement and repair
--------------------

In run 33e1 on the base of run 33 the new cells kept the places the update gave
them and were legalised with the base locked. The flag landed beside the
framer, whose count feeds it, and drove 17 mask gates in the arbiter. The
sign-off read -0.318 ns of setup from the flag to bank 2 ``A_ADDR[0]`` and a
fanout of 17 against the limit of 8.

Run 33e2 puts each new cell at the mean place of the cells it connects to, which
moved the flag into the central channel among its loads, and repairs slew,
load and setup on the extracted wires after a first route, with the base
locked but for the cells that repair resizes. Sign-off setup rose to
+0.494 ns.

Run 35 repeated this on the base of run 34 with 0.8 ns of setup in hand and
passed the whole sign-off, but with +0.289 ns at bank 6 ``A_ADDR[0]``: the path
from ``u_bank_arb.row_active`` through the new gates ends in small cells on
long wires, which read 0.48 ns slower at sign-off than on the nominal wires
of the repair. Run 36 keeps 1.2 ns in hand, as the base flow does since run 34.

.. list-table:: The ECO revision against its base
   :header-rows: 1

   * - figure
     - base, run 34
     - run 35
     - run 36
   * - cells added (at most 150)
     -
     - 77
     - 77
   * - cells removed
     -
     - 9
     - 9
   * - cells resized and moved (at most 300 together)
     -
     - 30 and 8
     - 83 and 27
   * - nets routed again, ECO log
     -
     - 193
     - 251
   * - worst setup slack, sign-off
     - +0.802 ns
     - +0.289 ns
     - +0.605 ns
   * - arbiter loop slack, sign-off
     - +0.831 ns
     - +0.289 ns
     - +0.605 ns (bank 2 ``A_ADDR[2]``)
   * - worst hold slack, sign-off
     - +0.091 ns
     - +0.091 ns
     - +0.091 ns
   * - cell area without fill
     - 733,478 um2
     - 734,133 um2
     - 734,302 um2
   * - utilisation, layout check
     - 56.04%
     - 56.06%
     - 56.07%
   * - power on the workload
     - 47.16 mW
     - 47.19 mW
     - 47.19 mW
   * - static IR drop, worst rail
     - 0.18%
     - 0.18%
     - 0.18%

Run 36 was signed off with ``signoff run signoff/dsf_eco.toml --record``::

   PASS  frozen       8 of 8 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  rtl          6 of 6 items passed, 544 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dsf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check excepts the 9 swept cells, the 27 moved cells and the new flag
by name. The sign-off counts 632 rerouted nets where the ECO's log counts 251,
since it also counts nets whose wires the router moved. The scan shift through
all eight chains with the flag in chain 1, the four-state simulation, the
layout checks and ``tests/layout/grid_frozen.py`` (43,689 supply shapes
unchanged) passed on run 36. Its bench measured ``set_cycles`` 935 and
``pressure_set_cycles`` 929, and mutants 29 of 30 and 19 of 20.
