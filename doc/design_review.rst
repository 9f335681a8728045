Abingdon-DEMOD design review
============================

Concrete cases were worked through an earlier version of the design against the
requirements. Each case below failed in that version, and the design in
*Abingdon-DEMOD specification* carries the fix. The last column names the test or run that
shows the fix works, and the table under State of the checks gives its result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - One soft bit per address with bank = word mod 5. The in-place stride of later blocks
       sends long runs of in-order reads to one bank, the reads fall behind the arriving
       soft bits and the link FIFO overflows.
     - serious
     - Tile storage of 4 x 4 soft bits a word, one lane write per 16QAM subcarrier and four
       soft bits per read, at most 0.3 writes and 0.5 reads per cycle in all. Head areas for
       the first two tile columns and an in-place body with stride 96^n mod 8447.
     - cycle model over all strides, testbench run workload
   * - 2
     - Block 0 at 16QAM puts 16 consecutive soft bits in one word, so a burst of writes to
       one bank overruns the write queue.
     - serious
     - The soft bits of one 16QAM subcarrier, two QPSK or four BPSK subcarriers merge into
       one masked lane write.
     - cycle model over all strides, testbench run modes
   * - 3
     - The last soft bit of each row is the last to arrive. Its write can still wait in the
       queue when the read of the same word, which has priority, returns the previous
       block's value.
     - serious
     - The read of a block starts only after every write of that block has issued.
     - cycle model over all strides, testbench run workload
   * - 4
     - Nothing cleared the pilot history after reset. The recursive average kept part of
       the power-up contents, unknown in four-state simulation and wrong at the output.
     - serious
     - The first estimate of each phase after a restart is loaded without averaging.
     - four-state simulation from reset, testbench run modes
   * - 5
     - Symbols 0 and 52 of a slot are both even. Symbol 52 waited for other-phase pilots of
       a next symbol that may never come, which held the slot's last block through the gap.
     - serious
     - Symbol 0 takes the other phase from symbol 1 alone and symbol 52 from symbol 51
       alone, and symbol 52 is released at its own end.
     - testbench run modes (two slots that are not consecutive)
   * - 6
     - In the symbol buffer the write of symbol s+1 and the read of symbol s were taken
       never to meet on one bank. The lag between them changes at every pilot, so they do.
     - serious
     - On a clash the write goes first and the read follows in the next cycle.
     - testbench run workload
   * - 7
     - A reset synchronizer clocked by ``spi_sclk``, which runs only in frames, lost the
       first bits of the first frame after ``rst_n``.
     - serious
     - The SPI frame logic is reset asynchronously while ``rst_n`` is low or ``spi_cs_n``
       high, and its release is timed as recovery. The write toggle is reset by ``rst_n``
       only.
     - testbench run spi, sign-off timing and electrical checks of run final, which pass
   * - 8
     - A reset of one side of the link FIFO alone moved its Gray pointer by several bits in
       one edge, so the other side saw phantom entries, or it replayed stale entries and
       showed the FIFO full.
     - serious
     - A reset of either side clears both pointers, each side's reset is synchronized into
       the other, and no entry moves until both are released.
     - testbench runs link_reset, datapath_reset and pin_reset, fault ``link_fifo_one_side``
   * - 9
     - Rows left under the keep-out's placement blockage got followpins, and the lower grid
       put via stacks into the area reserved for the process monitor.
     - serious
     - No rows in the keep-out. Only TopMetal1 and TopMetal2 straps cross it, joined by
       TopVia2, and signals are blocked on every layer.
     - floorplan check on run place-1
   * - 10
     - SRAM input hold at the slow corner needs about 1.0 ns on ``A_DIN`` and ``A_BM``,
       and a pin-edge flop gives about 0.3 ns.
     - minor
     - The macros are clocked 0.8 to 1.05 ns ahead of their pin-edge register rows, and
       hold repair needed 196 delay cells.
     - hold slack of run place-1, sign-off timing and electrical checks of run final, which pass
   * - 11
     - 40 um channels between ten SRAMs have failed global routing on this kit.
     - minor
     - At least 80 um between macros.
     - global-route overflow of run place-1
   * - 12
     - The utilization target had no definition, and the sign-off figure counts the
       keep-out, which makes it read about a point lower.
     - minor
     - Cells plus macros over the core less the keep-out, measured by the project's own
       script.
     - floorplan check on run place-1
   * - 13
     - 10 pF on the LLR pins exceeds the Liberty capacitance limit of every output pad, and
       the transition of a 4 mA pad exceeds the period.
     - minor
     - 16 mA pads, checked from their tables with their outside pins listed as macro pins
       in the sign-off configuration.
     - sign-off timing and electrical checks of run final, which pass
   * - 14
     - No core supply pad on the west side.
     - minor
     - One ``VDD`` and ``VSS`` pair moved from the south side to the west side.
     - pad list generated from the pad-ring script, static IR drop of run final (0.13%)

