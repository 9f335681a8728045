Abingdon-DEMOD specification
============================

.. |thesis| replace:: *Implementation of CMMB System using Software Defined Radio (SDR) Platform*
.. |standard| replace:: *GY/T 220.1-2006 Mobile Multimedia Broadcasting, Part 1: Framing Structure, Channel Coding and Modulation for Broadcasting Channel*

Abingdon-DEMOD is the inner receiver of a two-antenna CMMB terminal in the 8 MHz mode.
It takes the frequency-domain subcarriers of both antennas from the front end's FFT,
removes the scrambling, estimates the channel from the scattered pilots, equalizes and
combines the two antennas, demaps the data subcarriers to 4-bit soft bits and deinterleaves
them for the LDPC decoder that follows. The chip is built in IHP SG13G2 with a 68-pad ring,
ten single-port SRAM macros and about 32,000 standard cells, and its datapath runs at 85 MHz.

You control the chip through an SPI register file. Everything seen at the pins, with its
timing and the reset and ordering rules, is given in *Abingdon-DEMOD interface*. Pads, board
and test access are covered in *Abingdon-DEMOD integration notes*.

The design is one flat level. A hardened partition would put a timing boundary across the
bank buses and the equalizer paths and save no run time, so every path is timed in one view.


Data flow
---------

Every unit from the link FIFO to the demapper accepts one subcarrier pair (both antennas)
per core cycle. The link brings at most one pair every four link cycles, so the link is the
only limit on throughput. The cell counts come from synthesis of each unit alone, with
``FREQ_TAPS`` = 4, so they do not add up exactly to the count of the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 20 14 22 10

   * - Unit
     - Module
     - Clock
     - Memories
     - Cells
   * - Link receiver (word assembly, symbol header)
     - ``link_rx``
     - ``link_clk``
     -
     - 183
   * - Link FIFO (Gray pointers, 16 entries)
     - ``link_fifo``
     - ``link_clk`` to ``core_clk``
     -
     - 1,790
   * - Descrambler and subcarrier sorter
     - ``subcarrier_sorter``
     - ``core_clk``
     -
     - 1,279
   * - Pilot estimator (LS estimate, time averaging, time interpolation)
     - ``pilot_estimator``
     - ``core_clk``
     - ``u_pilot_hist0``, ``u_pilot_hist1`` (512x64)
     - 3,460
   * - Symbol buffer
     - ``symbol_buffer``
     - ``core_clk``
     - ``u_symbol_buf0`` to ``u_symbol_buf2`` (1024x64)
     - 983
   * - Frequency interpolator
     - ``freq_interp``
     - ``core_clk``
     -
     - 8,726
   * - Equalizer and maximal-ratio combiner
     - ``equalizer``
     - ``core_clk``
     -
     - 9,308
   * - Max-log demapper
     - ``demapper``
     - ``core_clk``
     -
     - 1,424
   * - Deinterleaver and bank crossbar
     - ``deinterleaver``, ``bank_crossbar``
     - ``core_clk``
     - ``u_dint_bank0`` to ``u_dint_bank4`` (2048x64)
     - 4,779
   * - LLR port
     - ``llr_tx``
     - ``core_clk``
     -
     - 16
   * - Memory test controller (March C- and masked passes, fail flags)
     - ``mem_bist``
     - ``core_clk``
     - all ten, through their BIST pins
     - 315
   * - SPI slave and register file
     - ``spi_slave``, ``reg_file``
     - ``spi_sclk``, ``core_clk``
     -
     - not synthesized alone
   * - Sequencing, lock, interrupt, resets, test control
     - ``demod_ctrl`` and wrappers
     - all
     -
     - not synthesized alone

Synthesis of the whole chip gives 31,703 cells without buffers and ties and 33,393 in all,
counting the 68 pad cells and the ten macros (run synth-2 in *First synthesis and the size
parameter*). Two units are larger than estimated before synthesis. The link FIFO (1,000
estimated) stores 16 entries of 50 bits, which alone take 800 flops. The equalizer (7,000
estimated) uses three multiplies per antenna for the complex product, and the channel power
adds a square of each of the four channel components, ten multipliers in all.

The memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
and ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, each behind its own wrapper (``sram_512x64``,
``sram_1024x64``, ``sram_2048x64``). The wrappers drive the BIST inputs from the memory test
(section Memory test), tie ``A_DLY`` high, and hold ``A_MEN`` and ``A_BIST_MEN`` low while
``scan_en`` is asserted.
Clock gates (``clock_gate`` on ``sg13g2_slgcp_1``), synchronizers (``sync_2ff``), reset
synchronizers (``reset_sync``) and test clock multiplexers (``clock_mux``) are wrappers too.

The rates follow from the link format and the core clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Derivation
   * - One symbol on the link
     - 12,305 words, 123.05 us
     - one header and 4 x 3,076 words at 100 MHz
   * - Link peak
     - 24,998 pairs/ms
     - 3,076 pairs in 123.05 us
   * - Datapath capacity
     - 85,000 pairs/ms (3.40 times the link peak)
     - one pair per 11.76 ns cycle
   * - 16QAM soft bits arriving
     - at most 1.18 per core cycle
     - 4 bits per pair at the link peak
   * - LLR port drain
     - 2 soft bits per core cycle
     -
   * - Deinterleaver bank accesses at the 16QAM peak
     - at most 0.30 writes and 0.50 reads per cycle in all five banks
     - one lane write per subcarrier, one read per two LLR cycles
   * - One block at the 16QAM peak
     - written in about 138,500 cycles, read in 69,120
     - 34,560 subcarriers at 2,610 per 10,459 cycles, 138,240 soft bits at 2 per cycle


Subcarrier map
--------------

The link carries the 3,076 used subcarriers of each symbol in frequency order, numbered
m = 0 to 3075. The symbol phase is the symbol number in the slot modulo 2. There are 384
scattered pilots, index p = 0 to 383, at

::

   m = 8p + 1 + 4*phase     for p < 192
   m = 8p + 3 + 4*phase     for p >= 192

so an even symbol carries them at 8p+1 and 8p+3 and an odd symbol at 8p+5 and 8p+7
(|thesis|, section 5.2.1 Symbol Structure Analysis, and the |standard| in its clause on
scattered pilots). Every scattered pilot carries 1+0j (|thesis|, section 3.4.1
Frequency-division multiplexing).

