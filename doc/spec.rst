Porirua-DSF data set formatter
==============================

The formatter is the write-path block of a tape drive controller. It takes host
records from a 64-bit AXI4-Stream, packs them into sub data sets of 128 rows by
48 columns of 10-bit symbols, encodes every column with a Reed-Solomon
RS(128,112) code and every row with a quasi-cyclic LDPC code, and sends each row
as five 128-bit beats on a credit-based write channel. Software controls it over
AXI4-Lite. The base block is one flat level, ``dsf_top``, in IHP SG13G2, sold in
two speed grades, 133 MHz and 160 MHz (section Speed grades).
Its sign-off level is called ``dsf``. A derivative with 512-word banks and four
sub data set slots, ``dsf_deep``, is made from the same RTL and sold at 133 MHz
alone (section Derivative with 512-word banks).

The ports, the register map and the outcome of every pair of requests that can
meet are given in *Porirua-DSF interface*. The layouts are described in
*Floorplan*, *Floorplan of the ECO and metal revisions* and *Floorplan of the
derivative*.
This document gives the data format, the units, the pipeline and the clocking.

Data organisation
-----------------

A sub data set has 128 rows and 48 columns of symbols over GF(2^10). Columns are
taken in eight groups of six. One group of one row is a word of six symbols,
symbol ``k`` in bits ``10k+9`` to ``10k``, 60 bits in all. In the buffer the word
is stored in a 64-bit SRAM word whose bits 63 to 60 are written as zero.

Rows 0 to 111 carry data and rows 112 to 127 carry the RS parity of each
column.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - value
   * - symbols per sub data set
     - 6,144, of which 5,376 carry data
   * - words per sub data set
     - 1,024, of which 896 carry data and 128 parity
   * - data bits per sub data set
     - 53,760
   * - buffer
     - eight banks of 256 x 64 bits, two slots of 128 addresses (512 x 64 bits
       and four slots in the derivative)

Buffer mapping
~~~~~~~~~~~~~~

The base's buffer has two slots, 0 and 1, and the derivative's four, 0 to 3.
Word (slot ``s``, row ``r``, group ``g``) is stored in bank ``(g + r) mod 8``
at address ``128s + r``. The eight words of one row are therefore in eight
different banks at one address, and eight consecutive rows of one group are
also in eight different banks.

Record packing
~~~~~~~~~~~~~~

The data rows of consecutive sub data sets form one bit stream. Data words are
filled in row order, and within a row in group order, so that data word ``w``
(0 to 895) of a sub data set is row ``w / 8``, group ``w mod 8``. Bit ``n`` of
the sub data set's stream is bit ``n mod 60`` of data word ``n / 60``.

Each record is packed as a 20-bit header followed by its bytes, with no gap
between records, and a record may continue into the next sub data set. Every
field is packed least significant bit first.

.. list-table:: Record header
   :header-rows: 1

   * - bits
     - field
   * - 0
     - record marker, always 1
   * - 3 to 1
     - zero
   * - 19 to 4
     - record length in bytes, 0 to 65,535

A stream bit of zero where a header is expected marks padding. The reader then
skips to the start of the next sub data set. Padding is written only by a flush
(see below), so empty records and padding cannot be confused.

Byte ``b`` of a record (byte 0 first) occupies header position plus ``20 + 8b``
to ``27 + 8b``. On the stream input, byte ``i`` of a beat is
``s_axis_tdata[8i+7:8i]``, and bytes are taken in order of ``i``.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The field is GF(2^10) with the primitive polynomial ``x^10 + x^3 + 1``, and
``α`` is the element ``0x002``. The generator polynomial has the roots ``α^0`` to
``α^15``:

``g(x) = (x + α^0)(x + α^1) ... (x + α^15)``.

Each of the 48 columns is one systematic codeword. Row ``k`` holds the
coefficient of ``x^(127-k)``, so row 0 is sent to the encoder first. The 16
parity symbols are the remainder of ``m(x) x^16`` divided by ``g(x)``, with the
coefficient of ``x^15`` in row 112 and that of ``x^0`` in row 127. A received
column is correct when ``c(α^i) = 0`` for ``i = 0`` to ``15``.

The encoder is the usual shift register: with ``f = m XOR r15`` for each data
symbol ``m``, every stage ``r_j`` becomes ``r_(j-1) XOR g_j f`` (``r_0``
becomes ``g_0 f``). After 112 symbols, ``r15`` to ``r0`` are the parity of rows
112 to 127.

LDPC code
~~~~~~~~~

Each row has 480 data bits, the eight group words ``d_0`` to ``d_7``, and 120
parity bits in two 60-bit blocks ``p_0`` and ``p_1``. The parity-check matrix
has two block rows and ten block columns of 60 x 60 circulants. ``rot(d, s)`` is
the word whose bit ``i`` is bit ``(i + s) mod 60`` of ``d``.

.. list-table:: Circulant shifts
   :header-rows: 1

   * - block column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - block row 0, ``a_j``
     - 0
     - 7
     - 15
     - 22
     - 30
     - 37
     - 45
     - 52
   * - block row 1, ``b_j``
     - 3
     - 11
     - 19
     - 28
     - 36
     - 44
     - 53
     - 59

The parity part is dual-diagonal, ``[I 0; I I]``, so

