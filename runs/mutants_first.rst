Mutation check, first survivors
===============================

The sign-off mutation check draws 30 mutants over the whole RTL and 20 more in control logic,
and counts a mutant as caught when a run of the testbench fails or hangs with it. The first run
(``signoff run signoff/demod.toml --only mutants,coverage -j 6``) passed both bars with eight
survivors::

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Each survivor was traced through the RTL to what it changes at the pins, and a copy of the RTL
with that one change was simulated with every run, starting from all registers at one as the
mutation check does. These copies lived in a scratch folder outside the repository. The RTL and
the case vectors are unchanged. Two survivors are now caught by the runs described below. For
the other six no legal stimulus changes a pin, and the reason is given with each.

Runs added
----------

``test_mode`` is a new run with ``test_mode`` = 1, ``scan_en`` = 0 and ``core_clk`` at
20 MHz, the capture mode of *Abingdon-DEMOD specification*, section Clocks, resets and modes.
The link and SPI logic then run on ``core_clk``, so ``link_clk`` and ``spi_sclk`` are held low,
and every input changes 2 ns after a rising ``core_clk`` edge. The SPI frame logic is reset by
``rst_n`` alone in this mode. It counts ``core_clk`` edges from the release of ``rst_n``, so each
``rst_n`` gives one frame, whose rising edge k is ``core_clk`` edge k after the release. The run
writes ``AVG_DEPTH`` = 0 in the frame after a first ``rst_n`` and sends symbols 0 to 2 of stream
``a`` at one word a ``core_clk`` cycle. Lock must stay low through symbol 1 and be high from 100
words into symbol 2, which at the reset depth of 2 it would not be. The run then reads ``ID``
after a second ``rst_n``, and ``MOD_NEXT`` after a third during which ``core_clk`` is held low,
so that no register is clocked in reset. ``spi_miso`` must be 0 outside the data byte.

``link_reset`` now goes on after the first rows of its QPSK block 1 have been compared. It sends
2,000 words of symbol 28, so that symbol 27 passes through the equalizer and demapper, and sets
``CTRL.DATAPATH_RESET`` while block 1 is read out (7,733 of its pairs are out when the reset
acts). During the reset it checks ``STATUS`` (``LOCK_LOST`` alone), ``SYMBOL``,
``MOD_CURRENT`` and ``LOCK``, and writes the settings of case ``a_qam16_k2_s21``. After the
release it sends symbols 0 to 14 of stream ``a`` from the first link cycle allowed.
``STATUS`` must show ``SLOT_START`` alone after symbol 1, lock must be high from symbol 8, and
the first 20 rows of the next block must equal block 0 of the case. Note that a block count or
stride that failed to start again would still give the same soft bits, because the read of a
block uses the addresses of its own writes, so this run does not check that part of
*Abingdon-DEMOD interface*, section Resets.

Survivors
---------

=====  =======  ========================================================  ======================
No.    Draw     Change                                                    Outcome
=====  =======  ========================================================  ======================
3      all      ``u_equalizer.prepare_valid`` never reset                 no pin changes
11     all      ``u_reg_file.u_rd_sync.meta`` never reset                 no pin changes
20     all      ``test_mode`` stuck at 0 at the SPI clock multiplexer     caught by ``test_mode``
29     all      frees flag of read candidate 1 inverted                   no pin changes
99     control  sorter ignores the symbol buffer's ready                  no pin changes
100    control  ``u_deinterleaver.freed_count`` never reset               caught by ``link_reset``
108    control  demapper's subcarrier count steps every cycle             caught by ``link_reset``
110    control  end-of-symbol update of the estimator without ``take``    no pin changes
=====  =======  ========================================================  ======================

**3.** Without its reset the flop loads the interpolator's valid on every ``core_clk`` edge,
and the interpolator's own reset holds that at 0. In normal operation the datapath reset is
released by its synchronizer two edges after the request ends, so the flop is clear by then.
In test mode ``rst_n`` reaches the flop directly, and with ``core_clk`` held low through
``rst_n`` one stale item can leave the equalizer after the release. The demapper keeps nothing
before a slot start, so a stale data item is dropped. A stale slot-start item only starts a
block, which the next slot start restarts with the same block number, stride and head area,
and an unfinished block is never sent.

**11.** The same mechanism. The flop takes the read toggle, which ``rst_n`` clears, on every
edge in reset, and normal operation always has two edges in reset. In test mode with
``core_clk`` held, a stale 1 gives a one-cycle pulse after the release, which loads the read
holding register twice from the address that ``rst_n`` cleared. Every read frame requests its
own load at its 8th edge, long before its data byte leaves at the 16th, so the stale load is
never sent. The last frame of ``test_mode`` follows such a reset, and the copy with this change
passes it, as the reasoning predicts. The frame is kept as the check that ``rst_n`` alone
resets the chip in test mode.

**20.** The SPI logic stays on ``spi_sclk`` in test mode. ``test_mode`` fails at once: the write
of ``AVG_DEPTH`` is lost, so lock stays low, and both reads return 0x00::

   [1242.675 us] ERROR lock is 0 after symbol 2 with AVG_DEPTH written 0
   [1244.123 us] ERROR ID reads 00 in test mode

