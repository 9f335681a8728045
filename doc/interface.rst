Abingdon-DEMOD interface
========================

The chip has three ports in normal operation. The front end writes the subcarriers of both
antennas into the link port on the west side, the LLR port on the east side sends the
deinterleaved soft bits to the decoder, and you control the chip over SPI on the north side,
where the interrupt and lock outputs are too. This document gives everything that can be
seen at the pins and registers, with the numbers a testbench checks. The processing behind
the ports is in *Abingdon-DEMOD specification*, and the pad positions are in
*Abingdon-DEMOD integration notes*.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 22 12 32

   * - Port
     - Dir
     - Side
     - Pad cell
     - Timed by
     - Function
   * - ``link_data[11:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``link_clk``
     - link words, two's complement samples or headers. ``link_data[3:0]`` are also the
       scan inputs.
   * - ``link_valid``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``link_clk``
     - a word is present
   * - ``link_sym_start``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``link_clk``
     - the word is a symbol header
   * - ``link_clk``
     - in
     - west
     - ``sg13g2_IOPadIn``
     -
     - link clock, forwarded by the front end
   * - ``spi_sclk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     -
     - SPI clock, low between frames
   * - ``spi_cs_n``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - SPI frame select, active low
   * - ``spi_mosi``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - north
     - ``sg13g2_IOPadOut4mA``
     - ``spi_sclk``
     - SPI data out
   * - ``irq``
     - out
     - north
     - ``sg13g2_IOPadOut4mA``
     - ``core_clk``
     - interrupt, active high
   * - ``lock``
     - out
     - north
     - ``sg13g2_IOPadOut4mA``
     - ``core_clk``
     - reception locked, equal to ``LOCK[0]``
   * - ``core_clk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     -
     - core clock
   * - ``rst_n``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - asynchronous
     - reset, active low
   * - ``scan_en``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - ``core_clk`` in test mode
     - scan shift enable, 0 in normal operation
   * - ``test_mode``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - static
     - test mode, 0 in normal operation. It gates off every memory-test compare
       (section Memory test).
   * - ``llr_data[7:0]``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - ``llr_clk``
     - two soft bits. ``llr_data[3:0]`` are the scan outputs while ``scan_en`` = 1.
   * - ``llr_valid``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - ``llr_clk``
     - ``llr_data`` holds a pair
   * - ``llr_block_start``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - ``llr_clk``
     - first pair of a block
   * - ``llr_clk``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     -
     - ``core_clk`` forwarded

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock or reset
     - Requirement
   * - ``core_clk``
     - 85 MHz in normal operation, 20 MHz while scan shifts
   * - ``link_clk``
     - up to 100 MHz, with no phase relation to ``core_clk``
   * - ``spi_sclk``
     - up to 10 MHz, low while ``spi_cs_n`` is high, with no phase relation to ``core_clk``
   * - ``rst_n``
     - low for at least 100 ns. It asserts asynchronously and needs no clock. ``core_clk``
       and ``link_clk`` must run when it rises.


Link port
---------

A word is taken on each rising edge of ``link_clk`` at which ``link_valid`` is 1. A word with
``link_sym_start`` = 1 is a header, with the slot number (0 to 39) in ``link_data[11:6]`` and
the symbol number in the slot (0 to 52) in ``link_data[5:0]``. The header is followed by the
3,076 used subcarriers in frequency order, four words each: antenna 0 I, antenna 0 Q,
antenna 1 I, antenna 1 Q, 12-bit two's complement. ``link_valid`` may drop between any two
words, and at the peak a word arrives every cycle, which is one symbol every 12,305 cycles.
The link has no flow control. ``link_sym_start`` is ignored while ``link_valid`` is 0.

``link_data``, ``link_valid`` and ``link_sym_start`` change between 0.8 ns and 4.0 ns after
a rising edge of ``link_clk`` at the pins and are sampled at the next rising edge.

**Lost words.** A word that the chip cannot take is dropped and flagged, and the flag goes
with the next entry that enters the link FIFO. Words are lost when the link FIFO is full,
while either side of the FIFO is in reset, when a header cuts a partial pair (the words of
that pair), and for data words that arrive after a reset of the link receiver and before its
first header. A reset of the link receiver (``rst_n`` or ``CTRL.LINK_RESET``) sets the flag
too, so the first header after it carries the flag.

**Normal reception.** After any reset the chip waits for a symbol-0 header and starts
reception there. Each following header is in sequence when

* the previous symbol was complete (3,076 pairs),
* the entry does not carry the lost flag,
* the slot number is at most 39 and the symbol number at most 52, and
* either the symbol number is one more than the previous one in the same slot, or the
  previous symbol was 52 and this one is 0, in any slot.

Slots therefore need not be consecutive, and symbol 52 of a slot is processed in full
without waiting for the next slot. While the chip waits for a symbol 0, it drops every other
entry without raising an event, and it takes a symbol-0 header whether or not that carries
the lost flag.

**Settings taken at headers.** ``MOD_NEXT`` is sampled when a symbol-0 header is taken, and
that value goes with the slot's data to the demapper and the deinterleaver, so a slot never
mixes two modulations. ``AVG_DEPTH`` and ``SCRAMBLE_INIT`` are sampled at every header taken.

**Sequence errors.** Any of the following is a sequence error:

* a header out of sequence,
* a header before 3,076 pairs,
* a 3,077th pair,
* an entry that carries the lost flag.

The current symbol is cut at that entry. The previous symbol, which waits in the chip for
the pilots of the cut one, is processed only as far as the grid it needs has arrived. Then
everything is discarded up to the next symbol-0 header, where reception restarts. If the
offending entry is itself a symbol-0 header, reception restarts at once with it. The event
is ``LINK_OVERFLOW`` when the entry carried the lost flag and ``SEQ_ERROR`` otherwise.

At the LLR port, every block whose last soft bit was written before the cut is sent in full.
Symbol 52 needs no grid from a later symbol, so once its 3,076th pair is taken, the slot's last
blocks are sent in full whatever error follows. The unfinished block is never sent. At the
restart it starts again with the first soft bit of the new slot, with the same block number,
stride and head area, while the read of the previous block goes on.


LLR port
--------

The LLR port sends a block row by row, two soft bits per ``llr_clk`` cycle:
``llr_data[3:0]`` is the soft bit of row r, column c, and ``llr_data[7:4]`` that of row r,
column c+1, with c even. A row takes 180 pairs and a block 69,120. ``llr_valid`` marks each
pair, and ``llr_block_start`` is 1 with the pair of row 0, column 0 of each block. A soft bit
is 4-bit two's complement from -7 to +7, and a positive value means bit 0. A slot gives 1, 2
or 4 blocks for BPSK, QPSK or 16QAM.

The port has no back-pressure. ``llr_valid`` drops whenever the read of the block falls
behind, and the pairs of a block then arrive in order with gaps. While ``llr_valid`` is 0,
``llr_block_start`` is 0 and ``llr_data`` holds no meaning (it is 0 after ``rst_n``).

The read of a block starts once its last soft bit has been written, and its first pair leaves
the port 16 core cycles later, unless pairs of the previous block still wait to be sent or a
write takes the bank of the first read. The last soft bit of any block but a slot's last
belongs to a data subcarrier of symbol s, whose grid needs the pilots of symbol s + 1 around
it, so the block is complete once the core has taken the pair of symbol s + 1 given in the
table (pairs counted from 0 in frequency order). A slot's last block ends in symbol 52, which
needs no later symbol, and waits for symbol 52's read pass instead. The table gives the delay
from the ``link_clk`` edge that samples the completing word to the block's first pair at the
pins. The figures were measured at the link peak (run latency1) and include the spread of one
core cycle that the phase of the two clocks gives. They are not bounds that the design
guarantees, because a write that waits at its bank, or the read of the previous block still
running after a restart, delays a block's last write.

.. list-table::
   :header-rows: 1
   :widths: 16 16 36 32

   * - Modulation
     - Block of the slot
     - Completed by
     - First pair after the sampling edge
   * - 16QAM
     - 0
     - pair 745 of symbol 14
     - 49 to 50 core cycles
   * - 16QAM, QPSK
     - 1, 0
     - pair 1,493 of symbol 27
     - 44 to 45 core cycles
   * - 16QAM
     - 2
     - pair 2,227 of symbol 40
     - 49 to 51 core cycles
   * - 16QAM
     - 3
     - the last pair of symbol 52
     - 4,452 to 4,453 core cycles
   * - QPSK, BPSK
     - 1, 0
     - the last pair of symbol 52
     - 2,568 to 2,569 core cycles

``llr_clk`` is ``core_clk`` forwarded through its own output pad, and the outputs are
launched on rising ``core_clk`` edges from registers beside the east pads. At the pins,
``llr_data``, ``llr_valid`` and ``llr_block_start`` change between 1.0 ns and 6.46 ns after
a rising edge of ``llr_clk``. The receiver samples them at the next rising edge, with 5.3 ns
of setup and 1.0 ns of hold. Every LLR pin, ``llr_clk`` included, drives 10 pF.


SPI port
--------

The SPI port is a slave in mode 0, most significant bit first. ``spi_mosi`` is sampled on
the rising edges of ``spi_sclk``, and ``spi_miso`` is launched on rising edges so that the
host samples each bit on the next rising edge. The first byte of a frame is {rw, addr[6:0]},
with rw = 1 for a write.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Frame
     - Rising ``spi_sclk`` edge
     - Meaning
   * - both
     - 1 to 8
     - rw and addr[6:0] on ``spi_mosi``
   * - write
     - 9 to 16
     - data[7:0] on ``spi_mosi``. The write is performed after the 16th edge.
   * - read
     - 9 to 16
     - turnaround byte, ``spi_mosi`` ignored
   * - read
     - 16 to 23 (launch), 17 to 24 (host samples)
     - the register value, bit 7 first, on ``spi_miso``

``spi_miso`` is 0 outside the data byte of a read, and while ``spi_cs_n`` is high. Edges
after the 16th of a write or the 24th of a read are ignored. A frame that ends before its
16th rising edge performs no write.

A write takes effect on one ``core_clk`` edge within 100 ns after the 16th rising edge of
its frame. A read takes the register's value on one ``core_clk`` edge within 100 ns after
the 8th rising edge, into a holding register that stays stable until the data byte has been
sent.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - SPI timing at the pins
     - Value
   * - ``spi_sclk`` period
     - at least 100 ns
   * - ``spi_cs_n`` falling to the first rising ``spi_sclk`` edge
     - at least 50 ns
   * - ``spi_cs_n`` high between frames
     - at least 100 ns
   * - ``spi_mosi`` changes
     - 0 to 50 ns after a rising ``spi_sclk`` edge
   * - ``spi_cs_n`` rises
     - at any time after the last rising ``spi_sclk`` edge of the frame
   * - ``spi_miso`` changes
     - within 50 ns after a rising ``spi_sclk`` edge


Registers
---------

Registers are 8 bits wide. Bits not listed read 0, and writes to read-only registers, to
unlisted bits and to other addresses are ignored. Other addresses read 0. The reset value is
the value after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 8 54

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0xC5
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00
     - [0] ``LINK_RESET``, [1] ``DATAPATH_RESET``. Each bit holds its domain in reset while
       it is 1.
   * - 0x02
     - ``MOD_NEXT``
     - RW
     - 0x02
     - [1:0] modulation of the next slot: 0 BPSK, 1 QPSK, 2 16QAM, 3 16QAM
   * - 0x03
     - ``AVG_DEPTH``
     - RW
     - 0x02
     - [1:0] k, pilot averaging depth 2^k
   * - 0x04
     - ``LLR_SCALE``
     - RW
     - 0x18
     - [4:0] right shift of the raw LLRs
   * - 0x05
     - ``SCRAMBLE_INIT_LO``
     - RW
     - 0x01
     - [7:0] scrambler initial value, bits 7:0
   * - 0x06
     - ``SCRAMBLE_INIT_HI``
     - RW
     - 0x00
     - [3:0] scrambler initial value, bits 11:8
   * - 0x07
     - ``IRQ_ENABLE``
     - RW
     - 0x00
     - [5:0] interrupt enables, one per ``STATUS`` bit ([5] in release 1.3 and later)
   * - 0x08
     - ``STATUS``
     - R/W1C
     - 0x00
     - [0] ``SLOT_START``, [1] ``BLOCK_DONE``, [2] ``LOCK_LOST``, [3] ``LINK_OVERFLOW``,
       [4] ``SEQ_ERROR``, [5] ``BIST_DONE`` (release 1.3 and later). Writing 1 clears a
       bit.
   * - 0x09
     - ``LOCK``
     - RO
     - 0x00
     - [0] lock
   * - 0x0A
     - ``SLOT``
     - RO
     - 0x00
     - [5:0] slot number of the last header taken
   * - 0x0B
     - ``SYMBOL``
     - RO
     - 0x00
     - [5:0] symbol number of the last header taken
   * - 0x0C
     - ``MOD_CURRENT``
     - RO
     - 0x00
     - [1:0] modulation of the slot being received, as sampled at its symbol-0 header
   * - 0x0D
     - ``BIST_MASK``
     - RW
     - 0x00
     - [7:0] memories 0 to 7 to test. Writes are ignored while ``BIST_STATUS.BUSY`` is 1.
   * - 0x0E
     - ``BIST_CTRL``
     - RW
     - 0x00
     - [1:0] memories 8 and 9 to test, [7] ``START`` (write 1 to start a test, reads 0).
       Writes are ignored while ``BIST_STATUS.BUSY`` is 1.
   * - 0x0F
     - ``BIST_STATUS``
     - RO
     - 0x00
     - [0] ``DONE``, [1] ``BUSY``, [2] ``OVERLAP`` (release 1.5 and later)
   * - 0x10
     - ``BIST_FAIL_LO``
     - RO
     - 0x00
     - [7:0] fail flags of memories 0 to 7
   * - 0x11
     - ``BIST_FAIL_HI``
     - RO
     - 0x00
     - [1:0] fail flags of memories 8 and 9
   * - 0x12
     - ``REVISION``
     - RO
     - 0x03
     - [7:0] revision of the part (table below)

Release 1.3 adds ``STATUS[5]``, ``IRQ_ENABLE[5]`` and ``REVISION``, and later releases keep
them. On a release 1.2 part these bits are unlisted, so they read 0 and ignore writes, and
address 0x12 reads 0x00. Release 1.5 adds ``BIST_STATUS[2]``, which reads 0 on earlier parts.
Read ``REVISION`` to tell the releases apart. On a release 1.2 part you must poll
``BIST_STATUS.DONE``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``REVISION``
     - Part
   * - 0x00
     - release 1.2 (address 0x12 is unlisted and reads 0)
   * - 0x01
     - release 1.3
   * - 0x02
     - release 1.4
   * - 0x03
     - release 1.5

``LOCK``, ``SLOT``, ``SYMBOL`` and ``MOD_CURRENT`` read 0 after ``rst_n``, a datapath reset or
a memory test until the next header is taken (for ``MOD_CURRENT``, the next symbol-0 header).
An out-of-sequence header other than a symbol 0 is not taken.

The reset value of ``LLR_SCALE`` is too large for the usual link level, so you must write it
before reception starts. *Abingdon-DEMOD specification*, section Demapper, gives the value
for your link level. ``SCRAMBLE_INIT`` is written as two bytes, and a header taken between
the two writes uses a half-updated value. Write both bytes while the link is idle or
``CTRL.LINK_RESET`` is 1.


Status, interrupt and lock
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``STATUS`` bit
     - Set when
   * - ``SLOT_START``
     - a symbol-0 header is taken, in sequence or at a restart
   * - ``BLOCK_DONE``
     - the read of a block has issued its last read, 10 to 40 core cycles before the block's
       last pair leaves the LLR port, with at most 33 of the block's pairs still to come
   * - ``LOCK_LOST``
     - lock falls from 1 to 0. Every fall sets it, including one caused by a datapath reset.
   * - ``LINK_OVERFLOW``
     - a sequence error caused by an entry with the lost flag
   * - ``SEQ_ERROR``
     - any other sequence error
   * - ``BIST_DONE``
     - ``BIST_STATUS.DONE`` rises at the end of a memory test, so the bit is set on edge
       W + L + 1 (section Memory test). Release 1.3 and later.

``SLOT_START``, ``SEQ_ERROR`` and ``LINK_OVERFLOW`` are set on the ``core_clk`` edge after the
one on which the core takes the entry from the link FIFO. With no entry waiting ahead of it,
that is at most 2 ``link_clk`` cycles plus 5 ``core_clk`` cycles after the ``link_clk`` edge
that samples the entry's last word (7 core cycles at 100 MHz). Entries waiting in the link
FIFO lengthen it. As long as no word is lost, the core takes each entry before the link forms
the 18th entry after it, because the link FIFO, its output register and the link receiver's
output register hold 18 entries in all. At the link peak every such event is therefore set
within 64 core cycles of that edge. An entry behind a full link FIFO, which loses words, waits
as long as the core is held, and the design gives that wait no bound.

A status bit stays set until you write 1 to it. ``irq`` is the OR of the ``STATUS`` bits
whose ``IRQ_ENABLE`` bit is set, registered on ``core_clk``, so it follows a change of
either register one cycle later. Enabling a bit that is already set raises ``irq``.

Lock is high while reception runs without error and every pilot position has been averaged over
enough symbols. Two counts of complete symbols, one per phase, start at 0 at each restart and
saturate at 8. Lock rises when no sequence error has occurred since the restart and both counts
have reached 2^k, with k as sampled at the last header taken. It rises on the second
``core_clk`` edge after the core takes the last pair of the symbol that completes the counts,
one edge later than a status event, so it follows the bounds above with one cycle more (at most
2 ``link_clk`` cycles plus 6 ``core_clk`` cycles with no entry waiting, and 64 core cycles at the
link peak). It falls at a sequence error, at a restart, at a header that raises 2^k above
either count, during a datapath reset and during ``rst_n``. A normal slot boundary does not
affect it. The ``lock`` pin is ``LOCK[0]`` and falls in the same cycle as ``LOCK_LOST`` is set.
``rst_n`` clears ``STATUS`` together with the lock, so it leaves ``LOCK_LOST`` at 0.

``BIST_DONE`` is set once for each test that runs to its end, and only then. A test that
``rst_n`` stops never sets it, because ``rst_n`` clears ``DONE`` with the bit. A start ignored
while ``BUSY`` is 1 has no effect on it. A start after a finished test clears ``DONE`` on its
edge W but leaves ``BIST_DONE`` as it is, so a bit still set from the earlier test stays set
until you write 1 to it. ``CTRL.DATAPATH_RESET`` and ``CTRL.LINK_RESET`` have no effect on
the bit. In test mode the bit is set like any other status bit when the test ends, and
``irq`` follows it once ``IRQ_ENABLE[5]`` is 1.


Memory test
-----------

A built-in self-test (BIST) checks the ten SRAM macros. You select the memories in a mask,
start the test over SPI, wait for ``DONE`` and read one fail flag per memory. The bits of
``BIST_MASK``, ``BIST_CTRL[1:0]`` and the fail flags number the memories as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Bit
     - Memory
     - Words
     - Use
   * - 0 to 4
     - ``u_dint_bank0`` to ``u_dint_bank4``
     - 2,048
     - deinterleaver banks
   * - 5 to 7
     - ``u_symbol_buf0`` to ``u_symbol_buf2``
     - 1,024
     - symbol buffer
   * - 8, 9
     - ``u_pilot_hist0``, ``u_pilot_hist1``
     - 512
     - pilot history of antennas 0 and 1

To run a test:

1. Write ``BIST_MASK`` with the low eight bits of the mask.
2. Write ``BIST_CTRL`` with the two high bits of the mask and ``START`` = 1. The start
   must be the last write, because the test takes the mask as it stands at this write.
3. Read ``BIST_STATUS`` until ``DONE`` is 1. On release 1.3 and later you can instead wait
   for ``STATUS.BIST_DONE``, or for ``irq`` with ``IRQ_ENABLE[5]`` set, and then write 1 to
   ``STATUS[5]``.
4. Read ``BIST_STATUS.OVERLAP`` (release 1.5 and later). If it is 1, ``test_mode`` was high
   during the test and the result is not valid.
5. Read ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``. A fail flag of 1 means that a read of that
   memory returned a value other than the one written.

Read ``DONE`` before the fail flags. The flags are set during the test, so a flag read
before ``DONE`` may still change from 0 to 1.

Keep ``test_mode`` at 0 for the whole test. Each wrapper compares a word one or two edges
after its read, and in test mode the banks' read data is replaced by the bypass (section
Scan). Every stage of each compare is therefore gated off while ``test_mode`` is 1 and on at
least the first three rising ``core_clk`` edges after it falls, through a synchronized copy of the pin,
and a fail flag keeps its value meanwhile. A read made while ``test_mode`` is 1 never sets a
fail flag, also when ``test_mode`` falls before its compare, so a test that ``test_mode``
overlaps, wholly or in part, gives no valid result, even though ``DONE`` rises on W + L as
usual. ``OVERLAP`` tells such a test from a pass. Run it again with ``test_mode`` at 0.

