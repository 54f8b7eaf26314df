Design review
=============

The plan was reviewed by working concrete cases through it: area and pins
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
by a failing case were reported. Each was fixed in the plan before design work
started and is now part of the specification. A second review of the
specification found four more cases (R2 rows).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - With two row buffers, a row granted while the row before it still
       leaves reaches the pins 5 to 6 cycles after its grants. With credits
       checked only at row start, a row granted with 3 credits waits about
       200 cycles.
     - serious
     - Latency counts from the row's last word grant. Row requests are raised
       only with five credits reserved and the output free 4 cycles after any
       grant.
     - every bench run (beats compared cycle for cycle), the grant-trace test,
       the arbiter model
   * - DR-02
     - At 56% in a 3:2 outline the core is 1,968 x 1,312 um. Two macro
       columns and a 370 um channel leave 14 um a side, less than one scan
       flop, for 130 output registers.
     - serious
     - Macro columns stand against the west and east core edges, with pins and
       their register rows in the strips above and below the stacks. The
       central channel is the remainder, derived again at RTL freeze.
     - floorplan check, placement runs 02 to 09
   * - DR-03
     - Arbiter, muxes, packer, two row buffers, rotation and LDPC need about
       191,000 um2 of the central channel's 220,000 um2 (87%) before the clock
       tree and repair.
     - serious
     - The central channel keeps only the arbiter, the column mux and the
       steering. Packer, framer and LDPC go to the bottom strip and the RS
       encoders to the top strip. Every region is planned at 70% or less.
     - floorplan check (region density), placement runs 06 to 09
   * - DR-04
     - A core reset during beat 3 of a row loses 8 credit pulses, and the 3
       beats still in the channel return credits after release (19 available
       for a 16-beat buffer). A 500-beat record cut at beat 100 makes beat 101
       parse as a header.
     - serious
     - The host and the write channel are reset with ``core_rst_n``. The first
       beat after release starts a record, and the credits restart at the
       limit.
     - ``core_reset``
   * - DR-05
     - A cfg reset during set 37 with rotation start 5 gives set 38 rotation 6
       in place of 11, and a default credit limit above the channel's buffer.
       Two register writes that straddle a set boundary pair a new set number
       with an old rotation.
     - serious
     - The core keeps working copies, loaded at core reset release and by
       ``APPLY``. Set number and rotation take effect at the next slot opening
       and the credit limit with nothing in flight. A cfg reset leaves them.
     - ``cfg_reset``, ``apply_sets``
   * - DR-06
     - A credit limit of 4 lets no row start, so the slot never returns and
       ``s_axis_tready`` stays low, through a core reset too. Lowering the
       limit from 16 to 8 with 14 beats in flight wraps an unsigned count.
     - serious
     - Limits outside 5 to 255 are refused with SLVERR. A new limit loads only
       with nothing reserved or in flight, and the counts are compared signed.
     - ``csr_errors``, ``credit_stall``, the slot model
   * - DR-07
     - The plan's 940 cycles a set counted headers as cycles and ignored bank
       conflicts. The packer loses 75 to 105 grants a set.
     - moderate
     - A fill is 896 writes plus the lost grants, about 1,000 cycles at 6, 12
       and 18 columns, under the limit of 1,200.
     - ``workload`` (FIGURE ``set_cycles``, goal ``bench_set_cycles``)
   * - DR-08
     - Records of 1 byte carry 28 bits a beat and fill a set in about 1,920
       cycles.
     - moderate
     - Full input rate is 8 bytes of record data a cycle. The workload uses
       records of 64 bytes or more, and short records are expected to be
       limited by the input.
     - ``workload``, ``short_records``
   * - DR-09
     - Pass 0, row 5 needs banks 5 and 6. The packer wins bank 6, and the word
       granted alone in bank 5 is read again, wasting 39% of the column cycles.
     - moderate
     - Each lane has its own row counter and steps on its own grant. Of two
       lanes in one bank, the lower group wins.
     - grant-trace test, the arbiter model
   * - DR-10
     - Set ``k`` closes at cycle 971 and set ``k + 1`` opens a cycle later
       while rows of set ``k`` still leave, so they could take the rotation of
       set ``k + 1``.
     - moderate
     - Set number and rotation are latched when the packer opens the slot and
       travel with each row.
     - ``apply_sets`` (track of every beat), the slot model
   * - DR-11
     - A flush written while ``core_rst_n`` is low gets OKAY and is lost.
     - moderate
     - Writes to the control register during core reset get SLVERR and have no
       effect. Counters read zero.
     - ``core_reset``, ``csr_errors``
   * - DR-12
     - The plan's SRAM figures were wrong. A_DIN hold is 1.0 ns at the slow
       corner (up to 1.2) and 0.35 ns at the fast one, and the enables need
       0.3 to 0.5 ns setup. A register and mux into A_DIN misses slow-corner
       hold by 0.08 ns even with the SRAM clock 0.5 ns early. A_BM was not
       tied.
     - moderate
     - Figures corrected and one delay cell a data bit budgeted. A_BM is tied
       high, A_DIN[63:60] and the BIST pins low.
     - hold at both corners from the first routed run
   * - DR-13
     - The enable pins lie 700 to 760 um from the die centre and A_DIN up to
       1,150 um, not 650 um.
     - moderate
     - The loop budget was restated from the enable pins, about 4.5 ns of
       logic.
     - worst arbiter-loop slack recorded for every run
   * - DR-14 a
     - The cfg_clk divider reset from the raw ports crosses a reset between
       domains.
     - moderate
     - The divider is reset by a core_clk synchroniser of both resets
       asserted.
     - ``core_reset``, ``cfg_reset``, the clkctl unit test
   * - DR-14 b
     - A chain crossing from core_clk to cfg_clk flops needs a lockup latch as
       much as the other direction.
     - moderate
     - Every crossing between the branches gets ``sg13g2_dllrq_1``.
     - scan shift simulation, floorplan check (chains)
   * - DR-14 c
     - A flushed slot kept stale data behind the last record.
     - moderate
     - The packer writes zero words to the end of row 111.
     - ``flush``
   * - DR-14 d
     - A record whose ``tlast`` disagrees with its declared length had no
       defined result.
     - moderate
     - The declared length wins. Missing bytes are padded with zero and extra
       bytes dropped, and both are counted.
     - ``length_tlast``
   * - DR-14 e
     - A registered ``s_axis_tready`` without a buffer loses the beat taken in
       the cycle it falls.
     - moderate
     - A two-entry skid buffer is placed at the pins.
     - ``random_mix``, ``credit_stall``
   * - DR-14 f
     - The urgent-row change could take grants from packer writes.
     - moderate
     - Packer writes keep their round-robin turn, and only column reads and
       parity writes are masked.
     - grant-trace test on the change
   * - DR-14 g
     - The change's new flop on a long chain breaks the one-flop balance.
     - moderate
     - It joins a shortest chain.
     - floorplan check (chains) on the changed database
   * - DR-14 h
     - The change's occupancy counted reserved beats that were not yet sent.
     - moderate
     - Occupancy is beats sent whose credits have not returned.
     - ``credit_stall`` on the change
   * - DR-14 i
     - ``sg13g2_slgcp_1`` is marked do-not-use in the platform.
     - moderate
     - The flow lifts the mark for that cell.
     - every placement run
   * - R2-1
     - Padding written by a flush could not be told from zero-length records.
     - serious
     - The first packed bit of every header is a record marker 1. A 0 there is
       padding to the end of the sub data set.
     - ``flush``, ``length_tlast``
   * - R2-2
     - ``APPLY`` could reload the credit counts while a row held reserved
       credits.
     - serious
     - The limit loads only with none reserved or in flight, and no row
       reserves while the load is pending.
     - ``credit_stall``, the slot model
   * - R2-3
     - The asynchronous reset of one domain could corrupt captures in the
       domain that keeps running.
     - serious
     - Both resets are synchronised to core_clk in assertion and release. The
       other domain ignores the resetting one from the synchroniser's first
       stage, one cycle before its flops clear.
     - ``core_reset``, ``cfg_reset``, the clkctl unit test
   * - R2-4
     - The moment a slot opens was undefined, so an ``APPLY`` near it had no
       defined effect.
     - moderate
     - A slot opens when the packer places the first bit of a header or of
       record data in it, and set number and rotation are latched then.
     - ``apply_sets``
   * - PM-1
     - A ``FLUSH`` pending when its sub data set completed in the middle of a
       record lapsed, so the record's tail waited in the next set until more
       data arrived (found by the slot model).
     - moderate
     - A pending flush stays pending until the record ends and then closes the
       set that is filling.
     - ``flush`` (a record that completes a set in mid-record, with the host
       idle behind it), the slot model
   * - PM-2
     - A lane could reach row 111 of a pass while the parity of the pass before
       still waited in its hand-off register (found by the arbiter model at its
       reduced size).
     - moderate
     - None in the RTL. The specification's bound shows that at 12 columns the
       16 parity words are always written within the next pass. The bound does
       not hold at 18 columns, which is not built.
     - hand-off assertions in the RTL, every bench run, the grant-trace test

