Run 05: setup repair after placement
====================================

After run 04 the worst path ran inside the packer, from a skid-buffer entry to
the fill count, through two gates that each drove about 0.15 pF of wire::

   2  0.152  1.425  1.138  4.969 v _27960_/Y (sg13g2_nand2b_1)
   1  0.142  1.821  1.374  7.031 ^ _43433_/Y (sg13g2_nor2_1)
   -0.542  slack (VIOLATED)   u_packer.fill[11]/D

The stock placement step repairs only slew and load, and a slew of 1.8 ns is
within the library's limit, so nothing buffered these wires. The packer writes
its words into all eight banks, so its cells spread towards the pin channels.
``flow/place.tcl`` now runs a setup repair with 50 ps of margin after detailed
placement, and legalises again.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - worst setup slack (ns)
     - -0.542
     - +0.840
   * - TNS (ns)
     - -1.576
     - 0
   * - arbiter loop slack (ns)
     - 2.282
     - 2.103
   * - cells
     - 35,801
     - 35,388

The slacks are by ideal clocks. The SRAM clock taps and the clock tree are not
built at this stage.