``OVERLAP`` is cleared on edge W, with ``DONE``, and by ``rst_n``. It is 1 after edge W + L if
``test_mode`` was 1 on any rising ``core_clk`` edge from W - 1 to W + L - 2, and 0 if
``test_mode`` was 0 from W - 2 to W + L - 1. ``test_mode`` is asynchronous to ``core_clk`` and
passes through a two-flop synchronizer, so a change within one cycle of either end of that
interval may count or not. The bit rises two edges after the first edge that sees
``test_mode`` high, never falls during the test and holds until the next start or ``rst_n``.
A test that ``test_mode`` does not overlap leaves it 0, and a start ignored while ``BUSY`` is 1
does not change it.

The start takes effect on the ``core_clk`` edge W on which a ``CTRL`` write would change
(section Resets). On edge W ``BUSY`` rises, ``DONE`` and every fail flag are cleared, and the
mask is taken. ``DONE`` rises and ``BUSY`` falls together on edge W + L, with

    L = 26 N + 16

where N is the number of words of the largest memory in the mask (2,048, 1,024 or 512), or 0
for an empty mask. A test of a deinterleaver bank takes 53,264 cycles, 627 us at 85 MHz.
``DONE`` and the fail flags then hold until the next start or ``rst_n``. Writes to
``BIST_MASK`` and ``BIST_CTRL`` are ignored while ``BUSY`` is 1, so a second start cannot cut a
test short. A write whose edge W' (counted as for a ``CTRL`` write) comes on or before W + L is
ignored, and one on W + L + 1 or later is taken. A write of ``BIST_CTRL`` with ``START`` = 0
only sets the two mask bits.