ECO revision
------------

The specification of the ECO revision (*Porirua-DSF data set formatter*,
section ECO revision: urgent row reads) was reviewed on its own, before its
RTL, against the requirements. The review worked each case with an
exhaustive search of one bank and a cycle model of the formatter at 12 columns.
The specification was then corrected as below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - The interval of 1,200 cycles was claimed whatever the credit round
       trip. At the floor limit of 5 with credits returned at once one row
       starts every 11 cycles, and a slot's 128 rows take 1,408 cycles (1,472
       in the base revision).
     - serious
     - The interval is stated for a working limit of at least 11 plus the
       round trip, in both revisions. Below it the interval is given as about
       1,400 cycles.
     - the ECO bench's ``workload`` (``FIGURE set_cycles``) and
       ``credit_pressure`` (``FIGURE pressure_set_cycles``) runs
   * - ECO-2
     - The flag was said to be 1 while a credit-limit load is pending. With 4
       beats in flight at the ``APPLY`` it stays 0 until a credit returns, and
       a row started just before the ``APPLY`` masks while the load is
       pending.
     - moderate
     - The flag follows the count during a pending load, and a row started
       before the ``APPLY`` keeps masking.
     - ``urgent_limits``, which loads limits of 5, 16 and 255 while rows are
       urgent
   * - ECO-3
     - Under late credits the revisions were said to behave alike. At limits
       5 to 8 every row read is urgent whatever the round trip, and at any
       limit the first rows after an idle output are urgent.
     - moderate
     - The claim was removed and both facts stated.
     - ``urgent_limits`` (late credits at limits 5, 16 and 255)
   * - ECO-4
     - A parity word was said to lose at most one grant to row reads. It can
       lose two, to row N and to row N + 1 five cycles later.
     - minor
     - The bound is argued by counting the grants of one bank in 7 cycles.
       It stays at 6 cycles with two lanes.
     - hand-off assertions in the RTL, every ECO bench run, the grant-trace
       test in ECO mode
   * - ECO-5
     - The packer was said to lose no more grants than in the base revision.
       Under lasting urgency it loses 106 a sub data set against 88, and the
       fill takes 1,002 cycles against 984.
     - minor
     - The claim is made per bank visit, and the measured fill is given.
     - the ECO bench's ``workload`` figure
   * - ECO-6
     - A core reset in the middle of a row leaves the write channel holding
       part of a row, and the credits of the beats sent before it were not
       defined.
     - moderate
     - None in the design. As in the base revision the write channel is reset
       with the core, which the specification of the ECO revision now
       restates.
     - ``core_reset`` in both benches (the channel model forgets every place
       at the reset)
   * - ECO-7
     - The count of beats in flight was called the buffer's occupancy. It is
       an upper bound that lags a returned credit by 3 cycles.
     - minor
     - Reworded. The requirement ("the returned credits show") is met.
     - the grant-trace test in ECO mode (flag timing)