``p_0 = rot(d_0, a_0) XOR ... XOR rot(d_7, a_7)`` and
``p_1 = p_0 XOR rot(d_0, b_0) XOR ... XOR rot(d_7, b_7)``.

Rows 112 to 127 carry LDPC parity over their RS parity symbols like any other
row.

Output beats
~~~~~~~~~~~~

A row leaves as five beats with no gap between them: four data beats and the
parity beat.

.. list-table:: Beat format
   :header-rows: 1

   * - bits
     - beat 0 to 3
     - beat 4
   * - 59 to 0
     - word of group ``2b``
     - ``p_0``
   * - 119 to 60
     - word of group ``2b + 1``
     - ``p_1``
   * - 123 to 120
     - track
     - track
   * - 126 to 124
     - beat number ``b``
     - 4
   * - 127
     - 1 on beat 0 of row 0, else 0
     - 0

Rows are sent in order 0 to 127. The track of row ``r`` is
``(r + rotation) mod 16``. A sub data set's rotation is
``(rotation start + sets since start) mod 16`` and its set number is
``set number start + sets since start``. Both are latched when the packer opens
the slot, and are carried with the slot to the framer. "Sets since start" counts
the slots opened since the working copies were last loaded.

Units
-----

Every unit is one module in ``rtl/``. SRAMs, clock gates and synchronisers are
used only through their wrappers.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``dsf_top``
     - ports, unit instances, scan port declarations
   * - ``dsf_deep_top``
     - the derivative's top, ``dsf_top`` with ``SLOTS`` = 4 and its own
       ``BLOCK_ID``
   * - ``dsf_clkctl``
     - cfg_clk as core_clk through a clock gate enabled every other cycle,
       reset synchronisers, ``cfg_phase``, test-mode overrides
   * - ``dsf_packer``
     - two-entry skid buffer at the pins, length headers, declared length
       against ``tlast``, gearbox to 60-bit words, slot open, fill and close,
       flush with zero words
   * - ``dsf_buffer``, ``dsf_sram_bank``
     - eight bank wrappers around ``RM_IHPSG13_1P_256x64_c2_bm_bist``
       (``RM_IHPSG13_1P_512x64_c2_bm_bist`` with ``DSF_DEEP`` defined), each
       with its 60-bit read-data register at the macro pins
   * - ``dsf_bank_arb``
     - requestor counters, skewed bank indices, per-bank round-robin grant,
       macro address, enables and write data select
   * - ``dsf_colmux``
     - selection of the read registers into the words of the column pass
   * - ``dsf_rs_enc``, ``dsf_rs_column``
     - ``COLUMNS`` column encoders, parity hand-off, parity words to the buffer
   * - ``dsf_ldpc_enc``
     - row parity from the row's eight data words
   * - ``dsf_framer``
     - row buffer, bank-to-group rotation, beats, track tags, credits,
       output register
   * - ``dsf_csr``
     - AXI4-Lite slave on cfg_clk, control and status registers, counters
       read from the core
   * - ``dsf_clock_gate``, ``dsf_sync``
     - wrappers of ``sg13g2_slgcp_1`` and of the two-stage synchroniser

``COLUMNS`` is a parameter of ``dsf_top`` (6, 12 or 18, whole groups). A column
pass encodes ``COLUMNS / 6`` groups, so there are ``48 / COLUMNS`` passes. At
18 columns the passes take groups 0 to 2, 3 to 5 and 6 to 7.

Requestors
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requestor
     - kind
     - words per cycle
     - address
     - raised when
   * - packer write
     - 0
     - 1
     - filling slot, rows 0 to 111
     - the packer holds a complete word
   * - column read
     - 1
     - one per group of the pass
     - encoding slot, rows 0 to 111
     - the slot is closed and the group's pass is running
   * - parity write
     - 2
     - up to ``COLUMNS / 6``
     - encoding slot, rows 112 to 127
     - parity of the previous pass is waiting
   * - row read
     - 3
     - up to 8
     - reading slot, any row
     - five credits reserved and the output free 4 cycles after any grant

In each bank the arbiter grants one request per cycle. The four kinds are taken
in round-robin order: a bank keeps the kind it granted last, and the next kind
after it that requests wins. Two requests of one kind in one bank (two groups
of a column pass, or of a parity write) are ordered by group, the lower group
first. A bank that grants nothing keeps its pointer.

The groups of a column pass keep their own row counters and step on their own
grants, so a word granted alone is never read twice. Each column encoder steps
when its group's word arrives. A pass ends when its last group has been
granted row 111.

The row reader takes the rows of a slot in order. It starts a row only when
five credits can be reserved, no credit-limit load is pending, and the output
will be free 4 cycles after any grant, that is, no earlier than 5 cycles after
the last grant of the row before. A parity row (112 to 127) starts only after
every parity word of its slot has been written. The row's words are requested in
their eight banks, and each is requested until it is granted.

Slots
~~~~~

Slots are used alternately, starting with slot 0 (in turn over four slots in
the derivative).

.. list-table::
   :header-rows: 1

   * - state
     - owner
     - leaves it when
   * - free
     - packer
     - the packer places the first bit of a header or of record data in it
       (opened)
   * - filling
     - packer
     - its 896th data word is granted (closed)
   * - closed
     - encoder
     - the column encoder is idle and takes it
   * - encoding
     - encoder, parity writer, row reader
     - the last row read of row 127 is granted (freed)