While ``BUSY`` is 1 and ``test_mode`` is 0 the core datapath is held in reset exactly as by
``CTRL.DATAPATH_RESET``. Test mode masks this hold as it masks the ``CTRL`` bits, so that every
reset follows ``rst_n`` while the chains shift. Link words are dropped, ``llr_valid`` is 0 and the block being sent
is lost, lock falls and sets ``LOCK_LOST`` if it was high, and after the test reception
starts at the next symbol-0 header. The datapath reset ends at W + L + 2, or later if
``CTRL.DATAPATH_RESET`` is still 1. SPI works normally during the test. ``LOCK``, ``SLOT``,
``SYMBOL`` and ``MOD_CURRENT`` read 0, because the datapath is held in reset. Apart from these
four, the memory test's own registers and the ``STATUS`` bits above, every register keeps its
value. The test overwrites every word of the memories in the mask, and
the datapath never reads a word that it has not written since its own reset, so no test
result reaches the LLR port.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - During a test
     - Outcome
   * - ``CTRL.DATAPATH_RESET`` set or cleared
     - No effect on the test. The datapath leaves reset only when ``BUSY`` is 0 and the
       bit is 0.
   * - ``rst_n`` falls
     - The test stops at once. ``BUSY``, ``DONE``, the mask and the fail flags read 0 after
       the reset, and the tested memories hold undefined data. Start the test again.
   * - ``test_mode`` rises
     - The test goes on with ``core_clk`` and ends on W + L, but it compares nothing while
       ``test_mode`` is 1 and for three edges after it falls, so it gives no result and
       ``OVERLAP`` is set. Test mode masks the datapath's hold as it masks the ``CTRL``
       bits, but the memories stay with the test until ``BUSY`` falls. SPI
       cannot reach the registers in test mode, so read the result after ``test_mode``
       falls, with ``spi_cs_n`` held high for at least 100 ns after the fall so that the SPI
       port starts its next frame afresh. ``scan_en`` = 1 stops every memory access and makes the result meaningless.
   * - A write to ``BIST_MASK`` or ``BIST_CTRL``
     - Ignored.