The review found no fault in the parity bound at 6 and 12 columns, the row
reader held at row 112 until the parity is written, the interval with credits
returned at once or late once the limit covers the round trip, starvation,
the flag's lag, the grant outcomes, the output timing and the cfg reset.

Metal revision
--------------

The specification of the metal revision (*Porirua-DSF data set formatter*,
section Metal revision: urgent flag in STATUS) was corrected as below before
its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MR-1
     - The interval of 1,200 cycles was claimed at every credit limit. At the
       floor limit of 5 a row starts at most every 11 cycles, so a slot takes
       about 1,400 cycles in every revision. The generator's edge cases of the
       flag, set by exactly 3 beats in flight and clear with exactly 4, can no
       longer occur at a threshold of 5.
     - serious
     - The interval is claimed only where it is claimed for the base
       (*Porirua-DSF data set formatter*, section Throughput), at a working
       limit of at least 11 plus the round trip, and below it the
       specification says that every revision waits for credits. The metal set's
       edge cases are a flag set by exactly 5 beats in flight and clear with
       exactly 6, in its grants and in its ``STATUS`` reads.
     - the metal bench's ``workload`` and ``credit_pressure`` runs (interval
       figures and ``STATUS`` reads), the generator's edge checks on the metal
       ``credit_pressure`` case, the grant-trace test in metal mode
   * - MR-2
     - Spares lost when the ECO is made again. The ECO's chain step stops on a
       spare scan flop with a tied scan enable, the router's netlist update
       removes cells without loads, so every spare goes, and exceptions renewed
       from the frozen check would hide it.
     - serious
     - The chain step passes spare flops by name. The ECO script records the
       spares and their tie nets before the update and puts back any that it
       drops, and stops if a spare's cell or place differs from the base. No
       spare may stand among the frozen exceptions.
     - ``make eco-final`` (run 44e: 1,230 spares, none dropped, all in their
       base places), the ECO's frozen check and its exception list (no
       ``spare_*`` name), ``runs/frozen_changes.py``
   * - MR-3
     - Spare flops against the tree builder and the scan stitch. A held
       (dont_touch) spare flop stops the tree builder, and the stitch collects
       every scan flop and stops on a tie-driven clock.
     - serious
     - Spare flops are fixed in place without dont_touch and left out of the
       stitch by name. The scan shift and clock tree checks leave them out too.
     - run 43 (tree built with 68 spare flops in place), the scan shift
       simulation of all three revisions (every other flop in a chain), the
       layout check's clock trees (68 spare clock pins left out)
   * - MR-4
     - The new wire loads the arbiter loop through the flag. The flag stands in
       the central channel among its arbiter mask loads, a wire of about
       0.5 mm on its net would slow the one-cycle loop, and metal cannot upsize
       the flop.
     - serious
     - Bit 4 leaves the flag's net through a reserve buffer beside the flag,
       and a spare buffer near the control registers drives the rest of the
       wire. The loop slack through the flag is recorded before and after.
     - ``runs/flag_paths.tcl`` on the sign-off extraction of runs 44e, 45m
       and 46m: +1.059 ns in the ECO revision, +0.976 ns with the bit 4
       buffer alone on the flag's net (run 45m), +1.082 ns with the flag's
       gate loads behind the second reserve buffer (run 46m); results in
       *Floorplan of the ECO and metal revisions*, section Metal revision, and
       *Release notes of releases 1.0 to 1.4*, section Layout of release 1.2
   * - MR-5
     - An antenna or hold fault with no legal repair. An incremental route
       moves neighbours and clock trunks and can break antenna rules, and
       diodes and hold buffers would be new cells, which the frozen base layers
       forbid. Fast-corner hold was +0.052 ns in release 1.1.
     - serious
     - Each spare group holds an antenna diode and a delay cell. Every other
       net is held while the changed nets route, antennas are cured by metal
       bridges, and the clock arrivals are compared before and after.
     - ``make metal-final`` (run 46m: rule and antenna faults 0, clock
       arrivals within 3.5 ps, 31 changed nets and 1 freed neighbour moved),
       the sign-off's frozen, antenna and hold checks of ``dsf_metal``
   * - MR-6
     - Repair gives shared spare ties back one a pin, which adds area.
     - minor
     - The spare gates, their ties and tie nets are held against repair, and
       the ties are counted in the spare groups' area and the utilisation.
     - the utilisation check of run 43 (55.81%), the power table's ``spares``
       class (1,230 cells)

