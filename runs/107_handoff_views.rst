Runs 107 to 109: hand-off views at the sign-off's parasitics and constraints
===========================================================================

Release 1.8 shipped one SPEF per layout, the flow's own final extraction with
the platform's cut resistance (2 ohm a cut on Via1 to Via4 against the kit's
20 ohm) and no corner scaling, and wrote all three models from it. Its SDC
sourced the sign-off's Tcl library at a path of the build machine, and no view
was ever compared with the sign-off. Release 1.9 makes the views those of the
sign-off for all five layouts and compares them, with no layout change. Run 107
is a rebuild after the clock-tree message fix together with the measurements
that the floorplan documents lacked, run 108 a ``make signoff`` of the
integrated hand-off, and run 109 the release run.

Layouts unchanged
-----------------

The clock-tree script's error message said "within 400 um" where the search
reaches 600 um. The text was corrected, and since the script is a build input,
every stage from the clock tree on was built again in a clean clone (run 107,
``make`` of the five final layouts, about 7 minutes with the base and the
derivative side by side). Its final DEFs and synthesized netlists are
``cmp``-identical to those of run 105, and ``runs/gds_compare.py`` finds each
GDS equal record by record with the time stamps masked.

.. code-block:: text

   pass gds_compare 5842408 records equal, 211 time stamps masked     (base)
   pass gds_compare 5856759 records equal, 211 time stamps masked     (ECO)
   pass gds_compare 5857708 records equal, 211 time stamps masked     (metal)
   pass gds_compare 5909716 records equal, 218 time stamps masked     (derivative)
   pass gds_compare 5918771 records equal, 218 time stamps masked     (derivative's ECO)

A plain ``cmp`` of two GDS fails at byte 18, the library's time stamp. The
comparison fails on a copy with one coordinate byte flipped and passes on a
copy with a changed time stamp.

Parasitics
----------

``flow/corner_spef.tcl`` extracts each final database with the sign-off's
settings (the kit's rules file at model 0, every cut layer at the technology
LEF's resistance) and writes the typical file, and the slow and fast files
with the capacitance unit at 1.12 and 0.88. On release 1.8's five layouts the
fifteen files equal the sign-off's own parasitics but for the date line
(``diff`` of each pair, run 107). A layout takes 10 s.

The project's layout checks read these files at their corner, so their clock
figures move to the sign-off's extraction.

.. list-table:: ``tests/layout`` clock figures, slow corner, release 1.8's layouts
   :header-rows: 1

   * - layout
     - flow SPEF (run 105)
     - corner SPEF (run 108)
   * - base, core_clk least/mean/most, skew
     - 1.487/1.577/1.671 ns, 0.185 ns
     - 1.576/1.673/1.793 ns, 0.216 ns
   * - base, SRAM lead on the register mean
     - 0.465 to 0.565 ns
     - 0.455 to 0.584 ns
   * - ECO and metal, skew
     - 0.184 and 0.183 ns
     - 0.217 ns
   * - derivative and its ECO, core_clk mean, skew
     - 1.738 ns, 0.217 ns
     - 1.870 ns, 0.237 ns

The base's skew now equals the sign-off's 0.216 ns, and the mean equals the
sign-off's reference line (1.673 ns). At the fast corner the base reads
0.672/0.712/0.762 ns with a skew of 0.090 ns, against 0.076 ns before.

Constraints
-----------

``flow/handoff_sdc.tcl`` reads the corner's Liberty, the sign-off's copy of the
final database and the corner's SPEF, sources the project's constraints as the
sign-off does, and writes them out with the period as a number, the divider's
clock gate by its instance and every budget on the reference pin that the
library picked. In six configurations at the three corners and both modes the
36 picks equal the ``reference`` lines of the sign-off's reports. The picks
are the same in both grades and modes of a revision.

.. code-block:: text

   handoff sdc: core_outside core_clk u_rs_enc.g_lane[1].g_column[0].u_column.state[123]$_DFFE_PP0P_/CLK 1.6729042660466054
   handoff sdc: cfg_outside cfg_clk u_csr.credit_limit[1]$_DFFE_PP0P_/CLK 1.6822669027705301

Flat correlation
----------------

``tests/handoff/flat_run.sh`` times each final netlist with its corner SPEF and
hand-off SDC in a session that reads the kit's Liberty and the hand-off folder
alone (27 sessions, 12 to 35 s and about 510 MB each), and compares every
port's worst slack with the sign-off's ``sta.tsv``. OpenROAD links a netlist
only against LEF masters, so the session makes one from each Liberty cell's
pins. The sign-off's own constraint dumps (``effective.sdc``) give loads in
fF without saying so, which the stand-in runs had to state.

.. code-block:: text

   max: 180 output, 97 input ports, worst difference 0.000000 ns at wch_valid
   min: 180 output, 133 input ports, worst difference 0.000000 ns at wch_valid
   rows through a port: 750 flat, 750 sign-off, 750 alike (not judged)
   pass flat_correlation dsf_deep func slow

All 32 comparisons pass at 0.000 ns. The negative control cuts the ``-max``
budget of ``s_axil_awaddr`` in the derivative's slow SDC from 7.5 to 7.0 ns:

.. code-block:: text

   max input s_axil_awvalid: flat 4.738131 ns, sign-off 5.906069 ns
   FAIL flat_correlation dsf_deep func slow: max input ports timed at sign-off only: s_axil_awaddr[7]; ...

Model correlation
-----------------

``tests/handoff/model_run.sh`` places each model in a harness with the
hand-off SDC's budgets moved to the clock port by the reference pin's arrival,
and compares each port group with flat timing at unit derate. The first models,
written with the 5% derates, missed on every input group:

.. list-table:: Harness against flat timing at unit derate, worst difference per group
   :header-rows: 1

   * - models
     - inputs, setup at slow
     - inputs, hold at fast
     - outputs
     - clock tree
   * - written with the derates
     - -93 to -216 ps
     - -39 to -52 ps
     - 0.7 to 5.7 ps
     - 1.3 to 4.2 ps
   * - written without them (released)
     - within 5.7 ps
     - within 3.1 ps
     - within 5.7 ps
     - within 4.2 ps

The writer keeps the derates in the setup and hold arcs and not in the delays.
A model written again from the same constraints without the derate lines moved
its setup and hold tables by up to 0.25 and 0.17 ns and left its delay and
clock-tree tables as they were, so ``flow/handoff.sh`` now leaves them out.

The plan expected no arcs on the AXI4-Lite ports. The writer gives them arcs on
``core_clk`` through the divider's clock gate, which time them one core period
short against the chip's cfg_clk. With two-cycle paths between the two clocks
in the harness they correlate within 4 ps, and the check requires the harness
without them to fail:

.. code-block:: text

   axi4-lite      input    -3.5795   3.9202  -7.4997  -0.1978  s_axil_araddr[6], s_axil_araddr[6]  MISS
   FAIL model_correlation dsf slow, slow model: axi4-lite input differs by -7.4997 ns; axi4-lite output differs by -7.5036 ns

The flat side of this comparison takes each input's worst path from a search
from that port, since the worst path of each endpoint can hide it. On the
derivative at slow the AXI4-Lite inputs read 4.527 ns from the endpoint rows
and 3.012 ns from the port. The typical model timed as the slow one fails on
every group (stream outputs +0.956 ns, clock tree -0.374 and -0.636 ns).

Antenna figures and feed points
-------------------------------

The abstract writer turned out to give every signal pin its antenna figures
(341 a layout, 161 gate areas and 180 diffusion areas).
``flow/pin_antenna.py`` holds each to the sum of the kit's cell figures on the
pin's net and found all equal; with every figure stripped it wrote them back
identical. ``tests/handoff/lef_antenna.py`` reads an abstract back and fails on
a signal pin without them.

``tests/layout/power_sources_check.py`` finds the sign-off settings' feed
points equal to those that ``flow/power_sources.py`` writes from each final DEF
(468 points for the base revisions, 630 for the derivatives), and fails on a
copy of the base DEF with one TopMetal1 stripe moved 10 um (18 differences).
The settings were written from run 40's layout, and the five final DEFs give
the same points.

Measurements for the floorplan documents
----------------------------------------

On release 1.8's layouts, with the project's scripts:

- ``runs/sram_window.py`` on the sign-off folders of run 105 gives run 88's
  window bank by bank at both grades, the lead ratios of slow to fast (2.32 to
  2.71) and the read-path bound (0.115 ns after the register mean at 6.25 ns,
  bank 6), and the ECO revision's window by bank, whose upper bound on banks
  1 to 7 is set by paths from the urgent flag.
- ``runs/flag_place.py`` (new) gives run 88e's flag at (960.96, 827.82) um in
  the central channel, 76.6 um from the first reserve, on
  ``clknet_leaf_61_core_clk`` with 7 sinks, in chain 5 of 763 flops.
  ``runs/flag_paths.tcl`` repeats the loop slacks of +0.254 and +1.504 ns.
- ``runs/spare_reach.py`` finds spares within 150 um for 53 of run 88e's 79
  added cells on run 88's layout.

.. list-table:: Window of each bank, run 88 at 6.25 ns (ns ahead of the register mean, slow corner)
   :header-rows: 1

   * - bank
     - ahead of the mean, slow (fast)
     - lower bound
     - set by
     - upper bound
     - set by
   * - 0
     - 0.544 (0.213)
     - 0.097
     - A_DIN[25] hold, fast, from ``u_rs_enc.g_lane[0].words[0][25]``
     - 2.192
     - A_ADDR[0] setup, slow, from ``u_packer.word_valid``
   * - 1
     - 0.542 (0.213)
     - 0.086
     - A_DIN[29] hold, fast, from ``u_rs_enc.g_lane[0].words[0][29]``
     - 2.384
     - A_DIN[20] setup, slow, from ``u_packer.word_valid``
   * - 2
     - 0.455 (0.168)
     - 0.066
     - A_DIN[54] hold, fast, from ``u_rs_enc.g_lane[1].words[0][54]``
     - 1.820
     - A_DIN[0] setup, slow, from ``u_packer.word_valid``
   * - 3
     - 0.461 (0.170)
     - 0.141
     - A_DIN[9] hold, fast, from ``u_rs_enc.g_lane[1].words[0][9]``
     - 1.609
     - A_ADDR[2] setup, slow, from ``u_packer.word_valid``
   * - 4
     - 0.500 (0.188)
     - 0.278
     - A_DIN[35] hold, fast, from ``u_rs_enc.g_lane[0].words[0][35]``
     - 2.073
     - A_DIN[29] setup, slow, from ``u_packer.word[29]``
   * - 5
     - 0.503 (0.190)
     - 0.299
     - A_DIN[33] hold, fast, from ``u_rs_enc.g_lane[0].words[0][33]``
     - 1.677
     - A_ADDR[2] setup, slow, from ``u_packer.word_valid``
   * - 6
     - 0.571 (0.246)
     - 0.192
     - A_DIN[14] hold, fast, from ``u_rs_enc.g_lane[1].words[0][14]``
     - 1.976
     - A_ADDR[1] setup, slow, from ``u_packer.word_valid``
   * - 7
     - 0.584 (0.250)
     - 0.239
     - A_DIN[15] hold, fast, from ``u_rs_enc.g_lane[1].words[0][15]``
     - 1.826
     - A_DIN[19] setup, slow, from ``u_packer.word_valid``

No project script gives the largest ``A_DOUT`` load, so *Floorplan* keeps run
34's figure.

The trial tables that release 1.8 shortened out of the floorplan documents are
back, as release 1.7's *Floorplan* gave them, in the records of the runs that
made them: the pin channel trials of releases 1.2, 1.4 and 1.5 (*Runs 43 and
44: spare cells in the base and the metal revision*, *Runs 60 to 73: area
recovery at 56% utilisation*, *Runs 80 to 90: the outline on the 56% rule*),
the SRAM window bank by bank of runs 43, 56 and 56e (the first of these and
*Runs 50 to 58: the 160 MHz speed grade*), and the trees of runs 34 and 40
with run 40's measurements against the release 1.1 clock-tree plan (*Runs 38
to 40: power recovery for release 1.1*).

Not checked
-----------

- The flat comparison judges each input where it starts the worst path of
  some endpoint, as the sign-off reports them (97 to 99 of the inputs at
  setup). A budget error on another input would go unseen there.
- The typical corner is not compared with the sign-off, which judges slow and
  fast alone; one manual flat run at typical passed.
- The hand-off SDC were read by OpenSTA alone.

Run 108
-------

Run 108 is a ``make signoff`` of the integrated hand-off on the layouts of
release 1.8, before the documents. It wrote the hand-off views (about 2
minutes for the five layouts) and ended with exit 0 after 47 minutes.

.. code-block:: text

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_deep_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed. The 32 flat comparisons passed at 0.000 ns with the
negative control failing, and the 16 model comparisons passed with both
negative controls failing. The worst model difference was 4.4 ps on a port
group and 2.8 ps on the clock tree in the base revisions, and 5.7 and 4.2 ps
in the derivatives. The longest flat session took 35 s and 510 MB. The
``core_clk`` reference lines of its sign-off read 1.673, 1.062 and 0.712 ns
at slow, typical and fast in the base (1.870, 1.198 and 0.810 ns in the
derivative), equal to the means that the hand-off SDC give in their comments
to 1 ps.

Run 109, the release run
------------------------

Run 109 is ``make signoff`` from a clean checkout of the release commit
``a2953cd``, with an empty home folder and no environment but ``PATH``. It
built the five layouts and their hand-off views, signed off the eight
configurations and ran every own check, and ended with exit 0 after 55 minutes
43 seconds. ``make handoff`` after it took 3 s, with nothing left to redo.

.. code-block:: text

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_deep_eco: 31 passed; not applicable: rebuilt, levels, faults
   pass model_correlation ... (16 lines)    model_run: pass
   pass flat_correlation ... (32 lines)     pass negative control

Its five final DEFs and synthesized netlists are ``cmp``-identical to those of
run 105, the build of release 1.8's layouts, and ``runs/gds_compare.py`` finds
each final GDS equal to run 105's with 211 (base revisions) or 218
(derivatives) time stamps masked. In the mutant draw the framer's ``turn[1]``
mutant survives in the base at both grades, is set aside in the ECO revision at
both grades, its proof having run out of time (run 108 set it aside at 133 MHz
and proved it equivalent at 160 MHz, run 106 proved it at both), and is proved
equivalent in the metal revision. The derivatives keep one survivor each
(``parity_done[0]``), and the banks' request register survives in control
everywhere (19 of 20).
