Run 06: read registers at the macro pins
========================================

In run 05 every A_DOUT pin drove a buffer, and the read register behind it lay
up to about 600 um away, towards the column mux and the row buffer::

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at
   480 driver(s), such as u_buffer.g_bank[0].u_bank.u_macro/A_DOUT[32].
   5.413 ^ u_buffer.g_bank[6].u_bank.u_macro/A_DOUT[12]
   0.528 ^ rebuffer4604/X (sg13g2_buf_1)   0.102 pF

The macro's Liberty gives A_DOUT a load limit of 6.4e-14 in picofarads, which
no wire meets, so repair buffered all 480 used bits, and the registers were
free to drift. The plan has the read register as the only cell after DOUT,
within about 100 um of its pin.

The floorplan now finds each register on an A_DOUT net, places it in the pin
channel under its pin (even bits in one row, odd bits in the next, beyond the
keep-out row) and fixes it, and the DOUT nets are excluded from repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - DOUT to register (ns, slow)
     - 5.413 + 0.528 buffer + wire
     - 5.418, no cell between
   * - worst DOUT path slack (ns)
     - 0.840
     - 1.653
   * - worst setup slack (ns)
     - +0.840
     - +1.026
   * - congested gcells
     - 1,686
     - 1,901

The sign-off's electrical check reads the same Liberty limit and will flag the
480 DOUT pins until they are listed as macro pins with the constraint's limit.
That entry belongs to the sign-off configuration and is not made here.
