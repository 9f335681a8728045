# Abingdon-DEMOD

Abingdon-DEMOD is the inner receiver of a two-antenna CMMB mobile-TV terminal (8 MHz mode) in
IHP SG13G2. It takes both antennas' subcarriers from the front end's FFT over a 100 MHz link,
descrambles them, estimates the channel from the scattered pilots, equalizes and combines the
antennas by maximal ratio, demaps BPSK, QPSK and 16QAM to 4-bit max-log soft bits and
deinterleaves them, 384 x 360 soft bits a block, for the LDPC decoder. The datapath runs at
85 MHz on about 32,000 cells and ten SRAM macros inside a 68-pad ring on a 3.63 mm die, and an
SPI register file controls it.

<img src="doc/images/demod_placed.png" width="360" alt="Placed design on the frozen die">

*The placed design on the frozen die (the placement of run route-3): the five
deinterleaver banks (red) around the crossbar spine, the symbol-buffer and pilot-history banks in
the south band, standard cells (blue), the pad ring with its bond pads (green) and the
process-monitor keep-out (yellow).*

## Targets and results

Each figure names the run that made it; the records are in `runs/` (`runs/signoff_frozen.rst`
for the whole sign-off runs on the frozen die, `runs/signoff_first.rst` for the earlier ones).
Runs full4 and full5 ran every check on the landed layout, route-3, with its GDS and fill; full5
ended SIGNOFF PASS with the same figures.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Throughput | at least 24,900 pairs/ms (link peak 24,998) | 24,998 pairs/ms, every LLR equal to the model | bench workload, CI (c6987be) |
| Size | about 32,000 cells, `FREQ_TAPS` 2 to 6 | 31,703 cells without buffers and ties at `FREQ_TAPS` = 4 | synth-2 (672fd10) |
| Bank latency | at most 7 cycles, equal for all five banks | 7, 7, 7, 7, 7 cycles; routed bank paths met at both corners | bank-paths-3 (c6987be) |
| Core clock, slow corner, 5% OCV | 11.76 ns, no negative slack | setup +0.383 ns in func | full4 (2e10488) |
| Hold, slow and fast corners | no negative slack | +0.080 ns worst over func, shift and capture | full4 (2e10488) |
| Modes | func, shift (20 MHz), scan capture | all three timed at three corners, slack met | full4 (2e10488) |
| Port budgets | link 0.8 to 4.0 ns, LLR -1.0 to 5.3 ns at 10 pF, SPI 50 ns | met (sdc, constrained, slack) | full4 (2e10488) |
| Utilization | 52% routed, square die | 52.2% (cells plus macros over the core less the keep-out) | route-3 (c6987be) |
| Static IR drop | 3% per core rail | 0.13% (1.59 mV) | full4 (2e10488) |
| DC electromigration | technology LEF limits | worst segment at 0.143 of its limit | `make em` on full4 (2e10488) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.8%; 27 of 30 and 17 of 20 | full4 (2e10488) |
| LVS | clean | clean on the frozen die | full4 (2e10488) |
| DRC | clean | main and density decks clean on the frozen die (Pad.fR inside the pads, not counted); SIGNOFF PASS | full4 (2e10488), full5 (0ab9849) |

## Status

The design is signed off: run full5 (commit 0ab9849, 2 h 23 min, most of it in the density deck)
ended SIGNOFF PASS with every check run on the landed layout, route-3, and its GDS, and nothing
pending. Run full4 before it had passed every check too but failed drc on ten pending rows under
which nothing failed any more, which were then removed. The RTL is frozen at commit 17d4ebe, and
the die is fixed at 3,630 um square around a 2,900 um core (die_area_um2 = 13,176,900), derived
in *Abingdon-DEMOD specification*, section Floorplan.

Known weaknesses, each listed in `doc/design_review.rst`: the bench checks QPSK after a restart
rather than from reset; the process monitor's insertion must delete the keep-out's fill cell
and bring its own density.

The design is one flat level, so flat timing across a hierarchy does not apply: every path is
timed in one view by sign-off.

Sign-off is the installed `signoff` command (`signoff run signoff/demod.toml`). The project's own
scripts cover what it does not measure: the scan shift simulation through all four chains
(`make scan-shift`), the four-state check that no control output is unknown after reset
(`make xcheck`), the floorplan and scan targets (`make check-floorplan`), the bank latency with
the routed bank paths' slack (`make bank-paths`) and DC electromigration from sign-off's segment
currents (`make em`).

## Using the repository

You need the `signoff` command, Verilator, OpenROAD and KLayout as installed on the machine,
Python 3 with NumPy, and the four tools that `tools/README.rst` names with their versions
(synthesis, place and route, simulation and equivalence). `tools/` holds every command that
names them.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, unit tests, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its floorplan check, equivalence of the placed netlist, the early sign-off run, and the four-state and scan checks |
| `make synth`, `make place` | synthesis, then floorplan, scan flops, placement and scan chains |
| `make gds` | clock trees, routing, extraction and the GDS with seal ring and fill |
| `make padlist` | the pad list in `doc/pad_list.rst`, generated from the placed pad ring |
| `make signoff` | rebuilds the chip and runs the whole sign-off and the project's own scripts |
| `python3 model/gen_cases.py` | writes the testbench vectors in `tests/cases/` |
| `python3 model/dint_schedule.py` | the deinterleaver schedule sweep of `runs/dint_schedule.rst` |

Every result goes under `build/`, which may be a link to a larger disk. A stage reruns only when
the content of its inputs changes.

## Documents

- `doc/specification.rst`: the plan and specification, with formats, floorplan and clocking.
- `doc/interface.rst`: ports, link and LLR formats, SPI frames, registers, resets.
- `doc/integration.rst` and `doc/pad_list.rst`: pads in bond order, board, test access.
- `doc/design_review.rst`: the review's findings, fixes and the tests that cover them.
- `runs/index.rst`: the table of runs and their records.
