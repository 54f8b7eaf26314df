Runs 105 and 106: the documents as a reference manual
=====================================================

Release 1.8 rewrites the documents as a reference manual of the released
design and changes no file that the build, the sign-off or the patches read.
The README becomes the front page, the comparisons of each release with the
one before move into *Release notes*, and the floorplan document is split into
*Floorplan* (the base layout), *Floorplan of the ECO and metal revisions* and
*Floorplan of the derivative*, with no heading named by a release. The test
list gains one step, ``citations``. Run 105 builds release 1.7's commit as the
reference, and run 106 is the release run, compared with it file for file.

Files changed
-------------

``git diff --stat 1463e5e 3e3f172`` (the release commit) lists documents, the
run record, the citation check and the one added step of the test list. The
commits after it change documents alone.

.. code-block:: text

   README.md                    | rewritten as the front page (53,274 to 29,585 characters)
   doc/floorplan.rst            | the base layout as it stands (116,321 to 46,191)
   doc/floorplan_revisions.rst  | new, 12,266
   doc/floorplan_derivative.rst | new, 26,294
   doc/release_notes.rst        | new, 48,399
   doc/design_review.rst        | rows HD-01 to HD-05, citations
   doc/integration.rst, doc/interface.rst, doc/scan.rst, doc/spec.rst,
   tb/README.rst, model/README.rst, model/murphi/README.rst,
   tests/layout/README.rst      | figures given with their runs, citations
   runs/34_routed_repair.rst, runs/43_spares.rst, runs/50_speed_grade.rst,
   runs/60_area_recovery.rst, runs/80_outline.rst,
   runs/102_deep_eco.rst        | citations of moved sections
   runs/105_reference_manual.rst, runs/runs.csv | this record, rows 105 and 106
   tests/docs/check_citations.py, tests/docs/run.sh | new, the citation check
   tests/run_all.sh             | 1 insertion, step citations

The largest document is *Release notes*, at 48,399 characters in the release
commit and 48,977 with run 106's figures, and the README holds 29,823 with
them. No document is over 50,000 characters. The layout
trials of releases 1.0 to 1.5 that no run record held in full (trial tables of
the pin channels, the SRAM window bank by bank for runs 43 and 56, the clock
tree plan of release 1.1 and its measurements) were shortened to their results
to keep the notes under 50,000 characters. The full text is in the floorplan
document of release 1.7's commit ``1463e5e``.

Corrections
-----------