Resets
------

No port accepts a transfer while the logic behind it is in reset. Link words are dropped,
SPI frames are ignored and ``llr_valid`` stays 0.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Clears
     - What the other ports see meanwhile
   * - ``rst_n``
     - everything, registers to their reset values, and a memory test that is running
     - Link words are dropped and SPI frames ignored. ``llr_valid``, ``llr_block_start``,
       ``llr_data``, ``irq``, ``lock`` and ``spi_miso`` are 0. ``llr_clk`` keeps running.
   * - ``CTRL.LINK_RESET``
     - the link receiver and both pointers of the link FIFO, with the entries in it
     - Link words are dropped. SPI works normally. The core finishes what it holds, so the
       LLR port sends any finished block and then stops. The first entry after the release
       carries the lost flag. If reception was running, that entry is a sequence error
       (``LINK_OVERFLOW``, and lock falls), and reception restarts at the next symbol 0, or
       at once when the entry is a symbol-0 header.
   * - ``CTRL.DATAPATH_RESET``
     - every core datapath unit and both pointers of the link FIFO
     - Link words are dropped. SPI works normally and the registers keep their values.
       ``llr_valid`` goes to 0 and the block being sent is lost. Lock falls, which sets
       ``LOCK_LOST`` if it was high. After the release reception starts at the next symbol-0
       header, with no error event, and the LLR port sends that slot's soft bits exactly as
       after ``rst_n``.
   * - memory test (``BIST_STATUS.BUSY``)
     - every core datapath unit and both pointers of the link FIFO, as ``CTRL.DATAPATH_RESET``
     - As for ``CTRL.DATAPATH_RESET`` (section Memory test).
   * - ``spi_cs_n`` high
     - the SPI frame logic
     - Nothing outside the SPI port. A write whose 16th rising edge has passed is still
       performed.

