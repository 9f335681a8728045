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
       so no pin changes. Release 1.2 adds an assertion that fails on it (case 54).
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

A reading of release 1.1 as a hand-off to the package and test teams found two gaps that
stop a tape-out (cases 31 and 33). The plan of release 1.2 that closes them (memory test, a
new east side of the pad ring, spare cells) was read against the requirements, the released
design and the SRAM views before its RTL was written (cases 32 and 34 to 40), and its written
sections of the specification and the interface were read again by a reader with no part in
them while the RTL was being written (cases 41 to 46). Release 1.2 carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 31
     - All 11 LLR outputs falling on one ``llr_clk`` edge at the fast corner with two east
       ``IOVSS`` pads gave 0.58 V of ground bounce at 3 nH a supply pad, 1.46 times the
       receiver's 0.4 V margin, and the decision was left to the package team.
     - serious
     - Three ``IOVSS`` and three ``IOVDD`` pads stand among the east outputs, the east core pair
       moving to the south side. The estimate shares each output between its nearest supply
       pads by position. The package notes require 2.0 nH per east I/O supply path, which gives
       0.71 of the margin (1.06 at 3 nH).
     - ``tests/sso/estimate.py`` on the pad list of run pads-1, package notes, static IR drop
   * - 32
     - With a new supply pair at the south end of the east side, the six northern outputs would
       stand 1.1 to 1.6 mm of ring rail from it, and an estimate that counts every east pad
       alike hides that.
     - serious
     - Every output has a supply pair within two pad pitches, and the estimate weighs the pads
       by position.
     - pad list, ``tests/sso/estimate.py``
   * - 33
     - Every ``A_BIST_*`` pin of the ten macros was tied to 0. A stuck bit in a deinterleaver
       bank would ship and corrupt one soft bit in every block.
     - serious
     - Memory BIST (``mem_bist``): March C- with solid and checkerboard backgrounds and a
       bit-mask pass over the macros of a start mask, one fail flag per macro, started and read
       over SPI.
     - unit test ``make unit-bist``, testbench runs bist, bist_stuck and bist_reset, faults
       ``bist_stuck_bit`` and ``bist_compare_tied``
   * - 34
     - ``A_DOUT`` has a timing arc from ``A_CLK`` only and the BIST inputs are checked against
       ``A_BIST_CLK``. With ``A_BIST_CLK`` on the main tree and ``A_CLK`` on the early tap, a
       BIST read starts about 1 ns later than any report shows, and the BIST inputs lose the
       early clock's hold.
     - serious
     - ``A_BIST_CLK`` is tied to the ``A_CLK`` net and hangs on the same early tap. The
       bank-path check fails when the two pins of a macro arrive more than 10 ps apart: moved
       to a leaf of the main tree, bank 3's ``A_BIST_CLK`` arrived 0.92 ns late and its BIST
       inputs missed hold by 0.684 ns, and the check failed.
     - ``make bank-paths``, sign-off hold at both corners
   * - 35
     - The SRAM wrappers sit in units on the datapath reset. A test held in that reset would
       end with done and no fail, and clearing ``CTRL.DATAPATH_RESET`` in mid-test would
       release the datapath onto macros still in BIST mode.
     - serious
     - The controller and the wrappers' BIST registers are on the core reset, the datapath is
       held in reset while ``BUSY`` is 1, and the wrapper's hold gates ``A_MEN``. The macro's
       rule (no access in the cycle before, of and after a change of ``A_BIST_EN``) is
       checked by an assertion in each wrapper, and ``A_BIST_MEN`` is gated by ``scan_en``.
     - testbench runs bist (``CTRL.DATAPATH_RESET`` set and cleared mid-test) and
       bist_reset (``rst_n`` mid-test), wrapper assertions, unit test
   * - 36
     - Only the deinterleaver has a register that loads its macro's output in every cycle. A
       stuck bit in a symbol-buffer or pilot-history macro would pass, because their output
       registers load only when the datapath takes a word.
     - serious
     - Those wrappers compare ``A_DOUT`` with the expected word in the cycle after the read and
       register the result in the fail flag. No 64-bit capture row is added.
     - testbench run bist_stuck (``u_symbol_buf1``), fault ``bist_compare_tied``
   * - 37
     - A spare flop with a tied clock is an unclocked endpoint that the placement check stops
       on, and one placed before the scan swap joins a chain with no clock.
     - serious
     - Spare flops are clocked from the ``core_clk`` net, reset from the core reset, and
       inserted after the chains are stitched. They stand outside the chains, which the
       specification and the scan description state.
     - placement and floorplan checks, scan shift check, *Spare cells, first run*
   * - 38
     - Start, a ten-bit mask and ten fail bits do not fit one 8-bit register. A start written
       before the low mask byte runs with the old mask, and a fail byte read before done can
       still change.
     - minor
     - ``START`` is in ``BIST_CTRL``, written last. Mask writes are ignored while ``BUSY`` is 1,
       and the interface tells the host to read ``DONE`` first.
     - testbench run bist
   * - 39
     - A bench run that checks only done and no fail passes with a comparator tied to pass.
     - minor
     - The stuck-bit run is in the sign-off bench, with the stuck bit set through the SRAM
       model by a plusarg, since the bench may not reach inside the design.
     - testbench run bist_stuck, fault ``bist_compare_tied``
   * - 40
     - The east core pair traded for an I/O pair leaves the east side without a core supply
       pad.
     - minor
     - Accepted. The core ring is fed from the other sides, and the supplies as a whole stay on
       all four sides.
     - static IR drop (run pads-1: 0.178% on ``VDD`` against 0.151% in release 1.1)
   * - 41
     - The written plan gave L = 26 N + 16 without saying where the 16 cycles go. The
       timeline it described (hold at W, enable at W + 2, first operation at W + 4, enable
       falling two cycles after the last operation and the hold two after that) ends at
       W + 26 N + 7, so a testbench and an RTL written from it could disagree.
     - serious
     - *Abingdon-DEMOD specification*, section Memory test, gives the bus edges of a test
       from W to W + L. The controller waits after the hold falls until W + 26 N + 16, so
       the length does not depend on the compare pipeline.
     - unit test (L exact at every size), testbench run bist (``DONE`` around W + L, the next
       header on the first link edge after W + L + 2)
   * - 42
     - The first written checkerboard, bit i of word a equal to (i + a) mod 2, gives vertical
       stripes in a macro with a column multiplexer of 2, where words 2r and 2r + 1 share a
       row of cells.
     - minor
     - Every bit of word a is a[0] XOR a[1], a checkerboard under the usual bit interleave of
       the two words of a row. The SRAM views give no cell map, which the specification
       states.
     - none beyond the March test itself: any background passes on good memory
   * - 43
     - The SRAM views give ``A_BIST_EN`` no timing check, so nothing times it.
     - minor
     - No constraint. It comes from a flop of the wrapper's row and changes only with both
       enables 0 on the edge before, of and after the change, which the wrapper assertions
       check, so it has a whole cycle to settle.
     - wrapper assertions
   * - 44
     - The wrapper assertion would fire where the macro's rule cannot hold: at ``rst_n`` in
       mid-test and in scan capture, where the row holds shifted data.
     - minor
     - The assertion is disabled during the core reset and applies to functional operation,
       and the interface asks for ``rst_n`` after a scan test.
     - testbench run bist_reset
   * - 45
     - The capture row of a deinterleaver bank, which the bank's comparator reads, would hold
       0 through a test if it had a reset or a clock gate from the datapath, and every bank
       would fail on good silicon.
     - serious
     - The row has neither, and the macro clocks are not gated. The bench's tests of the banks
       pass with no fail.
     - testbench run bist, ``make regress`` run bist_all
   * - 46
     - The wrapper's row clock was not stated. On the macro's early tap the BIST inputs would
       miss their 1.05 ns hold at the slow corner by about 0.7 ns.
     - minor
     - The row is clocked from the core tree like the functional rows, about 0.8 ns after the
       macro.
     - ``make bank-paths`` (BIST inputs judged with the functional ones)