**29.** The freed count then adds 134 reads in every four rows where 88 are right, and it is
ahead of the true count at every point of a read. A count that is too high can only let a body
write issue earlier. At the link peak no body write ever waits for the freed count: the read
frees 88 tiles about every 720 cycles, while the writes of the next block reach 96 new tiles
only every 1,536 cycles or more and start 768 lane writes late (the run record
*Deinterleaver schedule cycle model*, 0 freed waits in 25,338 block pairs). The link is the
only limit on throughput, so no legal stimulus makes a write wait.

**99.** The symbol buffer's ready falls only when it holds 3,072 words. The cycle model's worst
occupancy at the link peak is 2,622 words, and nothing downstream ever holds the interpolator
back (the write queue refused no beat). The model's write queue has eight entries and the RTL's
four, but the model never held more than one. A slower link only lowers the occupancy, so ready
never falls in operation.

**100.** A datapath reset during a read leaves the freed count where the read had brought it,
so the body writes of the next block wait for frees that no read will make. The extended
``link_reset`` run fails with lock low from symbol 8, none of the 3,600 pairs of the next
block out and two block starts instead of three::

   [6539.859 us] ERROR lock is 0, expected 1
   [8858.158 us] ERROR only 76853 of 80453 LLR pairs arrived
   [8858.158 us] ERROR 2 block starts, expected 3

**108.** The count then follows cycles, not subcarriers, which has two effects. The last 90
subcarriers of symbol 52 are kept, but their soft bits only start the next block, which the
next slot start restarts, so no pin changes. And a subcarrier that reaches the demapper in the
one cycle in which the count equals 138,240 (138,238 cycles after the second subcarrier of a
slot, and every 2^18 cycles after that) is dropped, which shifts every later soft bit. Between
the read passes of symbol 52, subcarriers reach the demapper in about a quarter of the cycles,
in bursts paced by the pilots, and the specification leaves the pipeline latency open. The runs
pass that point several times and no subcarrier falls on it. A run aimed at it would be tuned to
the RTL's latency and to the width of its counter (a 16QAM slot stretched to about 7.8 ms, so
that the read pass of symbol 52 covers the third crossing), and it would cost about 11 s of
simulation, so none was written.

**110.** The end-of-symbol update then acts while the end item waits and again while its kind
is held after it is taken. It loads the same tags, phase flags and owed-grid state each time.
While the end item waits, the only grid item pushed is that of pilot 383, whose tags the
interpolator does not use (it takes them from the item of pilot 0), and no pilot update starts
until the next header item replaces the end item. The mutation check's proof did not decide
this change within its time.

Results
-------

Both runs of the check use the same draw. The second is ``signoff run signoff/demod.toml --only
mutants,coverage -j 4 --out build/signoff/mutants_tb`` (four jobs, to keep to four threads)::

   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

=============================  ============  ============
Figure                         First run     Second run
=============================  ============  ============
General draw caught            26 of 30      27 of 30
Control draw caught            16 of 20      17 of 20
Bench runs                     7             8
Branch coverage                99.522 %      99.761 %
``rtl_simulation_s``           30.4 s        35.6 s
``link_reset`` run             8.8 s         10.6 to 11.4 s
``test_mode`` run              none          0.4 to 0.6 s
=============================  ============  ============

The bench times come from ``signoff run signoff/demod.toml --only bench --out
build/signoff/bench_tb``, run three times after the change. They are wall times on a shared
machine, on which placement and another sign-off run were active. The three gave 35.6 s,
37.4 s and 35.6 s, and the six unchanged runs took 24.6 s, 25.8 s and 24.0 s of them, against
21.6 s in the first measurement. Run back to back on one build in a scratch folder, the
extended ``link_reset`` took 2.0 to 2.8 s longer than the old one, in line with its 1.87 ms of
added simulated time, so the bench would take about 33.5 s on the machine as it was for the
first measurement.

Open points
-----------

- Six survivors remain. Survivors 3, 11, 108 and 110 rest on tracing the RTL and on the
  scratch simulations, and 29 and 99 on the cycle model's figures as well. None has a proof.
- The held-clock frame of ``test_mode`` was written for survivor 11 and does not catch it, as
  traced under 11. No run sends traffic into a test-mode reset with ``core_clk`` held, the only
  stimulus that reaches survivor 3, where the trace shows no pin change either.
- The restart of the block count and stride after a datapath reset is not checked by any run.
  As noted under Runs added, the soft bits do not show it.
- The write of ``CTRL`` in test mode, whose bits the specification masks, is not checked,
  because each test-mode frame needs its own ``rst_n`` and lock would need eight symbols at the
  reset depth.

Later runs
----------

Survivor 108 fails run link_reset since the slots of the testbench pause the link before symbol
2 (*Link pacing and the long regression, first run*), and the CI run of commit 00301f4 no longer
lists it. Survivors 29 and 99 fail the deinterleaver and front-end unit tests, which sign-off's
mutation check does not run (*Mutation check, interlock survivors*). Survivor 3 still passes
run test_mode, which now resets the chip under traffic with ``core_clk`` held.
