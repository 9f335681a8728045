# Abingdon-DEMOD

Abingdon-DEMOD is the inner receiver of a two-antenna CMMB mobile-TV terminal (8 MHz mode) in
IHP SG13G2. It takes both antennas' subcarriers from the front end's FFT over a 100 MHz link,
descrambles them, estimates the channel from the scattered pilots, equalizes and combines the
antennas by maximal ratio, demaps BPSK, QPSK and 16QAM to 4-bit max-log soft bits and
deinterleaves them, 384 x 360 soft bits a block, for the LDPC decoder. The datapath runs at
85 MHz on about 32,000 cells and ten SRAM macros inside a 68-pad ring, and an SPI register file
controls it.

<img src="doc/images/demod_placed.png" width="360" alt="Placed design, run place-1">

*Run place-1: the five deinterleaver banks (red) around the crossbar spine, the symbol-buffer and
pilot-history banks in the south band, standard cells (blue), the pad ring (green) and the
process-monitor keep-out (yellow).*

## Targets and results

Each figure names the run that made it; the records are in `runs/`.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Throughput | at least 24,900 pairs/ms (link peak 24,998) | 24,998 pairs/ms, every LLR equal to the model | bench workload (672fd10) |
| Size | about 32,000 cells, `FREQ_TAPS` 2 to 6 | 31,703 cells without buffers and ties (33,393 in all) at `FREQ_TAPS` = 4 | synth-2 (672fd10) |
| Bank latency | at most 7 cycles, equal for all five banks | 7, 7, 7, 7, 7 cycles | deinterleaver unit test (9c94bef) |
| Core clock, slow corner with OCV | 11.76 ns, setup within 5% (-0.59 ns) before routing | +0.489 ns placed, ideal clocks | place-1 (672fd10) |
| Hold, both corners | no negative slack | -0.694 ns at the SRAM inputs, ideal clocks, before the tree | place-1 (672fd10) |
| Utilization | 52% routed, square die | 50.7% placed (cells plus macros over the core less the keep-out) | place-1 (672fd10) |
| Port budgets, constraints | limits of `signoff/demod.limits.toml` | early sign-off: sdc, constrained, exceptions pass | early on place-1 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 26 of 30 and 16 of 20 caught | mutants-1 |
| IR drop, EM, DRC, LVS, GDS | 3% per rail; clean | not run yet | |

## Status

The design is not signed off. What has landed: the specification and interface documents, the
bit-exact model with its vectors, the deinterleaver cycle model over every stride, the full RTL,
the top-level testbench (all runs pass), the constraints of the func, shift and capture modes, and
the flow through detailed placement with scan stitching. Clock trees, routing, GDS and the whole
sign-off run are the next work; `signoff/pending` and `tb/pending` list the open items.

## Using the repository

You need the `signoff` command, the Verilator and OpenROAD installations of the machine, Python 3
with NumPy, and the four tools that `tools/README.rst` names with their versions (synthesis,
place and route, simulation and equivalence). `tools/` holds every command that names them.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, unit tests, sign-off of lock, design, bench and mutants, the flow through placement, its checks and the early sign-off run |
| `make synth`, `make place` | synthesis, then floorplan, scan flops, placement and scan chains, under `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py` | writes the testbench vectors in `tests/cases/` |
| `python3 model/dint_schedule.py` | the deinterleaver schedule sweep of `runs/dint_schedule.rst` |

`build/` is where every result goes; it may be a link to a larger disk.

## Documents

- `doc/specification.rst`: the plan and specification, with formats, floorplan and clocking.
- `doc/interface.rst`: ports, link and LLR formats, SPI frames, registers, resets.
- `doc/integration.rst`: pads, board, test access.
- `doc/design_review.rst`: the review's findings, fixes and the tests that cover them.