Five more cases were found by reading the design and the requirements, and the design now
holds each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A lost or cut symbol stopped the deinterleaver for good or misaligned every later
       block.
     - serious
     - Everything up to the next symbol 0 is discarded, and the unfinished block restarts
       there with the same stride and head area. The previous block's read and freed count
       go on.
     - testbench runs sequence and link_reset
   * - 16
     - Raising ``spi_cs_n`` early after a write cleared the held write address and data
       before the core had sampled them.
     - serious
     - The held address and data are reset by ``rst_n`` only and change only when another
       write completes.
     - testbench run spi with ``spi_cs_n`` raised 10 ns after the last edge
   * - 17
     - The slot boundary at which ``MOD_NEXT`` is taken could differ by a symbol between
       units.
     - serious
     - ``MOD_NEXT`` is sampled when the symbol-0 header leaves the link FIFO and travels
       with that slot's data.
     - testbench run modes with ``MOD_NEXT`` written mid-slot
   * - 18
     - Scan capture between the clock domains that share ``core_clk`` in test mode was
       never timed.
     - serious
     - A capture mode with ``test_mode`` = 1, ``scan_en`` = 0 and every register on
       ``core_clk``, timed at the tester's 20 MHz for setup and hold at every corner.
     - sign-off timing in mode capture of run final, met at all three corners
   * - 19
     - Releasing ``rst_n`` during an SPI frame made the rest of the frame look like a new
       frame.
     - serious
     - The frame logic stays in reset until ``spi_cs_n`` has been high, through an armed
       flag that ``rst_n`` clears.
     - testbench run spi with ``rst_n`` released mid-frame


