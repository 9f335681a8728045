# Abingdon-DEMOD

Abingdon-DEMOD is the inner receiver of a two-antenna CMMB mobile-TV terminal (8 MHz mode) in
IHP SG13G2. It takes both antennas' subcarriers from the front end's FFT over a 100 MHz link,
descrambles them, estimates the channel from the scattered pilots, equalizes and combines the
antennas by maximal ratio, demaps BPSK, QPSK and 16QAM to 4-bit max-log soft bits and
deinterleaves them, 384 x 360 soft bits a block, for the LDPC decoder. The datapath runs at
85 MHz on about 32,000 cells and ten SRAM macros inside a 68-pad ring on a 3.63 mm die, and an
SPI register file controls it and starts the built-in self-test of the memories.

<img src="doc/images/demod_routed.png" width="360" alt="Routed design on the frozen die">

*The routed design of release 1.2 (layout route-6): the five deinterleaver banks (red) around
the crossbar spine, the symbol-buffer and pilot-history banks in the south band, standard cells
(blue), the pad ring with its bond pads (green), the TopMetal1 and TopMetal2 supply straps
(grey) and the process-monitor keep-out (yellow), which only the straps cross.*

<img src="doc/images/eco_wiring.png" width="360" alt="Wiring of the release 1.3 ECO">

*The wiring of release 1.3 (run eco13-2; run clean4 rebuilt the same GDS and the same
picture): Metal1 to Metal4 shapes that the ECO adds (red) and removes (blue) in a 720 by 640 um
window around the three spare groups that it uses, with the spare cells outlined (grey). No
other layer changes.*

## Targets and results

Both tables come from run clean4 unless a row says otherwise: one
`SIGNOFF_RELEASE=1 make signoff` from a clean clone of commit e27b07b, which rebuilt release
1.2 (layout route-6) and the ECO of release 1.3 on it, and ran sign-off of both at the release
bars, side by side, with every project script. The records are `runs/signoff_release4.rst`,
`runs/eco_release13.rst` and `runs/index.rst`.

### Release 1.2, the base (layout route-6)

Release 1.2 was signed off at commit 550a848 in run clean3 (`runs/signoff_release3.rst`). Run
clean4 rebuilt its GDS byte for byte (sha256 7430ddda...ce5a) and signed it off again with the
same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 24,900 pairs/ms (link peak 24,998) | 24,998 pairs/ms; block 0 of the workload slot equal to the model pair by pair, the whole slot in `make regress` | clean4 |
| Size | about 32,000 cells, `FREQ_TAPS` 2 to 6 | 33,559 logic cells (35,295 after synthesis) at `FREQ_TAPS` = 4, the memory test included; 598 spare cells in 23 groups beside them | clean4 |
| Bank latency | at most 7 cycles, equal for all five banks | 7 cycles for every read in the testbench (17,340 to 17,437 reads a bank checked by assertion); routed bank paths met at both corners (at least +1.635 ns setup, +0.100 ns hold) | clean4 (`make bank-latency`, `make bank-paths`) |
| Core clock, slow corner, 5% OCV | 11.76 ns, no negative slack | setup +0.534 ns in func | clean4 |
| Hold, slow and fast corners | no negative slack | +0.007 ns worst over func, shift and capture (+0.067 ns in func) | clean4 |
| Modes | func, shift (20 MHz), scan capture | all three timed at three corners, slack met | clean4 |
| Port budgets | link 0.8 to 4.0 ns, LLR -1.0 to 5.3 ns at 10 pF, SPI 50 ns | met (sdc, constrained, slack) | clean4 |
| Utilization | 52% routed, square die | 52.6% (cells plus macros over the core less the keep-out) | clean4 (`make check-floorplan`) |
| Static IR drop | 3% per core rail | 0.187% (2.24 mV) | clean4 |
| DC electromigration | technology LEF limits | worst segment at 0.170 of its limit | clean4 (`make em`) |
| Memory test | every macro tested, one fail flag each | March C- and a bit-mask pass over all ten macros with no fail (`make regress`); a stuck read bit sets its macro's flag alone; the two planted faults of the test fail their runs | clean4 |
| LLR port switching | within the receiver's 0.4 V margin | 0.283 V ground bounce at the fast corner with 2.0 nH per east I/O supply path, which the package notes require | pads-1 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 99.6%; 28 of 30 and 19 of 20 | clean4 |
| Planted faults | each fails its check | 20 of 20 | clean4 |
| LVS | clean | clean | clean4 |
| DRC | clean | main and density decks clean (Pad.fR inside the pads, not counted); the kit's extra rules, which a release of this size leaves out, clean in a run of their own on the same GDS | clean4, extra7 |

