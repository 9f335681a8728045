# Abingdon-DEMOD

Abingdon-DEMOD is the inner receiver of a two-antenna CMMB mobile-TV terminal (8 MHz mode) in
IHP SG13G2. It takes both antennas' subcarriers from the front end's FFT over a 100 MHz link,
descrambles them, estimates the channel from the scattered pilots, equalizes and combines the
antennas by maximal ratio, demaps BPSK, QPSK and 16QAM to 4-bit max-log soft bits and
deinterleaves them, 384 x 360 soft bits a block, for the LDPC decoder. The datapath runs at
85 MHz on about 33,000 cells and ten SRAM macros inside a 68-pad ring on a 3.63 mm die, and an
SPI register file controls it and starts the built-in self-test of the memories.

<img src="doc/images/demod_routed.png" width="360" alt="Routed design of the release 1.5 sources">

*The routed design of the release 1.5 sources (layout route15, the layout that runs clean7 and
clean8 rebuilt and signed off): the five deinterleaver banks (red) around the crossbar spine,
the symbol-buffer and pilot-history banks in the south band, standard cells (blue), the pad
ring with its bond pads (green) at the same pitch on every side, the TopMetal1 and TopMetal2
supply straps (grey) and the process-monitor keep-out (yellow), which only the straps cross.*

## Targets and results