Data rows of a closed slot may be read before or during its column phase.
A flush closes the sub data set that holds the end of the last record taken
at the stream input before it acts, and the packer writes zero words to the end
of row 111 (section Packer).

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - grant; macro address, enable and write data driven
   * - 1
     - SRAM access
   * - 2
     - read-data register at the macro; column select or row rotation
   * - 3
     - column words into the RS encoders, or word into the row buffer
   * - 4
     - first beat of the row at the output pins

A row's first beat leaves exactly 4 cycles after the grant of its last word,
and its five beats leave back to back. The LDPC parity is ready in the cycle
after the fourth data beat. ``wch_credit`` and the stream inputs are registered
at their pins before use.

The arbiter loop is one cycle. In it a requestor's counter forms its bank
index, the bank grant is made, and the grant both updates the counter and
drives the macro's address, ``A_MEN``, ``A_WEN`` and ``A_REN``. Write data is
registered ahead of the grant, and the grant only selects it.

Throughput
~~~~~~~~~~

A fill is exactly 896 packer writes, plus the grants that the packer loses to
other requestors in its bank. At full input rate (8 bytes of record data every
cycle, records of 64 bytes or more) the interval between sub data sets is set by
the fill, about 1,000 cycles, against a limit of 1,200. Records of a few bytes
are limited by the input instead. The row reader keeps up with the fill only
when the working credit limit is at least 11 plus the credit round trip (the
cycles from a beat at the pins to its ``wch_credit`` pulse). At the floor of 5
with credits returned at once it starts one row every 11 cycles, and a sub data
set takes about 1,470 cycles.

Credits
~~~~~~~

The framer keeps three counts whose sum is the working credit limit: credits
available, credits reserved for a started row, and beats in flight (sent, with
no credit returned yet). A row start moves five credits from available to
reserved, each beat sent moves one from reserved to in flight, and each
returned credit moves one from in flight to available. A credit pulse with no
beat in flight is ignored. At core reset release all credits are available.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - port ``core_clk``
     - 7.5 ns (133 MHz grade), 6.25 ns (160 MHz grade)
     - 40 ns
   * - ``cfg_clk``
     - clock gate in ``dsf_clkctl``, edges 1, 2 and 5 of core_clk
     - two core_clk periods: 15 ns, 12.5 ns
     - as core_clk, the gate held open by ``test_mode``

The rising edges of cfg_clk coincide with every other rising edge of core_clk,
so paths between the clocks are single-cycle paths of one core_clk period and
need no synchroniser. ``cfg_phase`` is high in the core cycle that ends on a cfg_clk
rising edge. The core acts on a command from the cfg domain only in that cycle,
so a command that the cfg domain holds for one cfg cycle acts once.

Resets
~~~~~~

Both reset ports are synchronised to core_clk in assertion and release by
two-stage synchronisers, and reach nothing else. The first stage of each
synchroniser warns the other domain one core cycle ahead of the second. While a
domain's first stage shows reset, the other domain captures nothing from it.
This keeps reset assertion, which clears flops at a clock edge, out of captures
in the running domain. A reset must be held low for at least four core_clk
cycles with the clock running.

.. list-table::
   :header-rows: 1

   * - reset
     - during reset
     - the other domain
   * - ``core_rst_n``
     - slots, packer, arbiter, encoders, framer, credits and counters cleared;
       ``s_axis_tready`` and ``wch_valid`` low; partial sub data sets lost
     - CSR values kept; writes to the control register get SLVERR and have no
       effect; ``STATUS`` reads 1 and the counters read zero
   * - ``cfg_rst_n``
     - CSR registers at their defaults; AXI4-Lite ready and valid outputs low
     - the core keeps running on its working copies

The host and the write channel are reset with ``core_rst_n``. The first beat
after release starts a record, and the credit counts restart at the working
credit limit.

The core keeps working copies of set number start, rotation start and credit
limit. They load from the registers when the core leaves reset and when
software writes the apply command. Set number and rotation take effect at the
next slot that the packer opens. The credit limit loads only when no credit is
reserved and no beat is in flight, and while that load is pending no row
starts.

The cfg_clk divider is reset by a core_clk synchroniser of the condition that
both resets are asserted, so either domain can be reset alone while the other
runs. The divider resets to 1. While both resets are asserted, the clock gate
is therefore open, cfg_clk runs at the core_clk rate and ``cfg_phase`` is high,
and the cfg flops see their reset on clock edges as well as through their reset
pins. When both resets rise in cycle R, the cfg domain leaves reset at edge
R + 3, cfg_clk rises at edge R + 4, one core cycle later, and then at every
other edge.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1, every
clock gate is open through its test input, the synchronised resets follow the
reset ports, and core_clk runs at 40 ns. ``scan_en`` is timed there as an
input with the shift budget, because it turns between the last shift edge and
the capture edge at every scan flop. There
are eight scan chains of equal length, within one flop, stitched by placement.
A chain that crosses between the cfg_clk and core_clk branches gets a lockup
latch (``sg13g2_dllrq_1``), and no chain ends on a synchroniser's first stage.
Every register bank with an enable is clock-gated with ``sg13g2_slgcp_1``.

Speed grades
~~~~~~~~~~~~

