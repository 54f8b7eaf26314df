Porirua-DSF interface
=====================

The formatter has a stream input from the host buffer manager, a credit-based
output to the write channel, an AXI4-Lite slave for software, and the clock,
reset and scan ports. All signals are active high except the resets. The data
format is given in *Porirua-DSF data set formatter*. The derivative with
512-word banks, ``dsf_deep_top``, and its ECO revision have the same ports
(sections Derivative with 512-word banks and ECO revision of the derivative).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 133 MHz or 160 MHz by speed grade (133 MHz alone on the
       derivative)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - control register reset, active low
   * - ``cfg_phase``
     - out
     - 1
     - core_clk
     - high in the core cycle that ends on a cfg_clk rising edge
   * - ``s_axis_tdata``
     - in
     - 64
     - core_clk
     - record bytes, byte ``i`` in bits ``8i+7`` to ``8i``
   * - ``s_axis_tkeep``
     - in
     - 8
     - core_clk
     - bytes present on a record's last beat, contiguous from bit 0; all ones
       on other beats
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - last beat of a record
   * - ``s_axis_tuser``
     - in
     - 16
     - core_clk
     - declared record length in bytes, read on a record's first beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - beat accepted when high with ``s_axis_tvalid``; from a flop
   * - ``wch_data``
     - out
     - 128
     - core_clk
     - beat, from flops
   * - ``wch_valid``
     - out
     - 1
     - core_clk
     - beat valid, from a flop; the channel always takes it
   * - ``wch_credit``
     - in
     - 1
     - core_clk
     - one pulse for each beat that the channel has freed
   * - ``s_axil_awaddr``
     - in
     - 8
     - cfg_clk
     - write address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - cfg_clk
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - cfg_clk
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - cfg_clk
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - cfg_clk
     - write response: OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - cfg_clk
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - cfg_clk
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - cfg_clk
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - cfg_clk
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - cfg_clk
     - read response: OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - cfg_clk
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - opens clock gates and bypasses reset synchronisers
   * - ``scan_in``
     - in
     - 8
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core_clk
     - scan chain outputs, tied low in the RTL until chains are stitched

cfg_clk is internal. The AXI4-Lite master uses cfg_clk, which the chip
aligns from ``cfg_phase``: its signals change only after a core_clk rising edge
that ends a cycle with ``cfg_phase`` high, and it samples on those edges.

While both resets are low, cfg_clk runs at the core_clk rate and ``cfg_phase``
is high in every cycle. When both rise in cycle R, ``cfg_phase`` is high up to
cycle R + 3, low in cycle R + 4, and alternates from then on. The registers
leave reset at edge R + 3 and first capture at edge R + 4, one core cycle
later, so the master must not change its signals in cycle R + 3.

Stream input
------------

A beat is taken on a core_clk rising edge with ``s_axis_tvalid`` and
``s_axis_tready`` both high. The declared length (``s_axis_tuser`` on the first
beat) wins over ``s_axis_tlast``.

- A record whose ``tlast`` comes before its declared length is padded with zero
  bytes up to that length. The padding is counted in ``PAD_BYTES``.
- Bytes present after the declared length, up to and including the ``tlast``
  beat, are dropped and counted in ``DROP_BYTES``.
- A zero-length record is a header alone. It still takes one beat with
  ``tlast`` high, whose present bytes are dropped.

``s_axis_tready`` is low while the core is in reset and for at least the first
two cycles after ``core_rst_n`` rises.

Write channel
-------------

A beat is sent in every cycle with ``wch_valid`` high. The channel must accept
it. The formatter never has more beats in flight than the working credit limit.
The channel returns one ``wch_credit`` pulse (high for one cycle) for each beat
that it has freed, at most one a cycle. A pulse that arrives with no beat in
flight is ignored. ``wch_data`` changes only in a cycle with ``wch_valid``
high and holds the last beat sent while ``wch_valid`` is low. It has no reset,
so it is undefined until the first beat after power-up.

The channel must return the credit of every beat it takes within a bounded
time, without waiting for later beats. A credit-limit load waits until no beat
is in flight, and no row starts meanwhile, so a channel that frees beats only in
blocks would stop the block at an ``APPLY``.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time, and the two are
independent.

- Write: ``awready`` and ``wready`` rise together, for one cycle, in the
  cfg_clk cycle after the one in which both ``awvalid`` and ``wvalid`` are high
  and no response is waiting. The register
  is written at the end of that cycle, and ``bvalid`` rises in the next cycle
  and stays high until ``bready``.
- Read: ``arready`` rises, for one cycle, in the cfg_clk cycle after the one in
  which ``arvalid`` is high and no read data is waiting. The register is
  sampled at the end of that cycle, and ``rvalid`` rises in the next cycle and
  stays high until ``rready``.
