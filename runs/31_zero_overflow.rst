Run 31: global route without overflow
=====================================

Run 30 left 5 overflowing tracks on 5 gcell edges after the first global route,
6 after the repair of slew and load and 1 after the setup and hold repair. The
route was kept with ``-allow_congestion``, and the detailed router absorbed it.
Every overflowing edge was over the capacity that remains after the platform's
5% layer adjustment, but not over its tracks::

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   violation type: Vertical congestion
   comment: capacity:14 usage:16 congestion:2
   bbox = (1231.2000, 547.2000) - (1238.4000, 554.4000) on Layer -

Where the overflow was
----------------------

The congestion report of the first route names gcells in three places, all
beside pin channel B.

- The gcell column at x 1231.2 to 1238.4 um, from y 475 to 554 um. The east
  column's inner edge (x 1235.04 um) halves these gcells, so they keep only
  eight upright tracks a layer, and cells of the read multiplexer stood in them
  between the two halos.
- The gcells at x 835.2 to 842.4 um and 1209.6 to 1216.8 um, at y 547 to 568 um.
  Each holds a TopMetal1 strap (x 838.1 and 1216.1 um), under which the upright
  capacity was about half.

The nets are the read data of banks 4 to 7 and 0 to 3
(``u_buffer.g_bank[n].u_bank.read_data``), RS encoder column words
(``u_rs_enc.g_lane[0].words[0][28]``), column words of the multiplexer and
buffered nets of the same paths. The placer puts the read multiplexer
(``sg13g2_a22oi_1`` and ``sg13g2_nand4_1``) in the central channel at the mouth
of channel B, so the read data of the banks in channel A runs down beside the
columns. For example ``read_data[22]`` of bank 4 leaves its register at (1769,
870) um and ends on four a22oi cells at x 1225 to 1232 um and y 500 to 535 um.
A picture of the placed cells showed the a22oi cells packed against the east
column at the mouth, and their area came to 52% to 58% of the 20 um beside it.

Cause
-----

Two things took the tracks that these wires need.

The rails join the TopMetal1 straps with a via stack on every row, and each
stack was nearly as wide as the strap, seven cuts and a 2.7 um pad on Metal2 to
Metal5. At a pitch of 3.78 um these pads close about seven Metal2 and seven
Metal4 tracks under each of the 53 straps wherever it crosses rows, which in
the central channel is the whole height of the core.

The halo along each column's inner edge stopped two rows past each bank, so
the 64 um between two facing halos at a channel mouth was open to cells. Cells
placed there put their pins into the gcell column that the bank edge halves.

Fix
---

``flow/pdn.tcl`` limits the stack to two cuts (``add_pdn_connect -max_columns
2``), which leaves a pad of about 0.6 um. The upright resources of the global
route rose by 5.5%. ``flow/floorplan.tcl`` runs the 4.8 um halo along each
column's inner edge across both channel mouths. The global route then ends
without overflow, and ``-allow_congestion`` is taken out of
``GLOBAL_ROUTE_ARGS``, so the flow stops at global route if overflow returns.

.. list-table::
   :header-rows: 1

   * - layout
     - first route, overflowing tracks
     - after repair
     - global route wire length (um)
     - kept
   * - run 30
     - 5
     - 1
     - 4,096,743
     -
   * - 20 um beside each column across the channels at 30% density
     - 33
     - 32
     - 4,029,512
     - no
   * - via stacks of two cuts
     - 4
     - 1
     - 4,075,923
     - no
   * - halo across the mouths
     - 6
     - 2
     - 4,025,025
     - no
   * - run 31, both
     - 0
     - 0
     - 4,004,416
     - yes

The thinned strip beside the columns moved the overflow into the mouth, as in
run 17. Either part of the fix alone left one or two edges. With the layer
adjustment set to 0 on run 30's placement the route also ended without
overflow, which only showed that the edges had free tracks. That setting was
not kept, because it takes away the margin that the detailed router needs.

::

   [INFO GRT-0053] Routing resources analysis:
   Metal2     Vertical       559635        523327          6.49%
   Metal4     Vertical       558656        520081          6.90%
   [INFO GRT-9038] Overflow of the first routes: 21141 tracks on 13980 gcell edges, 13567 edges short of tracks.
   Total          2688374        434239           16.15%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1180.8, 561.6) (1209.6, 590.4) um: 117% of what detailed routing can fill; 2.8% of the die is above 100%.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 30
     - run 31
   * - global route, overflowing tracks after repair
     - 1
     - 0
   * - detailed route violations
     - 0
     - 0
   * - worst setup slack, flow, after the ECO
     - +0.793 ns
     - +1.011 ns
   * - worst hold slack, flow
     - +0.067 ns
     - +0.085 ns
   * - arbiter loop, flow
     - +0.840 ns
     - +1.173 ns
   * - standard cells without fill
     - 41,233, 734,460 um2
     - 40,022, 730,971 um2
   * - worst setup slack, sign-off, slow corner
     - +0.281 ns
     - +0.646 ns
   * - worst hold slack, sign-off, fast corner
     - +0.092 ns
     - +0.078 ns
   * - routed wire length, sign-off
     - 3,213,230 um
     - 3,144,194 um
   * - static IR drop, worst rail
     - 0.08% (1.0 mV)
     - 0.18% (2.2 mV)
   * - power on the workload, typical corner
     - 47.1 mW
     - 47.2 mW

The narrower stacks raised the IR drop to 0.18%, against the specification's
3%. Setup slack and wire length moved by more than the record check allows, so
``runs/signoff.csv`` was written again with ``signoff run --record`` on this
layout before the sign-off below.

Sign-off
--------

The layout was built with ``make final`` from the synthesized netlist of run 30
and signed off with ``make signoff``, which also runs the scan shift, four-state
and layout checks. Excerpt of its output::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  bench        13 of 13 items passed, 19 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  crossings    4 of 4 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  macros       7 of 7 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  electrical   19 of 19 items passed, 138 s
   PASS  corners      12 of 12 items passed, 142 s
   PASS  slack        42 of 42 items passed, 142 s
   PASS  exceptions   3 of 3 items passed, 349 s
   PASS  constrained  19 of 19 items passed, 349 s
   PASS  clocks       16 of 16 items passed, 349 s
   PASS  sdc          20 of 20 items passed, 350 s
   PASS  routing      6 of 6 items passed, 404 s
   PASS  power        3 of 3 items passed, 434 s
   PASS  lvs          10 of 10 items passed, 587 s
   PASS  ir           2 of 2 items passed, 604 s
   PASS  gatesim      20 of 20 items passed, 607 s
   PASS  rtl          6 of 6 items passed, 608 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 762 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan_shift: every chain returns the pattern after exactly its length
   PASS four_state: every control output known for 48 cycles after reset
   pass utilisation 55.94% (40022 cells of 730,971 um2 and 8 macros of 745,444 um2 in a core of 1989.12
   pass clock_tree_slow core_clk 2.022/2.123/2.460 ns skew 0.438, cfg_clk 2.048/2.070/2.086 ns skew 0.0
   pass clock_tree_fast core_clk 0.868/0.905/1.029 ns skew 0.160, cfg_clk 0.887/0.893/0.900 ns skew 0.0
   pass io_registers worst stream 122.1 um, write channel 137.2 um, AXI4-Lite 121.4 um

DRC ran without the kit's extra rules, as in every run of this size. The
variants in the first table were judged at global route alone and none was
routed in detail.
