Whole sign-off of release 1.2
=============================

Release 1.2 is layout route-6, built from commit 550a848. Against release 1.1 it adds the
memory test of the ten SRAM macros, three I/O supply pairs among the LLR outputs on the east
side, and 23 groups of spare cells, and it carries the fixes of the review of release 1.1.

Route-6
-------

Route-6 was first built in a clone of commit 1e81181 (run route-6, 11 minutes from synthesis
to the GDS), and the clean rebuild of run clean3 gave the same GDS, byte for byte. The timing
ECO stage found no violation in any mode and passed the router's layout on unchanged::

    eco: before, func at slow_1p08V_125C, setup WNS 0.534 ns, hold WNS 0.191 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met
    eco: before, func at fast_1p32V_m40C, setup WNS 3.796 ns, hold WNS 0.067 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met
    eco: before, shift at fast_1p32V_m40C, setup WNS 34.436 ns, hold WNS 0.007 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met

The worst hold of the chip, +0.007 ns, is the SPI write toggle into the first stage of its
synchronizer in the shift and capture modes, where the SPI registers run on ``core_clk``. The
global route ended with 10 tracks over the adjusted capacity on 8 gcell edges, each with free
tracks left, and the router left no marker. The clock stage hung every macro's ``A_BIST_CLK``
on the net of its ``A_CLK`` tap::

    cts: u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank3.u_macro clocked 0.94 ns before its rows (1.99 against 2.93 ns, A_BIST_CLK 1.99 ns) from clkbuf_5_1_0__00661_/X
    cts: LLR port at slow_1p08V_125C, setup 0.314 ns, hold 2.356 ns
    cts: LLR port at fast_1p32V_m40C, setup 3.522 ns, hold 0.294 ns

The memory test moved the worst setup path from the LLR port's 0.603 ns in release 1.1 to 0.275
ns in a trial build without the spare cells (run cts-2), and to 0.534 ns in route-6. Both
worst paths are LLR outputs, whose slack follows the placement of the east pads' registers
from build to build by about 0.3 ns. The worst path of the memory test itself is the compare
of a symbol-buffer macro's ``A_DOUT`` into its fail flag, and the worst SRAM read path is that
of bank 0 into its capture row:

=============================================  =================  =================
Path, func, slow corner                        release 1.1        release 1.2
=============================================  =================  =================
Worst setup (LLR port)                         +0.603 ns          +0.534 ns
Worst memory-test path (A_DOUT to fail flag)   none               +1.585 ns
Worst SRAM read (bank A_DOUT to capture row)   +1.573 ns          +1.635 ns
Worst BIST input of a bank (setup, hold)       none               +8.225 ns, +0.160 ns
=============================================  =================  =================

Run record6 (``signoff run signoff/demod.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained --record``, 17 min) renewed
all 14 rows of ``runs/signoff.csv`` from route-6 before the clean run. The bank-path check
passed at both corners with each macro's two clock pins at the same arrival, and failed as it
should on a copy of the finish database in which bank 3's ``A_BIST_CLK`` had been moved to a
leaf of the main tree::

    bank_paths: FAIL u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank3.u_macro: A_BIST_CLK arrives 2.730 ns late, A_CLK 1.815 ns
    bank_paths: FAIL dint_bank3 bist_inputs hold slack -0.684 ns at u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank3.u_macro/A_BIST_BM[10]

The process-monitor insertion script on the route-6 GDS (run monitor-4, 36 s) found the same
tiles and straps in the keep-out as before, and the Activ window over it without the
keep-out's fill at 23.84%, 7,444 um² short of 25%.

The clean rebuild at the release bars
-------------------------------------

Run clean3 is ``SIGNOFF_RELEASE=1 SIGNOFF_CORES=8 make signoff`` in a clean clone of commit
550a848, with ``build/`` on an empty folder, started at 17:00. It rebuilt the chip from
synthesis to the GDS in 11 minutes, with the same GDS as the first build of route-6 (sha256
7430ddda...ce5a), then ran ``signoff run signoff/demod.toml --release -j 8`` beside the
project's own checks. The sign-off run took 2 h 40 min and ended::

    PASS  lvs          26 of 26 items passed, 3788 s
    PASS  drc          3 of 3 items passed, 8642 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       20 of 20 items passed, 979 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared every figure with ``runs/signoff.csv`` as renewed by run record6,
and each agreed. The faults check found each of the 20 planted faults failing its check, the
two new ones among them::

    bist_compare_tied | caught by bench:run/test=bist_stuck,stuck_memory=u_symbol_buf1,stuck_bit=17,stuck_value=1: BENCH FAIL, ... BIST_FAIL_LO: register 10 reads 00, expected 40
    bist_stuck_bit    | caught by bench:run/test=bist: BENCH FAIL, after: [886.920 us] ERROR one memory of each size, BIST_FAIL_LO: register 10 reads 01, expected 00