The base block is one design with one layout, one GDS and one netlist for each
revision, sold in two speed grades that differ only in the clock that the chip
drives on ``core_clk``. Each revision is signed off at both. The derivative is
sold in the 133 MHz grade alone (section Derivative with 512-word banks).

.. list-table::
   :header-rows: 1

   * - figure
     - 133 MHz grade
     - 160 MHz grade
   * - ``core_clk`` period in ``func``
     - 7.5 ns
     - 6.25 ns
   * - ``cfg_clk`` period in ``func`` (core_clk divided by 2)
     - 15 ns
     - 12.5 ns
   * - ``core_clk`` period in ``shift``
     - 40 ns
     - 40 ns
   * - workload power at the typical corner
     - at most 42.0 mW
     - at most 50.4 mW, the 133 MHz grade's energy per cycle
   * - sub data set interval at full input rate
     - at most 1,200 core cycles (9.0 us)
     - at most 1,200 core cycles (7.5 us)

What does not change between the grades: every behaviour counted in cycles
(packing, column passes, row order, the round robin, the urgent flag's lag, the
credit round trip and the latencies of section Pipeline and latency), the
interval in cycles, the register map, the reset sequence and the modes. The
port budgets are given in nanoseconds and are the same in both grades: stream
3.4 ns, write channel 3.8 ns, AXI4-Lite 7.5 ns and the other ports 3.75 ns in
``func``, and 16 ns in ``shift``, each counted from the mean clock arrival at
the registers, inside and outside. A port therefore has 1.25 ns less of the
period at 160 MHz on its inside (2.5 ns less on AXI4-Lite, whose budget counts
in cfg_clk periods of 12.5 ns). Throughput in bytes per second and power scale
with the clock; energy per cycle does not. A chip may run a 160 MHz part at
133 MHz: it then meets the 133 MHz grade's figures.

The constraints of each mode take the period from the variable
``DSF_CORE_PERIOD`` (7.5 ns when it is unset), which each grade's sign-off sets.
The base's layout is built at 6.25 ns and the derivative's at 7.5 ns.

Micro-architecture
------------------

The model (``model/dsf_model.py``) and the RTL share the timing rules below.
Cycle numbers count core cycles, and an event "at edge n" is seen in cycle n.

Packer
~~~~~~

The stream pins load a two-entry buffer. ``s_axis_tready`` is a flop that is
high when the buffer will hold at most one beat, so a beat taken at edge n can
be used by the packer in cycle n. Each entry holds the beat's byte count (the
``tkeep`` bits set from bit 0 on) and whether that count is below ``tuser``, both
formed at the pins as the beat is taken, in place of ``tkeep``.

In each cycle the packer takes at most one action.

.. list-table::
   :header-rows: 1

   * - action
     - bits pushed
     - when
   * - first beat of a record
     - 20-bit header and up to eight bytes
     - between records, with a beat in the buffer
   * - following beat
     - up to eight bytes
     - in a record, with a beat in the buffer
   * - padding
     - up to eight zero bytes
     - after a ``tlast`` before the declared length
   * - dropped beat
     - none
     - after the declared length, up to ``tlast``
   * - flush
     - up to 64 zero bits, no further than the end of the sub data set
     - between records, with a flush pending and a slot open

The bits of an action are appended to a 144-bit accumulator. The write-data
register loads the lowest 60 bits of the accumulator, this cycle's bits
included, when it is empty or granted in the cycle and 60 bits are there. An
action waits while it would take the accumulator over 144 bits.

A slot opens in the cycle of the action that pushes the first bit of its sub
data set, and that action waits until the slot is free. The slot takes the set
number and rotation of the working copies, which then count up by one. An
``APPLY`` acting in the same cycle loads the working copies instead, and the
slot that opens keeps the values from before it.

A ``FLUSH`` acting at edge a covers every record whose first beat was taken
before edge a, including records whose beats are still in the buffer. A record
whose first beat is taken at edge a or later is not covered. The packer closes
the sub data set that holds the end of the last covered record. From the cycle
after that record's last action, or from edge a if the record has already
ended, it pushes zero bits in every cycle until the sub data set is complete,
ahead of any record waiting in the buffer. A ``FLUSH`` has no effect when its
covered records all lie in sub data sets that are complete or that an earlier
``FLUSH`` is completing. It lapses when its last covered record ends exactly at
the end of a sub data set.

The packer counts, modulo 4, the first beats taken at the pins and the records
it has begun. The pin count less one names the last covered record, which has
ended when the packer is between records and the two counts are equal. A
``FLUSH`` whose last covered record has not ended marks that record, and the
mark acts in the cycle of the record's last action. The record in progress and
two first beats in the buffer are the most that can be open at once, so four
marks are enough.

Data word ``w`` is requested in bank ``(w mod 8 + w / 8) mod 8`` as soon as it
is in the write-data register. Its slot closes at the grant of word 895 and is
closed from the next cycle.

Arbiter
~~~~~~~

All requests come from registers. Each bank's column-read and row-read
requests are registers of the bank's own, loaded at every edge from the next
state of the column lanes and of the row fetch, so they equal what the lanes and
the fetch request in the bank in every cycle. After reset every bank's pointer
is at the row read, so the packer write comes first. The urgent-row change of the
requirements enters as one term per bank, which masks that bank's column-read
and parity-write requests while a row read is requested in it and the urgent
flag is set. The count of beats in flight is a register of the framer.

Column passes
~~~~~~~~~~~~~

