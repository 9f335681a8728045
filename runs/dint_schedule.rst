Deinterleaver schedule cycle model
==================================

The cycle model in ``model/dint_schedule.cpp`` steps the core clock (11.76 ns) and the link clock
(10 ns) together and follows every link entry from the link receiver to the LLR port. The link
runs at its peak, one word every link cycle and a symbol every 12,305 link cycles, with the real
scattered and continual pilot pattern. Symbol s is released from the symbol buffer while symbol
s+1 arrives, one grid point per pilot, so data subcarriers reach the deinterleaver in bursts of up
to one a cycle. Symbol 52 is released by its own read pass. The deinterleaver side follows the
specification: one masked lane write per four soft bits, the two head areas, body words at
w·s_n mod 8447, the freed count, the read start after the last write of the block has issued,
writes first at a bank, reads in free cycles while the LLR buffer has room, and reads in order.

Every word of the five banks carries a tag (block, tile row, column) per lane. Each read compares
the four lanes it returns with the tags of the soft bits it must deliver, so a stale word (older
block) and an early overwrite (newer block) are counted apart.

=================================  ==================================================
Modelled item                      Setting
=================================  ==================================================
Link FIFO                          16 entries, both pointers through two flops
Link and core clock phase          link edges 1.37 ns after the core edges at start
Sorter                             one entry a cycle, stalls when the symbol buffer is full
Pilot estimator                    grid point ready 4 cycles after its pilot is popped
Symbol buffer                      3,072 words, a write and a read to one bank: write first
Interpolator to demapper           elastic pipeline of 30 stages, one subcarrier a cycle
Frequency taps                     4 (the grid point needed is that of clamp(k + 2))
Write queue                        8 entries, ready taken from the start of the cycle
Bank latency                       7 cycles, equal for all banks
LLR buffer                         16 entries of 4 soft bits (reads in flight included)
LLR port                           2 soft bits a cycle, no back-pressure
=================================  ==================================================

Running the sweep
-----------------

You run the whole record from the repository root with::

    python3 model/dint_schedule.py

The script builds ``build/model/dint_schedule`` with ``g++ -O2 -std=c++17``, runs the sweep on
4 threads and prints the table below and the broken-schedule runs. It ends with PASS only if
every pair finished its 34,560 reads with no stale or overwritten lane, no link FIFO overflow, a
queue that never filled, and if every broken schedule failed as it must. The run took 202 s
(12.5 CPU minutes). The log is kept in ``build/model/dint_schedule.log`` and the figures of every
block pair in ``build/model/pairs_m<modulation>_f<function>.csv``.

The body stride s_n = 96^n mod 8447 has period 4,223, so the sweep covers every block pair
(n, n+1) for n = 0 to 4,222, at 16QAM, QPSK and BPSK, with both bank functions. That is
25,338 block pairs. Each run simulates a stretch of consecutive blocks with the link running
through slot boundaries. It starts at the slot boundary at or before the block ahead of the first
pair it reports, so that the previous block's read is in progress as it is in the chip. Figures of a pair are counted from the
start of block n's read to the start of block n+1's read.

Results
-------

All figures come from ``python3 model/dint_schedule.py``. FIFO is the worst link FIFO occupancy as
seen by the write side, queue the worst write queue occupancy, buffer the worst symbol buffer
occupancy in words, stall the longest run of cycles in which the write queue refused a beat, and
gap the cycles without an LLR pair inside a block. Conflicts count the cycles in which a read was
ready but its bank was taken by the write of that cycle.

==========  ==============  ====  =====  ======  =====  ===  =========  ===============  ===========  ========
Modulation  Bank function   FIFO  Queue  Buffer  Stall  Gap  Conflicts  Worst pair       Stale and    FIFO
                                                                        (block)          overwritten  overflow
==========  ==============  ====  =====  ======  =====  ===  =========  ===============  ===========  ========
16QAM       f(x) = 0        3     1      2,622   0      0    8,080,662  3,828 (2,182)    0            0
16QAM       f(x) = x mod 5  3     1      2,622   0      0    8,064,813  3,387 (552)      0            0
QPSK        f(x) = 0        3     1      2,622   0      0    3,450,108  1,233 (978)      0            0
QPSK        f(x) = x mod 5  3     1      2,622   0      0    3,441,735  995 (1,882)      0            0
BPSK        f(x) = 0        3     1      2,622   0      0    1,621,714  508 (3,489)      0            0
BPSK        f(x) = x mod 5  3     1      2,622   0      0    1,620,236  465 (1,859)      0            0
==========  ==============  ====  =====  ======  =====  ===  =========  ===============  ===========  ========