The density deck gave Activ 40.40%, GatPoly 15.90%, Metal1 44.95%, Metal2 41.43%, Metal3
49.53%, Metal4 52.12%, Metal5 46.25%, TopMetal1 39.79% and TopMetal2 36.38%, each within the
kit's bounds, with every 800 um window passing. The bench check passed with the note
``the runs took 40 s in all; over 40 s makes gatesim and mutants slow``: 40.27 s for the
eleven runs, on a machine that ran the extra DRC rules and CI beside clean3. Run record6
measured 41 s for the same runs under a similar load.

The project's own checks all passed (``signoff: failed: none``, 11 passed, 0 failed), and
``make signoff`` ended after 2 h 56 min:

======================  ========  ===========================================================
Check                   Time      Result
======================  ========  ===========================================================
bank-paths              97 s      every bank path met at both corners: at least +1.635 ns
                                  setup into the capture rows (slow) and +0.100 ns hold at the
                                  SRAM and BIST inputs (fast); ``A_CLK`` and ``A_BIST_CLK`` of
                                  all ten macros at the same arrival
floorplan, placed       1 s       holds, 52.27%
floorplan, routed       2 s       holds, 52.59% utilization (51.58% of the whole core), chains
                                  of 1,724, 1,724, 1,724 and 1,723 flops
xcheck                  18 s      no control output unknown after reset
scan-shift              16 s      four chains, 0 shift mismatches, 384 unknown captures, all
                                  on the 645 SRAM-fed flops
bank-latency            425 s     17,340 to 17,437 checked reads a bank, 14,526 beside a write
regress                 419 s     23 of 23 runs passed, a test of all ten memories and the slot
                                  after a test among them
eco-frozen              193 s     the empty series rebuilt the released database, frozen check
                                  6 of 6 items
verdict                 9,631 s   SIGNOFF PASS at the release bars
current-density         74 s      worst 0.170 of the limit (``VSS`` Metal1)
views                   86 s      every view present, read back and equal to the run's record
======================  ========  ===========================================================

The worst paths
---------------

The five worst setup paths in func at the slow corner are all LLR outputs, from the port's
registers through the delay cells that hold the receiver's hold at the fast corner to the 16 mA
pads (``timing/func/slow_1p08V_125C/setup.rpt`` of the run):

=========  ========================================  ===============  ====================================
Slack      Start                                     End              Between
=========  ========================================  ===============  ====================================
+0.534 ns  ``u_core.u_llr_tx.data_q[7]``             ``llr_data[7]``  1 buffer, 2 inverters, 4 delay cells
+0.575 ns  ``u_core.u_llr_tx.valid_q``               ``llr_valid``    2 inverters, 4 delay cells
+0.720 ns  ``u_core.u_llr_tx.data_q[0]``             ``llr_data[0]``  scan multiplexer, 5 delay cells,
                                                                      1 buffer, 2 inverters
+0.729 ns  ``u_core.u_llr_tx.data_q[4]``             ``llr_data[4]``  2 buffers, 7 delay cells
+0.736 ns  ``u_core.u_llr_tx.data_q[3]``             ``llr_data[3]``  scan multiplexer, 4 inverters,
                                                                      4 delay cells
=========  ========================================  ===============  ====================================

Each ends in the pad ``sg13g2_IOPadOut16mA`` at 10 pF. The worst path inside the core is the
frequency interpolator's multiply (+1.447 ns), and the worst of the memory test the compare of
``u_symbol_buf2``'s ``A_DOUT`` into its fail flag (+1.585 ns)::

    Startpoint: u_core.u_llr_tx.data_q[7]$_DFF_PN0_
    Endpoint: llr_data[7] (output port clocked by llr_clk)
    Path Group: llr_clk
                                            0.5337   slack (MET)

The five worst hold paths in func at the fast corner (``timing/func/fast_1p32V_m40C/hold.rpt``)
are flop to flop or flop to SRAM pin, with no logic between:

=========  =====================================================  ===========================================
Slack      Start                                                  End
=========  =====================================================  ===========================================
+0.067 ns  ``u_core.u_freq_interp.stage_valid``                   ``u_core.u_freq_interp.stage_mod[0]``
+0.071 ns  ``u_core.u_symbol_buffer.u_symbol_buf1.bist_data[0]``  ``u_symbol_buf1.u_macro/A_BIST_DIN[0]``
+0.071 ns  ``u_core.u_symbol_buffer.u_symbol_buf1.bist_data[0]``  ``u_symbol_buf1.u_macro/A_BIST_DIN[2]``
+0.072 ns  ``u_core.u_freq_interp.eq_valid``                      ``u_core.u_freq_interp.product[1][0][3]``
+0.081 ns  ``u_core.u_symbol_buffer.u_symbol_buf1.bist_data[1]``  ``u_symbol_buf1.u_macro/A_BIST_DIN[51]``
=========  =====================================================  ===========================================

The BIST pins hold by the early clock of the macro (``A_BIST_CLK`` at 0.717 ns against the
row's later tap), as planned. The worst hold of all is in the shift mode at the fast corner,
+0.007 ns from ``u_core.u_spi_slave.wr_toggle`` into ``u_core.u_reg_file.u_wr_sync.meta``,
a path that exists only while test mode puts the SPI registers on ``core_clk``.

The extra DRC rules
-------------------

Run extra7 ran the kit's extra rules on the GDS of route-6 (``signoff run
signoff/demod_extra_rules.toml --only drc -j 3``, in its own output folder, started at 16:38
on the first build of route-6, whose GDS is the one that clean3 rebuilt, byte for byte).
Each of the six parts of the extra rules ended with ``Number of DRC errors for maximum rule
set: 0``, and the run ended after 3 h 5 min::

    PASS  drc          3 of 3 items passed, 11128 s
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL demod-extra (not signed off): 1 passed; not run: lock, design, ...

Figures
-------

==================================  =======================  =======================
Figure                              release 1.1 (clean2)     release 1.2 (clean3)
==================================  =======================  =======================
Setup slack, func                   +0.603 ns slow,          +0.534 ns slow,
                                    +2.688 ns typical,       +2.646 ns typical,
                                    +3.830 ns fast           +3.796 ns fast
Setup slack, shift / capture        +27.029 / +23.242 ns     +26.896 / +24.461 ns
Hold slack, func                    +0.085 ns fast           +0.067 ns fast
Hold slack, shift / capture         +0.098 / +0.089 ns fast  +0.007 / +0.007 ns fast
Clock skew, port skew               0.251 ns, 0.123 ns       0.455 ns, 0.365 ns
Cells                               40,825 placed (33,231    42,883 placed (35,295
                                    after synthesis, 31,691  after synthesis, 33,559
                                    logic)                   logic, 598 spare)
Registers                           6,546                    6,895
Cell area, utilisation              743,389 um², 51.1% of    787,210 um², 51.6% of the
                                    the whole core           whole core (52.59% by the
                                                             project's measure)
Wire length, vias                   2.603 m, 303,444         2.950 m, 327,675
Power on the workload               37.9 mW, 17.1 mW of it   39.7 mW, 17.1 mW of it in
                                    in the pads              the pads
Static IR drop                      0.151% (1.81 mV)         0.187% (2.24 mV)
DC current density                  0.198 of the limit       0.170 of the limit
Testbench                           32.7 s, 8 runs           40.3 s, 11 runs (loaded)
Coverage, mutants                   99.8%, 99.8%; 27 of 30   99.7%, 99.6%; 28 of 30
                                    and 18 of 20             and 19 of 20
Planted faults                      18 of 18                 20 of 20
Ground bounce of the LLR port       0.58 V at 3 nH (1.46     0.283 V at 2.0 nH (0.71),
(estimate, fast corner)             of the margin)           0.425 V at 3 nH (1.06)
DRC, extra rules                    0; 0 (extra6)            0; 0 (extra7)
LVS                                 clean                    clean
==================================  =======================  =======================

Not run or not checked
----------------------

- The bench took 40.27 s for its eleven runs in clean3, over the 40 s that sign-off asks of a
  bench, on a machine loaded by the extra DRC rules; sign-off noted it and passed the check.
- The clock skew and the port skew grew (0.455 and 0.365 ns). Sign-off held both to their
  limits, and no path missed; the cause was not looked into.
- The bank-latency assertions and the equalizer's reset assertion do not run in the
  gate-level simulations.
- No sign-off bench run sets the fail flag of a bank wrapper; the unit test and the planted
  fault ``bist_stuck_bit`` do, and two lines of the bank wrapper stay uncovered.
- The testbench, built from the RTL in Verilator with every register at a random start
  (``+verilator+rand+reset+2``), fails six runs at the first SPI frame with ``spi_miso`` at 1.
  The SPI frame reset is low from time 0 there, and Verilator applies an asynchronous reset
  only on its edge, so the frame registers keep their random start. Sign-off runs the RTL from
  zeros and the gate-level netlists from random starts, and both pass.