A reading of release 1.1 as a hand-off to the package and test teams found the cases below in
its checks and records. Release 1.2 carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 47
     - The floorplan check passed any utilization from 40% to 60%.
     - minor
     - It holds the figure to 52% within one point and prints sign-off's whole-core figure
       beside it. A database with the core 100 um lower (53.67%) fails it.
     - ``make check-floorplan``, *Review of the release 1.1 checks*
   * - 48
     - The constraint log check caught only three messages, so a ``get_cells`` that matched
       nothing, as after a renamed register, passed it.
     - minor
     - It catches every message of a query that matches nothing and of an exception left
       empty, and refuses an empty log. A copy of the functional constraints with one register
       renamed fails it. The per-corner timing, bank-path and view-timing logs are now checked
       too.
     - layout stages in CI and ``make signoff``, *Review of the release 1.1 checks*
   * - 49
     - The layout settings warn that a session with both corners reports the LLR port some
       nanoseconds off, yet the clock stage repairs both corners in one session.
     - minor
     - No change of method. In the place-and-route tool the LLR slack of the two-corner session
       equals that of a session with each corner alone, to the picosecond. The offset is
       OpenROAD's (3 ns), and the clock stage now prints the LLR slack after its repair.
     - *Clock-tree repair with both corners in one session*
   * - 50
     - The tools table listed steps run directly by OpenROAD with no reason, where the
       requirements let an open tool stand in only for a step that the team's tools were seen
       to fail at.
     - minor
     - Each such step was run once in the place-and-route tool. The views read-back passed
       there and moved to it. For the others the table gives what was seen (a database it
       cannot read, an extraction 19% higher than sign-off's).
     - ``tools/README.rst`` and its log excerpts
   * - 51
     - The crossing reason for ``rst_n`` into the SPI logic said that ``rst_n`` is released
       while ``spi_cs_n`` is high, but the interface allows a release in mid-frame and run spi
       makes one.
     - minor
     - The reason now rests on the armed flag, which holds the frame logic until
       ``spi_cs_n`` has been high, and on the toggles, which hold still until a whole frame
       has been received.
     - sign-off crossings check, testbench run spi
   * - 52
     - The functional ECO's sign-off configuration had no targets of its own and named route-3.
     - minor
     - It gives the ECO's own goals (timing met at both corners, cells within 1% of the
       release) and compares with the layout of the build it comes from, release 1.2's.
     - ``make eco-frozen`` in ``make signoff``
   * - 53
     - ``runs/signoff.csv`` held the cell area of route-4 beside the renewed figures of route-5.
     - minor
     - Every row is renewed from one run of the release 1.2 layout, named in the record.
     - sign-off's record check at the release bars
   * - 54
     - Mutant 3, an equalizer valid that no reset clears, survived and was explained away.
       Mutants 29 and 99 were caught only by unit tests.
     - minor
     - An assertion at each release of the datapath reset fails on mutant 3 in run test_mode.
       Sign-off's mutation check removes RTL assertions, so it still counts the mutant as a
       survivor. No stimulus that the interface allows makes either interlock of mutants 29
       and 99 act, as the rates show.
     - *Mutation check, equalizer reset and interlocks*
   * - 55
     - No run record listed a worst path.
     - minor
     - The record of the release 1.2 sign-off gives the five worst setup paths in func at the
       slow corner and the five worst hold paths at the fast corner.
     - *Whole sign-off of release 1.2*