160 MHz speed grade
-------------------

The plan of the 160 MHz grade (core_clk at 6.25 ns, cfg_clk at 12.5 ns, the
port budgets in nanoseconds as before, 50.4 mW) was reviewed against release
1.2's sign-off reports at 7.5 ns before any change was made.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-01
     - On release 1.2's bounds the SRAM clock window of banks 2 and 3 is empty
       at 6.25 ns: each upper bound falls by 1.25 ns over the derate, and the
       lower bounds (A_DIN hold at the fast corner) stay. Lowering bank 3's
       lead to its hold bound gains 0.21 of the 0.58 ns needed.
     - serious
     - The lead is no lever at banks 2 and 3. Their address and enable paths
       close by structure (the banks' own request registers) and the window is
       derived at 6.25 ns on trial base and ECO layouts, each lead inside the
       overlap and at least 0.1 ns above its hold bound.
     - ``runs/sram_window.py`` on runs 51, 51e and 53 and on the release
       layouts (*Floorplan*, section SRAM clock window)
   * - SG-02
     - 258 of the 290 setup endpoints of release 1.2 under 1.25 ns of slack
       start at the packer's head beat (``tkeep``), down to about -0.4 ns at
       6.25 ns. No cycle can be added, since a beat taken at edge n is used in
       cycle n.
     - serious
     - Byte count and length comparison are formed as the beat enters the
       skid buffer and stored with it.
     - run 51's sign-off at 6.25 ns (worst path from ``u_packer.entry[0][17]``,
       +0.166 ns) and run 52's (that class gone, the stream input +0.41 ns);
       the locked testbench and the model's grant traces
   * - SG-03
     - The largest 3:2 core under the locked ceiling allows about 29,500 um2 of
       cells more than release 1.2, and replicated address counters alone
       would take about 18,000 um2.
     - moderate
     - Each lever's area is counted against the headroom; no counter is
       replicated. The outline derived again from run 56's routed area (run
       57, 56.04%) congested the west lower mouth, so release 1.2's outline is
       kept at 56.82%.
     - the utilisation check and the sign-off's die area goal of the release
       run; runs 56 and 57
   * - SG-04
     - The arbiter already has one-hot pointers and registered one-hot bank
       masks, so the last lever named in the plan buys nothing on the path
       through ``column_active``, the round robin and the address selection.
     - moderate
     - Each bank's column and row requests are registered beside the bank,
       loaded from the next state of the lanes and the row fetch; the urgent
       flag keeps its one term per bank.
     - run 52's sign-off (``column_active[0]`` to bank 2 ``A_ADDR[3]``,
       +0.183 ns) against run 53's (no arbiter path among the worst); the
       grant traces of all three revisions
   * - SG-05
     - The ECO's frozen exceptions are cell names of run 44e, which a new base
       renames.
     - minor
     - The exceptions are renewed from the new ECO run by
       ``runs/frozen_changes.py``, which now also lists clock pins on another
       driver and new clock-tree cells.
     - the frozen check of the ECO revision in the release run

Area recovery at 56% utilisation
--------------------------------