A reading of the signed-off design (layout route-3) against the requirements found ten more
cases, each a gap in the tests rather than in the layout. The tests below were added for
them, and one of them found a fault in the design, case 22, which is fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 20
     - In normal operation ``rst_n`` was pulled only before traffic, at the start of each
       testbench run. A pulse while link words arrive and a block is read out could leave a
       half-written link FIFO row, a stale LLR valid or a pilot-history start, and no run
       would see it.
     - serious
     - No design change. Run pin_reset pulls ``rst_n`` in symbol 14 while block 0 is sent,
       sends a slot start and two writes while it is low, checks every output at 0 on each
       ``core_clk`` edge of the pulse, and then compares the slot, started on the first link
       edge and SPI frame allowed, with the model's case.
     - testbench run pin_reset, faults ``llr_sync_reset`` and ``link_fifo_one_side``
   * - 21
     - No run made an access in the first cycle after a reset ends. The testbench waited
       1 us (SPI) and 2 us (link) after every release, and *Abingdon-DEMOD interface* let
       link words between two bounds be taken or dropped, so a reset synchronizer one stage
       short or long, or an SPI frame logic that ignored the armed flag, passed.
     - serious
     - *Abingdon-DEMOD interface*, section Resets, gives the edge of each port's clock on
       which the first transfer is accepted after ``rst_n``, ``CTRL.LINK_RESET``,
       ``CTRL.DATAPATH_RESET`` and ``spi_cs_n``. Runs spi and pin_reset drive the link
       through each release and place a symbol-0 header on the first link edge allowed and
       on the edge before, and start SPI frames just after and before the ``core_clk`` edge
       that arms the port.
     - testbench runs spi and pin_reset, faults ``link_word_early``, ``link_word_late``,
       ``spi_unarmed``, ``spi_arm_late``, ``fifo_write_early`` and ``fifo_write_late``
   * - 22
     - A symbol-0 header sent while ``CTRL.DATAPATH_RESET`` held was kept in the link
       receiver's output register, which the datapath reset did not clear, and entered the
       link FIFO after the release. Reception restarted on it (``SLOT_START``, ``SLOT`` 5),
       and if more words were sent, the next entry carried the lost flag and set
       ``LINK_OVERFLOW``. Found by run datapath_reset on the frozen RTL.
     - serious
     - The link receiver takes the write-side reset of the link FIFO, which also follows the
       datapath reset through its synchronizer on ``link_clk``, so both are released together
       after every reset (commit c2dea7d). The first link word after ``rst_n`` is now taken
       on ``link_clk`` edge 3 after the ``core_clk`` edge that ends the datapath reset, as
       *Abingdon-DEMOD interface*, section Resets, gives it.
     - testbench runs datapath_reset, pin_reset and spi
   * - 23
     - The 7-cycle bank latency was measured only in the deinterleaver unit test, with each
       bank read alone while the crossbar was idle. Returns are matched by their tag, so a
       crossbar that took 8 cycles, or held a read behind a write to another bank, would still
       give the right LLRs.
     - serious
     - Assertions in the crossbar check that every read of each of the five banks brings back
       its tag and its bank's data exactly 7 cycles after the address register. A cover point
       counts the reads issued beside a write to another bank. The gate-level simulations
       cannot hold the assertions, because the netlists have no crossbar module and the
       testbench may not reach inside the design.
     - testbench runs workload, modes and link_reset, counted by ``make bank-latency``, fault
       ``bank_latency_8``
   * - 24
     - A demapper whose count of the slot's subcarriers steps on every cycle (mutant 108 of
       *Mutation check, first survivors*) drops the subcarrier that reaches it when the count
       reads 138,240, and every later soft bit of the slot moves. Every slot of the testbench
       ran at the link peak from its first word, so the subcarriers met the demapper in the same
       cycles in each run, and none fell on that cycle.
     - serious
     - The testbench pauses the link before the header of symbol 2 (and 20) of its slots by 5,
       11, 16, 277 and 283 link cycles beside workload's none. These lie at most 6 link cycles
       apart modulo the 32 link cycles between grid positions, so over the runs a subcarrier
       reaches the demapper in every cycle of its pacing.
     - testbench runs modes and link_reset, the 16QAM slot at eight pauses in ``make regress``,
       fault ``demapper_count_every_cycle``
   * - 25
     - No testbench run made a body write of the deinterleaver wait for the freed count of the
       read before it, because at the link peak the read always frees tiles first. A frees flag
       inverted in read candidate 1 (mutant 29) passed the testbench.
     - serious
     - No design change. The deinterleaver unit test writes blocks 1 and 3 at up to one beat
       a cycle behind the read of the block before, and restarts block 6 at full rate behind
       the read of block 5. Each must wait at least once for 32 cycles or more, block 0 must
       never wait, and every pair is compared.
     - deinterleaver unit test, fault ``dint_freed_interlock``
   * - 26
     - No run filled the symbol buffer without overflowing the link FIFO, so a sorter that
       ignored the buffer's ready (mutant 99) failed only because the link FIFO never
       overflowed.
     - serious
     - No design change. The front-end unit test holds the buffer reader at the link peak
       until the buffer is full and the sorter has waited 24 cycles, with no link entry
       dropped, and checks that a refused data word stays until the buffer takes it.
     - front-end unit test, fault ``sorter_ignores_ready``
   * - 27
     - No run sent traffic into a reset in test mode with ``core_clk`` held, so an equalizer
       valid that no reset clears (mutant 3) was never driven.
     - serious
     - No design change. Run test_mode sends traffic, pulls ``rst_n`` with ``core_clk`` held
       in mid-symbol, and checks that lock stays 0 and no LLR pair leaves after the release.
       Mutant 3 still passes, because the demapper drops the stale item before a slot start,
       so no pin changes.
     - testbench run test_mode, fault ``lock_unreset``
   * - 28
     - *Abingdon-DEMOD interface* promised that ``CTRL.DATAPATH_RESET`` restarts the block
       count and stride at 0 and 1, and nothing checked it. The read of a block uses the
       addresses of its own writes, so no soft bit at the pins depends on the count,
       stride or head area.
     - minor
     - *Abingdon-DEMOD interface*, section Resets, now states only what the pins show, that
       the slot after the release is sent exactly as after ``rst_n``. The restart itself
       stays in *Abingdon-DEMOD specification*, section Deinterleaver.
     - testbench run link_reset (block 0 after the datapath reset equals the model's case)
   * - 29
     - The testbench checked QPSK only in a block restarted after a link reset (block 1, stride
       96, head area 1), never from reset with block 0 (stride 1, head area 0).
     - serious
     - Run link_reset starts with QPSK from reset and compares all of block 0, and its restart
       after the link reset is 16QAM. ``make regress`` runs BPSK, QPSK and 16QAM from reset
       over a whole slot and compares every LLR pair with the model.
     - testbench run link_reset, ``make regress``
   * - 30
     - The kit's extra DRC rules, which a release of this size leaves out of sign-off, found
       every bond pad's opening 20.7 um from the seal ring on release 1.0 (run extra5), where
       the kit recommends 25 um for wedge bonding (Pad.dR). A wedge bonder could then damage
       the seal ring.
     - minor
     - The pad ring starts 130 um from the die edge instead of 125 um, so that the openings
       stand 25.7 um from the seal ring (release 1.1). The core is unchanged.
     - run extra6, the kit's extra rules on the GDS of release 1.1

State of the checks
-------------------

Each run record named below holds the commands, the figures and what the run left out. Unless
a row says otherwise, the results are those of run clean2, one ``make signoff`` at the release
bars from a clean checkout of commit 977b34d (release 1.1, layout route-5), recorded in *Whole
sign-off of release 1.1*. The testbench runs have no run record of their own, and their results come from the
testbench's logs.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Record
     - Result
   * - Cycle model over all strides
     - *Deinterleaver schedule cycle model*
     - passes at every stride and the 16QAM, QPSK and BPSK link peaks, with no link FIFO or
       write queue overflow and no stale or overwritten soft bit
   * - Testbench runs workload, modes, link_reset, sequence, datapath_reset, pin_reset, spi
       and test_mode
     - *Whole sign-off of release 1.1*
     - every run passes, 32.7 s of simulation in all. Workload compares 69,120 LLR pairs,
       link_reset 76,320 and pin_reset 4,100, all with no mismatch.
   * - Long regression
     - *Link pacing and the long regression, first run*
     - 18 runs passed in 273 s, with BPSK, QPSK and 16QAM over a whole slot from reset and
       the 16QAM slot at eight link pauses
   * - Bank latency assertions
     - *Deinterleaver bank latency and bank paths*
     - 17,340 to 17,437 reads a bank returned in exactly 7 cycles, 14,526 of them beside a write
       to another bank
   * - Mutation check of the testbench
     - *Mutation check, first survivors*, *Mutation check, interlock survivors*
     - 27 of 30 mutants caught over all modules and 18 of 20 in control logic. Survivors 3, 11,
       29, 99 and 110 remain; 29 and 99 fail the unit tests.
   * - Faults planted by sign-off
     - *Whole sign-off of release 1.1*
     - each of the 18 faults failed the check or test that it names, in runs clean1 and
       release1 (release 1.0) and clean2
   * - Four-state simulation from reset
     - *Unknown-state and scan shift checks, first run*
     - passes, with no control output unknown after reset
   * - Scan shift and capture of the finished netlist
     - *Abingdon-DEMOD integration notes*, section Scan
     - passes on four chains of 1,637, 1,636, 1,640 and 1,633 flops. The capture leaves 512
       flops fed by SRAM outputs unknown, all of them marked in the scan description.
   * - Floorplan check
     - *First placement*
     - passes on the placed and the routed database, with 52.1% utilization and only
       TopMetal1, TopMetal2 and TopVia2 shapes in the keep-out
   * - Timing ECO stage
     - *ECO stage and functional ECO, first runs*
     - no violation at any corner or mode on route-4 and route-5, no cell added
   * - Sign-off timing and electrical checks, in modes func, shift and capture
     - *Whole sign-off of release 1.1*
     - met at all three corners: setup +0.603 ns (func, slow), hold +0.085 ns (func, fast)
   * - Static IR drop
     - *Whole sign-off of release 1.1*
     - 0.151% (1.81 mV) against 3%
   * - DRC and LVS
     - *Whole sign-off of release 1.1*
     - LVS clean. The kit's main and density decks clean, but for the Pad.fR markers inside
       the pads, which sign-off does not count. The kit's extra rules clean (run extra6). On
       release 1.0 they found 68 markers of the recommended Pad.dR, bond pad to seal ring
       20.7 um against 25 um (run extra5), which the pad ring of release 1.1 meets at 25.7 um.
   * - Pad list generated from the pad-ring script
     - *Abingdon-DEMOD pad list*
     - generated by ``make padlist`` from the placed pad ring, with bond pad centres


Known weaknesses
----------------

- The bank-latency assertions run wherever the crossbar's RTL is simulated (the testbench,
  sign-off's bench, coverage and mutant runs, ``make bank-latency`` and ``make regress``), but
  not in the gate-level simulations, whose netlists have no crossbar module.
- Mutant 3 survives run test_mode with its reset under traffic, because the demapper drops the
  stale item before a slot start. Mutants 29 and 99 fail only the unit tests, which sign-off's
  mutation check does not run.
- The first link edge taken after ``rst_n`` comes from a release that crosses from
  ``core_clk`` into ``link_clk``, so at the pins it is known to one ``link_clk`` edge only;
  the testbench checks it for one phase of the two clocks.
- The sign-off bench compares block 0 of the workload slot, to stay within its 40 s. The whole
  16QAM slot at the link peak, and BPSK and QPSK over a whole slot from reset, run only in
  ``make regress``, which ``make signoff`` runs and CI does not.
- The simultaneous switching of the LLR port exceeds the receiver's noise margin at the
  assumed 3 nH a supply pad (*Abingdon-DEMOD integration notes*, section Package). The pad ring
  is unchanged, and the package team must confirm the inductance.
- The fill in the process-monitor keep-out stands in its own cell. When the test team inserts
  the monitor and deletes that cell, the 800 um Activ window over the keep-out falls to 23.55%
  against 25% (runs monitor-2 and monitor-3) until the monitor brings its own density.
- GatPoly has no fill; the dummy poly of the row fillers meets the kit's global minimum, which
  leaves little margin should the fillers be swapped for other cells.
