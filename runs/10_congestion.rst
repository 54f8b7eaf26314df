Runs 10 to 18: global route congestion
======================================

Run 10 put the scan hooks into the flow, replaced the platform's tracks by the
technology pitches (0.48 um upright, 0.42 um across, on Metal1 to Metal5) and
built the clock tree. Its global route left 1,056 overflowing tracks and 724
gcells over capacity after repair, up to 200%. The congestion report and a
picture of the placed cells showed three places:

- the inner mouths of the pin channels, horizontal, where each channel's data,
  address and enable wires of two banks turn into the central channel and the
  placer had packed the column mux and encoder logic into the last 100 um of
  the channel (east channel B worst, 83 gcells)
- the 15 um die margin west of the west column, upright, which is the only
  route past the banks on that side and carried packer nets and clock nets
  (60 gcells, 136%)
- slivers of gcells along the macro edges, which are pin access and came and
  went with the other two

::

   violation type: Horizontal congestion
   comment: capacity:27 usage:33 congestion:6
   bbox = (1267.2000, 489.6000) - (1274.4000, 496.8000)
   [INFO GRT-9011] Tightest area (0.0, 374.4) (28.8, 403.2) um: 136% of what detailed routing can fill

The Metal5 straps over the banks were not the cause. Fewer than 60 gcells over
the macros were short on Metal5.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflowing tracks, first route
     - gcells over capacity after repair
     - kept
   * - 10
     - none
     - 1,056
     - 724
     -
   * - 11
     - placement at 30% in the inner 100 um of each channel
     - 719
     - 456
     - yes
   * - 12
     - die margin beside the columns 64 sites (30.7 um) in place of 32
     - 380
     - 327
     - yes
   * - 13
     - channels of 24 rows in place of 21
     - 495
     - 344
     - no
   * - 14
     - Metal1 open to signals from global route on
     - 282
     - 184
     - yes
   * - 15
     - mouths at 20% over 160 um
     - 23
     - 14
     - yes
   * - 16
     - mouths at 20% over 200 um
     - 73
     - 46
     - no
   * - 17
     - thinned mouths 30 um into the central channel
     - 101
     - 71
     - no
   * - 18
     - global route without timing
     - 23
     - 13
     - no

Taller channels and deeper or wider thinned zones moved cells into the central
channel and the congestion with them. The thinned zone leaves out the five rows
along each pin edge, which hold the keep-out and the fixed read registers. The
14 gcells left after run 15 are one or two tracks over, with no gcell edge short
of tracks, and the detailed route of run 19 closed with no violation. Setup slack
after the global route stayed between +0.37 and +0.77 ns, and hold at +0.10 ns,
in all these runs. The arbiter loop was not measured in them.