If you want to stop reception without a ``LINK_OVERFLOW`` event, set both ``CTRL`` bits.

Every reset asserts at once and is released by a synchronizer on the clock of the logic
behind the port, so the first transfer that a port accepts falls on an exact edge of that
clock. The edges are counted from the instant at which the reset ends, edge 1 being the
first rising edge at which the release meets the recovery time of the synchronizer.

* ``rst_n`` ends when the pin rises. The sign-off constraints bound its path to every reset
  synchronizer at 10 ns, recovery included, so edge 1 is the first or the second rising
  edge after the pin rises, depending on the delay of the board and the chip.
* A ``CTRL`` bit changes on edge W of ``core_clk``, the third rising edge after the 16th
  rising ``spi_sclk`` edge of the write. The count starts at the first ``core_clk`` edge
  that the write meets with setup, which sign-off bounds at one core cycle after the
  ``spi_sclk`` edge. A reset of the link side ends at W. The datapath reset ends two
  ``core_clk`` edges after W, at W + 2.
* The link receiver and the write side of the link FIFO are held while the link reset or
  the datapath reset holds. The datapath reset reaches them through a synchronizer on
  ``link_clk``, so after ``rst_n`` and after ``CTRL.DATAPATH_RESET`` their instant is the
  ``core_clk`` edge that ends the datapath reset. This is edge 2 after ``rst_n`` rises and
  W + 2 after a write. After ``rst_n`` it always comes later than the release of the link
  reset itself.

