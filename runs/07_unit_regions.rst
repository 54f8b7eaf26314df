Runs 07 and 08: unit regions
============================

The placement of run 06 follows the wires rather than the plan. Counting the
registers of each unit by area of the core gave:

.. list-table::
   :header-rows: 1

   * - unit
     - central channel
     - top strip
     - bottom strip
   * - RS encoder
     - 492
     - 1,566
     - 1,766
   * - framer
     - 583
     - 74
     - 121
   * - packer
     - 1
     - 165
     - 412

Regions were tried for the units, with the gates joined to the unit whose
registers they feed (flat synthesis names only registers by module). The placer
closes every region that holds cells to all other cells, whatever its type::

   [INFO GPL-9040] Regions that hold cells are closed to all others, whatever
   their type: cells of no region, buffers of ports and clock trees among them,
   need rows outside.

Run 07 held the RS encoder in the top strip on both sides of the central
channel, the packer and the framer in the bottom strip and the registers under
the north pins, each planned at 55% or less. Run 08 left the RS encoder free.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
     - run 08
   * - worst setup slack (ns)
     - +1.026
     - -0.848
     - -1.010
   * - TNS (ns)
     - 0
     - -17.594
     - -2.225
   * - congested gcells
     - 1,901
     - 8,183
     - 6,635
   * - worst gcell (%)
     - 202
     - 359
     - 211

In run 07 the worst path was the reset's recovery to the RS registers, through
40 buffers that repair had strung along the top strip, and the worst gcell lay
in channel A of the west column, where the parity words now reach the banks.
In run 08 the shared logic, which belongs to no region, was packed into the
central channel and the channel mouths. Both were dropped, and the design is
placed as in run 06. The central channel therefore still holds about 8,000
gates of other units, which remains open.