### Release 1.3, the ECO part (route-6 changed in metal alone)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Change | `STATUS[5]` `BIST_DONE` set on W + L + 1, write 1 to clear, event over clear; `IRQ_ENABLE[5]` into `irq`; `REVISION` at 0x12 reads 0x01 | the patched bench's new cases pass in the runs `bist`, `bist_stuck`, `bist_reset`, `test_mode` and `spi`, on the patched RTL and on the ECO's netlist; the same bench fails five runs on release 1.2's RTL (*Release 1.3 ECO layout*, section The patched bench) | clean4 |
| Metal alone | spare cells only; no cell added, removed, moved or resized; base layers, Metal5 and the top metals held | 27 spare cells of 3 groups; cells added, removed, moved and resized 0; frozen check 13 of 13 items, 62 nets rerouted; changed masks Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 (`make eco-masks`) | clean4 |
| Equivalence | the ECO's netlist equals the patched RTL | equiv and rtl checks pass against the patched copy; `make equiv-eco` equal in two steps (23,781 compare points) | clean4 |
| Full scan | used spare flops on the chains, within 2% | chains of 1,724, 1,724, 1,727 and 1,723 flops; shift passes on the ECO's netlist (`make eco-scan-shift`) | clean4 |
| Core clock, slow corner, 5% OCV | 11.76 ns, no negative slack | setup +0.534 ns in func, the new logic +6.164 ns | clean4 |
| Hold, slow and fast corners | no negative slack | +0.005 ns worst over func, shift and capture (+0.070 ns in func), the new logic +0.244 ns | clean4 |
| LLR port and bank paths | as release 1.2, with the trees held | LLR port setup +0.534 / +3.796 ns, hold +2.222 / +0.105 ns (slow / fast), equal to route-6's; bank paths line for line equal | clean4 (`make eco-timing`, `make eco-bank-paths`) |
| Static IR drop, DC electromigration | 3% per core rail; technology LEF limits | 0.187% (2.245 mV); worst segment at 0.170 of its limit | clean4 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 99.6%; 28 of 30 and 19 of 20, drawn from the patched RTL | clean4 |
| Planted fault | `BIST_DONE` tied off fails its run | caught by run `bist` | clean4 |
| Sign-off bench | 40 s on an idle machine | 19.9 to 21.9 s in three runs of the bench check alone on an idle machine; 18.3 s in clean4, beside the chip's sign-off | bench13 |
| LVS | clean | clean | clean4 |
| DRC | clean | main and density decks clean (Pad.fR inside the pads, not counted); the kit's extra rules, which a release of this size leaves out, clean in a run of their own on the same GDS | clean4, extra8 |

## Status

Release 1.3 is signed off at commit e27b07b. Run clean4 rebuilt release 1.2 and the ECO from a
clean clone of that commit in 7 minutes and ran `signoff run signoff/demod.toml --release` and
`signoff run signoff/demod_eco.toml --release` side by side with the project's own scripts:
SIGNOFF PASS for `demod` (30 passed) and for `demod-eco` (31 passed), and all 20 project
scripts passed, in 1 h 29 min. The lock check had no locked limits to compare in the clean
clone and printed N/A; `signoff lock` at the same commit passed. Nothing is pending. The
commits after e27b07b change documents and run records only.

Release 1.3 is release 1.2 with `STATUS[5]` `BIST_DONE`, `IRQ_ENABLE[5]` and `REVISION`, built
as a part that has taped out takes a change: on 27 of route-6's spare cells, with only Metal1
to Metal4 and their vias changed. The RTL and bench change is the patch series in `eco/`,
applied to a copy, and the layout change is a script on the released database, so `make gds`
still rebuilds route-6 byte for byte. Release 1.2 stays signed off at commit 550a848 (run
clean3), and a release 1.2 part reads 0x00 at `REVISION`.

The kit's extra DRC rules, which the release bars leave out at this size, ran on the ECO's GDS
from clean4 in a drc run of their own (run extra8, `signoff/demod_eco_extra_rules.toml`, 1 h 26
min) and found no marker, as run extra7 had on route-6's. `make eco-views` wrote the ECO part's
hand-off views in clean4, and they passed their checks against its sign-off run. The ECO's
sign-off bench took 19.9 to 21.9 s on an idle machine (run bench13).