The plan of release 1.4 (a die of at most 2,730,000 um2 at 56% utilisation,
and an ECO that leaves the clock tree as it is) was reviewed against release
1.3's layouts before any change was made.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AR-01
     - The outline step rounds the width to the site and the height to rows.
       A cell area that gives 348 rows (1,970.40 x 1,315.44 um) makes a die of
       2,734,206 um2, over the goal.
     - serious
     - The core has at most 347 rows (1,969.92 x 1,311.66 um, die 2,725,882
       um2). ``flow/outline.tcl`` reads the goal from the limits file and stops
       before placement if the die is over it.
     - the outline step on release 1.3's cell figure (stops at 2,737,436 um2);
       the sign-off's die area goal
   * - AR-02
     - A hold multiplexer on every register whose enable the ECO changes would
       cost about 1,900 cells against the ECO's 150.
     - serious
     - A changed enable goes into its base gate's enable logic. A multiplexer
       holds only the registers that the ECO's synthesis gates apart from
       their base gate (four), which go back to that gate.
     - ``flow/eco_golden.tcl`` (four multiplexers in the release ECO); the
       equivalence check of the ECO revision
   * - AR-03
     - Downsizing judged on the base alone spends the ECO's and the metal
       revision's slack, and the metal revision cannot resize.
     - serious
     - Cells are sized down only where their worst slack in trial base, ECO
       and metal layouts is above 1.5 ns at 6.25 ns and stays above the ECO's
       repair margin of 1.2 ns, never on the cells around the urgent flag.
     - ``runs/size_down.py`` and ``flow/size_down.tcl``; the sign-off of the
       ECO and metal revisions at 6.25 ns
   * - AR-04
     - At eight pins a tie, 1,680 constant pins still need 210 ties, and full
       tree groups save about 740 buffers, so ties and trees alone fall short
       of the area.
     - moderate
     - Each lever is measured by class on the final layout
       (``runs/area_classes.py``); the remainder is sought in the repair.
     - the run record of release 1.4 (area by class)
   * - AR-05
     - No edge over capacity is stricter than any release has met, on a
       central channel 3.84 um narrower.
     - moderate
     - The aim is release 1.3's count (8 and 6), each edge with free tracks,
       with a clean detailed route; the mouths are tuned on the new outline.
     - the global route reports of the release run
   * - AR-06
     - Release 1.3's ECO added a clock gate and a buffer to the frozen tree
       for the four registers of ``u_bank_arb.parity_row[1]``, clocked 0.35
       to 0.4 ns ahead of their neighbours (ECO skew 0.576 ns against 0.246
       ns) with ten scan delay cells.
     - serious
     - Those registers stay on their base gate behind hold multiplexers; the
       ECO step stops on any changed clock driver or new cell on the clock
       network.
     - ``flow/eco.tcl`` (stops with 5 changes on release 1.3's ECO);
       ``tests/layout`` skew of the ECO and metal revisions

Outline on the 56% rule
-----------------------

The plan of release 1.5 (the outline that 56% gives at release 1.4's recovered
cell area, a 348-row core within a die goal of at most 2,738,100 um2) was
reviewed against release 1.4's layouts before any change was made.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - OL-01
     - An outline step that sizes the core to 56.0% from a cell area, rounds
       the width to sites and sets the rows from the width does not build the
       planned core: 712,143 um2 gives 1,975.68 x 1,315.44 um (die 2,741,312
       um2, over the goal), 712,146 um2 gives 349 rows, and the ECO's area
       stops it.
     - serious
     - The core is set as 348 rows by 4,111 sites (1,973.28 x 1,315.44 um) in
       ``flow/outline.tcl``; the step checks the aspect, the die and the
       utilisation predicted from a cell area that names its run (run 71's
       712,143 um2) before placement.
     - ``tests/floorplan/stops.sh`` (the planned core passes at 56.15%);
       the outline of runs 88 and 89
   * - OL-02
     - A die goal raised further than the rule needs admits 348-row dies up
       to 4,121 sites.
     - serious
     - The limits files set at most 2,738,100 um2: 348 rows at 4,110 or 4,111
       sites and nothing wider.
     - the sign-off's die area goal; ``tests/floorplan/stops.sh`` (349 rows by
       4,123 sites stop on the die, 2,753,546 um2)
   * - OL-03
     - A maximum cannot reject a smaller wrong outline: under the goal and the
       floorplan check's aspect tolerance of 0.01, 349 rows of 4,096 to 4,109
       sites, 347 rows of up to 4,126 sites and release 1.4's own die pass.
     - serious
     - The core is held within one site of 3:2 (width less 1.5 times height
       at most 0.48 um) by the outline step and by the floorplan check; the
       predicted utilisation rejects 347 rows.
     - ``tests/floorplan/stops.sh`` in CI: 4,109 sites stop on the aspect,
       729,057 um2 and 347 rows at 3:2 on the utilisation, and the floorplan
       check fails on a copy of the placed layout with 349 rows of 4,100
       sites
   * - OL-04
     - The routing bar allowed release 1.4's 12 edges after the first route,
       a miss of release 1.3's 8 on the same row count.
     - moderate
     - At most 8 edges over the adjusted capacity after the first route and 2
       after the repairs, each with free tracks, with a clean detailed route;
       the mouths are checked on the core as built.
     - the global route of run 88 (0 and 0; 3 and 2 in runs 80 and 81, 3 and
       6 in trial run 86 before the zones beyond the mouth halos) and the
       sign-off's routing check

Derivative with 512-word banks
------------------------------