The table comes from run clean7 unless a row says otherwise: one `SIGNOFF_RECORD=1 make signoff`
from a clean clone of commit f10808b, which rebuilt the release 1.5 sources as layout route15
(route-7's floorplan and flow) and ran their sign-off with every project script. Run clean8
repeated it at the release bars from commit 80febe6 and gave the same GDS and figures. The
records are
`runs/signoff_release6.rst` and `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 24,900 pairs/ms (link peak 24,998) | 24,998 pairs/ms; block 0 of the workload slot equal to the model pair by pair, the whole slot in `make regress` | clean7 |
| Size | about 32,000 cells, `FREQ_TAPS` 2 to 6 | 34,389 logic cells (36,290 after synthesis) at `FREQ_TAPS` = 4, the memory test and its bypass included; 572 spare cells in 22 groups beside them | clean7 |
| Bank latency | at most 7 cycles, equal for all five banks | 7 cycles for every read in the testbench (17,342 to 17,433 reads a bank checked by assertion); routed bank paths met at both corners (at least +1.457 ns setup, +0.086 ns hold) | clean7 (`make bank-latency`, `make bank-paths`) |
| Core clock, slow corner, 5% OCV | 11.76 ns, no negative slack | setup +0.321 ns in func, on the LLR port | clean7 |
| Hold, slow and fast corners | no negative slack; shift and capture at least +0.05 ns | +0.069 ns worst over func, shift and capture | clean7 |
| Clock and port skew | at most 0.25 and 0.15 ns at the slow corner | 0.289 and 0.159 ns, both over: the port figure is the capture mode's, where `scan_en` makes every register a port register (func 0.129 ns, shift 0.104 ns); sign-off's bars met | clean7 |
| Modes | func, shift (20 MHz), scan capture (20 MHz) | all three timed at three corners, slack met; `scan_en` timed in capture, 5 to 20 ns after the edge (at least +6.736 ns setup, +3.047 ns hold over 6,995 endpoints) | clean7 (`make scan-enable-paths`) |
| Port budgets | link 0.8 to 4.0 ns, LLR -1.0 to 5.3 ns at 10 pF, SPI 50 ns | met (sdc, constrained, slack); LLR port +0.321 ns setup (slow) | clean7 |
| Utilization | 52% routed, square die | 52.79% routed (cells plus macros over the core less the keep-out; the decaps under the keep-out's windows not counted) | clean7 (`make check-floorplan`) |
| Static IR drop | 3% per core rail | 0.196% (2.35 mV) | clean7 |
| DC electromigration | technology LEF limits | worst segment at 0.154 of its limit | clean7 (`make em`) |
| Memory test | every macro tested, one fail flag each; no result while `test_mode` overlaps | March C- and a bit-mask pass over all ten macros with no fail (`make regress`); a stuck read bit sets its macro's flag alone, for a symbol buffer and for a bank; a test that `test_mode` overlaps sets no flag and sets `OVERLAP` | clean7 |
| Scan | four chains within 2%, no flop masked in capture | chains of 1,726, 1,725, 1,727 and 1,724 flops; 12 captures unload every predicted bit, the bypass-fed flops included; five broken copies fail (`make scan-shift`, `make fault-scan`) | clean7 |
| `REVISION` | 0x03 from straps that a metal change can move | reads 0x03 (run `spi +revision=03`); all eight straps on Metal1, Via1 and Metal2 (`make revision-straps`) | clean7 |
| Activ over the keep-out | at least 25% in every 800 um window with the keep-out's fill deleted | 34.11% in the worst window, so the monitor need bring no Activ (`make keepout-density`) | clean7 |
| LLR port switching | within the receiver's 0.4 V margin | 0.283 V ground bounce at the fast corner with 2.0 nH per east I/O supply path, which the package notes require (route-7; the east pads and their buffers are unchanged) | route-7-p1 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.86% and 99.81%; 27 of 30 and 19 of 20 | clean7 |
| Planted faults | each fails its check | 29 of 29 | clean7 |
| Sign-off bench | 40 s on an idle machine | 16.8 s for its eleven runs on an idle machine (run bench17i, sign-off's bench check alone); 20.8 s in clean7 and 19.1 s in clean8, beside the project's checks | bench17i, clean7 |
| LVS | clean | clean | clean7 |
| DRC | clean | main and density decks clean (Pad.fR inside the pads, not counted); the kit's extra rules, which a release of this size leaves out, clean in a run of their own on the same GDS | clean7, extra11 |

## Status

The main branch holds the sources and testbench of release 1.5, laid out as route15 and signed
off: run clean7 gave SIGNOFF PASS for `demod` (29 passed) and 14 of 14 project scripts from a
clean clone of commit f10808b in 88 min, and recorded `runs/signoff.csv` (commit 80febe6).
Run clean8, `SIGNOFF_RELEASE=1 make signoff` from a clean clone of 80febe6, gave SIGNOFF PASS
at the release bars (30 passed, the record check included) and 14 of 14 project scripts in
1 h 33 min, with the same GDS (sha256 0b247e5b...f988). The kit's extra DRC rules found no
marker on that GDS (run extra11, 1 h 19 min). The lock check is N/A in a clean clone;
`signoff lock` in the working checkout passes. The commits after 80febe6 change documents,
run records and the picture only.

Route15 is not yet the release 1.5 mask set: the power work of release 1.5 and its layout
route-8 have not started, so release 1.4 stays the released part. Route15 misses two goals that
route-7 met, the clock skew (0.289 against 0.25 ns) and the port skew (0.159 against 0.15 ns,
from the capture mode's `scan_en` paths), and its LLR setup fell to +0.321 ns; sign-off's own
bars pass. The release 1.5 sources read `REVISION` 0x03, add `BIST_STATUS[2]` `OVERLAP`, gate
every stage of the memory test's compare with `test_mode` and a synchronized copy of it, and
their capture constraints time `scan_en` as an input (*Whole sign-off of the release 1.5
sources* in `runs/`). CI passed on clean clones of commits f10808b (run ci18, 14 passed, 11 min) and b4e5839 (run ci19,
14 passed, 9 min).

Release 1.4 is signed off at commit 17ac5b0, where `make signoff` rebuilds route-7. Run clean6
rebuilt it from a clean clone of that commit in about 7 minutes and ran `signoff run signoff/demod.toml --release` with the
project's own scripts: SIGNOFF PASS for `demod` (30 passed), and all 13 project scripts passed,
in 1 h 23 min. The lock check had no locked limits to compare in the clean clone and printed
N/A; `signoff lock` in the working checkout passed. The kit's extra DRC rules ran on the same GDS in run
extra10 (`signoff/demod_extra_rules.toml`, 1 h 18 min) and found no marker, and the twelve runs
of the sign-off bench took 23.0 to 26.1 s on an idle machine (run bench15i).

Release 1.4 is a full mask set of the same chip. It carries release 1.3's `STATUS[5]`
`BIST_DONE`, `IRQ_ENABLE[5]` and `REVISION` (0x02 on a 1.4 part) in its sources, bypasses the
SRAMs in scan capture so that no flop needs a mask, spreads the east pads at the other sides'
pitch, places the clock multiplexers' test inputs, the SRAM clocks and the gated branches by
their measured landing, and puts decap cells under the keep-out's windows so that the process
monitor needs no Activ of its own. The power record of route-7 (`runs/power_route7.rst`)
proposes 34.35 mW on the workload, against 39.87 mW now, as the target of the next release.

Releases 1.2 and 1.3 come from commit e27b07b: `make signoff` there rebuilds route-6 (release
1.2) and its metal ECO (release 1.3) and signs off both, as run clean4 did
(`runs/signoff_release4.rst`). A release 1.2 part reads 0x00 at `REVISION` and a release 1.3 part
0x01. `doc/release_notes.rst` gives the contents, figures and open items of every release.

Open items and known weaknesses, with their reasons, are listed in `doc/release_notes.rst` and
`doc/design_review.rst`. In short: the package must give each east I/O supply path 2.0 nH or less, or the LLR port's
ground bounce exceeds the receiver's margin; LVS with the process monitor is the test team's;
the assertions of the RTL run neither in the gate-level simulations nor in sign-off's mutant
runs, and four mutants survive there, one of them (the sorter not waiting for the symbol
buffer) because no legal link rate can show it; the test modes' hold target is met by the
timing ECO stage rather than by the SRAM clock step; the spare grid keeps 22 groups; route15's
clock and port skew are over their goals; and the interface's delays from a link word to a
block's first pair were measured (`make latency`, run latency1), not derived. Nothing is
pending in `signoff/`.

The design is one flat level, so flat timing across a hierarchy does not apply: every path is
timed in one view by sign-off.

Sign-off is the installed `signoff` command (`signoff run signoff/demod.toml` for the chip), and
only its SIGNOFF PASS counts as signed off. The project's own scripts cover what it does not
measure: the scan shift and capture simulation through all four chains, which predicts every
flop behind a memory bypass (`make scan-shift`), and its broken copies (`make fault-scan`), the four-state check that no control output is unknown
after reset (`make xcheck`), the floorplan and scan targets (`make check-floorplan`), the bank
latency with the routed bank paths' slack (`make bank-paths`), the setup and hold of every
`scan_en` path in the capture mode (`make scan-enable-paths`), the count of checked bank
reads (`make bank-latency`), the layers of the `REVISION` straps (`make revision-straps`), the
Activ and metal windows over the keep-out without its fill (`make keepout-density`), DC
electromigration from sign-off's segment currents (`make em`), the long regression
(`make regress`) and the checks of the hand-off views (`make views`). `make signoff` runs them
all. A functional ECO, with its own sign-off configuration `signoff/demod_eco.toml` and checks,
runs only while `eco/series` lists an entry; it is empty.

## Testbench runs

The testbench `tb/demod_tb.sv` selects a run with `+test=NAME`. The eleven runs that
`design.json` lists form the sign-off bench, which sign-off builds with Verilator and times
against its 40 s for all runs together. For release 1.5's sources it took 16.8 s on an idle
machine (run bench17i) and 34.6 s on an idle machine about 1.8 times slower (run bench16i), where release 1.4's twelve runs took 42.6 s (run rtl1, on the same
machine, which is slower than those of the runs below). For release 1.4 the bench took 23.0 to
26.1 s in three runs on an idle machine (run bench15i; 17.5 to 18.3 s in run bench14i on a
faster machine), 23.1 s in run clean6, and 31.5 s in run so-bench with the machine's load
average at 11 to 15 on its 15 cores. Release 1.3's eleven runs took 18.7 s in run clean4. `make ci` runs it through sign-off. Other runs take plusargs that
`design.json` does not list, and only the long regression `make regress` runs them;
`make signoff` runs the regression, and CI does not.

| Run | In the sign-off bench | What it checks |
|---|---|---|
| `workload` | yes | 16QAM slot from reset at the link peak, block 0 compared pair by pair, the throughput figure and the activity for power |
| `modes` | yes | BPSK slot from reset (first 20 rows), `MOD_NEXT` written in mid-slot, a second slot that is not the next one in time |
| `resets` | yes | QPSK block 0 from reset, every pair compared, `CTRL.LINK_RESET` while it is read out, a 16QAM restart, `CTRL.DATAPATH_RESET` and 16QAM block 0 after it with SPI frames cut by `spi_cs_n`; then `rst_n` pulled while that block is sent, every output at 0, link words, a slot start and writes during it, and the slot again from the first link edge and SPI frame allowed; last, `CTRL.LINK_RESET` and `CTRL.DATAPATH_RESET` alone in mid-symbol, each released with a symbol-0 header on the first link edge allowed or the edge before (release 1.4's `link_reset` and `pin_reset` in one run) |
| `sequence` | yes | sequence errors and the restart at the next symbol 0 |
| `datapath_reset` | yes | link words and a symbol-0 header sent while `CTRL.DATAPATH_RESET` holds are dropped |
| `spi +revision=03` | yes | SPI frames, early `spi_cs_n`, `rst_n` released mid-frame, the first transfer after `rst_n`, `REVISION` equal to the plusarg and read-only; the run fails without the plusarg |
| `test_mode` | yes | lock raised in normal operation and cleared at once by `rst_n` in test mode with `core_clk` held, the capture mode at 20 MHz, a reset with `core_clk` held under traffic, and a memory test of the five banks that `test_mode` overlaps from W + 2 and leaves twice in element 2 of the first pass, once between a capture of the bypass and its compare, which must set no fail flag and must set `OVERLAP`, keep it through an ignored start, and lose it to `rst_n`, while `BIST_DONE` and `irq` follow on W + L + 1 and W + L + 2 |
| `bist` | yes | memory test of one macro of each size started while a slot is received, `DONE` read just before and just after W + L, `BIST_DONE` on W + L + 1 and `irq` one edge later, the datapath held with lock lost, writes to `BIST_MASK` and `BIST_CTRL` and a second start ignored, `CTRL.DATAPATH_RESET` set and cleared in mid-test, `IRQ_ENABLE[5]` off and on, and the next slot's header taken on the first link edge allowed; with `+reception`, which only `make regress` gives, block 0 of that slot is compared with the model |
| `bist_stuck +stuck_memory=NAME +stuck_bit=N +stuck_value=V` | yes, for `u_symbol_buf1` and `u_dint_bank3` | a read bit of one macro stuck in the SRAM model and only that macro's fail flag set, in a test of the five banks for a bank and else of the other five macros; `BIST_DONE` kept through a start and both `CTRL` resets, and set again by the test's end on the edge of a write of 1 to it; an empty mask that clears the flags; last, the same test at 20 MHz with `test_mode` raised at W + 2 and held to its end, where the stuck bit must set no fail flag and `OVERLAP` must be set, the next start clears it, and `test_mode` raised with no test running leaves it 0 |
| `bist_reset +stuck_memory=NAME +stuck_bit=N +stuck_value=V` | yes | `rst_n` in a test of all ten macros after `u_pilot_hist0` has failed, the test's registers and `BIST_DONE` at 0 after it, and a test of the other pilot history with no fail |
| `bist_all` | no | memory test of all ten macros with no fail; `make regress` runs it |
| `from_reset +case=NAME [+pause=N]` | no | one whole slot from reset, every LLR pair compared; `make regress` runs BPSK, QPSK and 16QAM, and the 16QAM slot at eight link pauses |

The slots of `modes` and `resets` pause the link for a few link cycles, so that over the
sign-off bench a subcarrier reaches the demapper in every cycle of its pacing.

The memory bypass garbles reception in test mode (*Abingdon-DEMOD interface*, section Scan), so
`test_mode` raises lock in normal operation, slows `core_clk` to 20 MHz and holds `link_clk`
low before it raises `test_mode`. A test that `test_mode` overlaps starts in normal operation,
because SPI cannot reach the registers in test mode, and its result is read after `test_mode`
falls. In both overlapped tests `test_mode` rises before the first read of the test.

Each case that release 1.4 or 1.5 adds was seen to fail on a copy of the RTL with the
behaviour broken, and passes on the RTL itself:

| Copy of the RTL | Runs that fail |
|---|---|
| compare gated only at the compare edge, as in release 1.4 (`bist_gate_compare_edge`) | `test_mode`, where `test_mode` falls in a read element (`BIST_FAIL_LO` reads 1F) |
| `OVERLAP` never set (`bist_overlap_tied`) | `test_mode` and both `bist_stuck` runs (`BIST_STATUS` reads 02 or 01 where 06 or 05 is expected) |
| `spi_miso` launched on the falling `spi_sclk` edge (`bench_miso_falling_edge`) | ten runs, `spi` among them, where `spi_miso` changes between a falling and a rising edge |
| `irq` raised by `BLOCK_DONE` while `IRQ_ENABLE[1]` is 0 (`bench_irq_ignores_enable`) | `resets` |
| compare of the memory test not gated by `test_mode` | `test_mode` (`BIST_FAIL_LO` reads 1F), both `bist_stuck` runs in their test-mode part (40 and 1F) |
| lock output register without its reset (the planted fault `lock_unreset`) | `test_mode` |
| fail flag of the bank wrapper tied to 0 | `bist_stuck` for `u_dint_bank3` |
| `REVISION` strapped to 0x01 | `spi` |

Over the eleven runs of release 1.5's sources sign-off measured 99.857% of the RTL's lines and
99.807% of its branches and caught 27 of 30 and 19 of 20 mutants, with the same four survivors
(run ci16). Over release
1.4's twelve runs it measured 99.856% of the RTL's lines and 99.805% of its branches
(run so-cov2) and caught 27 of 30 mutants in the general draw and 19 of 20 in the control
draw, one of them proved equivalent (run so-mut2). The branch left is the estimator's last `else`,
for an item kind that the sorter never sends. Four mutants survive:

| Mutant | Why no run fails |
|---|---|
| 3, `prepare_valid` never reset | caught by the equalizer's reset assertion in run `test_mode` on a copy of the RTL (from zeros and from ones), but the mutant runs hold no assertion (*Mutation check, equalizer reset and interlocks*) |
| 100, the sorter not waiting for `sbw_ready` | the symbol buffer never fills at any rate that the interface allows (the same record, mutant 99 there) |
| 14, the first stage of the SPI read synchronizer never reset | no pin shows it (the same record) |
| 7, bit 15 of bank 0's write data stuck at 1 in the memory bypass | it shows only in data read from a bank in test mode, and the interface gives the soft bits of reception in test mode no meaning, so the bench, which sees only the pins, has no expected value for them. The deinterleaver's unit test (`make unit-deinterleaver`) catches it: in test mode it writes words into bank 0 and reads each back through the bypass, every bit at 0 and at 1 (the planted fault `bypass_bit15`), and the scan check predicts every flop that a bypass feeds |

The memory bypass stops the data of symbol 1 in test mode, so from release 1.4 run `test_mode`
holds `core_clk` through `rst_n` at word 108 of symbol 1, where an item of symbol 0 stands in
the equalizer's first stage. Word 251 of symbol 2, which release 1.3 used, finds the equalizer
empty on the release 1.4 RTL, and the assertion then catches nothing. No cover point counts
the item, so a change of the bench's timing or of the pipeline can still leave the check
without effect.

## Using the repository

You need the `signoff` command, Verilator, OpenROAD and KLayout as installed on the machine,
Python 3 with NumPy, and the four tools that `tools/README.rst` names with their versions
(synthesis, place and route, simulation and equivalence). `tools/` holds every command that
names them.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, unit tests, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its floorplan check, equivalence of the placed netlist, the early sign-off run, the four-state check, and the flow to the finished netlist with the scan shift check |
| `make synth`, `make place` | synthesis, then floorplan, scan flops, placement and scan chains |
| `make gds` | clock trees, routing, the timing ECO stage, extraction and the GDS with seal ring and fill |
| `make padlist` | the pad list in `doc/pad_list.rst`, generated from the placed pad ring |
| `make signoff` | rebuilds the chip and runs its whole sign-off with the project's own scripts (`SIGNOFF_RECORD=1` records the run's figures in `runs/signoff.csv`; `SIGNOFF_RELEASE=1` judges at the release bars, where only SIGNOFF PASS passes); the ECO and its sign-off are built and run beside it only while `eco/series` lists an entry, and otherwise the script says that the ECO stage was not run |
| `make views` | the hand-off views in `build/views`, checked against the sign-off run |
| `make scan-description` | the scan chains and test settings for the tester, from the finished netlist |
| `make regress` | the long testbench regression |
| `make scan-enable-paths` | the worst setup and hold of the paths from `scan_en` in the capture mode, at both corners, on the finished layout |
| `make latency` | the interface's latency figures (status events, `BLOCK_DONE`, each block's first pair), from a probe bound into the testbench at the link peak |
| `make eco-functional`, `make eco-frozen` | a functional ECO from the series in `eco/`, and its frozen check; every `eco-*` target stops with an error while the series is empty, as it is now |
| `make equiv-eco`, `make eco-scan-shift`, `make eco-xcheck` | equivalence of the ECO's finished netlist with the patched sources, the scan shift check on that netlist and the four-state check of the patched sources |
| `make eco-gds`, `make eco-masks` | the ECO's GDS, and its comparison with the released layout's, layer by layer, which names the changed masks |
| `make eco-timing`, `make eco-bank-paths` | worst paths through the ECO's spare cells and the LLR port's slack beside the released layout's, and the bank paths of the ECO |
| `make eco-spares-list`, `make eco-picture` | the spare cells that the ECO uses (`build/eco/finish/spare_use.rst`), and the picture of its wiring (`build/eco/gds/eco_wiring.png`) |
| `make unit-frontend` (and `-backend`, `-deinterleaver`, `-spi`, `-bist`) | one unit test |
| `make spares-list` | the table of spare-cell groups in `doc/spare_cells.rst`, from the finished layout |
| `make revision-straps`, `make keepout-density`, `make fault-scan` | the layers of the `REVISION` straps, the density windows over the keep-out without its fill, and the broken copies that the scan check must fail |
| `make power-record` | the workload power of the finished layout by unit and clock gate, written into `runs/power_route7.rst` (about 36 minutes, outside `make signoff`) |
| `make picture-routed` | the routed picture of this page |
| `python3 model/gen_cases.py` | writes the testbench vectors in `tests/cases/` |
| `python3 model/dint_schedule.py` | the deinterleaver schedule sweep of `runs/dint_schedule.rst` |

Every result goes under `build/`, which may be a link to a larger disk. A stage reruns only when
the content of its inputs changes, and a rebuild at a fixed thread count repeats the database
and the GDS stream byte for byte.

## Documents

- `doc/specification.rst`: the plan and specification, with formats, floorplan and clocking.
- `doc/interface.rst`: ports, link and LLR formats, SPI frames, registers, resets.
- `doc/integration.rst` and `doc/pad_list.rst`: pads in bond order with their coordinates, the
  package, board, power, process-monitor insertion, hand-off views, scan, memory test and
  functional ECO.
- `doc/spare_cells.rst`: the spare-cell groups with their places and cells, and
  `doc/eco_spare_use.rst`: the spare cells that release 1.3 used on route-6, with their nets.
- `doc/design_review.rst`: the review's findings, fixes and the tests that cover them.
- `doc/release_notes.rst`: what releases 1.0 to 1.4 contain, and their open items.
- `runs/index.rst`: the table of runs and their records, and `runs/power_route7.rst`: the
  workload power of route-7 and the power target of the next release.