Open items and known weaknesses, with their reasons, are listed in `doc/release_notes.rst` and
`doc/design_review.rst`. In short: the package must give each east I/O supply path 2.0 nH or
less, or the LLR port's ground bounce exceeds the receiver's margin; the process monitor must
bring its own Activ density to the window over the keep-out; the assertions of the RTL run
neither in the gate-level simulations nor in sign-off's mutant runs, so three mutants
survive there; the scan capture of the 645 SRAM-fed flops must be masked; release 1.3 routed
two released nets beside spare pins again, and its clock and port skew stay those of release
1.2 until the next full layout.

The design is one flat level, so flat timing across a hierarchy does not apply: every path is
timed in one view by sign-off.

Sign-off is the installed `signoff` command (`signoff run signoff/demod.toml` for the chip,
`signoff run signoff/demod_eco.toml` for the ECO part), and only its SIGNOFF PASS counts as
signed off. The project's own scripts cover what it does not measure: the scan shift
simulation through all four chains (`make scan-shift`), the four-state check that no control
output is unknown after reset (`make xcheck`), the floorplan and scan targets
(`make check-floorplan`), the bank latency with the routed bank paths' slack
(`make bank-paths`) and the count of checked bank reads (`make bank-latency`), DC
electromigration from sign-off's segment currents (`make em`), the long regression
(`make regress`), the checks of the hand-off views (`make views`), and for the ECO its frozen
check (`make eco-frozen`), equivalence with the patched sources (`make equiv-eco`), scan shift
and four-state checks (`make eco-scan-shift`, `make eco-xcheck`), bank paths and timing beside
route-6's (`make eco-bank-paths`, `make eco-timing`), the mask comparison (`make eco-masks`),
electromigration (`make eco-em`) and views (`make eco-views`). `make signoff` runs them all.

## Testbench runs

The testbench `tb/demod_tb.sv` selects a run with `+test=NAME`. The eleven runs that
`design.json` lists form the sign-off bench, which sign-off builds with Verilator and times
against its 40 s for all runs together (18.7 s in run clean4, beside the ECO's sign-off run;
40.3 s in run clean3, on a machine that was more heavily loaded). `make ci` runs it through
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

Release 1.3's bench is the same eleven runs with `eco/bench_bist_done.patch` applied in the
ECO's copy. It expects `STATUS` = 0x21 after a finished memory test and adds these cases:
`BIST_DONE` set on edge W + L + 1 and `irq` one edge later, a start while busy and
`CTRL.DATAPATH_RESET` in mid-test, `IRQ_ENABLE[5]` off and on (`bist`); a write of 1 to
`STATUS[5]` on the edge of the event, which the event wins (`bist_stuck`); `rst_n` in mid-test,
which leaves the bit at 0 (`bist_reset`); a test that ends in test mode (`test_mode`); and
`REVISION` = 0x01 (`spi`).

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
| `make signoff` | rebuilds the chip and its ECO, and runs the whole sign-off of both side by side with the project's own scripts (`SIGNOFF_RECORD=1` records the runs' figures in `runs/signoff.csv`; `SIGNOFF_RELEASE=1` judges at the release bars, where only SIGNOFF PASS passes) |
| `make views` | the hand-off views in `build/views`, checked against the sign-off run |
| `make scan-description` | the scan chains and test settings for the tester, from the finished netlist |
| `make regress` | the long testbench regression |
| `make eco-functional`, `make eco-frozen` | a functional ECO from the series in `eco/`, and its frozen check |
| `make equiv-eco`, `make eco-scan-shift`, `make eco-xcheck` | equivalence of the ECO's finished netlist with the patched sources, the scan shift check on that netlist and the four-state check of the patched sources |
| `make eco-gds`, `make eco-masks` | the ECO's GDS, and its comparison with route-6's, layer by layer, which names the changed masks |
| `make eco-timing`, `make eco-bank-paths` | worst paths through the ECO's spare cells and the LLR port's slack beside route-6's, and the bank paths of the ECO |
| `make eco-spares-list`, `make eco-picture` | the spare cells that the ECO uses in `doc/eco_spare_use.rst`, and the picture of its wiring |
| `make unit-frontend` (and `-backend`, `-deinterleaver`, `-spi`, `-bist`) | one unit test |
| `make spares-list` | the table of spare-cell groups in `doc/spare_cells.rst`, from the finished layout |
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
  `doc/eco_spare_use.rst`: the spare cells that release 1.3 uses, with their nets.
- `doc/design_review.rst`: the review's findings, fixes and the tests that cover them.
- `doc/release_notes.rst`: what releases 1.0 to 1.3 contain, and their open items.
- `runs/index.rst`: the table of runs and their records.
