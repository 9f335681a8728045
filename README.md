# Abingdon-DEMOD

Abingdon-DEMOD is the inner receiver of a two-antenna CMMB mobile-TV terminal (8 MHz mode) in
IHP SG13G2. It takes both antennas' subcarriers from the front end's FFT over a 100 MHz link,
descrambles them, estimates the channel from the scattered pilots, equalizes and combines the
antennas by maximal ratio, demaps BPSK, QPSK and 16QAM to 4-bit max-log soft bits and
deinterleaves them, 384 x 360 soft bits a block, for the LDPC decoder. The datapath runs at
85 MHz on about 32,000 cells and ten SRAM macros inside a 68-pad ring on a 3.63 mm die, and an
SPI register file controls it.

<img src="doc/images/demod_routed.png" width="360" alt="Routed design on the frozen die">

*The routed design of release 1.1 (layout route-5): the five deinterleaver banks (red) around
the crossbar spine, the symbol-buffer and pilot-history banks in the south band, standard cells
(blue), the pad ring with its bond pads (green), the TopMetal1 and TopMetal2 supply straps
(grey) and the process-monitor keep-out (yellow), which only the straps cross.*

## Targets and results

Every figure comes from run clean2 unless the row says otherwise: one
`SIGNOFF_RELEASE=1 make signoff` from a clean checkout of commit 977b34d (release 1.1), which
rebuilt the chip and ran sign-off at the release bars with every project script. The records
are `runs/signoff_release2.rst` and `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 24,900 pairs/ms (link peak 24,998) | 24,998 pairs/ms; block 0 of the workload slot equal to the model pair by pair, the whole slot in `make regress` | clean2 |
| Size | about 32,000 cells, `FREQ_TAPS` 2 to 6 | 31,691 logic cells (33,231 after synthesis) at `FREQ_TAPS` = 4 | clean2 |
| Bank latency | at most 7 cycles, equal for all five banks | 7 cycles for every read in the testbench (17,340 to 17,437 reads a bank checked by assertion); routed bank paths met at both corners (at least +1.573 ns setup, +0.104 ns hold) | clean2 (`make bank-latency`, `make bank-paths`) |
| Core clock, slow corner, 5% OCV | 11.76 ns, no negative slack | setup +0.603 ns in func | clean2 |
| Hold, slow and fast corners | no negative slack | +0.085 ns worst over func, shift and capture | clean2 |
| Modes | func, shift (20 MHz), scan capture | all three timed at three corners, slack met | clean2 |
| Port budgets | link 0.8 to 4.0 ns, LLR -1.0 to 5.3 ns at 10 pF, SPI 50 ns | met (sdc, constrained, slack) | clean2 |
| Utilization | 52% routed, square die | 52.1% (cells plus macros over the core less the keep-out) | clean2 (`make check-floorplan`) |
| Static IR drop | 3% per core rail | 0.151% (1.81 mV) | clean2 |
| DC electromigration | technology LEF limits | worst segment at 0.198 of its limit | clean2 (`make em`) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.8%; 27 of 30 and 18 of 20 | clean2 |
| Planted faults | each fails its check | 18 of 18 | clean2 |
| LVS | clean | clean | clean2 |
| DRC | clean | main and density decks clean (Pad.fR inside the pads, not counted); the kit's extra rules, which a release of this size leaves out, clean in a run of their own | clean2, extra6 |

## Status

Release 1.1 is signed off at commit 977b34d. Run clean2 rebuilt the chip from a clean checkout
of that commit in 8 minutes and ran `signoff run signoff/demod.toml --release` beside the
project's own scripts: SIGNOFF PASS (31 passed), and every project script passed, in 2 h 57 min.
Nothing is pending. The layout is route-5, which differs from release 1.0 (route-4, signed off
at commit a5a449b) only in the pad ring. The ring stands 5 um further in, so that every bond
pad's opening meets the kit's recommended 25 um to the seal ring (rule Pad.dR). The RTL is the
frozen RTL with one fix, which run datapath_reset showed to be needed (case 22 of
`doc/design_review.rst`), on the die fixed at RTL freeze (3,630 um square around a 2,900 um
core). The commits after 977b34d change documents and run records only.

The kit's extra DRC rules, which the release bars leave out at this size, ran on the same GDS
in a drc run of their own (run extra6, `signoff/demod_extra_rules.toml`, 2 h 45 min) and found
no marker. On release 1.0 they had found 68 markers of Pad.dR (run extra5), and on route-3 525
filler width and space markers, both fixed since.

Open items and known weaknesses, with their reasons, are listed in `doc/release_notes.rst` and
`doc/design_review.rst`. In short: the LLR port's simultaneous switching exceeds the receiver's
noise margin at the assumed package inductance (for the package team to confirm); the process
monitor must bring its own Activ density to the window over the keep-out; the bank-latency
assertions cannot run in the gate-level simulations; mutant 3 still survives; the scan
capture of the 640 SRAM-fed flops must be masked.

The design is one flat level, so flat timing across a hierarchy does not apply: every path is
timed in one view by sign-off.

Sign-off is the installed `signoff` command (`signoff run signoff/demod.toml`), and only its
SIGNOFF PASS counts as signed off. The project's own scripts cover what it does not measure:
the scan shift simulation through all four chains (`make scan-shift`), the four-state check
that no control output is unknown after reset (`make xcheck`), the floorplan and scan targets
(`make check-floorplan`), the bank latency with the routed bank paths' slack
(`make bank-paths`) and the count of checked bank reads (`make bank-latency`), DC
electromigration from sign-off's segment currents (`make em`), the long regression
(`make regress`), the empty-patch functional ECO with its frozen check (`make eco-frozen`) and
the checks of the hand-off views (`make views`). `make signoff` runs them all.

## Testbench runs

The testbench `tb/demod_tb.sv` selects a run with `+test=NAME`. The eight runs that
`design.json` lists form the sign-off bench, which sign-off builds with Verilator and times
against its 40 s for all runs together (32.7 s in run clean2). `make ci` runs it through
sign-off. Other runs take plusargs that `design.json` does not list, and only the long
regression `make regress` runs them; `make signoff` runs the regression, and CI does not.

| Run | In the sign-off bench | What it checks |
|---|---|---|
| `workload` | yes | 16QAM slot from reset at the link peak, block 0 compared pair by pair, the throughput figure and the activity for power |
| `modes` | yes | BPSK slot from reset (first 20 rows), `MOD_NEXT` written in mid-slot, a second slot that is not the next one in time |
| `link_reset` | yes | QPSK block 0 from reset, every pair compared, `CTRL.LINK_RESET` while it is read out, a 16QAM restart, `CTRL.DATAPATH_RESET` and 16QAM block 0 after it |
| `sequence` | yes | sequence errors and the restart at the next symbol 0 |
| `datapath_reset` | yes | link words and a symbol-0 header sent while `CTRL.DATAPATH_RESET` holds are dropped |
| `pin_reset` | yes | `rst_n` pulled in mid-slot while block 0 is sent, every output at 0, the slot after the release equal to the model, the first link edge and SPI frame allowed after each reset |
| `spi` | yes | SPI frames, early `spi_cs_n`, `rst_n` released mid-frame, the first transfer after `rst_n` |
| `test_mode` | yes | the capture mode at 20 MHz, and a reset with `core_clk` held under traffic |
| `bist` | yes | memory test of one macro of each size started while a slot is received, `DONE` read just before and just after W + L, the datapath held with lock lost, writes to `BIST_MASK` and `BIST_CTRL` ignored, `CTRL.DATAPATH_RESET` set and cleared in mid-test, and the next slot's header taken on the first link edge allowed; with `+reception`, which only `make regress` gives, block 0 of that slot is compared with the model |
| `bist_stuck +stuck_memory=NAME +stuck_bit=N +stuck_value=V` | yes | a read bit of one macro stuck in the SRAM model (`u_symbol_buf1` in the sign-off bench) and only that macro's fail flag set in a test of five, then an empty mask that clears the flags |
| `bist_reset +stuck_memory=NAME +stuck_bit=N +stuck_value=V` | yes | `rst_n` in a test of all ten macros after `u_pilot_hist0` has failed, the test's registers at 0 after it, and a test of the other pilot history with no fail |
| `bist_all` | no | memory test of all ten macros with no fail; `make regress` runs it |
| `from_reset +case=NAME [+pause=N]` | no | one whole slot from reset, every LLR pair compared; `make regress` runs BPSK, QPSK and 16QAM, and the 16QAM slot at eight link pauses |

The slots of `modes` and `link_reset` pause the link for a few link cycles, so that over the
sign-off bench a subcarrier reaches the demapper in every cycle of its pacing.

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
| `make signoff` | rebuilds the chip and runs the whole sign-off and the project's own scripts (`SIGNOFF_RECORD=1` records the run's figures in `runs/signoff.csv`; `SIGNOFF_RELEASE=1` judges at the release bars, where only SIGNOFF PASS passes) |
| `make views` | the hand-off views in `build/views`, checked against the sign-off run |
| `make scan-description` | the scan chains and test settings for the tester, from the finished netlist |
| `make regress` | the long testbench regression |
| `make eco-functional`, `make eco-frozen` | a functional ECO from the series in `eco/`, and its frozen check |
| `make unit-frontend` (and `-backend`, `-deinterleaver`, `-spi`) | one unit test |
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
  package, board, power, process-monitor insertion, hand-off views, scan and functional ECO.
- `doc/design_review.rst`: the review's findings, fixes and the tests that cover them.
- `doc/release_notes.rst`: what releases 1.0 and 1.1 contain, and their open items.
- `runs/index.rst`: the table of runs and their records.