The freed rule never held a write back (0 freed waits in every pair). At the peak the read of
block n frees 88 body tiles every 360 reads, about 720 cycles, while the body writes of block n+1
reach 96 new tiles only every 384 lane writes, which takes at least 1,536 cycles, and they start
768 lane writes late because of the head. A conflict costs the read one cycle, and the LLR buffer
absorbs it, so no pair shows a gap on the LLR port.

Bank function
-------------

f(x) = x mod 5 is chosen, so the bank of word a is (a mod 5 + (a div 5) mod 5) mod 5. It gives
the fewest conflicts in all (13,126,784 against 13,152,484) and the lower worst pair at every
modulation, with the same worst queue of 1. The difference is small, and neither function comes
near a stall.

Broken schedules
----------------

Both checks were seen to fail on broken schedules, with the commands printed by the sweep.

The soft-bit-wide layout (one soft bit a word, bank = word mod 5, stride 384^(n+1) mod 138,239 for
the read of block n, a 4-entry queue, up to one access a bank and two reads a cycle) overflows the
link FIFO::

    build/model/dint_schedule --soft-bit --queue 4 --modulation 2 --bank-function 0 --first 0 --last 199
    fifo_overflows 2669586 stale 0 overwritten 0 stall_max 7 conflicts 11627370; failing pairs 77 of 200, first 6

The first overflow is in pair 6 (read stride 10,665). 77 of the first 200 16QAM block pairs
overflow.

A read that starts before the last writes of its block have issued returns stale soft bits. The
model starts the read a given number of lane writes early (``--read-lead``)::

    build/model/dint_schedule --read-lead 384 --modulation 2 --bank-function 1 --first 0 --last 3
    fifo_overflows 0 stale 38 overwritten 0 stall_max 0 conflicts 9015; failing pairs 4 of 4, first 0

A lead of 384 lane writes (the last tile column) gives stale lanes in every block at all three
modulations (38, 62 and 52 lanes over blocks 0 to 3 at 16QAM, QPSK and BPSK). Leads of 8 and 96
lane writes give none. The last column of a block is written over its 96 tile rows, and row r
reads tile row r div 4 last in its row, so a read that starts less than about one column early
never reaches an unwritten lane. The rule of the specification keeps that margin whole.

Sensitivity
-----------

The runs below use blocks 0 to 20 at 16QAM with f(x) = x mod 5 and change one setting.

===================================  =====  =====  ===  ======  =====================
Command options                      Queue  Stall  Gap  Buffer  Stale and overwritten
===================================  =====  =====  ===  ======  =====================
``--queue 8`` (as swept)             1      0      0    2,622   0
``--queue 2``                        1      0      0    2,622   0
``--queue 1``                        1      1      0    2,622   0
``--llr-entries 8``                  1      0      0    2,622   0
``--taps 6``                         1      0      0    2,626   0
===================================  =====  =====  ===  ======  =====================

Each row was made with ``build/model/dint_schedule --modulation 2 --bank-function 1 --first 0
--last 20`` and the options shown. A queue of one entry refuses every second beat of a burst
(606,595 single-cycle stalls over the 21 pairs, with no overflow). A queue of two entries never
stalls, so eight leaves a wide margin. The symbol buffer peaks 446 words below its 3,072.

What the model leaves out
-------------------------

The following were not modelled, so the figures above say nothing about them:

- link pauses (``link_valid`` low), because only the peak was run,
- sequence errors, restarts of a block at a slot start, and a datapath reset in the middle of a
  block,
- link FIFO overflow recovery (after the first overflow the model keeps every entry, so the
  soft-bit figures past that point are not those of a chip),
- back-pressure from the interpolator on the grid stream and the estimator's own pipeline,
  replaced by a fixed 4-cycle latency,
- the stall of the pilot input during the symbol-52 read pass,
- the crossbar inside, which is treated as an in-order pipe of 7 cycles for every bank,
- metastability, with each synchronizer taken as exactly two flops,
- other interpolator lengths than 4 taps, except the one run at 6 taps above.

The head areas have no guard in the specification. Their reuse is safe here because the read of
block n-1 ends long before block n+1 starts, and the lane tags would have shown an overwrite.