The 82 continual pilots are the 8 MHz table of the |standard|, clause on continual pilots.
The sorter drops them. Their positions are

::

      0   22   78   92  168  174  244  274  278  344  382  424  426  496  500  564
    608  650  688  712  740  772  846  848  932  942  950  980 1012 1066 1126 1158
   1214 1244 1276 1280 1326 1378 1408 1508 1537 1538 1566 1666 1736 1748 1794 1798
   1850 1860 1916 1948 2008 2062 2094 2124 2132 2142 2226 2228 2302 2334 2362 2386
   2424 2466 2510 2574 2576 2648 2650 2692 2732 2800 2802 2872 2876 2906 2976 2982
   3058 3075

No continual pilot falls on a scattered pilot of either phase, so every other subcarrier
is data, exactly 2,610 a symbol. The data index d = 0 to 2609 counts them in increasing m.


Descrambling
------------

The sorter removes the scrambling from every used subcarrier, pilots and data alike,
because the standard scrambles them with one sequence (|standard|, clause on scrambling).
The scrambler is a 12-bit register r, loaded from ``SCRAMBLE_INIT`` at each symbol's
header and stepped twice per subcarrier::

   o = r[11] ^ r[10] ^ r[7] ^ r[5]
   r = {r[10:0], o}

The outputs o_0, o_1, ... give subcarrier m the signs s_I = 1 - 2*o_(2m) and
s_Q = 1 - 2*o_(2m+1). For each antenna the descrambled value is

::

   y_I = x_I*s_I + x_Q*s_Q
   y_Q = x_Q*s_I - x_I*s_Q

in 13 bits, from -4096 to +4095. Two sums can reach +4096, and both wrap to -4096. y_I does
so when x_I = x_Q = -2048 and s_I = s_Q = -1, and y_Q when x_I = x_Q = -2048, s_I = -1 and
s_Q = +1. Every other input gives the exact value. Note that ``SCRAMBLE_INIT`` = 0 keeps the
register at zero, so every sign is +1 and the link values pass unchanged.

Because a scattered pilot is 1+0j, its least-squares channel estimate is its descrambled
value y (|thesis|, section 5.2.3 Frequency Domain Estimator).


Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Quantity
     - Bits
     - Format
   * - Link sample x
     - 12
     - signed integer
   * - Descrambled value y
     - 13
     - signed integer, +4096 wraps to -4096 (see Descrambling)
   * - Pilot estimate e, average A, grid point G
     - 16
     - signed, 3 fractional bits (e = 8y)
   * - Interpolation coefficient C
     - 10
     - signed, 256 is 1.0
   * - Channel estimate H
     - 16
     - signed, 3 fractional bits, saturated
   * - Z_I, Z_Q
     - 32
     - signed, exact
   * - P
     - 33
     - unsigned, exact
   * - Raw LLR L
     - 35
     - signed
   * - Soft bit
     - 4
     - two's complement, -7 to +7

Every ``>>>`` below is an arithmetic shift, which rounds toward minus infinity.


Pilot estimation
----------------

Each antenna has its own pilot history, ``u_pilot_hist0`` for antenna 0 and
``u_pilot_hist1`` for antenna 1. Word p holds position p for both phases.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - [15:0]
     - even-phase average, I
   * - [31:16]
     - even-phase average, Q
   * - [47:32]
     - odd-phase average, I
   * - [63:48]
     - odd-phase average, Q

The estimates are averaged per position over symbols of the same phase with a first-order
recursive average of depth 2^k, so no divider is needed. This replaces the plain mean over
T symbols of the |thesis|, section 5.2.2 Time Domain Estimator. For pilot p of a symbol,
for each antenna and component::

   e = y <<< 3
   A = e                       if this phase has not been loaded since the last restart
   A = A + ((e - A) >>> k)     otherwise

k is ``AVG_DEPTH`` as sampled at the symbol's header. The phase flags are cleared at a
restart and set at the end of the first symbol of that phase. Reception always restarts at
a symbol 0, so symbol 0 loads the even phase and symbol 1 the odd phase. The first estimate
of each phase is taken as it is, so the SRAM's power-up contents never reach the output.

The grid for symbol s takes its own phase from the history and the other phase by
interpolation in time. Symbols 0 and 52 of a slot are both even, so each has a neighbour
of the other phase on one side only.

.. list-table::
   :header-rows: 1
   :widths: 16 32 52

   * - Symbol s
     - Own phase
     - Other phase
   * - 0
     - A_even as left by symbol 0
     - A_odd after the update by symbol 1
   * - 1 to 51
     - A of its phase as left by symbol s
     - (A of the other phase before the update by s+1, plus A after it) >>> 1, with a 17-bit
       sum
   * - 52
     - A_even as left by symbol 52
     - A_odd as left by symbol 51

The grid of position p for symbols 0 to 51 is produced when pilot p of symbol s+1 is
processed. For symbol 52 a read pass runs after the symbol's last pair, so the slot's last
block is released at its own end, also when the next slot on the link is not the next one
in time. The read pass must read position p before the next symbol 0 updates it, and the
pilot input is stalled if needed.

The estimator sends the frequency interpolator one 128-bit item per position, in
increasing p, 384 a symbol. An item holds the even and odd grid points of both antennas
(I and Q, 16 bits each) and is tagged with first (p = 0), last (p = 383), the symbol
number, slot start (symbol 0 of a slot) and the slot's modulation. At a restart that cuts a
symbol, or that finds a complete symbol still waiting for its grid, it sends an abort item in
place of the grid items that will not come. The abort item carries the skip count defined
under Frequency interpolation. Restarts that follow one another before the item is sent add
their counts into one item.


Symbol buffer
-------------

Data subcarriers wait in the symbol buffer until symbol s+1 has delivered the pilots that
the frequency filter needs. The buffer is a circular store of 3,072 words, and word address
a is held in bank a mod 3 (``u_symbol_buf0`` to ``u_symbol_buf2``) at index a div 3. A word
is {m[11:0], a1q, a1i, a0q, a0i}, with the 13-bit descrambled values and a0i in [12:0].
Words are read in the order written. It is full at 3,072 words.

The write of symbol s+1 and the read of symbol s can meet on one bank, because the lag
between them changes at every pilot. The write then goes first and the read follows in the
next cycle. The datapath runs 3.4 times faster than the link, so this costs no throughput.


