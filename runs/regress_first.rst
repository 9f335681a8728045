Link pacing and the long regression, first run
==============================================

Two gaps in the testbench were closed. Mutant 108 of *Mutation check, first survivors* (the
demapper's subcarrier count steps on every cycle) drops the subcarrier that reaches the demapper
in the cycle in which its count reads 138,240, and it survived because no run put a subcarrier on
that cycle. And QPSK was checked only in a block restarted after a link reset, never from reset
with block 0. The RTL is unchanged.

Why every run missed the mutant
-------------------------------

Every slot of the testbench ran at the link peak from its first word, so the subcarriers met the
demapper in the same cycles in each run. A probe in the demapper of a scratch copy of the RTL,
outside the repository, printed the cycles near each crossing of the count. Every slot of the
bench met each crossing three cycles before a run of subcarriers::

   workload    PROBE slot 1 crossing index 34487 accept 0 t 1760831000
   workload    PROBE slot 1 crossing index 99873 accept 0 t 4843644000
   link_reset  PROBE slot 1 crossing index 34487 accept 0 t 1760795000

The random ``link_valid`` gaps of ``modes`` and ``sequence`` fall in slots that never reach a
crossing, so one gap seed more or less would not have changed this.

Link pauses
-----------

The pacing follows from *Abingdon-DEMOD specification*, sections Pilot estimation and Frequency
interpolation. The grid for position p of symbol s comes with pilot p of symbol s+1, which the
link brings every 32 link cycles at the peak (27.2 core cycles). Each grid item completes the
data subcarriers of 8 used subcarriers less the pilots, so five to seven of them pass the
interpolator, equalizer and demapper, one a core cycle, and the demapper then waits for the next
item. A pause of the link for p link cycles delays every later word by p, and with it every later
run of subcarriers by 0.85 p core cycles, to within the one cycle that the link FIFO's clock
crossing adds or takes. So the position of a fixed cycle after the slot start within the pattern
depends only on p modulo 32.

The slots of the bench now pause before the header of symbol 2, after the slot's first
subcarriers have passed, and ``modes`` again before symbol 20, between its two crossings.

=================================================  ================  =======  ===========  ========
Slot                                               Pause (link cyc)  Residue  Core cycles  Crossing
=================================================  ================  =======  ===========  ========
``workload``, both crossings                       0                 0        0            missed
``modes`` BPSK, first crossing                     5                 5        4.3          missed
``modes`` BPSK, second crossing                    5 + 6             11       9.4          missed
``link_reset`` QPSK from reset                     16                16       13.6         missed
``link_reset`` 16QAM restart                       277               21       235.5        missed
``link_reset`` 16QAM after the datapath reset      283               27       240.6        hit
=================================================  ================  =======  ===========  ========

The residues lie at most 6 link cycles (5.1 core cycles) apart around the 32, and each run of
subcarriers is at least five core cycles long, so some slot puts a subcarrier on every cycle of
the pattern. The two 16QAM slots of ``link_reset`` compare only the first 20 rows of their
block, which show a lost subcarrier only if it lies before the block's last column. Their pauses
are 256 link cycles longer with the same residues, which moves the subcarrier at a given time
after the slot start about 55 subcarriers earlier in the block.

The same probe measured what the specification predicts. Over the seven crossings of the bench,
the union of the cycles in which the demapper took a subcarrier covers every cycle from 27 before
to 27 after the count of 138,240, two whole periods of the pattern. The runs of subcarriers were
six or seven cycles long, often with one more subcarrier four cycles after. The regression's
eight pauses, 0 to 28 link cycles in steps of 4, cover the same window on their own, with pauses
24 and 28 meeting the crossing.

With the mutant in a scratch copy of the RTL, the bench fails in ``link_reset``, in the first 20
rows of the block after the datapath reset. The row that the bench prints counts from the start
of the run's LLR stream, not from the block::

   [7252.421 us] ERROR LLR pair 79571 (row 58): got block_start 0 data 72, expected 0 32
   [7256.655 us] ERROR LLR pair 79931 (row 60): got block_start 0 data df, expected 0 3f
   BENCH FAIL

QPSK from reset
---------------

``link_reset`` now starts with the QPSK case ``a_qpsk_k1_s22`` from reset and compares all
69,120 pairs of its block 0, which is read out while ``LINK_RESET`` acts. The restart after the
link reset is the 16QAM case ``a_qam16_k2_s21`` (block 1, first 20 rows), and the datapath reset
now acts in symbol 15 of that slot, with 10,272 pairs of block 1 out. The run compares 76,320
pairs, as before. A scratch copy of the RTL with the two QPSK soft bits swapped fails from the
first pair of block 0, before the link reset::

   [3394.071 us] ERROR LLR pair 0 (row 0): got block_start 1 data 1f, expected 1 f0

No fault was found that breaks QPSK from reset while a QPSK block restarted after a link reset
stays right. The demapper's QPSK path does not depend on the block number, and the deinterleaver
after the lane merge does not depend on the modulation.

Regression
----------

``make regress`` (``tests/regress/run.sh``) builds the bench with Verilator as sign-off does, with
the kit's SRAM models and its own pad and cell models, in ``build/regress``. It runs every run of
the sign-off bench, then ``+test=from_reset`` with the cases ``a_qam16_k2_s21``, ``a_qpsk_k1_s22``
and ``ca_bpsk_k3_s22`` (every modulation from reset over a whole slot, every LLR pair compared),
then the 16QAM case with ``+pause=4`` to ``+pause=28``. A run passes only with exit status 0 and
its own ``BENCH PASS`` line, and each has a limit of 600 s.

The first run took 265 s, of which 163 s built the bench::

   regress: [9/18] from_reset_a_qam16_k2_s21 passed in 7 s
   regress: [10/18] from_reset_a_qpsk_k1_s22 passed in 8 s
   regress: [11/18] from_reset_ca_bpsk_k3_s22 passed in 9 s
   regress: failed: datapath_reset cs_reset
   regress: 18 runs, 16 passed, 2 failed in 265 s

The runs changed or added here all passed. The two failures are in the reset runs, whose tasks
were being rewritten in the same working copy of the testbench at the time (``cs_reset`` had left
the task list, and ``datapath_reset`` fails at its new check of a slot start during the reset). A
second run on the final testbench, with ``pin_reset`` in place of ``cs_reset``, took 307 s and
passed 17 of 18 runs, failing only ``datapath_reset`` at the same check. With the mutant patch
``tests/faults/demapper_count_every_cycle.patch`` applied in a scratch copy, the
regression fails in ``link_reset`` and in the 16QAM slot at pauses 24 and 28::

   regress: failed: link_reset datapath_reset from_reset_a_qam16_k2_s21_24 from_reset_a_qam16_k2_s21_28
   regress: 18 runs, 14 passed, 4 failed in 294 s

Bench time
----------

The pauses add under 3 us of simulated time, and the QPSK block from reset costs the 13 symbols
that the QPSK restart saved. Two plays during which nothing is checked were then shortened: the
link words sent while ``LINK_RESET`` acts (2,000 instead of the 8,305 left in the symbol) and the
symbol 1 that ``sequence`` sends while it discards (2,000 words instead of the whole symbol). The
simulated time of ``link_reset`` went from 7.36 ms to 7.30 ms, and that of ``sequence`` from
1.22 ms to 1.11 ms. Run back to back on one build each, on a machine with a load of about 10, the
four runs took these user times in seconds (before the change, with the pauses and the QPSK
block, and with the two cuts as well).

===============  ==============  ==============  =========
Run              Before          Pauses, QPSK    With cuts
===============  ==============  ==============  =========
``workload``     8.71, 10.05     9.28, 9.27      9.89
``modes``        8.79, 9.63      8.63, 8.75      8.98
``sequence``     1.70, 1.75      1.76, 1.76      1.63
``link_reset``   9.16, 9.86      9.68, 10.06     9.70
Sum              28.36, 31.29    29.35, 29.84    30.20
===============  ==============  ==============  =========

The spread between repeats is larger than any change made. No run could be shortened further
without dropping a check. ``modes`` and ``workload`` each need a whole slot, and ``link_reset``
needs a QPSK block and two 16QAM blocks.

Sign-off's bench check (``signoff run signoff/demod.toml --only design,bench -j 4 --out
build/signoff/h2_bench``), run before the two cuts, measured the runs of that working copy at 42 s in all, over its
40 s, and failed ``datapath_reset``, whose task was being rewritten. The workload figure stayed
at 24,998 pairs/ms::

   FAIL  bench        12 of 13 items passed, 68 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_pairs_per_ms=24998

====================  ============
Run                   Wall (s)
====================  ============
``link_reset``        12.8
``workload``          11.3
``modes``             10.8
``pin_reset``         6.1
``sequence``          2.8
``spi``               1.1
``test_mode``         0.6
``datapath_reset``    0.4 (failed)
====================  ============

The machine's load was about 10 on 15 cores, and the same runs took 7 to 10 s each for
``workload``, ``modes`` and ``link_reset`` when run alone on it.

Not checked
-----------

- The coverage of the pattern was measured only around the count of 138,240 and on this RTL. For
  other pipeline latencies it rests on the argument above, which assumes runs of at least five
  subcarriers.
- The 16QAM slots of ``link_reset`` compare 20 rows. A subcarrier lost in the block's last column
  below row 19 would pass them.
- The BPSK slot of the regression is ``ca_bpsk_k3_s22``, stream ``c`` and then stream ``a``, so
  its slot follows a discarded stream rather than ``rst_n`` directly.
- The mutation check of sign-off was not run again.
