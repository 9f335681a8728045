Mutation check, interlock survivors
===================================

Two interlocks hold the datapath back when a later stage is not ready. In the deinterleaver a
body write of block n+1 may issue only when its tile is below the freed count of the read of
block n (*Abingdon-DEMOD specification*, section Deinterleaver). In the front end the sorter
takes a link entry only when the symbol buffer can take its data word, and the buffer refuses
words when it holds 3,072. At the link peak neither interlock ever acts, as the cycle model
shows (*Mutation check, first survivors*, survivors 29 and 99), so the testbench of the chip
cannot reach them. The unit testbenches drive each unit directly and faster than the link, and
they now make both interlocks act and fail when either is missing.

The mutant set aside
--------------------

The first run of the mutation check reported ``1 set aside`` in the general draw. It is mutant
21, the same in every run since (``mutants``, ``mutants_tb``, ``full1`` and ``full3`` to
``full5``)::

   21,all,set aside,,rtl/sram_1024x64.sv:18: u_core.u_symbol_buffer.u_symbol_buf2.addr[8] inverted at pin A_ADDR of u_core.u_symbol_buffer.u_symbol_buf2.u_macro

It survived every testbench run (its last, ``workload``, ended ``BENCH PASS`` with 276,480
pairs compared and no mismatch). Sign-off then set it aside without a proof and drew mutant 30
in its place, with the note::

   all: set aside by rule, without proof, and redrawn: 21. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The macro is single-port, so the inverted bit changes the address of every write and every
read alike. Each word of bank 2 is then held at another index, and the buffer reads only words
that it has written, so no output can change.

Survivors and stimulus
----------------------

=====  =======  ================================================  ============================
No.    Draw     Change                                            Unit test that catches it
=====  =======  ================================================  ============================
29     all      frees flag of read candidate 1 inverted           deinterleaver
99     control  sorter ignores the symbol buffer's ready          front end
=====  =======  ================================================  ============================

**Deinterleaver.** The unit test already wrote block 1 while block 0 was read, at up to one
beat a cycle, which is about twice as fast as the read frees tiles. Its pair-by-pair compare
caught mutant 29 before this change. The test now also measures the waits of the writer at
the port. A beat that ``di_ready`` refuses for 32 cycles or more counts as a wait on the freed
count, because the write queue otherwise issues a write every cycle and a read never holds a
write. The longest other refusal seen is 3 cycles. Block 0 must not wait, because every tile
is free after the reset. Block 1 and the cut block 3 must wait behind the read of the block
before. The last block of the test now follows its cut at full rate instead of with 40% gaps,
so the restarted block must wait on the freed count of the read of block 5, which a restart
keeps. On the RTL the waits are::

   deinterleaver_tb: block 0 written by cycle 60581, 0 waits of 32 cycles or more behind an earlier read, 0 without one, longest 3
   deinterleaver_tb: block 1 written by cycle 130213, 50 waits of 32 cycles or more behind an earlier read, 0 without one, longest 545
   deinterleaver_tb: block 3 written by cycle 255970, 3 waits of 32 cycles or more behind an earlier read, 0 without one, longest 545
   deinterleaver_tb: block 6 written by cycle 610686, 81 waits of 32 cycles or more behind an earlier read, 0 without one, longest 545

**Front end.** The unit test stopped the buffer reader once before, until the link FIFO
overflowed. Mutant 99 failed it only indirectly, because without the stall the FIFO never
overflowed and the reader never resumed::

   ERROR 7830 data words never came
   ERROR no FIFO overflow marked the next entry lost

In symbol 20 of slot 12, with the link at its peak, the test now holds the reader until the
buffer is full and the sorter has waited 24 cycles on it, and then resumes it. No link entry
may be dropped in that time. Every cycle the test checks that a data word refused by the
buffer stays on ``sbw_word`` until it is taken, and every word must still arrive in order.

How each was caught
-------------------