Frequency interpolation
-----------------------

The grid has spacing 4 in each half of the band and spacing 6 once, at the centre. To keep
the filter off that gap, each half is interpolated alone:

* half 0 (m <= 1537) has points G0[i] at f = 1 + 4i, i = 0 to 383, with i = 2p + phase
  for p < 192,
* half 1 (m >= 1538) has points G1[i] at f = 1539 + 4i, with i = 2(p - 192) + phase.

For a data subcarrier m in half h, with f0 = 1 or 1539 and T = ``FREQ_TAPS``::

   u     = m - f0                        (-1 to 1536)
   k     = floor(u / 4)
   delta = u mod 4                       (0 to 3)
   j_min = -floor((T - 1) / 2)
   j_max = j_min + T - 1
   H     = sat16((sum over j = j_min..j_max of C[delta][j] * G_h[clamp(k + j, 0, 383)] + 128) >>> 8)

for each antenna, I and Q. At the band edges and on either side of the centre gap the clamp
repeats the outermost point of the half. The coefficients are the Lagrange weights at
x = delta/4 over the nodes j_min to j_max::

   C[delta][j] = round(256 * prod over i != j of (delta - 4i) / prod over i != j of 4(j - i))

rounded half away from zero, 10-bit signed, and C[0][j] is exactly 256 at j = 0 and 0
elsewhere. T = 2 is linear interpolation, one of the methods compared in the |thesis|,
section 5.2.4 Interpolation. The RTL computes the table at elaboration in a constant
function with integer arithmetic, and the reference model prints it for T = 2 to 6. For
T = 4 (j = -1 to 2) the rule gives:

.. list-table::
   :header-rows: 1

   * - delta
     - j = -1
     - j = 0
     - j = 1
     - j = 2
   * - 0
     - 0
     - 256
     - 0
     - 0
   * - 1
     - -14
     - 210
     - 70
     - -10
   * - 2
     - -16
     - 144
     - 144
     - -16
   * - 3
     - -10
     - 70
     - 210
     - -14

Subcarrier m of symbol s is processed once every grid item it needs has arrived, that is
up to the position p of clamp(k + j_max). For each data subcarrier the interpolator passes
on H and y of both antennas, the slot-start tag (on the first data subcarrier of symbol 0)
and the slot's modulation.

A symbol is held by the interpolator once the first grid item of that symbol has arrived.
When an abort item arrives, the interpolator processes the held symbol as far as its grid has
arrived, discards the rest of that symbol's data words, and then discards as many further words
as the skip count. The skip count is every data word in the symbol buffer after the held
symbol's rest, made up of

* the data words of the cut symbol that the sorter had written to the symbol buffer, and
* 2,610 more when a complete symbol was owed its grid but none of that grid had been sent,
  because that symbol was never held.

With no symbol held, only the skip count is discarded.


Equalizer and combiner
----------------------

The equalizer multiplies y by the conjugate of H instead of dividing by H (|thesis|,
section 5.3 Equalizer) and adds the two antennas (maximal-ratio combining). The division by
the channel power is never made. Instead the demapper scales its thresholds by that power.

::

   Z_I = sum over a of (H_aI*y_aI + H_aQ*y_aQ)
   Z_Q = sum over a of (H_aI*y_aQ - H_aQ*y_aI)
   P   = sum over a of (H_aI^2 + H_aQ^2)

All three are exact.


Demapper
--------

The demapper computes max-log soft bits (|thesis|, section 5.4.3 MAX Approach), with every
decision threshold scaled by P. A positive raw LLR means bit 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``MOD_NEXT`` of the slot
     - Raw LLRs
   * - 0 (BPSK)
     - L0 = Z_I
   * - 1 (QPSK)
     - L0 = Z_I, L1 = Z_Q
   * - 2 and 3 (16QAM)
     - L0 = Z_I, L1 = Z_Q, L2 = T16 - abs(Z_I), L3 = T16 - abs(Z_Q)

with the 16QAM threshold

::

   T16 = (P * 81) >> 10

81/128 is the level 2/sqrt(10) between the inner and outer amplitudes. The further shift
of 3 is needed because H carries three fractional bits, and Z holds H once while P holds it
twice. Each soft bit is clamp(L >>> ``LLR_SCALE``, -7, +7) in 4-bit two's complement.

A slot's data subcarriers are numbered in order of symbols and, within a symbol, of m.
Subcarrier d gives soft bits b*d to b*d + b - 1 (b = 1, 2 or 4 for BPSK, QPSK or 16QAM) in
the order L0, L1, L2, L3. A slot has 53 x 2,610 = 138,330 data subcarriers. Those with
d >= 138,240 (the last 90 of symbol 52) are dropped, so each slot carries exactly 1, 2 or
4 blocks, and soft bit i of the slot goes to block i div 138,240. The demapper passes up to
four soft bits a beat to the deinterleaver, with their count and the slot-start tag.

You choose ``LLR_SCALE`` from the signal level and write it before reception starts. At a
link level of about -12 dBFS RMS per component, with pilots and data of unit power, y is about
1,000 and H about 8,200 per antenna, so Z is about 2^24 times the transmitted amplitude over
both antennas. The test vectors use 21 for 16QAM and 22 for QPSK and BPSK at that level,
which spread the soft bits over the 4-bit range. The reset value of 24 (0x18) leaves most
16QAM soft bits at 0 or -1 there. Both y and H follow the link level, so Z grows with its
square. For a level 3 dB higher you raise ``LLR_SCALE`` by one, and for a level 3 dB lower you
reduce it by one.


Deinterleaver
-------------

A block is 384 rows by 360 columns of soft bits (|thesis|, section 3.2 Bit Interleaving and
section 5.5 Bit Deinterleaving). It is written in column order and read in row order. Soft
bit i of a block goes to row i mod 384 and column i div 384, and the block leaves the chip
row by row, columns 0 to 359.

**Tiles.** A tile is 4 rows by 4 columns in one 64-bit word. Lane l (bits 16l+15 to 16l)
holds column 4t + l, and nibble n of a lane (bits 4n+3 to 4n) holds row 4p + n, for tile
row p = r div 4 (0 to 95) and tile column t = c div 4 (0 to 89). A block is 8,640 tiles.
Consecutive soft bits run down a column, so four of them fill one lane, and each is written
by one masked lane write: one per 16QAM subcarrier, per two QPSK subcarriers or per four
BPSK subcarriers. A read returns four soft bits of one row, enough for two LLR cycles.