The encoder takes the slots in turn. It takes a closed slot in the first cycle
in which it is idle, and the lanes of the first pass request from the next
cycle. Each lane requests rows 0 to 111 of its group and is idle after the
grant of row 111. The next pass requests from the second cycle after the last
lane's last grant. After the last pass the encoder is idle, and it takes the
next slot one cycle later at the earliest.

.. list-table::
   :header-rows: 1

   * - cycle
     - column read granted in cycle G
   * - G + 2
     - word in the read register and selected for its lane
   * - G + 3
     - ``col_step`` with the word, and ``col_last`` for row 111
   * - G + 4
     - after row 111, the lane's 16 parity words requested, row 112 first

A slot's parity rows become readable in the cycle after the grant of its last
parity word.

Parity hand-off
~~~~~~~~~~~~~~~

Each lane keeps one pass's parity in a hand-off register of 16 words. It is
loaded at G + 3, where G is the grant of the lane's row 111, and shifts by one
word at each parity-write grant. No stall keeps the next load off parity that
is still waiting. At 6 and 12 columns the bound below shows that none is
needed.

The lane requests its parity from G + 4. The next pass requests from G + 2 at
the earliest, so its row 111 is granted no earlier than G + 113, and the same
lane loads again no earlier than G + 116. The 16 parity words therefore have at
least 113 cycles, the last of them being the cycle of the next load, in which
the last word may still be granted.

A parity word waits in its bank for at most one grant of each of the three
other kinds before the parity kind has its turn, that is 3 cycles. With two
lanes, the upper lane can also lose that turn to the lower lane in the same
bank, and then waits for a second round of the other kinds. The packer write
cannot take part in both rounds, because its next word in the same bank is at
least seven grants later, and the lower lane cannot come back within the wait,
because it needs eight grants to reach the bank again.

.. list-table:: Parity hand-off bound
   :header-rows: 1

   * - ``COLUMNS``
     - lanes
     - longest wait of a parity word
     - cycles for 16 words
     - cycles available
   * - 6
     - 1
     - 3
     - 64
     - 113
   * - 12
     - 2
     - 6
     - 112
     - 113
   * - 18
     - 3
     - not bounded
     - not bounded
     - 113

At 18 columns the bound does not hold. The third lane can lose the parity turn
to both lower lanes, and the first lane can reach the same bank again while it
waits, so its 16 words are not shown to fit in 113 cycles. The RTL has no stall
for this case. The hand-off assertions in ``dsf_rs_enc`` and ``dsf_bank_arb``
stop a simulation in which a load meets waiting parity. Before 18 columns are
used, a lane must hold its row 111 request while parity of the previous pass
is waiting, as the protocol models assume.

Row reader
~~~~~~~~~~

The row reader takes the rows of the slots in turn, row 0 first. A row starts
in cycle t when, in that cycle, no row is active, four cycles have passed since
the last grant of the previous row, the slot is closed or encoding (with its
parity written for rows 112 to 127), five credits are available and no
credit-limit load is pending. The row's eight words are requested from cycle
t + 1, and the five credits are reserved at the same edge. The next row can
therefore be granted five cycles after the previous row's last grant at the
earliest. The slot is freed by the grant of the last word of row 127 and is
free from the next cycle.

Framer
~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - last word of the row granted in cycle G
   * - G + 2
     - read registers rotated by the row number modulo 8 into group order
   * - G + 3
     - the row buffer holds the whole row
   * - G + 4 to G + 7
     - data beats 0 to 3 at the pins
   * - G + 8
     - parity beat, computed from the row buffer in cycle G + 7

A beat counts as in flight from the cycle in which it is at the pins. A
``wch_credit`` pulse at the pins in cycle c returns its credit at edge c + 2.
At core reset release and at every ``APPLY`` the register value of the credit
limit is taken into a pending load, which completes in the first cycle with no
credit reserved and no beat in flight.

Commands and resets
~~~~~~~~~~~~~~~~~~~

``APPLY`` and ``FLUSH`` act at the cfg_clk edge after the one at which
``CONTROL`` is written, that is core edge E + 2 for a write handshake at edge E,
and only when ``cfg_rst_warn`` is low in the cycle before that edge. A
``core_rst_n`` that rises in cycle R releases the core flops in cycle R + 3.
The working copies load from the registers at edge R + 4, ``s_axis_tready``
rises in cycle R + 4, and the credits are available from cycle R + 5.

A ``STATUS`` read or ``CONTROL`` write whose handshake cycle (the core cycle
that ends on the edge at which the address is taken) is R + 3 or later finds
the core out of reset. A ``STATUS`` read sampled in cycle R + 3 or R + 4 shows
bit 3 set (0x08, and 0x18 on the metal revision in cycle R + 4), and one
sampled from R + 5 the idle value.

ECO revision: urgent row reads
------------------------------

The formatter is delivered in two revisions. The base revision follows the
sections above. The ECO revision adds one rule to the bank arbiter: while the
write channel's buffer is nearly empty, row reads win every bank over column
reads and parity writes. The write channel's buffer depth is not yet fixed, so
both revisions are built, and the ECO revision is made from the routed base
layout by an engineering change. Everything not named in this section is the
same in both revisions, the register map included. A third revision, made from
this one, is given in section Metal revision: urgent flag in STATUS.