The plan of release 1.6 (the derivative ``dsf_deep``: eight 512-word banks,
four slots, 133 MHz alone, with the released revisions unchanged) was reviewed
against the requirements, release 1.5 and the views of both SRAMs before any
change was made. No fault was found in four-slot operation itself.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DV-01
     - The derivative lies outside the requirements as written, which fix
       eight 256x64 banks holding two sub data sets, one design, and the
       urgent-row ECO.
     - serious
     - No change to the base, which meets the requirements as written and
       stays as released. The derivative is a parameter set of the one design
       with its own sign-off level, specified beside the base, carrying the
       base function; no ECO or metal revision of it is made in this release.
     - *Porirua-DSF data set formatter*, section Derivative with 512-word
       banks; *Porirua-DSF*, section Revisions; ``signoff/dsf_deep.toml``
   * - DV-02
     - A generate block choosing the macro by depth, a wider slot index at two
       slots, or the base's outline, floorplan and pin scripts holding the
       derivative's figures would change the base netlist and make its
       size-down list and the ECO's frozen exceptions stale.
     - serious
     - The macro is chosen by the define ``DSF_DEEP`` inside the bank wrapper
       and the address width by the slot count, with no new scope; the slot
       index stays one bit at two slots; the derivative's flow settings stand
       in ``flow/deep`` and the shared scripts read them with the base's
       values as defaults.
     - runs 91 to 98 and the release run in the run record: the synthesized
       netlists of the base, ECO and metal revisions text-identical to release
       1.5's, both patches applying with no fuzz, and the final layouts line
       for line those of runs 88, 88e and 88m
   * - DV-03
     - Stream and write-channel pins spread over the lower quarter of a
       400-row die reach above the bottom banks, and their registers move
       beyond the port check's 150 um.
     - serious
     - The spans run from 20 um to two rows below the bottom banks' placed
       lower edge, one equal share a pin; the floorplan step stops on a pin
       above that edge.
     - ``tests/layout`` port registers on run 98 (78.7 um; 154.7 um in run 96
       with the pins in one group); ``tests/floorplan/stops_deep.sh``
       (``wch_valid`` beside bank 7 fails)
   * - DV-04
     - Under the wrapper every name gains ``u_dsf.``: the bank output
       exception matches nothing and the window and loop scripts find no bank
       pins.
     - minor
     - The derivative has its own bank-output exception,
       ``u_dsf.u_buffer.*.u_macro/A_DOUT*``, whose reason cites the load
       measured on its layout, and the scripts take the prefix.
     - ``signoff/dsf_deep_bank_pins.toml`` (0.00695 pF on run 98); the
       sign-off's electrical check of ``dsf_deep``; ``runs/sram_window.py``
       and ``runs/loop_slack.py`` on run 98
   * - DV-05
     - A new case folder or figure in the testbench's patched lines makes the
       ECO and metal patches fail or apply with fuzz, and the base's bench
       result changes.
     - minor
     - The case folder comes by ``+cases=`` and the new code is only added
       lines clear of the patches' lines and context; the base's function
       sign-off is run again.
     - both patches apply with no fuzz and the patched testbench differs from
       release 1.5's patched one by added lines alone; the base's function
       checks recorded again in the run record
   * - DV-06
     - The larger banks raise the workload's SRAM power from 7.46 mW to about
       10.0 mW, so the derivative would miss the 133 MHz grade's 42.0 mW goal.
     - serious
     - The derivative's goal is at most 44.5 mW on the same workload and
       corner, stated in the specification and set in its locked limits.
     - the sign-off's power check of ``dsf_deep``, by class beside the base's
       (*Porirua-DSF*, section Derivative and its ECO revision)

ECO revision of the derivative
------------------------------

