Run 23: n-well spacing at the bank corners
==========================================

The first whole sign-off, on run 20, passed every layout check but the kit's
DRC, which found two markers::

   fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
        is 1.8 um' at (815.24, 478.89) in dsf_top, (1235.16, 478.89) in dsf_top

Both lie at the corner of a bottom bank (3 and 7) that faces the central
channel. The keep-out row along the pin edge ends at the macro's side and the
halo along the side ends at the macro's top, so the row above the corner was
free. Fill cells stood there, flipped, with their n-well less than 1.8 um from
the bank's.

The halo now reaches two rows past the top and the bottom of every bank. The
same sign-off then passed DRC, with no other layout check changed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 23
   * - NW.b1 markers
     - 2
     - 0
   * - setup slack, sign-off (ns)
     - +0.669
     - +0.294
   * - hold slack, sign-off (ns)
     - +0.086
     - +0.063
   * - SRAM clock pins ahead of the mean (ns)
     - 0.32 to 0.43
     - 0.22 to 0.31
   * - overflowing tracks, global route
     - 57
     - 14
   * - utilisation
     - 56.04%
     - 55.96%
   * - static IR drop, worst rail
     -
     - 0.08%

The placement moved with the halo, and so did the tree. The nodes within
200 um of the banks now come later, so the SRAM clocks lead by less. Feeding a
buffer at each clock pin from farther nodes (runs 22 and 24) brought them no
earlier. The electrical check found one bank input at its slew limit and two
drivers just over 300 fF, which run 25 repairs.