Each mutant was applied as a one-line change to a copy of the committed RTL in a scratch
folder outside the repository. For mutant 29 the output of the ``entry_frees`` flop of
candidate 1 was inverted where it leaves the generate block, which is the same net that the
mutation check inverts at line 693. The run scripts take the copy from ``RTL_DIR`` and a build
folder from ``UNIT_BUILD``::

   RTL_DIR=<copy> UNIT_BUILD=<folder> tests/unit/run_deinterleaver.sh
   RTL_DIR=<copy> UNIT_BUILD=<folder> tests/unit/run_frontend.sh

Mutant 29 fails the deinterleaver test. Within this test its freed count runs so
far ahead that no write ever waits, and its log equals that of the interlock removed, cycle
for cycle::

   deinterleaver_tb: ERROR at cycle 66906: block 0 row 35 column 8: pair 52, expected 56
   deinterleaver_tb: ERROR block 1 never waited for the read of block 0 to free its tiles
   deinterleaver_tb: ERROR block 3 never waited for the read of block 2 to free its tiles
   deinterleaver_tb: ERROR block 6 never waited for the read of block 5 to free its tiles
   deinterleaver_tb: 5 blocks, 400339 pairs, 4 block-done events, 592478 cycles
   deinterleaver_tb: FAIL (386155 errors)

A copy whose freed rule lets a write issue one tile early (``freed_count + 1``) fails as
well, on the pairs of block 0 row 35, so the compare is sensitive to a single tile.

Mutant 99 fails the front-end test from both starts, first at the new hold::

   3635.88 us buffer reader held until the sorter has waited 24 cycles on a full buffer
   3780.89 us ERROR data word 2210df87743858ae changed before the symbol buffer took it
   3826.01 us ERROR data word 228c8b82afb1d8c2, expected 2210df87743858ae
   1301853 checks, 117665 errors
   FAIL

Both tests pass on the committed RTL. The two checks that no mutant trips were seen to fail
on a copy of the testbench. With block 1 expected not to wait, the deinterleaver test printed
``ERROR block 1 waited with no tile to free``. With a hold of 2,000 cycles, which drops 571
link entries, the front-end test printed ``ERROR the sorter never waited on the full buffer
with no entry dropped``.

The faults ``dint_freed_interlock`` and ``sorter_ignores_ready`` plant the removed interlock
and mutant 99 from the patches in ``tests/faults/``. Each patch applies to a copy of the
project, and ``make unit-deinterleaver`` or ``make unit-frontend`` then fails with the lines
above, while both pass on the copy without the patch.

Results
-------

The wall times come from one machine shared with other runs, at a load average of 10 to 12 on
15 cores, and vary by about 10 s between runs. The columns were run back to back.

=========================================  =====================  ===================================
Figure                                     Before                 After
=========================================  =====================  ===================================
Deinterleaver test, core cycles            680,578                679,846
Deinterleaver test, wall time              43.6 s                 47.0 s
Front-end test, simulated time (random)    10,364.99 us           10,366.03 us
Front-end test, wall time (both starts)    44.4 s                 35.4 s
Cycles with the buffer full (unknown)      231                    260
Mutant 29                                  caught by the compare  caught by the compare and the waits
Mutant 99                                  caught indirectly      caught at the hold
=========================================  =====================  ===================================

Open points
-----------

- The mutation check of sign-off runs only testbenches of the chip's top, so mutants 29 and 99
  still count as survivors there, and its figures stay at 27 of 30 and 17 of 20. No sign-off
  run was made for this record, and the faults check was not run.
- The waits are judged from the refusals of ``di_ready`` alone. The test does not see the
  freed count, and a wait shorter than 32 cycles is not counted.
- The restarted block 6 follows a cut in its head. No test restarts a block whose body writes
  were already waiting.
- The testbench of the chip still never makes either interlock act, for the reasons given in
  *Mutation check, first survivors*.