A reading of the release 1.3 plan, a change in metal alone on route-6, found the cases below
before any of it was built. Release 1.3 carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 56
     - The ECO's sign-off configuration took ``design.json`` from the shared settings, so the
       rtl check, coverage and mutants read the release 1.2 RTL. A read of 0x12 loads
       ``rd_hold[0]`` = 1 in the ECO netlist and 0 in that RTL, so the rtl check fails, and the
       equivalence script read only the released build.
     - serious
     - ``make eco-functional`` writes ``build/eco/design.json``, whose RTL and bench paths lie in
       the patched copy, and each configuration names its own design. The equivalence script
       has an ECO mode.
     - ``signoff run signoff/demod_eco.toml`` (equiv, rtl, coverage, mutants),
       ``make equiv-eco``
   * - 57
     - The ``bist`` run expects ``STATUS`` = 0x01 after a finished memory test and would read
       0x21, so it fails on both netlists of the ECO. The bench holds eleven runs against
       sign-off's twelve, so several new runs do not fit.
     - serious
     - The bench patch ``eco/bench_bist_done.patch`` changes every ``STATUS`` expectation after
       a finished test, and the new cases go into existing runs.
     - sign-off bench and gate-level simulation of ``demod-eco``
   * - 58
     - An ECO routed with signals allowed up to TopMetal2 lets the router move neighbouring
       nets and clock trunks on Metal5 and the top metals, and a frozen table without
       ``base_layers`` or layers passes it either way.
     - serious
     - Held-mask routing (``eco/route_held.tcl``): every other net is held as special wires, the
       changed nets are routed on Metal1 to Metal4 and spliced in, and the layout step stops
       on a changed net with wires above Metal4. ``[frozen]`` keeps ``base_layers`` and lists
       Via4 to TopMetal2. The GDS is compared with route-6's layer by layer. The first layout
       (eco13-1) rerouted the ``irq`` flop's input, which ran on TopMetal1, and the frozen check
       failed on four held layers, so bit 5 now joins ``irq`` ahead of that net.
     - frozen check, ``make eco-masks``, ``make eco-timing``
   * - 59
     - Spare flops left off the scan chains lose full scan: the tester cannot set them, and
       capture into ``irq`` and ``rd_hold`` depends on their unknown state.
     - minor
     - Each used spare flop takes D through a spare multiplexer with ``scan_en`` on its select,
       and the three are spliced into one chain. The scan description is regenerated for the
       ECO netlist.
     - ``make eco-scan-shift``, scan description of the ECO
   * - 60
     - Every spare cell and tie net carries dont_touch, which stops the rewiring of a pin, and
       the change needs more NAND-type gates than the ``registers`` group holds.
     - minor
     - The ECO script clears dont_touch on each cell and net that it uses. Counted against the
       route-6 netlist, the change takes 27 cells of the ``registers``, ``g07`` and ``g02``
       groups, with NOR forms and multiplexers where the NAND gates run out.
     - ECO layout log, ``doc/eco_spare_use.rst``
   * - 61
     - Clock skew grew from 0.251 to 0.455 ns and port skew from 0.123 to 0.365 ns between
       release 1.1 and 1.2, and the cause was not known. In the test modes the 52 SPI
       registers hang on a fourth-stage tap of the ``core_clk`` tree, 0.365 ns ahead of the
       other registers, and the SPI write toggle's hold into its synchronizer is the chip's
       worst, +0.007 ns.
     - minor
     - None in release 1.3, which holds the clock trees. The next full layout delays a test
       input's tap when its registers land more than 0.05 ns early.
     - *Clock skew of release 1.2* (run skew-1)

A reading of the release 1.4 plan, a full-layer respin of release 1.3 (the 1.3 change in the
sources, a memory bypass for scan capture, one test port module for the memory test, the east
pads at the other sides' pitch, the taps of the clock multiplexers' test inputs, Activ density
over the monitor keep-out and a power record), found the cases below before its RTL and layout
were changed. Release 1.4 carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 62
     - With no flop masked, a capture pattern that loads a symbol-buffer or pilot-history
       wrapper's ``bist_check`` flop as 1 compares ``A_DOUT``, which is unknown in a scan
       capture, and unloads an unknown. A bank wrapper compares its capture row, which the
       bypass feeds, so a bank test that ``test_mode`` overlaps compares write data and sets
       ``BIST_FAIL`` on a good part. Moving the bank compare ahead of the bypass misses setup
       (about -0.3 ns on the 9.5 ns access) or takes 320 more flops.
     - serious
     - Every compare of the memory test is gated off while ``test_mode`` is high. A test that
       ``test_mode`` overlaps gives no fail result and must be run again with ``test_mode``
       low (*Abingdon-DEMOD interface*, section Memory test, and the integration notes).
     - scan check with no flop marked ``sram``; testbench run ``test_mode`` with a memory test;
       unit test of the memory test
   * - 63
     - Fill cannot raise the 800 um Activ window over the keep-out. Its rows are filled end to
       end with filler cells and the fill keeps 1.1 um from every cell, so only a halo of about
       20 by 211 um is free, some 2,700 um2 against the 7,444 um2 missing, and the window ends
       near 24.3%.
     - serious
     - Decap cells (about 50% Activ) take the fillers' place (about 37%) in those windows,
       placed before detailed routing. The open item closes only on the monitor script's
       window figure.
     - monitor script's window figure with the keep-out's fill deleted; DRC density deck
   * - 64
     - At the 177 um pitch seven east pads face macros with no rows beside them, so the LLR
       registers cannot follow their pads. ``llr_data[0]`` then needs about 1.9 mm of wire on
       the chip's worst setup path (+0.534 ns), which has +0.105 ns of hold at the fast corner.
     - minor
     - The LLR registers stay at the east end of the spine and the port's clock and data wires
       are kept alike. The first placement run reports the port's slack at both corners.
     - placement-stage timing report; sign-off port budgets
   * - 65
     - With one tie cell for each ``REVISION`` bit there is no cell of the other polarity beside
       it, so changing a bit joins its net to a far tie cell of another bit and the ECO flow
       reroutes the whole net.
     - minor
     - Each bit has a tie-high and a tie-low cell beside its buffer in the cluster
       ``u_revision``, and the buffer's input is strapped to one of them.
     - integration notes; ``make revision-straps`` on the routed layout (no trial metal
       change was made)
   * - 66
     - Mutant 102 needs the sorter to wait for the symbol buffer. At any legal link rate the
       buffer holds at most 2,622 of its 3,072 words, so no legal stimulus shows the mutant,
       and a force on an internal net has no name in the netlists.
     - minor
     - The interface states what the chip does when the link runs over its rate, and a named
       over-rate case checks it, or the mutant stays listed with this reason. No over-rate
       behaviour was found that a user could rely on, so the mutant (100 of the release 1.4
       draw) stays listed under Known weaknesses.
     - sign-off mutants
   * - 67
     - The clock step balances each test input before repair and legalization. After them the
       SRAM rows of route-6 moved 0.20 ns later and the SPI registers did not, so a better tap
       alone misses the expected skew and hold.
     - minor
     - The step measures the registers behind each test input again after repair and
       legalization and on the routed layout, and stops when they end more than 0.1 ns from
       the target.
     - clock-stage log; sign-off clock and port skew; shift and capture hold