A figure that a document gave as current but that came from an earlier
release was corrected to the released layout's figure or given the run it
came from.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - document
     - part
     - correction
     - run
   * - *Floorplan*
     - Macros
     - central channel 420.16 um on release 1.4's core to 404.32 um
     - 88
   * - *Floorplan*
     - Pins
     - pin spans on run 88's die (from the rule of ``flow/pins.tcl``, not
       measured); port registers within 137 um to 130.3, 148.8 and 66.7 um
     - 88, 89
   * - *Floorplan*
     - Power grid
     - supply points 234 and 243 to 234 for each net, as the sign-off
       settings hold
     - 40
   * - *Floorplan*
     - Clock tree
     - tap search within 400 um, first ten nodes, to 600 um, first twenty;
       ``scan_en`` and ``test_mode`` loads to 6,102 and 71
     - 55, 88
   * - *Floorplan*
     - Register arrival spread, SRAM clock window
     - run 34's arrivals and run 43's window to run 88's (1.487 to 1.671 ns,
       skew 0.185 ns; window 0.299 to 1.609 ns, leads 0.455 to 0.584 ns)
     - 88
   * - *Floorplan*
     - Routing, Routed repair
     - run 34's overflow and repair to run 88's (no edge over, no violation)
     - 88
   * - *Floorplan*
     - Buffer trees
     - 874 and 649 buffers to 878 and 650 at depth 5, 2,516 tree buffers
       of 20,029 um2
     - 88
   * - *Floorplan*
     - Tie cells
     - run 69's ties to 786 tie nets, the longest 100.0 um
     - 88
   * - *Floorplan*
     - Area recovery
     - class table and size-down list of trial 70 to run 88's and trials
       87, 87e and 87m (2,643 listed, 1,277 sized down, 4,890 um2)
     - 87, 88
   * - *Floorplan*
     - Spare cells, Results, Flow
     - run 43's spares and the results of releases 1.0 to 1.5 to run 88's;
       floorplan check within one site of 3:2; sign-off folders of all five
       layouts
     - 88
   * - *Floorplan of the ECO and metal revisions*
     - ECO revision
     - run 36's change to run 88e's (79 added, 12 removed, 1 resized,
       1 moved, 14 frozen exceptions)
     - 88e
   * - *Floorplan of the ECO and metal revisions*
     - Metal revision
     - run 46m's change to run 88m's (11 spares, 33 nets, 2,021 um); old
       cone inputs kept on live nets, one to the nearest tie
     - 88m
   * - *Floorplan of the derivative*
     - Results of the derivative's ECO
     - workload power not yet measured to 42.578 mW
     - 102
   * - *Porirua-DSF data set formatter*
     - Speed grade, power and outline
     - the derivative's read path and SRAM power given with the released
       figures (+0.496 ns, 9.43 mW) beside the estimates; base SRAM power
       given run 88
     - 88, 98
   * - *Integration*
     - opening, Timing budgets, Power, Scan
     - release 1.5's block to run 88's (the same through release 1.7); mean
       clock arrival of release 1.3 to 1.67 ns slow and 0.71 ns fast (the fast
       figure read from run 105's sign-off report); port registers 147 to 149 um; IR drop of release 1.3 to
       0.16% and 0.19%; the derivative's die, arrival, port registers, power
       and IR drop added
     - 88, 88e, 88m, 98, 102, 105
   * - *Scan*
     - Chains, Checks, ECO revision, Spare flops and the metal revision
     - run 56's chains labelled as such and run 88's given; the ECO flag in
       chain 5 (763 flops) in place of release 1.0's chain 1; shift slacks
       +19.038 and +0.081 ns; simulations passing in run 103
     - 36, 56, 88, 88e, 103
   * - *Top-level testbench*
     - Metal revision, Mutants
     - the metal revision's first coverage dated to release 1.2, run 103's
       30 of 30 given; verdicts of runs 101, 103 and 105 added
     - 101, 103, 105
   * - *Layout checks*
     - Results
     - a table of the released layouts added beside run 27's first figures
     - 88, 88e, 88m, 98, 102

Citations were changed in the same documents and in the run records above.
A reference that named no title or no heading became a citation by title and
heading, a citation of a moved part of the floorplan document names its new
document, and the README's citation of the testbench notes by file name became
one by title.

Citation check
--------------

``tests/docs/check_citations.py`` reads every ``*.rst`` and ``*.md`` file in
the repository and the comments of the flow, constraint, sign-off, test,
testbench, RTL, model and ``runs/`` scripts (147 files), leaving out literal
blocks of quoted output. It takes the first heading of a document as its title
and every heading as a citable part. It accepts the title in italics or
without, followed by one heading or a list of them, the form of the unchanged
flow comments, which name the floorplan document, and a bare heading within
one document. A cited name must equal a heading exactly, case included. Any
other use of the word fails as unparsed unless one of the narrow non-citation
patterns in the script matches it (a DEF file's parts, the text at hand). A
code file whose comments cannot be read fails as well.

On the release commit: ``pass 50 documents, 147 comment files, 145 citations
resolved``. The step ``tests/docs/run.sh`` then breaks three copies of the tree
and requires each to fail naming the fault:

.. code-block:: text

   == renamed_heading
   constraints/dsf_func.sdc:55: 'floorplan document, section Maximum transition)': no heading of *Floorplan* (doc/floorplan.rst) matches
   == unparseable
   tests/cases/README.rst:187: 'the floorplan's second section.': cannot parse the citation, no heading name follows
   == file_name
   tests/cases/README.rst:187: '`doc/spec.rst`, section Speed grades)': cites a document by file name, not by title

One comment in the Makefile cites the specification by its file name. The
Makefile may not change, so the check accepts that form in code comments only
and still resolves the heading it names.

Patches
-------

Both patches were applied as the Makefile applies them, with ``-F0``: the ECO
patch on a copy of ``rtl`` and ``tb`` (exit 0, every hunk at an offset, none
with fuzz), and the metal patch on that ECO copy (exit 0, offsets, no fuzz).
The derivative's ECO copy is the same copy of ``rtl`` and ``tb`` with the same
patch. The test list's steps ``eco_source``, ``metal_source`` and
``deep_eco_source`` apply them in CI.

Run 105: reference build
------------------------

``make signoff`` from a clean checkout of ``1463e5e``, with an empty home
folder and no environment but ``PATH``: 44 minutes 22 s, exit status 0.

.. code-block:: text

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_deep_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed. The mutant verdicts that rest on a proof bounded in
time:

.. list-table::
   :header-rows: 1

   * - configuration
     - all draw
     - control draw
   * - ``dsf``, ``dsf_160``
     - 29 of 30: ``turn[1]`` survived (proof out of time), line 72 proved
       equivalent
     - 19 of 20: bank 3's row request never reset survived
   * - ``dsf_eco``, ``dsf_eco_160``, ``dsf_metal``, ``dsf_metal_160``
     - 30 of 30: ``turn[1]`` and line 72 proved equivalent
     - 19 of 20, the same survivor
   * - ``dsf_deep``, ``dsf_deep_eco``
     - 29 of 30: ``turn[1]`` proved equivalent, ``parity_done`` bit 0 stuck
       at 1 survived
     - 19 of 20: bank 2's ``read_issued`` stuck at 1 survived

In run 103 ``turn[1]`` was set aside in ``dsf_eco`` at 133 MHz. Here it was
proved at both grades, with no change to the design.

Run 106: release run
--------------------

``make signoff`` from a clean checkout of ``3e3f172``, with an empty home
folder and no environment but ``PATH``: 43 minutes 26 s, exit status 0.

.. code-block:: text

   SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_eco_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_metal_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsf_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsf_deep_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed. The five final DEFs and the five synthesized netlists
were compared with ``cmp`` against run 105's:

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF
     - synthesized netlist
   * - base ``dsf_top``
     - identical
     - identical
   * - ECO revision
     - identical
     - identical
   * - metal revision
     - identical
     - identical
   * - derivative ``dsf_deep_top``
     - identical
     - identical
   * - derivative's ECO revision
     - identical
     - identical

On that identity the figures of runs outside ``make signoff`` carry over with
their runs: the extra-rule DRC (runs 90, 100 and 104), the hand-off views'
abstracts, and the flag, loop, window, power-class and overflow scripts of the
runs named in the README. The mutant verdicts were exactly run 105's in every
configuration (base 29 of 30, ECO and metal 30 of 30, derivative and its ECO
29 of 30, control 19 of 20 everywhere). ``make handoff`` on the same checkout
wrote the views of all five layouts in 26 s, exit 0.

The test list of the release commit passed in CI on a clean clone (30 passed,
0 failed, 5 minutes 4 s).

Not checked
-----------

The supply feed points of the base's sign-off settings were written from run
40's layout. The sign-off's IR-drop check passes on run 88's grid with them,
but their places were not compared with run 88's straps. Some figures of the
floorplan documents have no released value and keep the run that measured
them (the largest A_DOUT load of run 34, the read-path example of run 43, the
spares' reach of runs 40e and 43). The window bank by bank and the flag's
place of run 88e were never recorded.