**Head and body.** The two head tile columns go to head area H(n mod 2) for block n, and
the 88 body tile columns are written in place into the tiles that the read of the previous
block has freed::

   head, t = 0, 1:   word = 8448 + 192*(n mod 2) + 96*t + p
   body, t >= 2:     w    = 96*(t - 2) + p                  (0 to 8447)
                     word = (w * s_n) mod 8447,  except w = 8447 -> word 8447
   stride:           s_0 = 1,  s_(n+1) = (96 * s_n) mod 8447

The block count n and the stride restart at 0 and 1 after ``rst_n`` and after a datapath
reset. 8447 is prime and 96 has order 4,223 modulo 8447, so the stride sequence repeats
every 4,223 blocks, and that is the set of strides the cycle model must run.

**Read.** The read of block n starts only when every write of block n has issued. For
r = 0 to 383 and t = 0 to 89 it reads tile (r div 4, t) and sends nibble r mod 4 of lanes 0
to 3, which are columns 4t to 4t+3 of row r. The body tile (p, t) is read at

::

   v    = 88*p + (t - 2)
   word = (v * s_(n+1)) mod 8447,  except v = 8447 -> word 8447

which is the word that block n wrote, because 96 * 88 = 8448 = 1 modulo 8447. Body write w
of block n+1 therefore goes to the word that read v = w of block n frees. A body tile is
freed when its read at r mod 4 = 3 issues, which makes the freed count v + 1. Body write w
of block n+1 may issue only when w is below the freed count of block n's read, or when no
earlier block is being read. The head delays the first body write by 3,072 soft bits, about
2,600 cycles at the 16QAM link peak, while the read of the previous block frees the first
96 body tiles within about 1,300 cycles (640 reads at two cycles each).

**Banks.** The five banks hold 10,240 words, room for one block and 18% more, which is why
the block is deinterleaved in place. Word a is held in bank (a mod 5 + f(a div 5)) mod 5 at
index a div 5. The function f(x) = x mod 5 was chosen with the cycle model of the scheduler,
because it gave fewer bank conflicts than f(x) = 0 at every modulation (*Deinterleaver
schedule cycle model*, section Bank function). It is defined once in ``demod_pkg``
(``bank_of``, ``bank_index``).
The highest word is 8,831, at index 1,766.

**Scheduling.** Writes wait in a queue. At most one write issues per cycle, the oldest
first, when the freed rule allows it. A read issues in a cycle when its bank is not the bank
of the write issued in that cycle and the LLR buffer has room. Reads issue in order and are
never delayed after issue. Writes go first at a bank because the LLR port can pause and the
link cannot. At the link peak the banks see at most 0.3 writes and 0.5 reads per cycle in
all, so the schedule holds even when every access of a stretch falls in one bank. The cycle
model ran every stride at the 16QAM, QPSK and BPSK link peaks with the real pilot pattern.
Neither the write queue nor the link FIFO overflowed, every read returned the soft bit written
for it, and at most one write waited in the queue (*Deinterleaver schedule cycle model*,
section Results). The write queue holds four entries (``WRITE_QUEUE_DEPTH``).

**Crossbar.** The crossbar registers each request in its address register and passes it
along the spine to a register row at each bank's pin edge. The rows take 16-bit write data, a
4-bit lane mask and the 11-bit address, and the lane is fanned out to the 64 ``A_DIN`` and
``A_BM`` pins at the bank wrapper. Each bank's ``A_DOUT`` is captured by a register row at its
pin edge with no logic in between and returns over a 64-bit bus. Spine stages on the request
path pad the latency, so that read data reach the crossbar output register exactly 7 cycles
after the address register for all five banks (``BANK_LATENCY``). The deinterleaver unit
test measured 7 cycles for each of the five banks. It fails when a bank takes more than 7
cycles or differs from bank 0.

**Restart.** If a slot start arrives while the current block is unfinished, which happens
only after a reception restart that cut a slot, the block starts again at its beginning with
the same n, stride and head area, and its earlier writes are overwritten. The read and the
freed count of the previous block go on. A block-done event is raised when a block's read
has issued its last read.

The LLR port sends two soft bits per core cycle in row order, with no back-pressure. Its
format and timing are in *Abingdon-DEMOD interface*.


Memory test
-----------

The memory BIST controller ``mem_bist`` runs on ``core_clk`` and the core reset (the reset of
the register file), so that neither a datapath reset nor its own hold on the datapath clears
it. It tests the memories that a start mask selects, all at once, through the macros' own
BIST ports, and returns one fail flag per macro. The registers, the start sequence and the
test length are specified in *Abingdon-DEMOD interface*, section Memory test.

**Algorithm.** One 11-bit address counter runs over N words, where N is the size of the
largest memory in the mask. A smaller memory takes part only at the addresses below its own
size, so every macro sees each element over its whole address range in the element's
order. Each element applies its operations to one address before it moves to the next, one
operation per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Pass
     - Background
     - Elements
     - Operations a word
   * - 1
     - solid
     - March C-: ⇕(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0) ⇕(r0)
     - 10
   * - 2
     - checkerboard
     - March C- as in pass 1
     - 10
   * - 3
     - solid, masked
     - ⇑(w0) ⇑(w1 under the even mask, r) ⇑(w0 under the even mask, w1 under the odd mask, r)
     - 6

In the solid background, 0 is a word of zeros. In the checkerboard, every bit of word a of
0 equals a[0] XOR a[1], and 1 is its complement. With the column multiplexer of 2, words 2r
and 2r + 1 share row r of cells with their bits interleaved, so this pattern makes every cell
differ from its neighbours in the row and in the column. The SRAM views give no map of the
cells, so the interleave is the usual one for such a macro and not a fact of the kit, and a
pattern that alternates within a word would give stripes under it. The even mask sets ``A_BIST_BM`` on the even bits alone and the odd mask on the odd
bits alone. The reads of pass 3 expect the even bits 1 and the odd bits 0 after the first
masked write, and the reverse after the second, so a mask bit that is stuck either way fails.
Each ⇕ element runs upwards. With 26 operations a word and 16 cycles for entry, exit and the
compare pipeline, a test takes 26 N + 16 cycles.