Urgent flag
~~~~~~~~~~~

The framer's count of beats in flight stands for the occupancy of the write
channel's buffer: beats that have been sent and whose credit has not yet
returned. It is an upper bound on the occupancy, because a credit is counted
back only after its 2-cycle input path. Credits that are reserved for a started
row are not counted, because their beats have not been sent. The urgent flag
``row_urgent`` is a register of ``dsf_framer``. At every core_clk edge it loads
1 when the count of beats in flight, as held in its register in that cycle, is
3 or less, and 0 otherwise. The core reset clears it.

The decision therefore lags the count by one cycle. A beat that is at the pins
in cycle c is in the count from cycle c and in the flag from cycle c + 1. A
``wch_credit`` pulse at the pins in cycle c leaves the count at edge c + 2 and
reaches the flag at edge c + 3, so it is seen by the arbiter in cycle c + 3.
After core reset release the count is 0, and the flag is 1 from the second
cycle on.

Grant rule
~~~~~~~~~~

In a cycle in which ``row_urgent`` is 1 and the row reader requests a bank,
that bank's column-read and parity-write requests are masked. They are not
granted and do not take part in the round robin, and they stay raised, so they
compete again in the next cycle. The bank grants the row read or the packer
write by the round-robin rule of the base revision, and its pointer moves to
the kind that it granted. Packer writes are never masked, so the row read still
takes its turn against the packer write. In a bank that the row reader does
not request, and in every bank while the flag is 0, the base rule applies.

.. list-table::
   :header-rows: 1

   * - requests in one bank, flag 1
     - grant
   * - row read with column reads, parity writes or both
     - row read
   * - row read and packer write, with or without the others
     - row read or packer write, by round robin from the pointer
   * - no row read
     - as in the base revision

The bank's enable, its address and its write data follow the grant as in the
base revision. A row's words are still requested in all eight banks until each
is granted, its first beat still leaves exactly 4 cycles after the grant of its
last word, and its five beats still leave back to back.

Bounds under urgency
~~~~~~~~~~~~~~~~~~~~

The flag changes only which request a bank grants in a cycle. Rows are started
no faster than in the base revision, since the start conditions are unchanged,
and the row reader requests a bank at most once for each row.

Parity hand-off. In any 7 consecutive cycles one bank can grant at most one
packer write, one read of each column group, one write of the lower parity lane
and two row reads, because a row does not come back to the bank within five
cycles of its previous row's last grant. A parity word therefore waits at most
6 cycles with two lanes and 3 with one, as in the base revision, and the bound
of the parity hand-off (section Parity hand-off) holds at 6 and 12 columns. Against the base
revision a parity word can lose a second grant to the next row, but only in
place of a grant that the base rule gives to another kind. The masked column
reads also delay the next pass, which gives the parity words more time, never
less. The arbiter's protocol model, run with the flag at two and four slots,
finds no parity word waiting longer than 6 cycles. At its reduced size the
longest wait rises from 4 and 5 cycles without the flag to 6 with it, an
urgent row read being granted at both ends of the wait (*Protocol models*,
section Arbiter model).

Sub data set interval. The rule keeps, in each bank, at most one grant of each
other kind ahead of a waiting packer write. Masking moves the bank pointers,
so over a whole sub data set the packer can lose more grants than in the base
revision. Under lasting urgency at full input rate the fill of the reference
model takes about 1,000 cycles against 984 in the base. The limit of 1,200
cycles is met when the working credit limit is at least 11 plus the credit
round trip (the cycles from a beat at the pins to its ``wch_credit`` pulse), as
in the base revision. Below that the row reader waits for credits, one row
every 11 cycles at the floor of 5 with credits returned at once, and the 128
rows of a slot take about 1,400 cycles in either revision.

Late credits. With a working credit limit of 5 to 8, a row starts only with 5
credits available, so at most 3 beats are in flight while it is requested and
every row read is urgent, whatever the credit round trip. At any limit the
count falls to 0 while the output is idle, so the first rows after an idle
output are urgent too.

Credit-limit load. While a load is pending the flag follows the count as
usual. No new row starts, but a row that started before the ``APPLY`` keeps
requesting and masks by the rule above. The load completes in a cycle with no
beat in flight, so the flag is 1 from the next cycle.

Resets. A core reset clears the flag with the rest of the core. As in the base
revision the write channel is reset with the core, so a row cut off by the
reset is not completed and credits of beats sent before it are not returned. A
cfg reset does not reach the flag or the count.

Metal revision: urgent flag in STATUS
-------------------------------------

The metal revision, ``dsf_metal``, is made from the ECO revision once the write
channel's buffer depth was fixed, and is laid out by changes to the metal
layers of the ECO layout. It keeps the ECO revision's grant rule and changes
the flag in two ways: the flag sets at one row of beats in flight in place of
3, and software can read it in ``STATUS``. Everything not named in this section
is as in the ECO revision.

Rule
~~~~

At every core_clk edge ``row_urgent`` loads 1 when the count of beats in
flight, as held in its register in that cycle, is 5 or less, and 0 otherwise.
The core reset clears it. The grant rule of the ECO revision applies to the
flag unchanged.

``STATUS`` bit 4 reads the flag. While the core is in reset ``STATUS`` reads
1, as in the other revisions, so bit 4 reads 0. The other bits and the rest of
the register map are unchanged.

Timing
~~~~~~