Release 1.4 (route-7, signed off at commit 17ac5b0 in run clean6) was read as a hand-off, its
sources, tests, layout and run records against the requirements and its own documents,
without running anything. The cases below are its findings. Release 1.5 carries the fixes of
the sources, the testbench and the documents now, and those of the layout with route-8.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 68
     - A bank wrapper compares its capture row one edge after the row loads, and in test mode
       the row loads the bypass. The compare is gated by ``test_mode`` as it stands at the
       compare edge, so a read on edge n with ``test_mode`` 1 through n + 1 and 0 before n + 2
       sets ``BIST_FAIL`` on a good bank, against the interface's rule that a read made in
       test mode never sets a flag.
     - serious
     - Every compare stage is cleared while ``test_mode`` or a synchronized copy of it is 1,
       and the copy stays high for three edges after the fall (*Abingdon-DEMOD
       specification*, section Memory test).
     - unit test of the memory test, with ``test_mode`` falling before and after the capture edge of a read of good memories and a hold case for the synchronized copy (fault ``bist_gate_compare_edge``); testbench case with ``test_mode`` falling in a read element
   * - 69
     - A test that ``test_mode`` overlaps ends with ``DONE`` 1 and clear flags, so a tester
       program that reads only those passes a part with a bad memory.
     - serious
     - ``BIST_STATUS[2]`` ``OVERLAP``, set when the synchronized ``test_mode`` is 1 during a
       test and cleared on edge W and by ``rst_n``. The interface gives its edges.
     - testbench runs ``test_mode`` and both ``bist_stuck`` runs expect it set, and every
       ordinary test expects it 0 (fault ``bist_overlap_tied``); unit test of the memory test
   * - 70
     - On route-7 each ``REVISION`` bit that reads 0 was mirrored so that the buffer's input
       faces its tie-low cell, which leaves the unused tie-high cell beside the output. A
       flip then crosses the output on Metal3 and Via2, as the strap of layout run
       route-7-p3 did, while the integration and release notes said Metal1 to Metal2 alone.
       No flip was tried.
     - serious
     - The notes are corrected for route-7. Route-8 places each bit as tie-high, tie-low and
       buffer, and a scripted trial flip on it is compared mask by mask.
     - integration notes, section REVISION straps, and release notes of 1.4; the trial flip
       and the strap check on route-8 are still to come
   * - 71
     - The scan check only looks for unknowns after a capture, and the bypass unit test covers
       one free-standing wrapper of each size, so a swapped address bit or another bank's
       write data in the fold passes every check, while the integration notes say that
       patterns can predict every bypass-fed flop.
     - serious
     - The scan check predicts every flop that a bypass feeds from the write data, address and
       write enable that the chains set, and fails on a mismatch.
     - scan check (runs scan15); broken copy ``fold`` with bank 2's address bits 0 and 1 exchanged
   * - 72
     - Mutant 7 of the release 1.4 draw (bit 15 of bank 0's bypass data stuck at 1) was listed
       as having no expected value, but the bypass is defined exactly.
     - minor
     - A deinterleaver unit test in test mode writes words into bank 0 and reads them back
       through its bypass. The README's mutant table names it.
     - deinterleaver unit test (fault ``unit_bypass_bit15``); README mutant table
   * - 73
     - The test modes' hold target on route-7 is met by 276 one-drive buffers and 10 delay
       cells on 26 SRAM memory-test inputs, for 0.04 ns that they lacked, because the SRAM
       clock step counts its advance from the functional rows alone.
     - minor
     - Route-8 counts the advance from the memory-test registers too.
     - clock-stage log of route-8; hold buffers in its power record (to come)
   * - 74
     - In test mode the memory test does not hold the datapath in reset, which the
       interface's ``BUSY`` rule did not say.
     - minor
     - The interface states it (*Abingdon-DEMOD interface*, section Memory test).
     - interface
   * - 75
     - The bypass folds the write data, address and write enable, not ``A_BM``, ``A_MEN`` or
       ``A_REN``, while the integration notes claimed that the capture observes the whole
       write side.
     - minor
     - The interface and the integration notes claim only what is folded.
     - scan check, which predicts only what is folded
   * - 76
     - ``runs/signoff.csv`` kept the ``demod-eco`` rows of route-6's ECO while the series is
       empty, and the record of the first synthesis did not parse.
     - minor
     - The rows are dropped and the record's table is mended.
     - every record parsed with docutils at halt level 2; sign-off's record check at the
       next sign-off
   * - 77
     - The power record's 34.35 mW target counts 0.522 mW from 4 mA pads on the LLR port,
       which the port cannot carry: at the slow corner and 10 pF the 4 mA pad's Liberty rise
       is 8.6 ns against about 4.2 ns for the 16 mA pad that forwards the clock.
     - minor
     - The pads stay, and the saving must come from the clock gates and the clock tree.
     - power record of route-8 (to come)

The plan of release 1.5 (the fixes above, a testbench locked before the power work, clock
gates on the ungated registers with the clock tree and SRAM clocks built around them, straps
that a metal change can flip, layout route-8) was read by a reader with no part in it, against
the requirements, the plan, the run records and the sources of release 1.4. The plan carries
each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 78
     - About 870 of the deinterleaver's 1,461 ungated flops load on every edge, so their load
       condition gives them no enable, and they hold 1.59 of the 1.99 mW that the power
       record's top twenty groups save. An enable from the read tracking alone keeps a capture
       row closed through a memory test, whose reads use the test port while the datapath is
       held, so a good bank fails, and in a capture with the enable at 0 the row keeps its
       shifted value and not the bypass value.
     - serious
     - Each new enable is named in the specification with every use of its register. A
       capture row also loads on the memory-test read delayed by one edge and whenever
       ``test_mode`` is 1.
     - locked testbench, long regression, memory-test unit test and scan check, at route-8
   * - 79
     - On sign-off's figure the cut needed is 39.955 - 34.35 = 5.6 mW. Without the 4 mA pads
       the gates give at most 5.0 mW by the record's own bound, and the hold buffers sit on
       memory-test inputs that do not switch in the workload, so 0.6 mW rests on leaf clock
       buffers that were never estimated.
     - serious
     - The first power run of route-8 estimates the leaf clock power behind each group. The
       target stands.
     - power record of route-8; sign-off goal on ``power_mw``
   * - 80
     - The clock stage bounds each gated branch's mean within 0.1 ns, and route-7-c2 met that
       on 51 branches with 0.275 ns of skew. With three times as many branches, two at
       +-0.1 ns with the 80 ps spread seen within one branch span 0.28 ns, and gating the port
       registers would spend the port skew and the LLR setup.
     - serious
     - Each branch is judged by its earliest and latest register on the extracted routes
       against a band derived from 0.25 ns. One gate per unit, stage and enable, and the port
       registers of ``u_link_rx`` and ``u_llr_tx`` stay ungated.
     - sign-off clock and port skew; route-stage branch report of route-8
   * - 81
     - The SRAM taps are set before the gated branches are levelled and before the route
       stage takes series buffers back, and neither step measures the SRAMs again, so a row
       gate re-hung 0.1 ns earlier takes the fast-corner hold at ``A_DIN`` and ``A_BM`` under
       the test modes' +0.05 ns.
     - serious
     - The SRAM taps are set after the last levelling, measured again after repair and on the
       routes, and ``make bank-paths`` runs before the timing ECO stage.
     - clock-stage and route logs of route-8; ``make bank-paths``; shift and capture hold
   * - 82
     - New enable expressions join the mutant draw, with 27 of 30 caught against a bar of 26.
       An enable stuck at 1 is replaced only when its proof ends, and a locked testbench
       cannot take the better test that a survivor calls for.
     - serious
     - The testbench is made as strong as the power work needs before it is locked.
       Every output is checked in every cycle where the interface defines it (``irq`` against
       ``STATUS`` and ``IRQ_ENABLE``, ``spi_miso`` while ``spi_cs_n`` is high, ``llr_clk``
       against ``core_clk``, ``llr_block_start`` with ``llr_valid``), and a memory test runs
       through each of the three wrapper modules. A survivor that needs a bench change is
       listed with the change, and the lock is renewed once the workload run is unchanged.
     - sign-off mutants on the testbench that is locked (run ci16)
   * - 83
     - The ``+revision=03`` plusarg renames the ``spi`` run, and six planted faults named
       ``bench:run/test=spi``.
     - minor
     - The fault entries follow the new name.
     - faults check (run faults16)
   * - 84
     - The testbench's clock-gate and pad models in ``tests/models/cells.sv`` also set the
       measured activity.
     - minor
     - They are locked with the testbench.
     - lock check
   * - 85
     - A test with a stuck bit that ``test_mode`` overlaps sets no flag only if ``test_mode``
       covers every read of that word, since March C- reads each word in five elements.
     - minor
     - The case overlaps from W + 2 to the end of the test and says so.
     - testbench runs ``bist_stuck``
   * - 86
     - ``OVERLAP`` and its synchronizer are scan flops, so a scan shift during a test can
       leave ``OVERLAP`` 0 with ``DONE`` 1.
     - minor
     - The interface says that a scan shift leaves every register arbitrary, these included.
     - interface, section Scan
   * - 87
     - ``scan_en`` is held by case analysis in every sign-off mode, so no run times its paths
       to the 6,902 scan flops, the 69 clock gates' test enables, the scan output multiplexers
       or the SRAM enables, although it falls after the last shift edge and rises after the
       capture edge of every pattern. A tester that moves it 2 ns after the edge, as it moves
       the shift inputs, can reach a flop beside the pad before the clock edge does.
     - serious
     - The capture constraints time ``scan_en`` as an input against ``core_clk``, 5 to 20 ns
       after the edge, and the integration notes give that window. With 2 ns the slow corner
       misses the test modes' +0.05 ns hold target at a crossbar flop that the pad feeds
       directly.
     - sign-off timing of the capture mode at three corners; ``make scan-enable-paths``

State of the checks
-------------------

Each run record named below holds the commands, the figures and what the run left out. Unless
a row says otherwise, the results are those of run clean3, one ``make signoff`` at the release
bars from a clean checkout of commit 550a848 (release 1.2, layout route-6), recorded in *Whole
sign-off of release 1.2*. Run clean4, the same at commit e27b07b, rebuilt route-6 byte for byte
and gave the same results for it; the rows on release 1.3 at the end of the table come from
clean4 and are recorded in *Whole sign-off of release 1.3*. The rows on release 1.4 come from
run clean6 at commit 17ac5b0 (layout route-7), recorded in *Whole sign-off of release 1.4*; the
rows above them describe route-6. The testbench runs have no run record of their own, and
their results come from the testbench's logs.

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
   * - Testbench runs workload, modes, link_reset, sequence, datapath_reset, pin_reset, spi,
       test_mode, bist, bist_stuck and bist_reset
     - *Whole sign-off of release 1.2*
     - every run passes, 40.3 s of simulation in all on a loaded machine (18.7 s in run
       clean4). Workload compares
       69,120 LLR pairs, link_reset 76,320 and pin_reset 4,100, all with no mismatch.
   * - Long regression
     - *Whole sign-off of release 1.2*
     - 23 runs passed in 419 s, with BPSK, QPSK and 16QAM over a whole slot from reset, the
       16QAM slot at eight link pauses, a memory test of all ten macros and the slot after a
       memory test compared with the model
   * - Unit test of the memory test
     - *Whole sign-off of release 1.2*
     - passes in CI: the length at every size, done without fail, a stuck bit in one macro of
       each size, the enable rule and writes ignored while busy
   * - Bank latency assertions
     - *Deinterleaver bank latency and bank paths*
     - 17,340 to 17,437 reads a bank returned in exactly 7 cycles, 14,526 of them beside a write
       to another bank
   * - Mutation check of the testbench
     - *Mutation check, equalizer reset and interlocks*
     - 28 of 30 mutants caught over all modules and 19 of 20 in control logic. Survivors 4, 14
       and 102 remain; 4 fails the equalizer's reset assertion, 102 the front-end unit test.
   * - Faults planted by sign-off
     - *Whole sign-off of release 1.2*
     - each of the 20 faults failed the check or test that it names, in run clean3
   * - Four-state simulation from reset
     - *Unknown-state and scan shift checks, first run*
     - passes, with no control output unknown after reset (176,922 core cycles checked)
   * - Scan shift and capture of the finished netlist
     - *Abingdon-DEMOD integration notes*, section Scan
     - passes on four chains of 1,724, 1,724, 1,724 and 1,723 flops. The capture leaves 384
       flops fed by SRAM outputs unknown, all of them among the 645 marked in the scan
       description.
   * - Floorplan check
     - *Review of the release 1.1 checks*
     - passes on the placed and the routed database, with 52.59% utilization routed (51.58%
       of the whole core) and only TopMetal1, TopMetal2 and TopVia2 shapes in the keep-out
   * - Bank paths and the SRAM clock pins
     - *Whole sign-off of release 1.2*
     - every bank path met at both corners: reads into the capture rows at least +1.635 ns
       setup (slow), the SRAM and BIST inputs at least +0.100 ns hold (fast). Each of the ten
       macros' ``A_CLK`` and ``A_BIST_CLK`` arrive together, and the check failed on a copy
       with bank 3's ``A_BIST_CLK`` on the main tree.
   * - Timing ECO stage
     - *ECO stage and functional ECO, first runs*
     - no violation at any corner or mode on route-6, no cell added
   * - Sign-off timing and electrical checks, in modes func, shift and capture
     - *Whole sign-off of release 1.2*
     - met at all three corners: setup +0.534 ns (func, slow), hold +0.007 ns (shift, fast)
   * - Static IR drop
     - *Whole sign-off of release 1.2*
     - 0.187% (2.24 mV) on ``VDD`` against 3%, with the core ring fed from three sides
   * - DRC and LVS
     - *Whole sign-off of release 1.2*
     - LVS clean. The kit's main and density decks clean, but for the Pad.fR markers inside
       the pads, which sign-off does not count. The kit's extra rules clean (run extra7).
   * - Switching estimate of the LLR port
     - *LLR port supplies on the east side*
     - 0.283 V at the fast corner and 2.0 nH per east I/O supply path, 0.71 of the
       receiver's margin (0.425 V, 1.06, at 3 nH)
   * - Pad list generated from the pad-ring script
     - *Abingdon-DEMOD pad list*
     - generated by ``make padlist`` from the placed pad ring, with bond pad centres
   * - Spare cells
     - *Spare cells, first run*, *Abingdon-DEMOD spare cells*
     - 23 groups, 598 cells and 7,261 um² in the finished database of route-6, and LVS clean
   * - Release 1.3: sign-off of the ECO part at the release bars
     - *Whole sign-off of release 1.3*
     - SIGNOFF PASS for ``demod-eco`` (31 passed) beside SIGNOFF PASS for ``demod`` in run clean4,
       from one clean clone of commit e27b07b; goals of setup and hold slack at least 0 and no
       cell added, removed, moved or resized met
   * - Release 1.3: patched bench, new cases
     - *Release 1.3 ECO layout*, *Whole sign-off of release 1.3*
     - the eleven runs pass on the patched RTL and on both ECO netlists; the new cases of
       ``bist``, ``bist_stuck``, ``bist_reset``, ``test_mode`` and ``spi`` fail five runs on the
       release 1.2 RTL. The bench check alone took 19.9 to 21.9 s of simulation in three runs on
       an idle machine (run bench13)
   * - Release 1.3: frozen check and masks
     - *Whole sign-off of release 1.3*
     - 13 of 13 frozen items with 0 changes, 62 nets rerouted; ``make eco-masks`` passes with
       Metal1 to Metal4 and Via1 to Via3 changed, and fails on a GDS with one TopMetal1 shape
       moved (``make fault-masks``)
   * - Release 1.3: equivalence, scan and four-state checks of the ECO
     - *Whole sign-off of release 1.3*
     - equiv and rtl checks pass against the patched copy; ``make equiv-eco`` equal in two steps
       (23,781 compare points); chains of 1,724, 1,724, 1,727 and 1,723 flops shift with no
       mismatch; no control output of the patched RTL unknown after reset
   * - Release 1.3: timing of the new logic, LLR port and bank paths
     - *Release 1.3 ECO layout*, *Whole sign-off of release 1.3*
     - new logic +6.164 ns setup (slow), +0.244 ns hold (fast); LLR port equal to route-6's at
       both corners; the bank-path check prints the same 74 lines as for route-6
   * - Release 1.3: planted fault and mutants of the patched RTL
     - *Whole sign-off of release 1.3*
     - ``bist_done_tied`` caught by run ``bist``; 28 of 30 and 19 of 20 mutants caught, none
       drawn in the new logic by the sign-off draw; eleven mutants planted by hand in the new
       logic all caught (*Release 1.3 ECO layout*)
   * - Release 1.3: the kit's extra DRC rules on the ECO's GDS
     - *Whole sign-off of release 1.3*
     - no marker in any of the six parts (run extra8, 1 h 26 min); the Pad.fR markers inside
       the pads are not counted

   * - Release 1.4: whole sign-off of route-7
     - *Whole sign-off of release 1.4*
     - SIGNOFF PASS at the release bars in run clean6 from a clean clone of commit 17ac5b0, 30
       checks passed, 21 of 21 planted faults caught, all 13 project scripts passed
   * - Release 1.4: scan capture with no masked flop
     - *Activ density over the keep-out, route-7*, *Whole sign-off of release 1.4*
     - the capture unloads no unknown on route-7 (clean6); the same check fails on release
       1.3's RTL with 384 unknown captures (run scan14-1); the four broken copies fail
       (``make fault-scan``)
   * - Release 1.4: memory test while ``test_mode`` is high
     - testbench runs ``test_mode`` and ``bist_stuck``; unit test of the memory test
     - no fail flag in a test that ``test_mode`` overlaps, with and without a stuck bit; each
       case fails on a copy of the RTL whose compare is not gated
   * - Release 1.4: Activ over the keep-out
     - *Activ density over the keep-out, route-7*
     - worst window 34.11% with the keep-out's fill deleted (``make keepout-density`` in
       clean6); the same check fails on route-6's GDS at 23.84%
   * - Release 1.4: east pads and the LLR port
     - *Layout route-7 of release 1.4*, *Whole sign-off of release 1.4*
     - first placement run (route-7-p1) +0.312 ns setup (slow), -0.039 ns hold (fast) before the
       pad buffers; clean6 +0.464 ns setup (slow), +0.34 ns hold (fast); ground bounce 0.283 V
       at 2.0 nH
   * - Release 1.4: clock taps after repair and on the routes
     - *Clock and timing closure of route-7*, *Whole sign-off of release 1.4*
     - clock skew 0.227 ns, port skew 0.131 ns, worst hold of shift and capture +0.121 ns
       (clean6); the gated-branch check stops the clock stage of route-7-p4 at +0.288 ns
   * - Release 1.4: ``REVISION`` straps
     - *Layout route-7 of release 1.4*
     - all eight straps on Metal1, Via1 and Metal2 (``make revision-straps`` in clean6); the
       check failed on route-7-p3, whose seven tie-low straps crossed Metal3
   * - Release 1.4: coverage and mutants
     - *Whole sign-off of release 1.4*
     - 99.86% of lines and 99.81% of branches; 27 of 30 and 19 of 20 mutants caught
   * - Release 1.4: the kit's extra DRC rules on route-7's GDS
     - *Whole sign-off of release 1.4*
     - no marker in any of the six parts (run extra10, 1 h 18 min); the Pad.fR markers inside
       the pads are not counted

   * - Release 1.5 sources: whole sign-off of route15
     - *Whole sign-off of the release 1.5 sources*
     - SIGNOFF PASS in run clean7 from a clean clone of commit f10808b, 29 checks passed, 29 of
       29 planted faults caught, all 14 project scripts passed; clock skew 0.289 ns and port
       skew 0.159 ns over their goals
   * - Release 1.5 sources: ``scan_en`` in the capture mode
     - *Whole sign-off of the release 1.5 sources*
     - 6,995 paths timed, at least +6.736 ns setup and +3.047 ns hold (``make
       scan-enable-paths`` in clean7); the check fails with no timed path on the earlier
       constraints (run scanen1) and on hold with a 2 ns early edge (run scanen2)
   * - Release 1.5 sources: the interface's latency figures
     - *Whole sign-off of the release 1.5 sources*
     - with ``link_clk`` at 100 MHz, status events at most 6.6 core cycles after the sampling
       edge with none waiting, ``BLOCK_DONE`` 31 cycles before a block's last pair, first
       pairs as the interface's table (run latency1, measured on the RTL)