**Bus.** Only the pattern, the address and the control cross the core. The controller drives
a registered bus to all ten wrappers: the hold, the BIST enable, write, read, compare and
clear strobes, the address, two data bits (the values of the even and the odd bits) and two
mask bits. Each wrapper has its own select bit from the mask. A register row in each wrapper
beside the macro's pins takes the bus and drives the ``A_BIST_*`` pins, so the bus has a whole
cycle to cross the core, and the 64 data and mask pins are fanned out from two flops each at
the macro. A macro outside the mask keeps ``A_BIST_EN`` and ``A_BIST_MEN`` at 0, and a smaller
macro sets ``A_BIST_MEN`` only at the addresses below its own size. The register names of the
row begin with ``bist_``, so that the flow scripts can find them.

**Compare.** The comparators sit at their macros. A deinterleaver bank is compared at the
crossbar's capture row at its pin edge, which loads ``A_DOUT`` in every cycle, one cycle
after that row. The symbol-buffer and pilot-history macros have no such row, because their
output registers load only when the datapath takes a word. Their ``A_DOUT`` is compared with
the expected word in the cycle after the read and the result is registered in the wrapper's
fail flag, so no 64-bit capture row is needed there. A fail flag is cleared by the clear strobe
one edge after the start and set by any mismatch of its macro. The controller registers the ten
flags once more for the register file and loads zeros on the start edge and the edge after it,
so the flags read 0 from edge W on.

Every wrapper takes its register row, the in-range decode and its comparator from one module,
``sram_test_port``, whose parameters are the address width and the compare delay (1 for the
symbol-buffer and pilot-history wrappers, 2 for the banks). In test mode a bank's capture row
holds the memory bypass (section Clocks, resets and modes), and scan may leave any value in
the comparator's registers, so a compare there would mean nothing. Every stage of the compare
(the registered compare strobe, each delay stage and the final compare) is therefore cleared
while ``test_mode`` or a synchronized copy of it is 1, and the fail flag keeps its value. The
copy comes from a two-flop synchronizer on ``core_clk`` in ``mem_bist`` and one more register
on the bus, so it stays high for three edges after the pin falls. A capture row loaded through
the bypass on the last edge before the fall is compared on the next edge, when the pin alone
would already allow it, and the copy holds the compare off there. Release 1.4 gated only the
final compare, by the pin, so a good bank could fail in that case.

A test that ``test_mode`` overlaps has no valid result and must be run again with
``test_mode`` at 0. ``mem_bist`` records it in ``OVERLAP`` (``BIST_STATUS[2]``), which is
cleared on the start edge and set on any edge while ``BUSY`` is 1 at which the synchronized
copy is 1, so it covers the compare of every read of the test. The exact edges are given in
*Abingdon-DEMOD interface*, section Memory test.

**Hold and enable.** The controller raises the hold first, and in each wrapper the hold gates
``A_MEN`` to 0. The BIST enable rises two cycles later and the first operation follows two
cycles after that, and at the end the enable falls two cycles after the last operation and
the hold two cycles after the enable. ``A_MEN`` and ``A_BIST_MEN`` are therefore 0 in the
cycle before, the cycle of and the cycle after every change of ``A_BIST_EN``, as the macro
requires, and an assertion in each wrapper checks it. ``A_BIST_MEN`` is gated with ``scan_en``
like ``A_MEN``.

The core datapath is held in reset by ``BUSY`` rather than by the hold, through the datapath
reset synchronizer, so that it leaves reset at W + L + 2 as after a ``CTRL.DATAPATH_RESET``
write. The hold on the macros ends earlier, while the datapath is still in reset. The table
gives the bus edges of a test, counted from the start edge W. Each bus value reaches the
macro pins one edge later.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bus edge
     - Event
   * - W
     - ``BUSY`` and the hold rise, the clear strobe is sent and the mask is taken
   * - W + 2
     - the enable rises
   * - W + 4 to W + 26 N + 3
     - one operation per edge
   * - W + 26 N + 5
     - the enable falls
   * - W + 26 N + 7
     - the hold falls
   * - W + 26 N + 8
     - the last fail flag is final in the controller
   * - W + 26 N + 16
     - ``DONE`` rises and ``BUSY`` falls

The last read is at the pins on edge W + 26 N + 4 and its data leave the macro on the next
edge. A deinterleaver bank's flag is set on edge W + 26 N + 7, after the capture row, and the
controller's copy one edge later. The controller then waits until W + L, so the length does not
depend on the compare pipeline. With an empty mask no operation is issued and the enable rises
at W + 2 and falls at W + 5.

**Clock.** ``A_BIST_CLK`` is tied to the macro's ``A_CLK`` net. Each macro's ``A_DOUT`` has a
timing arc from ``A_CLK`` alone, and its BIST pins are checked against ``A_BIST_CLK``, so both
pins must hang on the same early tap of the clock tree (section Budgets). Then the ``A_CLK``
arc covers BIST reads and the BIST pins keep the early clock's hold margin: the wrapper's row
is clocked from the core tree like the functional pin-edge rows, about 0.8 ns after the macro,
which covers the 1.05 ns hold of ``A_BIST_DIN`` and ``A_BIST_BM`` at the slow corner as it covers
``A_DIN``. The bank-path check fails when the two clock pins of a macro arrive apart, and the
clock script keeps the BIST registers out of the mean arrival of each macro's register rows.
The SRAM views give ``A_BIST_EN`` no timing check. It needs none, because it comes from a flop
of the row and changes only with both enables at 0 on the edge before, the edge of and the
edge after the change, so it has a whole cycle to settle either way.

The wrapper assertion on the enables holds in functional operation. It is disabled while the
core reset is asserted, because ``rst_n`` stops a test at once, and it does not apply to scan
capture, where the row holds whatever was shifted in.

**Size.** In synthesis of each part alone the controller takes 315 cells, and the test adds
89 cells to each deinterleaver-bank wrapper, 127 to each symbol-buffer wrapper, 128 to each
pilot-history wrapper and 50 to the register file. That is about 1,450 cells and 0.029 mm² in
all, 0.35 point of utilization. Synthesis of the whole chip, buffers included, grows from
33,231 cells in release 1.1 to 35,295. With the spare cells (about 0.008 mm², 0.1 point,
*Abingdon-DEMOD integration notes*, section Spare cells) the routed utilization of 52.1% in
release 1.1 was expected to reach about 52.6%, inside 52% within one point. The routed layout
of release 1.2 (route-6) measures 52.59%, with 787,210 um² of standard cells, the 7,261 um² of
spare cells among them.