The flag lags the count by one cycle, as in the ECO revision. The slave samples
``STATUS`` at the cfg_clk edge that takes the read address, so a read returns
the flag of the core cycle that ends on that edge. cfg_clk rises at every other
core_clk edge (section Clocks, resets and modes), so of two edges given below
the one that is a cfg_clk edge applies. The read data is then held with
``rvalid`` until the master takes it, one cfg_clk cycle later at the earliest.

.. list-table::
   :header-rows: 1

   * - event at the pins in core cycle c
     - count
     - flag
     - first ``STATUS`` read that shows it
   * - beat sent
     - from cycle c
     - from cycle c + 1
     - address taken at edge c + 2 or c + 3, 1 or 1.5 cfg_clk cycles after
       the beat
   * - ``wch_credit`` pulse
     - from cycle c + 2
     - from cycle c + 3
     - address taken at edge c + 4 or c + 5, 2 or 2.5 cfg_clk cycles after
       the pulse

After core reset release the count is 0 and the flag is 1 from the second
cycle on.

Bounds under urgency
~~~~~~~~~~~~~~~~~~~~

The bounds of the ECO revision (section ECO revision: urgent row reads) are
worked again below for the threshold of 5.

Parity hand-off. The argument counts the grants of one bank in 7 cycles and
does not depend on the threshold. A parity word waits at most 6 cycles with two
lanes and 3 with one, and the bound of the parity hand-off (section Parity
hand-off) holds at 6 and 12 columns.

Sub data set interval. At a limit of 16 with credits returned 4 cycles after
their beats, the count stays near 5 while rows leave, so the flag is often set
and the packer loses more grants to row reads than in the ECO revision. Under
lasting urgency at full input rate the fill of the reference model takes about
1,000 cycles, as in the ECO revision. The limit of 1,200 cycles is met when the
working credit limit is at least 11 plus the credit round trip, which is where
the interval is claimed (section Throughput). Below that the row reader waits for credits
in every revision, and the threshold does not change when a row may start. At
the floor of 5 one row starts every 11 cycles at best, and every 12 when each
credit returns in the cycle after its beat, the earliest that the reference
model's channel allows. The 128 rows of a slot then take about 1,400 to 1,550
cycles, and no interval is claimed there.

Late credits. With a working credit limit of 5 to 10, a row starts only with
5 credits available, so at most 5 beats are in flight while it is requested and
every row read is urgent, whatever the credit round trip. At any limit the
count falls to 0 while the output is idle, so the first rows after an idle
output are urgent too.

Credit-limit load. While a load is pending the flag follows the count as usual,
and a row that started before the ``APPLY`` keeps requesting and masks by the
rule. The load completes in a cycle with no beat in flight, so the flag is 1
from the next cycle, and a ``STATUS`` read can show bits 3 and 4 set together.

Resets. A core reset clears the flag with the rest of the core, and the write
channel is reset with the core as in the other revisions. A cfg reset does not
reach the flag or the count.

Derivative with 512-word banks
------------------------------

The derivative, ``dsf_deep``, is the base revision with eight
``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks and four sub data set slots in place
of two. It holds twice as many sub data sets while the write channel stalls, so
the host stream stops less often when the tape repositions. It is a parameter
set of the one design, not a second design. The wrapper ``dsf_deep_top``, which
is the block handed off, sets ``SLOTS`` = 4 and the derivative's ``BLOCK_ID``
on ``dsf_top``, and the define ``DSF_DEEP`` in the derivative's file list
selects the 512-word macro in ``dsf_sram_bank``. The two settings go together.
The derivative is always built with ``DSF_DEEP``, and the base never is.
``SLOTS`` is 2 (the default) or 4. The bank wrapper stops the elaboration of a
build whose bank address width, set by ``SLOTS``, does not fit the macro that
``DSF_DEEP`` selects.

The derivative carries the base revision's function. From release 1.7 it also
has an ECO revision with the urgent row reads (section ECO revision of the
derivative). The metal change is made on the base alone. The sign-off levels
are called ``dsf_deep`` and ``dsf_deep_eco``. Everything not named in this
section is as in the base revision.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - derivative
   * - block
     - ``dsf_top``
     - ``dsf_deep_top``
   * - SRAM banks
     - eight ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 256 x 64 bits, 784.48 x
       118.78 um (93,181 um2) each
     - eight ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 512 x 64 bits, 784.48 x
       191.34 um (150,102 um2) each
   * - slots
     - two, 0 and 1
     - four, 0 to 3
   * - bank address ``128s + r``
     - 8 bits
     - 9 bits
   * - ``ID``
     - 0x44534631
     - 0x44534634
   * - sub data sets held when the stream input stops in a write-channel stall
     - 2
     - 4
   * - speed grades
     - 133 MHz and 160 MHz
     - 133 MHz
   * - revisions
     - base, ECO and metal
     - base and ECO

Slots and buffer
~~~~~~~~~~~~~~~~

The four slots are opened, encoded and read in turn, starting with slot 0, and
slot 3 is followed by slot 0. Word (slot ``s``, row ``r``, group ``g``) is
stored in bank ``(g + r) mod 8`` at address ``128s + r`` as in the base, with
``s`` from 0 to 3, so the address is 9 bits wide. Each slot keeps its own
state, track rotation and flag that its parity words are written, in arrays of
``SLOTS`` entries.