The plan of release 1.7 (the ECO revision of the derivative, ``dsf_deep_eco``:
the urgent-row patch on a copy of the derivative's sources, made on run 98's
routed database with its macros, pins, clock tree and power grid frozen) was
reviewed against the derivative's bench, the ECO's scripts and run 98's
layout.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DE-01
     - The derivative's bench with the ECO's cases added needs fourteen runs,
       the derivative's twelve and the base ECO's ``urgent_limits`` and
       ``credit_pressure``, where the sign-off allows twelve.
     - serious
     - Twelve runs: the ten base cases and two ECO cases at four slots.
       ``credit_pressure`` covers the credit floor, the threshold's edges, row
       reads winning every bank in each slot and the interval under credit
       pressure. ``urgent_slots`` covers the slot limits with the flag set at a
       core reset, and reports ``FIGURE held_sets`` 4. The case generator takes
       the ECO at four slots and checks its minimum counts of changed grants.
     - the bench of ``signoff/dsf_deep_eco.toml``; the grant traces of the
       derivative's ECO (``tests/grant_trace/run.sh``); the arbiter's protocol
       model with the flag at four slots (``model/murphi``)
   * - DE-02
     - The ECO's scripts held the base's macro, top and period, so they would
       read the 256-word bank's views, link ``dsf_top`` and time at 6.25 ns on
       the derivative. Their rule for the wrapper's prefix named the wrong
       cells.
     - serious
     - The macro and its Liberty come from the derivative's settings
       (``DSF_MACRO``), the top from its design (``ECO_TOP``), with 7.5 ns and
       eight threads. ``u_dsf.`` goes only on names from the RTL
       (``ECO_PREFIX``, ``PATHS_PREFIX``).
     - run 102: the golden netlist, the netlist update and the sign-off's slack
       on all 512-word bank pins; the base's ECO and metal revisions rebuilt
       line for line
   * - DE-03
     - The plan confined the ECO step's repair to the new cells' cones, on the
       reasoning that an unchanged repair would add, resize and move many base
       cells on the derivative. That reasoning did not hold for this change.
     - moderate
     - A trial of the ECO step unchanged at 7.5 ns. The repair is confined
       only if the trial passes 150 added or 300 moved or resized cells, the
       sign-off's change goals. It did not, so the step runs unchanged.
     - run 102's counts by pass: ``repair_design`` added 3 buffers,
       ``repair_timing`` none, legalisation moved none
   * - DE-04
     - The plan put the framer, and with it the flag's input, beside the
       arbiter. In the derivative the framer's credit counters stand about
       460 to 570 um above the arbiter, and a scan neighbour chosen among the
       registers that feed the flag would hang a scan wire of that length on
       the flag's output, which launches the arbiter loop.
     - minor
     - The flag is placed among its arbiter loads, and its scan neighbour is
       chosen there, among the base registers that its output reaches through
       at most six gates (``ECO_CHAIN_NEIGHBOUR=loads``).
     - run 102: the flag at (1,116.48, 1,009.26) um, after
       ``u_dsf.u_bank_arb.row[4]`` in chain 3, 60 um from its loads' mean
       place, its output net 243.2 um, the loop through it +0.834 ns

Hand-off documents
------------------

The plan of release 1.8 (the documents rewritten as a reference manual of the
released design, the floorplan document split in three, and no change to a
file that the build, the sign-off or the patches read) was reviewed by working
failing cases through it against release 1.7's files and the release run's
checks before any document was changed.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - HD-01
     - Thirteen flow, constraint, sign-off and test files cite *Floorplan*,
       sections Outline, Maximum transition, Area recovery and Tie cells, and
       the comments of both SDC files quote release 1.2's slews from
       *Floorplan*, section Maximum transition. A split that renames the document or moves what
       they cite breaks their citations, and the flow files cannot be edited
       to follow, since they are hashed build inputs and an edit rebuilds the
       layouts.
     - serious
     - The title Floorplan and every section cited from a build, constraint,
       sign-off or test file keep their names and the figures that the
       comments quote. The citation check reads the comments of those files
       as well as the documents.
     - the test list's step ``citations`` (``tests/docs/check_citations.py``,
       seen to fail on a broken citation); the ``git diff --stat`` of run 106
       from release 1.7, which lists the documents, the check and that one
       step alone
   * - HD-02
     - A passing record check does not show that no figure moved. It holds
       about 14 figures a configuration within 2%, while IR drop, skew, the
       mutants, the loop and flag slacks, the ties, the extra-rule DRC, the
       abstracts and the power classes come from elsewhere, and mutant
       verdicts move between runs with no change at all.
     - serious
     - The five final DEFs and synthesized netlists of the release run are
       compared with ``cmp`` against those of a build of release 1.7's
       commit. Figures of runs outside ``make signoff`` carry over on that
       identity with their runs named, and the mutant verdicts are given with
       the release run's number.
     - run 106 against run 105
   * - HD-03
     - The citation check cannot run in CI unless a file that CI reads
       changes. CI runs the test list, which the plan kept unchanged, and the
       README counted 29 steps.
     - minor
     - The test list gains the one step, and the README counts 30.
     - the test list and *Porirua-DSF*, section Building and testing, in CI
       of the release commit
   * - HD-04
     - A README of 20,000 characters cannot hold what must stay. The opening,
       the revisions and grades, the two targets tables, the open items,
       building and testing and the documents table come to about 23,600
       characters before the table of releases, and the DV-06 row of this
       review names the README's rows of power by class.
     - serious
     - The README may hold about 30,000 characters at most, and keeps every
       target row and every open item.
     - run 106's record of the documents' sizes
   * - HD-05
     - The patch check as planned fails on the metal patch. ``patch -p1 -F0``
       of the metal patch on unpatched sources fails in the framer and the
       testbench, because the metal patch applies only on the ECO copy, as
       the Makefile applies it.
     - minor
     - Both patches are tried as the Makefile applies them, the ECO patch on
       a copy of the sources and the metal patch on the ECO copy, each with
       no fuzz.
     - run 106's patch trial (``-F0``); the test list's steps
       ``eco_source`` and ``metal_source``

Hand-off views
--------------