- Byte strobes select the bytes written. A write to a read-only or unmapped
  address, and a read of an unmapped address, returns SLVERR and changes
  nothing. The address is decoded in all 8 bits, so an address that is not in
  the register table, one that is not a multiple of 4 included, is unmapped.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - R
     - 0x44534631
     - block identifier (0x44534634 on the derivative)
   * - 0x04
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``APPLY``: load the working copies; bit 1 ``FLUSH``: close the
       sub data set that holds the end of the last record taken at the stream
       input. Both act at the cfg_clk edge after the write, core edge E + 2 for
       a write handshake at edge E. Reads as zero
   * - 0x08
     - ``SET_START``
     - RW
     - 0
     - set number of the first sub data set after the next apply
   * - 0x0C
     - ``ROTATION_START``
     - RW
     - 0
     - bits 3 to 0: track rotation of that sub data set; bits 31 to 4 read as
       zero
   * - 0x10
     - ``CREDIT_LIMIT``
     - RW
     - 16
     - bits 7 to 0: credits of the write channel, 5 to 255; bits 31 to 8 read
       as zero
   * - 0x14
     - ``STATUS``
     - R
     - 1
     - bit 0 core in reset; bit 1 a slot is filling; bit 2 a slot is encoding;
       bit 3 credit-limit load pending
   * - 0x18
     - ``SET_NUMBER``
     - R
     - 0
     - set number of the slot opened last
   * - 0x1C
     - ``SETS_SENT``
     - R
     - 0
     - sub data sets whose last beat has been sent
   * - 0x20
     - ``RECORDS``
     - R
     - 0
     - records whose header has been packed
   * - 0x24
     - ``PAD_BYTES``
     - R
     - 0
     - zero bytes added to records whose ``tlast`` came early
   * - 0x28
     - ``DROP_BYTES``
     - R
     - 0
     - bytes dropped after a record's declared length
   * - 0x2C
     - ``CREDITS``
     - R
     - 0
     - bits 7 to 0 beats in flight; 15 to 8 credits reserved; 23 to 16
       credits available; 31 to 24 working credit limit

``SET_START``, ``ROTATION_START`` and ``CREDIT_LIMIT`` belong to the cfg
domain and keep their values through a core reset. ``CONTROL`` and everything
from ``STATUS`` on belong to the core. The counters wrap at 2^32 and clear with
the core. ``SET_START`` and ``SET_NUMBER`` are 32 bits, and set numbers wrap at
2^32.

A write to ``CREDIT_LIMIT`` whose 32-bit value after the strobes lies outside 5
to 255, any of bits 31 to 8 set included, returns SLVERR and leaves the
register unchanged.

While the core is in reset, a write to ``CONTROL`` returns SLVERR and has no
effect. ``STATUS`` then reads 1, with bit 0 set and every other bit zero, and
the registers from ``SET_NUMBER`` to ``CREDITS`` read zero. These reads return
OKAY.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - packer write, column read, parity write and row read in one bank
     - round robin over the four kinds from the kind the bank granted last;
       losers keep requesting
   * - two column reads, or two parity writes, in one bank
     - the lower group wins
   * - ``APPLY`` while a sub data set is filling
     - set number and rotation apply from the next slot that opens; the
       filling slot keeps the values it latched when it opened
   * - ``APPLY`` with credits reserved or beats in flight
     - the new limit waits until none is reserved or in flight; no row starts
       meanwhile
   * - ``FLUSH``
     - covers every record whose first beat was taken before the edge at which
       it acts, beats still in the stream buffer included, and the packer
       pushes zero bits after the last covered record, in every cycle, until
       the sub data set that holds its end is complete
   * - record whose first beat is taken at the edge at which a ``FLUSH`` acts,
       or later
     - not covered by that ``FLUSH``
   * - ``FLUSH`` whose covered records all lie in sub data sets that are
       complete or that an earlier ``FLUSH`` is completing
     - no effect
   * - ``FLUSH`` whose last covered record ends exactly at the end of a sub
       data set
     - no effect, the flush lapses
   * - read and write of one register in the same cycle
     - the read returns the value from before the write
   * - credit pulse in the cycle a beat is sent
     - both are counted
   * - core reset while a row is leaving
     - ``wch_valid`` falls with the synchronised reset and ``wch_data`` keeps
       the last beat sent; the channel is reset with the core
   * - cfg reset while the core runs
     - the core ignores the cfg domain from the cycle the reset is first seen,
       and keeps its working copies

ECO revision
------------