The two clocks are asynchronous, so in the chip ``link_clk`` edge 1 after a ``core_clk``
edge is the first or the second rising ``link_clk`` edge after it, depending on the phase
of the clocks. Note that neither you nor the front end can know this phase. A word sampled
on the fourth rising ``link_clk`` edge after that ``core_clk`` edge or later is taken in
every phase, a word sampled up to the second is dropped, and the word on the third may be
taken or dropped.

A simulation without delays sees edge 1 as the first rising edge after the instant, and must
keep the instant 1 ns clear of clock edges so that no edge races it. Where the instant is a
``core_clk`` edge, that edge must be 1 ns clear of every ``link_clk`` edge, and the edges
below are then exact.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Reset ends
     - Port
     - First transfer accepted
   * - ``rst_n`` rises
     - link
     - the word sampled on ``link_clk`` edge 3 after ``core_clk`` edge 2. Words up to edge 2
       are dropped.
   * - ``rst_n`` rises
     - SPI
     - a frame whose ``spi_cs_n`` falls after ``core_clk`` edge 3, at which ``spi_cs_n`` must
       still be high. A frame whose ``spi_cs_n`` is low at edge 3 is ignored whole.
   * - ``CTRL.LINK_RESET`` written 0
     - link
     - the word sampled on ``link_clk`` edge 3 after W. Words up to edge 2 are dropped.
   * - ``CTRL.DATAPATH_RESET`` written 0
     - link
     - the word sampled on ``link_clk`` edge 3 after W + 2. Words up to edge 2 are dropped.
   * - memory test ends (``BUSY`` falls on edge W + L)
     - link
     - the word sampled on ``link_clk`` edge 3 after W + L + 2, if ``CTRL.DATAPATH_RESET`` is
       0. Words up to edge 2 are dropped.
   * - ``spi_cs_n`` rises
     - SPI
     - a frame whose ``spi_cs_n`` falls at least 100 ns later, with its first rising
       ``spi_sclk`` edge at least 50 ns after that