Known weaknesses
----------------

- The bank-latency assertions and the equalizer's reset assertion run wherever the RTL is
  simulated (the testbench, sign-off's bench and coverage runs, ``make bank-latency`` and
  ``make regress``), but not in the gate-level simulations, whose netlists have no crossbar
  module, nor in sign-off's mutant runs, which remove every assertion.
- Mutants 3, 7, 14 and 100 of the release 1.4 draw survive sign-off's mutation check. Mutant 3
  (the equalizer's valid without reset) fails the reset assertion in run ``test_mode``, and no
  pin shows mutant 14 (*Mutation check, equalizer reset and interlocks*). Mutant 100, the
  sorter not waiting for the symbol buffer, needs a link faster than the interface allows: at
  any legal rate the symbol buffer holds at most 2,622 of its 3,072 words, and no behaviour of
  the chip over its rate was found that a user could rely on, so the interface states none
  and no over-rate case exists. Mutant 7, a bit of bank 0's bypass data stuck at 1, shows only
  in data read from a bank in test mode, whose soft bits have no meaning for the bench. The
  same four survive on release 1.5's sources and testbench. Mutant 7 is caught there by the
  deinterleaver's unit test and by the scan check's prediction of the bypass, neither of which
  counts in sign-off's mutation check.
- The equalizer's reset assertion is reached in run ``test_mode`` only because ``rst_n`` falls
  at word 108 of symbol 1, where an item stands in the equalizer's first stage. No cover point
  counts it, so a change of the bench's timing can leave the check without effect.
- The testbench sees the end of a memory test through SPI frames, to about 200 cycles; the
  length L is checked exactly only by the unit test.
- The first link edge taken after ``rst_n`` comes from a release that crosses from
  ``core_clk`` into ``link_clk``, so at the pins it is known to one ``link_clk`` edge only;
  the testbench checks it for one phase of the two clocks.
- The sign-off bench compares block 0 of the workload slot, to stay within its 40 s. The twelve runs of
  release 1.4 took 23.0 to 26.1 s on an idle machine (run bench15i) and 23.1 s in run clean6
  on a loaded one; release 1.2's eleven took 40.3 s in run clean3 on a heavily loaded machine.
  The whole 16QAM slot at the link peak, BPSK and QPSK over a whole slot from reset, a test of
  all ten memories and the slot after a memory test run only in ``make regress``, which
  ``make signoff`` runs and CI does not.
- The LLR port's ground bounce stays within the receiver's margin only if the package gives
  each east I/O supply path 2.0 nH or less (*Abingdon-DEMOD integration notes*, section
  Package). At 3 nH it would be 1.06 times the margin. The estimate does not count the rail to
  the east supply pads, which the wider pitch stretches from 200 to up to 354 um.
- The checkerboard of the memory test assumes the usual bit interleave of the SRAMs, whose
  views give no cell map.
- GatPoly has no fill; the dummy poly of the row fillers meets the kit's global minimum, which
  leaves little margin should the fillers be swapped for other cells. The decaps under the
  keep-out's windows bring their own poly.
- The memory bypass puts a multiplexer between each macro's ``A_DOUT`` and the logic behind it.
  Route-7's bank paths keep +1.624 ns of setup (route-6: +1.635 ns), but every SRAM read path
  carries it.
- Reception in test mode gives meaningless soft bits, and lock need not rise there, since the
  bypass replaces the SRAMs' read data.
- The test-mode hold target of +0.05 ns is met by the timing ECO stage, which adds about 280
  small buffers in the capture mode at the fast corner, mostly on the SRAMs' BIST inputs. The
  SRAM clock step still counts each macro's advance from its functional rows alone, and the
  BIST registers stand about 0.13 ns before the core mean.
- The route stage judges the gated branches of the clock tree on global-route parasitics,
  which make some branches look about 0.05 ns later than extraction does, so a branch can end
  early. Its series buffers are ``sg13g2_buf_2`` cells, about 0.1 ns each, against a 0.05 ns
  tolerance.
- The LLR port is the worst setup path, at +0.464 ns against route-6's +0.534 ns, since the
  clock stage repairs setup only to its 0.3 ns margin.
- The spare-cell grid keeps 22 groups of 572 cells, one fewer than route-6, because the
  crossbar's own group moved 67 um west with release 1.4's RTL and now falls within the spare
  step's half-pitch of a grid point (*Clock and timing closure of route-7*).
- The decap region under the keep-out's windows is given as coordinates in the flow's
  settings, and must be derived again if the keep-out or the die moves.
- The three SRAM wrappers share the memory-test port module but still repeat their signal
  declarations, the port map of that module and the bypass line, about 30 lines each, because
  each instantiates its own macro.
- No trial metal change of a ``REVISION`` bit was made. ``make revision-straps`` shows that all
  eight straps lie on Metal1, Via1 and Metal2, but on route-7 a flip of a bit that reads 0 needs
  Metal3 and Via2, because its unused tie-high cell stands beside the buffer's output.
- On the working layout of release 1.5's sources (run route15-2) the lone link register
  ``word_valid`` lands 0.094 ns early on the routes against the route stage's 0.10 ns limit.
- The scan check predicts the bypass through a model of the RTL written by hand
  (``tests/scan/bypass.py``). A change of the logic between the registers and the memories'
  write pins stops the check or shows as a mismatch, so the model must follow the RTL.
- The memory-test unit test's fall cases cannot fail on the wrappers with a compare delay of 1,
  which compare ``A_DOUT`` and not the bypass; for them the cases only show that no flag rises.
- The power record's savings are estimates. The clock-gating saving is an upper bound, and the
  4 mA LLR pads were not timed (*Power on the workload, layout route-7*).
- Release 1.3 (route-6 with its metal ECO) routed two released nets, ``_03987_`` and
  ``_07023_``, again beside the change, and its worst hold in the shift and capture modes fell
  from +0.007 to +0.005 ns without a traced cause. Its checks reached the finished netlist
  against the patched RTL in two steps, since the direct proof gave no answer in 1,800 s. These
  stay with the release 1.3 part, and release 1.4 has no ECO.
- ``make eco-masks`` compares labels by position and string alone, and a worker that hangs
  rather than dies stalls it.
- The interface asks for ``spi_cs_n`` high for 100 ns after ``test_mode`` falls, a rule that
  the bench found for release 1.3; release 1.2 parts need it too.
