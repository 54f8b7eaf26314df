Run 04: wider pin channels
==========================

The first placement of the full RTL (run 03) met the clock by ideal clocks,
but the global route found the congestion at the inner mouths of the SRAM pin
channels, where each channel's 250 or so data, address and enable wires turn
into the central channel. The worst gcells lay at the east end of the west
column's channels, and the same pattern showed on the east column::

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill,
   up to 201% near (743.4, 478.8) um. With 5778 tracks over 115% and 1597 gcell
   edges short of free tracks
   violation type: Horizontal congestion  capacity:22 usage:28  (781.2, 535.5) - (787.5, 541.8)

Over a macro only Metal5 runs horizontally, and the macro grid's straps took a
quarter of its tracks there (3 um pairs every 24 um). The channels were widened
from 16 to 21 rows (60.5 to 79.4 um), which lowers each strip by 19 um, and the
Metal5 straps were thinned to 2.5 um every 40 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - congested gcells
     - 2,098
     - 1,724
   * - gcell edges short of tracks
     - 1,597
     - 1,353
   * - worst setup slack (ns)
     - +0.007
     - -0.542
   * - strips below and above the stacks (um)
     - 374.2, 371.6
     - 355.3, 352.7

The placement moved enough for a path inside the packer to lose 0.55 ns on two
long unbuffered wires, which run 05 deals with. Congestion of 200% remains near
the outer ends of the bottom macros (352.8, 378.0 in run 05). The route itself,
and the IR drop of the thinner straps, were not run at this stage.