The ECO revision has the same ports, registers and transfer rules. It adds the
urgent flag of the specification (*Porirua-DSF data set formatter*, section
ECO revision: urgent row reads).
The flag is 1 in a cycle when, one cycle earlier, 3 or fewer beats were in
flight (``CREDITS`` bits 7 to 0). The flag is not visible at the ports or in
the registers. Its effect shows in the order in which rows leave relative to
the column phase, and never in the content or the order of the beats.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - row read with column reads or parity writes in one bank, flag 1
     - the row read wins; the column reads and parity writes keep requesting
   * - row read and packer write in one bank, flag 1
     - round robin between the two from the kind the bank granted last; any
       column read or parity write in the bank loses
   * - requests in a bank without a row read, or flag 0
     - as in the base revision
   * - ``wch_credit`` pulse in cycle c
     - the credit is available at edge c + 2, and the flag sees it in cycle
       c + 3
   * - ``APPLY`` during urgency
     - as in the base revision; while the load is pending no row starts, but a
       row that started before it keeps requesting and masks as above
   * - core reset
     - the flag clears, and it is 1 from the second cycle after release

Metal revision
--------------

The metal revision has the ports and transfer rules of the ECO revision. Its
urgent flag sets when 5 or fewer beats are in flight, and ``STATUS`` bit 4 reads
it (*Porirua-DSF data set formatter*, section Metal revision: urgent flag in
STATUS). The
rest of the register map is that of the other revisions.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x14
     - ``STATUS``
     - R
     - 1
     - bit 0 core in reset; bit 1 a slot is filling; bit 2 a slot is encoding;
       bit 3 credit-limit load pending; bit 4 urgent flag, 1 in a cycle when,
       one cycle earlier, 5 or fewer beats were in flight

While the core is in reset ``STATUS`` reads 1, so bit 4 reads 0. Bit 4 is the
flag of the core cycle that ends on the cfg_clk edge at which the read address
is taken, so it can differ from the count that a ``CREDITS`` read returns.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - row read with column reads or parity writes in one bank, flag 1
     - as in the ECO revision, with the flag set at 5 or fewer beats in flight
   * - ``wch_credit`` pulse in cycle c
     - the credit is available at edge c + 2, the flag sees it in cycle c + 3,
       and a ``STATUS`` read whose address is taken at edge c + 4 or later
       shows it
   * - core reset
     - the flag clears, and ``STATUS`` reads 1 until the core leaves reset

Derivative with 512-word banks
------------------------------

The derivative is handed off as the block ``dsf_deep_top``. Its ports are those
of ``dsf_top`` in the table above, with the same widths, clocks and transfer
rules, and it has the base revision's register map and request outcomes, with
no urgent flag. Inside, it has four slots and eight 512-word banks in place of
two slots and eight 256-word banks (*Porirua-DSF data set formatter*, section
Derivative with 512-word banks). The bank address at the macros is 9 bits wide
(``128s + r`` with ``s`` from 0 to 3) and is not seen at the ports.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - R
     - 0x44534634
     - block identifier of the derivative
   * - 0x14
     - ``STATUS``
     - R
     - 1
     - bit 0 core in reset; bit 1 one of the four slots is filling; bit 2 one
       of the four slots is encoding; bit 3 credit-limit load pending

``STATUS`` has no bit 4, which reads 0. While the core is in reset ``STATUS``
reads 1, as on the base.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write channel without credits while the host sends at full rate
     - ``s_axis_tready`` falls once four sub data sets are held and the packer
       waits for a slot (two on the base)
   * - stream stopped, and the grant of the last word of the oldest slot's row
       127 in cycle G
     - the slot is free from cycle G + 1 and opens then, and ``s_axis_tready``
       is high from cycle G + 2 when the waiting action takes a beat
   * - core reset with sub data sets held
     - all four slots are cleared and their sets are lost; the cfg-domain
       registers keep their values
   * - cfg reset with sub data sets held
     - the core keeps running with its four slots on its working copies

ECO revision of the derivative
------------------------------

The ECO revision of the derivative, ``dsf_deep_eco``, is handed off as the
block ``dsf_deep_top`` with the ports, register map and four slots of the
derivative, and it adds the urgent flag and grant rule of the ECO revision
(section ECO revision). The flag sets at the same threshold: it is 1 in a cycle
when, one cycle earlier, 3 or fewer beats were in flight (``CREDITS`` bits 7 to
0). It is not visible at the ports or in the registers. ``STATUS`` is the
derivative's and bit 4 reads 0, since only the base's metal revision shows the
flag there. ``ID`` reads 0x44534634, as on the derivative, and the block is
sold in the 133 MHz grade alone.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - requests in one bank, flag 1 or 0
     - as in the ECO revision, in each of the eight banks and for the rows of
       any of the four slots
   * - ``wch_credit`` pulse in cycle c
     - the credit is available at edge c + 2, and the flag sees it in cycle
       c + 3
   * - write channel without credits while the host sends at full rate
     - as on the derivative, where ``s_axis_tready`` falls once four sub data
       sets are held
   * - core reset with sub data sets held
     - all four slots are cleared and their sets are lost, the flag clears, and
       it is 1 from the second cycle after release