The plan of release 1.9 (views at the sign-off's parasitics and constraints,
correlated with the sign-off, and no change to a layout) was reviewed by
working failing cases through it against release 1.8's views and a full build
of it with its sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - HV-01
     - A ``cmp`` of the GDS can never pass. Every GDS stores its build time in
       its library and structure records, so two builds of the same layout
       differ.
     - serious
     - DEFs and synthesized netlists are compared with ``cmp``, the GDS record
       by record with the time stamps masked.
     - ``runs/gds_compare.py`` (seen to fail on one flipped coordinate byte)
       in runs 107 and 109, against a build of release 1.8
   * - HV-02
     - The worst slack alone cannot show that a hand-off SDC says what the
       constraints say. The worst setup at slow is the stream input in the
       base revisions and internal in the derivatives, and the worst hold at
       fast is an SRAM data pin in every configuration, so a wrong AXI4-Lite,
       write-channel, reset or scan budget, or any ``-min`` budget, passes.
     - serious
     - Every port's worst setup and hold slack, at slow and fast, in both
       modes, is compared within 5 ps with the sign-off's per-path report.
     - ``tests/handoff/flat_run.sh`` in ``make signoff`` (32 comparisons,
       seen to fail on the derivative with one AXI4-Lite ``-max`` budget
       cut), runs 108 and 109
   * - HV-03
     - A latency number cannot reproduce the sign-off's reference. The timer
       starts an input from the reference pin's late, derated arrival
       (1.7565 ns at slow in the base) with no reconvergence credit, against a
       mean of 1.6729 ns, so writing the mean moves the stream input's slack by
       about 84 ps.
     - serious
     - Each budget uses ``-reference_pin`` on the pin that the sign-off's
       library picks at that corner, one SDC for each corner.
     - ``flow/handoff_sdc.tcl``; the flat comparison, which reads the
       sign-off's picks back through the slacks, runs 108 and 109
   * - HV-04
     - A 20 ps model correlation cannot be met with OCV in the flat timing.
       The gap is about 5% of path and insertion, some 0.18 ns at slow on the
       stream input.
     - serious
     - Model and flat timing are compared with derates at 1. *Integration*,
       section Timing models, gives each port group's OCV margin that the
       model leaves out.
     - ``tests/handoff/model_run.sh`` in ``make signoff`` (16 comparisons,
       seen to fail with the typical model timed as the slow one), runs 108
       and 109
   * - HV-05
     - The model's clock insertion is not the mean arrival.
       ``min_clock_tree_path`` and ``max_clock_tree_path`` are the least and
       greatest underated arrival over every register and SRAM clock pin, and
       the SRAM taps lead the registers by 0.39 to 0.57 ns, so the minimum is
       about 0.5 ns under the mean.
     - serious
     - The model's minimum and maximum are compared with the flat earliest and
       latest clock-pin arrivals, underated. The mean arrival at each corner
       is given from the sign-off's reference line.
     - ``tests/handoff/model_run.sh``, runs 108 and 109; *Integration*,
       section Timing budgets

Two premises of the plan did not hold on the tools as installed. The model
writer keeps the session's derates in a model's setup and hold arcs, though not
in its delays, so the models are written from constraints without derates
(with the derates, the inputs missed flat timing at unit derate by up to
0.22 ns). The writer also gives the AXI4-Lite ports arcs, on ``core_clk``
through the divider's clock gate, which time them one core period short until
the chip adds the two-cycle paths that *Integration*, section Timing models,
gives. With them the AXI4-Lite ports correlate as the other groups do, and the
harness check fails without them. The abstract writer gives every signal pin
its antenna figures, which ``flow/pin_antenna.py`` holds to the kit's cell
figures on each pin's net.

A third premise, that the flow's final netlist is the netlist the sign-off
times, held until release 1.10. That netlist leaves out physical-only cells,
the antenna diodes among them, and release 1.10's derivative has diodes on
``scan_in[0]`` and ``scan_in[5]``, which flat timing with the hand-off views
then read 5.2 to 5.5 ps faster than the sign-off (run 133). The hand-off
netlist is now written from the final database with every cell that has a
signal pin (``flow/handoff_netlist.tcl``, run 135).

Suspected cases
---------------

These cases were suspected in review but not shown at the time. Each was
settled by the check named beside it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 30 25

   * - id
     - case
     - outcome
     - check
   * - OP-1
     - The inner mouths of the pin channels may overflow unless wires lift onto
       Metal5 over the macros.
     - Shown at placement (about 1,700 congested gcells). Fixed by wider pin
       channels, thinner macro straps and thinned placement at the channel
       mouths; the global route then overflowed on 23 tracks or fewer and the
       detailed route ended with no violation.
     - runs 04, 10 to 15 and 28, the sign-off's routing and drc checks
   * - OP-2
     - Hold at the SRAM inputs may keep only about 0.05 ns at the fast corner
       once the early SRAM clock shrinks.
     - Held with the SRAM clocks 0.47 to 0.54 ns ahead: worst hold of the
       design +0.041 ns at the fast corner after hold repair.
     - run 28, the sign-off's slack check
   * - OP-3
     - At 18 columns the passes of 3, 3 and 2 groups take at least 336 cycles,
       not 299, and a third lane waits longer for its banks.
     - Not built: the design uses 12 columns. The cases pass at 18 columns in
       simulation, but the parity hand-off bound does not hold there.
     - the grant-trace test and the bench run on cases generated at 18
       columns, the specification's hand-off bound