Release 1.4 adds the memory bypass (a 64-bit multiplexer and the XOR of the address and the
write enable in each of the ten wrappers), the compare gating, the release 1.3 registers and
the 24 cells of the ``REVISION`` straps. ``make synth`` gives 36,241 cells (34,409 without
buffers and ties) against 35,337 (33,637) for the release 1.3 sources before the change, 904
cells more. The bypass alone, synthesized without the register change, gave 36,294 cells.
These are synthesis counts only; no layout of release 1.4 has been built yet.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Clock
     - Source
     - Period
     - Notes
   * - ``core_clk``
     - pad ``core_clk``
     - 11.76 ns (func), 50 ns (shift and capture)
     - every register in test mode
   * - ``link_clk``
     - pad ``link_clk``
     - 10.0 ns
     - forwarded by the front end, asynchronous to ``core_clk``
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 100 ns
     - runs only during frames, asynchronous to ``core_clk``
   * - ``llr_clk``
     - output pad ``llr_clk``, divided by 1 from ``core_clk``
     - that of ``core_clk``
     - forwarded with the LLR data

The setup uncertainty is 0.35 ns and the hold uncertainty 50 ps on every clock. The
crossings are the link FIFO (Gray pointers through ``sync_2ff``), SPI register writes (a
toggle synchronized into ``core_clk`` that qualifies the held address and data), SPI reads
(a turnaround byte between address and data, so the read value is held stable before the
SPI side samples it), ``rst_n``, and the ``test_mode`` pin into the memory test (a
``sync_2ff`` in ``mem_bist``, whose output gates the compares and sets ``OVERLAP``). Each mode
holds ``test_mode`` constant, so timing sees no path through that synchronizer. It serves
only a change of the pin during a memory test, which the interface allows and flags.

Each clock domain has its own reset, so that you can reset one alone.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Logic
     - Held in reset by
     - Release
   * - Core datapath (every ``core_clk`` unit but the register file, the SPI crossing and
       the memory test)
     - ``rst_n``, ``CTRL.DATAPATH_RESET`` or a running memory test
     - ``reset_sync`` on ``core_clk``
   * - Register file, status, lock output, SPI crossing, the armed flag, the memory test
       and the BIST registers of the SRAM wrappers
     - ``rst_n``
     - ``reset_sync`` on ``core_clk``
   * - Link receiver and the write side of the link FIFO
     - ``rst_n`` or ``CTRL.LINK_RESET``
     - ``reset_sync`` on ``link_clk``
   * - SPI frame logic
     - ``rst_n`` low, ``spi_cs_n`` high or armed low, asynchronously
     - ``spi_cs_n`` falling, timed as a recovery check against ``spi_sclk``
   * - SPI write toggle, held write address and data
     - ``rst_n`` only
     - asynchronous