Every slot rule of the base stands as it is (sections Slots, Packer, Column
passes and Row reader). The packer opens the next slot in turn when it is free,
and closes it at the grant of its word 895. The encoder takes the next closed
slot in turn when it is idle. The row reader takes the rows of each slot in
order, and a slot is freed by the grant of the last word of its row 127. The
encoder can therefore run ahead of the row reader by up to ``SLOTS`` - 1 slots,
that is three. No cycle given in the sections Pipeline and latency and
Micro-architecture changes. Only the width of the slot indices and of the bank
address changes.

Write-channel stall
~~~~~~~~~~~~~~~~~~~

While the write channel returns no credits, the row reader cannot start a row,
and the slot that it reads is not freed. The packer keeps filling the slots
behind it and the encoder keeps encoding them. The stream input stops when the
packer needs a slot to open and none is free. The action that pushes the first
bit of the next sub data set then waits (section Packer), the packer takes no
further beat, and ``s_axis_tready`` falls once the two-entry buffer at the pins
holds two beats. The block then holds four sub data sets, the one whose rows
wait for credits and the three behind it, where the base holds two. If a record
runs on across the end of the fourth set, the action that pushes that set's
last bits also pushes the next set's first bits, so it waits too, and the
fourth set closes only after the slot has opened.

The stream resumes when the row reader frees a slot and the packer opens it.
The grant of the last word of that slot's row 127 in cycle G frees the slot,
which is free from cycle G + 1. After a stall the accumulator holds less than
one word, so the waiting action is taken in cycle G + 1 and opens the slot in
that cycle. When that action takes a beat from the buffer (the first beat of a
record or a following beat), the buffer will hold at most one beat, and
``s_axis_tready`` is high from cycle G + 2. These are the base's rules, with
the slots counted modulo 4 in place of 2.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x44534634 on the derivative (0x44534631 on the base). ``STATUS``
keeps the base's bits. Bit 1 is set while any of the four slots is filling and
bit 2 while any of them is encoding, and bits 0 and 3 are those of the base
(core in reset, credit-limit load pending). A closed slot that waits for the
encoder counts in neither bit 1 nor bit 2. Bit 4 reads 0 as on the base
revision, since the derivative has no metal revision. The rest of the register
map is that of the base.

The resets act as in the base's table (section Resets). A core reset alone
clears all four slots with the packer, arbiter, encoders, framer, credits and
counters, so every sub data set that the slots hold is lost, as on the base.
The cfg-domain registers keep their values, ``STATUS`` reads 1 and the counters
read zero until the core leaves reset. A cfg reset alone sets the CSR registers
to their defaults and leaves the core, with its four slots, running on its
working copies.

Speed grade, power and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is sold in the 133 MHz grade alone, and its layout is built and
signed off at 7.5 ns. The 512-word bank reads in 6.42 to 6.73 ns at the slow
corner, against 5.15 to 5.46 ns for the 256-word bank. At 7.5 ns the read path
keeps about 0.55 ns by estimate, and +0.496 ns on the released layout (bank 2,
run 98). At 6.25 ns there is no SRAM clock window, because the bank
clocks would need about 0.65 ns more lead than the arbiter loop's address and
enable paths can give.

The larger banks take about a quarter more energy a write and two fifths more a
read at the typical corner. At the workload's 1,920 reads and 1,024 writes a
sub data set, the SRAMs' share of workload power rises from the base's 7.46 mW
(run 88) to about 10.0 mW, and the power goal rises by those 2.5 mW. On the
released layout the derivative's SRAMs draw 9.43 mW (run 98).

.. list-table::
   :header-rows: 1

   * - figure
     - base revision, 133 MHz grade
     - derivative
   * - ``core_clk`` period in ``func``, ``cfg_clk`` period, ``shift`` period
     - 7.5 ns, 15 ns, 40 ns
     - 7.5 ns, 15 ns, 40 ns
   * - port budgets
     - section Speed grades
     - as the base
   * - workload power at the typical corner
     - at most 42.0 mW
     - at most 44.5 mW
   * - sub data set interval at full input rate
     - at most 1,200 core cycles (9.0 us)
     - at most 1,200 core cycles (9.0 us)

The interval at full input rate is set by the fill, as on the base, because a
fill is 896 packer writes whatever the slot count. The die is at most 3,592,600
um2, on a 3:2 core at 56% utilisation like the base's. The outline is derived
in *Floorplan of the derivative*, section Outline of the derivative.

ECO revision of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision of the derivative, ``dsf_deep_eco``, adds to the derivative
the urgent row reads of the base (section ECO revision: urgent row reads), with
the same change to the RTL. The
flag is set in a cycle when 3 or fewer beats were in flight one cycle earlier,
and while it is set a row read wins its bank over column reads and parity
writes. The rule does not depend on the slot count, so it acts on the rows of
any of the four slots. ``STATUS`` and ``ID`` are the derivative's, bit 4 reads
0, and the block is sold in the 133 MHz grade alone.

The flag changes no figure of the derivative's write-channel stall. A stalled
channel returns no credits, so at the default limit of 16 the 15 beats of the
last three rows stay in flight and the flag is clear, and the block holds four sub data
sets when the stream input stops, as the derivative does. The interval at full
input rate stays the fill's, at most 1,200 core cycles, also under credit
pressure.