The SPI port is armed after ``rst_n`` by a flag that is set on ``core_clk`` edge 5 once
``spi_cs_n`` has been seen high on edge 3, and this is before the first ``spi_sclk`` edge
of a frame that starts after edge 3. The link receiver leaves reset on the same edge as the
write side of the link FIFO, so it forms no entry while the FIFO cannot take one, and a
word sampled before the first allowed edge never reaches the core.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Reset starts
     - Port
     - Transfers refused
   * - ``rst_n`` falls
     - all
     - at once
   * - ``CTRL.LINK_RESET`` written 1
     - link
     - words sampled from ``link_clk`` edge 1 after W, and every entry that the core has not
       yet taken from the link FIFO
   * - ``CTRL.DATAPATH_RESET`` written 1
     - link, LLR
     - words sampled from ``link_clk`` edge 1 after W. ``llr_valid`` is 0 from W, so the
       receiver samples 0 on ``llr_clk`` edge 1 after W, and ``lock`` falls on that edge.

The LLR port sends again once the first block after a reset is complete.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - An SPI write to ``MOD_NEXT`` near a slot boundary
     - ``MOD_NEXT`` is sampled on the ``core_clk`` edge at which the symbol-0 header leaves
       the link FIFO, and that instant is your deadline. A write that takes effect before
       that edge applies to the slot, and one that takes effect on that edge or later
       applies to the next slot. A write whose 16th rising edge comes at least 100 ns
       before the header word is on the link always applies to the slot, and a write made
       after the slot's ``SLOT_START`` is set always applies to the next slot.
   * - ``MOD_NEXT`` written in the middle of a slot
     - It applies to the next slot. ``MOD_CURRENT`` shows the slot being received.
   * - ``AVG_DEPTH`` or ``SCRAMBLE_INIT`` written while symbols arrive
     - The new value applies from the next header taken. A header taken between the two
       bytes of ``SCRAMBLE_INIT`` uses a half-updated value, as given under Registers.
   * - ``LLR_SCALE`` written while a slot is demapped
     - The demapper uses the register as it stands, so the new scale applies from a
       subcarrier that cannot be predicted. Change it while no slot is received if you need
       a defined boundary.
   * - Two writes to one register in one cycle
     - Two SPI writes are at least a frame apart and never meet. The only other writer is
       a status event. A ``STATUS`` event in the cycle of a write of 1 to its bit wins, and
       the bit stays set. Events on different bits in one cycle all set their bits.
   * - A ``STATUS`` read and an event
     - The read returns ``STATUS`` as loaded into the holding register. A later event shows
       in the next read and is not lost. To clear only what you have seen, write back the
       value you read.
   * - ``SLOT_START`` with ``SEQ_ERROR`` or ``LINK_OVERFLOW``
     - An offending symbol-0 header restarts reception at once, so both bits are set in
       the same cycle. The order is free.
   * - A header out of sequence
     - As given under Sequence errors. The current symbol is cut, the held symbol is
       processed only as far as its grid has arrived, and everything is discarded until the
       next symbol 0, where reception restarts. The unfinished block restarts there with the
       same stride and head area.
   * - Link FIFO overflow
     - The word is dropped and the next entry carries the lost flag. That entry is a
       sequence error with ``LINK_OVERFLOW``, handled as any other.
   * - The first SPI frame after ``rst_n``
     - A frame that starts after the bound given under Resets is performed in full. A frame
       in progress when ``rst_n`` is released is ignored whole, and the next frame after
       ``spi_cs_n`` has been high for 100 ns is performed.
   * - ``spi_cs_n`` rising early after the last edge of a write (for example 10 ns after the
       16th rising edge)
     - The write is performed. Its address and data are held in registers that only
       ``rst_n`` resets and that change only when another write completes.
   * - ``spi_cs_n`` rising before the 16th edge
     - No write is performed. A read ends without effect.
   * - ``rst_n`` falling during a frame or within 100 ns after a write
     - Everything is reset, and the write may or may not have taken effect before. The
       registers hold their reset values either way.
   * - Both ``CTRL`` bits changed in one write
     - Each domain follows its own bounds. The order in which they are released is free.
   * - A datapath reset during a slot or a block
     - Everything in the datapath is discarded. Reception starts again at the next symbol 0
       with block count 0.