The SPI frame logic has no synchronizer, because ``spi_sclk`` runs only during frames. The
armed flag is a ``core_clk`` flop, cleared by ``rst_n`` and set once ``spi_cs_n`` is seen
high, so a frame that is in progress when ``rst_n`` is released is ignored whole. A reset of
either side of the link FIFO clears both pointers. Each side's reset is synchronized into
the other, and neither side moves an entry until both are released. What each reset clears
and what the ports show meanwhile is specified in *Abingdon-DEMOD interface*.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - Pins
     - Use
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - normal operation, at the periods above
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift at 20 MHz on ``core_clk``
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` timed as an input, 0 on the capture edge
     - scan capture at 20 MHz, every register on ``core_clk``

With ``test_mode`` = 1 the ``clock_mux`` wrappers put the ``link_clk`` and ``spi_sclk``
registers on ``core_clk``, every asynchronous reset becomes ``rst_n`` directly (the reset
synchronizers are bypassed and the SPI frame reset is ``rst_n``), and the ``CTRL`` reset
bits are masked. The clock gates take ``scan_en`` on their test enable. Every register is
scanned in four chains that the layout stitches, except the spare flops that the layout adds
for later metal-only fixes, which have no function (*Abingdon-DEMOD integration notes*,
section Spare cells). Chain k (k = 0 to 3) runs from
``link_data[k]`` to ``llr_data[k]`` through the scan output multiplexers of the LLR port
(``u_core/u_llr_tx/u_scan_mux0`` to ``u_scan_mux3``). The chain lengths and the capture rules
for a tester are given in *Abingdon-DEMOD integration notes*, section Scan.

The SRAM macros are not on the chains, and their ``A_DOUT`` cannot be predicted in capture.
From release 1.4 every wrapper therefore passes to the core, while ``test_mode`` is 1, its
write data ``din`` XOR the address and the write enable, zero-extended to 64 bits (address bit
k into bit k, the write enable into the bit above the address), in place of ``A_DOUT``. Every
flop that a memory feeds then captures a value that the chains control, and the capture
observes the macro's data, address and write-enable inputs. The multiplexer is held at
``A_DOUT`` by ``test_mode`` = 0 in func mode, so the bank latency of 7 cycles and every
functional path keep their registers, but it adds one cell to each SRAM read path.

The sign-off modes are ``func``, ``shift`` and ``capture``. The capture mode is timed at 50 ns,
the tester's 20 MHz, because ``scan_en`` is timed there as an input. It falls after the last
shift edge and rises after the capture edge, so both of its changes lie in cycles of the
shift's period. The sign-off configuration gives the capture clock its own 50 ns entry beside
the limits' shift entry. ``scan_en`` changes 5 to 20 ns after the ``core_clk`` edge (the
tester's window in *Abingdon-DEMOD integration notes*, section Test settings), and its paths
reach every scan flop, clock gate, scan output multiplexer and SRAM enable. ``test_mode`` stays
1 through every pattern, so both test modes hold it by case analysis. ``rst_n`` is timed as an
input in capture, where the tester may pulse it, and held at 1 in shift.


Floorplan
---------

::

    north pads (control, supplies)
    +------+-----------+-----------+-----------+
    | SPI  | bank0 R0  | bank1 R0  | bank2 R0  |
    | regs | pins down | pins down | pins down |
    +------+=====================================+  <- crossbar spine, LLR registers at the east end
    | interp, equalizer, | bank3 MX | bank4 MX |     east pads: llr_* spread over the side
    | demapper           | pins up  | pins up  |
    +--------------------+----------+----------+
    | link | symbol-buffer and pilot-history   |
    |  rx  | banks, sorter, estimator          |
    |      |                        +----------+
    |      |                        | keep-out |
    +------+------------------------+----------+
    west pads (link)                  south pads (supplies)

The five deinterleaver banks stand in two rows around a horizontal spine, R0 above it and
MX below it, so that every pin edge (the long bottom edge of the macro) faces the crossbar.
The spine holds the crossbar, the bank register rows and the LLR output registers, which sit
at its east end. From release 1.4 the east pads stand at the 177 um pitch of the other sides,
centred on the side, so several LLR pads face macros with no rows beside them. The registers
stay at the spine, and each LLR pad, the forwarded clock's too, is driven by one
``sg13g2_buf_8`` at the core's edge level with it, so that the port's clock and data wires end
alike. Data enter the spine from the west, where the
interpolator, equalizer and demapper sit. The symbol-buffer banks (R0) and the pilot-history
banks (MX) stand in two rows in the south band with their pin edges toward the strip between
them, which holds the sorter and the estimator.

The macros are separated by at least 80 um (a halo of 40 um), because 40 um channels
between ten SRAMs have failed global routing on this kit. The process-monitor keep-out in
the south-east corner has no rows, a placement blockage and a routing blockage for signals
on every layer. Only the TopMetal1 and TopMetal2 straps of the grid cross it, joined by
TopVia2, with no followpin, Metal5 strap or lower via. The floorplan script finds the
macros, pins and blockages by query.

The RTL was frozen at commit 17d4ebe, the last change to ``rtl/``; the runs since have called
for no further RTL change. The die was then fixed from the routed area of run route-1, as
below. A later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Item
     - Size
     - Derivation
   * - 2048x64 macro
     - 784.48 x 626.70 um
     - 0.4916 mm², five of them 2.4582 mm²
   * - 1024x64 macro
     - 784.48 x 336.46 um
     - 0.2639 mm², three of them 0.7918 mm²
   * - 512x64 macro
     - 784.48 x 191.34 um
     - 0.1501 mm², two of them 0.3002 mm²
   * - All macros
     - 3.550 mm²
     -
   * - Standard cells, routed
     - 0.740 mm²
     - run route-1, without fill, with clock and repair buffers and scan flops
   * - Keep-out
     - 400 x 400 um, 0.160 mm²
     - south-east corner of the core
   * - Core at 52%
     - 2,900 um square
     - (3.550 + 0.740) / 0.52 + 0.160 = 8.410 mm², whose root is 2,900 um
   * - Ring around the core
     - 365 um a side
     - 0.130 mm to the pad row (0.070 bond pads and 0.060 clear of the seal ring's outer 42 um,
       which leaves the bond pad openings the kit's recommended 25 um from the seal ring)
       + 0.180 I/O cells + 0.055 core ring and clearance
   * - Die
     - 3,630 um square, die_area_um2 = 13,176,900
     - 2,900 + 2 x 365
   * - Bank columns
     - 3 x 784.48 + 2 x 80 = 2,513.4 um
     - 20 um from the east core edge, 366.6 um left in the west for SPI and link logic
   * - Bank rows and spine
     - 626.70 + 240 + 626.70 = 1,493.4 um
     - spine at least 200 um, 238.9 um used, 20 um from the north core edge
   * - South band
     - 1,386.6 um high below the MX row
     - symbol buffers 80 um below the MX row, pilot history 20 um above the south core edge

On the frozen die the routed design of run route-3 measures 52.2% by the project's floorplan
check (0.754 mm² of cells and 3.550 mm² of macros over 8.248 mm²), and that of release 1.2
(route-6, with the memory test and the spare cells) 52.59% (0.787 mm² of cells). The die is core-limited,
since 17 pads of 80 um take only 1,360 um of the 2,660 um between the corner cells.

The utilization is the standard-cell area (without fill, decap and tap cells) plus the macro
area, divided by the core area less the keep-out, which holds no cells. The sign-off figure
``utilisation_pct`` counts the whole core and reads about one point lower.


Power grid
----------

The grid is a ring on TopMetal1 and TopMetal2 fed by the 20 core supply pads, TopMetal1 and
TopMetal2 straps over the whole core, Metal1 followpins in the rows, and Metal5 straps across
the Metal4 supply pins of the macros. Signals use Metal1 to TopMetal2. The static IR drop
is at most 3% on ``VDD`` and on ``VSS`` (36 mV at 1.20 V), and DC electromigration stays
within the technology limits.


Fill
----

The GDS carries floating fill tiles on Activ and on Metal1 to TopMetal2 over the whole die
inside the seal ring, so that every layer meets the kit's global density rules and its 800 um
window rules: the core, the channels between the macros, both sides of the pad ring, Metal5
and the top metals over the macros, and on Metal1 the space between the rails of the row
fillers. The tiles are squares of 4 um on Activ and Metal1, 3.6 um on Metal2 to Metal4,
3 um on Metal5 (all on a 5 um pitch) and 6 um on the top metals (10 um pitch). Each keeps
the kit's distance to other shapes, with a margin: 0.5 um on Metal1 to Metal5, 4.9 um on the
top metals, 1.1 um on Activ from any cell's outline, and 10 um from the seal ring. A tile that
meets such a distance is cut, and only the largest rectangle of what is left stays, where it is
still 1.2 um wide (5.2 um on the top metals), so that every tile is a rectangle and meets the
kit's filler width and space rules (1.0 um and 0.42 um on Activ and Metal1 to Metal5, 5 um and
3 um on the top metals). GatPoly takes no fill, because the dummy poly of the row fillers meets the kit's
global minimum. The tiles in the process-monitor keep-out stand in a cell of their own, so
that the monitor's insertion can delete them (*Abingdon-DEMOD integration notes*, section
Process-monitor keep-out).


Budgets
-------

The SRAM read paths are the tightest at the slow corner. The budget is what remains of the
period for wire, setup and skew after the uncertainty, a 5% derate on the access time and
the access time itself.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 20 20

   * - Read path into its pin-edge register
     - ``A_CLK`` to ``A_DOUT``
     - 5% derate
     - Budget
     - Macros clocked 0.8 ns early
   * - 2048x64
     - 9.0 to 9.3 ns
     - 0.465 ns
     - 11.76 - 0.35 - 0.465 - 9.3 = 1.645 ns
     - 2.445 ns
   * - 1024x64
     - 7.3 to 7.6 ns
     - 0.380 ns
     - 3.430 ns
     - 4.230 ns
   * - 512x64
     - 6.4 to 6.7 ns
     - 0.335 ns
     - 4.375 ns
     - 5.175 ns

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - Bank bus, spine to the farthest bank pin
     - one full cycle each way, from the last spine stage to the bank row and from the
       capture row to the crossbar output register
   * - 16x16 multiply
     - two pipeline stages
   * - Logic between flops
     - about 25 cells deep
   * - SRAM input hold at the slow corner (``A_DIN``, ``A_BM`` about 1.0 ns, ``A_ADDR``
       about 0.85 ns, against about 0.3 ns from a pin-edge flop)
     - clock the macros about 0.8 ns before their pin-edge register rows, which also adds
       0.8 ns to every read budget, or add two delay cells on each of the 1,383 data, mask
       and address pins of the ten macros (about 2,800 cells that the cell count does not
       hold)
   * - Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and the
       uncertainty
     - within 5% of the period (0.59 ns) before routing is judged, with long paths fixed
       in the RTL. Run place-1 meets the period with +0.489 ns (*First placement*).

The port budgets (link input, LLR output, SPI) are given with the ports in
*Abingdon-DEMOD interface*.


Size parameter ``FREQ_TAPS``
----------------------------

``FREQ_TAPS`` sets the number of taps T of the frequency interpolator, from 2 to 6. Each tap
adds four 16x10 multipliers (two antennas, I and Q). It was set after the first synthesis to
bring the chip nearest 32,000 cells, and 4 taps were chosen. The interpolator synthesized
alone at each tap count gives the chip counts below (without buffers and ties), from
*First synthesis and the size parameter*.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Taps
     - Interpolator cells
     - Chip cells
   * - 2
     - 3,542
     - 26,519
   * - 3
     - 5,483
     - 28,460
   * - 4
     - 8,726
     - 31,703 (run synth-2)
   * - 5
     - 9,929
     - 32,906
   * - 6
     - 12,549
     - 35,526

The other chip counts add the difference of the interpolator counts to that of synth-2.
Throughput does not depend on T. Only the number of grid points that must have arrived
before a subcarrier is processed grows with it (j_max = 1 for T = 2 and 3, 2 for T = 4
and 5, 3 for T = 6). Note that for T = 5 the rounded rows for delta = 1 and 3 add up to
255, a gain of 255/256 on those subcarriers.


References
----------

* |thesis|, master's thesis, Linköping University, 2010. Sections 3.2 Bit Interleaving,
  3.4.1 Frequency-division multiplexing, 5.2.1 Symbol Structure Analysis, 5.2.2 Time Domain
  Estimator, 5.2.3 Frequency Domain Estimator, 5.2.4 Interpolation, 5.3 Equalizer, 5.4.3
  MAX Approach and 5.5 Bit Deinterleaving.
* |standard|, clauses on scattered pilots, continual pilots and scrambling. No copy of the
  standard is held by this project.


Known weaknesses
----------------

* The continual-pilot table and the scrambler polynomial were typed in from the standard
  and have not been checked against a copy in this project, nor have the reload of the
  scrambler at each symbol and the order in which its bits are used. The thesis (section 3.4.1)
  describes the continual pilots as symmetric in frequency, while only 61 of the 82 table
  entries have a mirror about m = 1537, which is one more reason to check the table.
* The offset of 4 for the scattered pilots of odd symbols rests on the standard. In the
  copy of the thesis read for this specification, the two equations of section 5.2.1 read
  alike for both phases.
* The order of the soft bits (L0 to L3) and the sign convention have not been checked
  against the constellation mapping of the standard.
* The reset value of ``LLR_SCALE`` (24) is too large for a link level of -12 dBFS RMS, as
  shown under Demapper, so you must write the register before reception.
* The pilot average runs on across slot boundaries, also when the next slot taken is not
  the next one in time. After a gap of a frame, the channel of the earlier slot keeps a
  weight of (1 - 2^-k)^n in the average after n symbols of a phase.
* The claim that the deinterleaver schedule never overflows rests on the cycle model, which
  ran at the link peaks only. It leaves out link pauses, sequence errors, block restarts, a
  datapath reset inside a block and the inside of the crossbar (*Deinterleaver schedule cycle
  model*, section What the model leaves out).
* The unit cell counts come from synthesis of each unit alone, and only the interpolator's
  and the memory test's are kept in records. The SPI, register file and control logic were
  not synthesized alone.
* The checkerboard of the memory test assumes the usual bit interleave of the two words of a
  row, because the SRAM views give no map of the cells. The test does not cover data
  retention or the ``A_DLY`` setting, and it screens the access time only at the
  ``core_clk`` that the tester applies.
* The memory bypass adds a multiplexer between ``A_DOUT`` and its pin-edge register on every
  SRAM read path, the tightest paths of the chip (section Budgets). It has been synthesized but
  not yet placed, routed or timed.
* The bypass also acts on reception in test mode, so link words received with ``test_mode``
  at 1 give meaningless soft bits and lock need not rise. The testbench's ``test_mode`` run of
  release 1.3, which expects lock there, fails on the release 1.4 RTL.
* The testbench sees the end of a memory test through SPI frames, which bound ``DONE`` to
  about 200 cycles. The length L is checked exactly only by the unit test of the memory test,
  and at the pins by the first link header taken after the datapath's release.
* The interface bounds the status events only while no word is lost. An entry behind a full
  link FIFO waits as long as the core is held, with no bound given. The interface's delays
  from the completing link word to a block's first pair were measured on the RTL at the link
  peak (run latency1), for one slot from reset at each modulation, the 16QAM slot with the link
  paused too, and a BPSK slot followed by the next slot. They are not derived cycle by cycle,
  and the 16QAM and QPSK slots' last blocks were measured with the link idle after symbol 52.
