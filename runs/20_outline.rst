Run 20: outline for 56%
=======================

Run 19 ended at 731,601 um2 of standard cells without fill, 54.1% of its core.
The core was sized again for 56% from that figure and the 745,444 um2 of the
banks, as *Floorplan*, section Outline, derives, which gave 1,989.12 x 1,326.78 um and a
die of 2,050.56 x 1,357.02 um (2.783 mm2). The run also took the fixes that run
19 asked for: setup repair with 0.3 ns of margin, slew and load repair with 20%,
a tree node of its own within 200 um for each bank's clock, and a buffer on every
scan_in port.

The smaller core narrowed the central channel from 454.24 to 420.16 um, and the
global route left more overflow than run 15 on the larger core::

   [INFO GRT-9038] Overflow: 57 tracks on 57 gcell edges, 14 edges short of tracks.
   [INFO GRT-9011] Tightest area (1267.2, 518.4) (1296.0, 547.2) um: 126% of what detailed routing can fill

The worst gcells lie again at the mouth of the east column's channel B. The
detailed route still closed with no violation in 23 seconds.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - core (um)
     - 2,023.20 x 1,349.46
     - 1,989.12 x 1,326.78
   * - utilisation
     - 54.1%
     - 56.04%
   * - standard cells (um2, without fill)
     - 731,601
     - 733,575
   * - cells
     - 40,162
     - 40,868
   * - setup slack, sign-off, slow corner (ns)
     - -0.329
     - +0.669
   * - hold slack, sign-off, fast corner (ns)
     -
     - +0.086
   * - arbiter loop, flow (ns)
     - +0.274
     - +1.098
   * - pins over slew, sign-off
     - 3
     - 0
   * - overflowing tracks, global route
     - 23
     - 57
   * - detailed route violations
     - 0
     - 0

With the 200 um reach the SRAM clock pins come 0.32 to 0.43 ns ahead of the
registers' mean arrival, short of the 0.5 ns aimed at. The global-route
overflow was not brought to zero on this outline.