Scan
----

With ``test_mode`` = 1 and ``scan_en`` = 1, the four scan chains shift on ``core_clk`` at
20 MHz, chain k (k = 0 to 3) from ``link_data[k]`` to ``llr_data[k]``. In test mode every
register runs on ``core_clk``, ``rst_n`` resets every register directly, and the ``CTRL``
reset bits have no effect. With ``scan_en`` = 0 a capture cycle loads the functional input of
every flop.

The SRAM macros are not on the chains. With ``test_mode`` = 1 each memory wrapper bypasses its
macro and passes to the core, in place of the macro's read data, its own write data with the
address and the write enable folded in by XOR: address bit k into data bit k, and the write
enable into the data bit just above the address. The flops that the memories feed therefore
capture a known value, which the scan patterns can predict from the write data, address and
write enable that the chains set. The bypass has no register of its own, so a flop behind a
memory takes the fold of the values at that memory's write pins on its own capture edge. The
byte mask, the macro enable and the read enable are not folded in, so a capture observes none
of them. With ``test_mode`` = 0 the
wrappers pass the read data as before, so normal operation, the 7-cycle latency of the
deinterleaver banks and a memory test run with ``test_mode`` at 0 are unchanged. The chain
lengths are given in *Abingdon-DEMOD integration notes*, section Scan.

Note that the bypass also acts on link words received in test mode. The symbol buffer, the
pilot history and the deinterleaver banks then never return what was written to them, so
reception in test mode gives no meaningful soft bits and lock need not rise. The registers and
the sequencing of the memory test work as in normal operation. The SPI frame logic runs on
``core_clk`` in test mode, so SPI frames cannot be used and ``spi_miso`` has no meaning until
``test_mode`` falls.

A scan test leaves every register, the memory test included, in an arbitrary state, so pulse
``rst_n`` after it before the chip is used again. This holds for ``OVERLAP`` and its
synchronizer too, so a scan shift during a memory test can leave ``OVERLAP`` at 0 with
``DONE`` at 1.
