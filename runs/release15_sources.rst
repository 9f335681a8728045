Release 1.5 sources and testbench
=================================

Release 1.5 starts from route-7's sources. Before any change for power, the sources and the
testbench take the fixes that a hand-off reading of release 1.4 found (*Abingdon-DEMOD design
review*, cases 68 to 86): a memory-test compare that a falling ``test_mode`` could turn into a
false fail, no way to tell an overlapped memory test from a pass, a scan check that did not
predict the memory bypass, a mutant listed as unreachable, and notes that misstated route-7's
``REVISION`` straps. This record holds the runs that checked them. No layout of release 1.5
was built for release, and nothing here is a sign-off.

The sources
-----------

``mem_bist`` takes ``test_mode`` through a two-flop synchronizer and puts the result on the
memory-test bus one edge later. Each wrapper's test port clears its registered compare strobe,
each delay stage and the final compare while the pin or that copy is high, so the gate lasts
three edges past the fall. ``OVERLAP`` (``BIST_STATUS[2]``) is set on any edge while ``BUSY``
is 1 at which the synchronized copy is 1, and cleared on the start edge and by reset.
``REVISION`` reads 0x03. Synthesis gives 36,332 cells against 36,241 for release 1.4's sources
in the same flow (run place-r7 below).

Run rtl1, sign-off's ``design`` and ``bench`` checks on the new sources with release 1.4's
testbench, failed in the four runs that read the changed registers, and nowhere else::

    fail run/test=spi: BENCH FAIL, after: [53.717 us] ERROR reset value: register 12 reads 03, expected 02 (mask ff)
    fail run/test=test_mode: BENCH FAIL, after: [3561.590 us] ERROR test ended in test mode: register 0f reads 05, expected 01 (mask ff)

Placement and the flow to the finished netlist
----------------------------------------------

Run place15 is ``make place`` on the new sources, and run place-r7 the same on release 1.4's
sources (commit 14fadff, a clean clone), which rebuilds route-7's placement. ``make
check-floorplan`` read both. Timing is the placement stage's own report at the slow corner,
with ideal clocks.

================================  =================  =================
Figure                            place-r7 (1.4)     place15 (1.5)
================================  =================  =================
Cells after synthesis             36,241             36,332
Utilization, core less keep-out   52.37%             52.44%
Utilization, whole core           51.37%             51.44%
Scan chains                       1,725, 1,724,      1,726, 1,725,
                                  1,725, 1,724       1,727, 1,724
Setup WNS, core_clk               +0.546 ns          +0.551 ns
LLR port setup (llr_clk group)    +0.70 ns           +0.64 ns
Hold WNS, ideal clocks            -0.676 ns          -0.730 ns
================================  =================  =================

Both keep the floorplan, the pads, the keep-out and the routing layers (``check: floorplan
holds``), and the utilization stays within 51 to 53%.

Run route15-1, ``make finish`` on place15, stopped in the route stage::

    route: u_core.u_link_clock_mux.u_cell/A1 reaches its registers at 2.326 ns against 2.600 ns, offset -0.274 ns
    route.tcl, 211 route: a clock branch ends 0.274 ns from its target, over the 0.10 ns limit

The clock stage had hung the link multiplexer's test input on a buffer placed 20 um from the
root buffer, 2.9 mm from the multiplexer, and measured it 0.030 ns late with placement
parasitics. On the global routes the same branch came 0.27 ns early while the core registers
moved 0.40 ns earlier, so the placement estimate of that long wire was 0.3 ns too slow. On
route-7 the same input hangs on a level-3 buffer 1.7 mm away and ends 0.037 ns early on the
routes. The clock stage now tries no tap place that leaves either wire of the new buffer over
1.3 mm (``clock_tap_reach``). Run route15-2 repeated the clock and route stages: the input
hangs on a level-3 buffer, lands 0.045 ns late at the clock stage, and on the routes::

    route: u_core.u_link_clock_mux.u_cell/A1 reaches its registers at 2.644 ns against 2.572 ns, offset +0.072 ns
    route: u_core.u_spi_clock_mux.u_cell/A1 reaches its registers at 2.523 ns against 2.572 ns, offset -0.049 ns
    route: u_core.u_link_rx.word_valid$_DFF_PN0_/CLK reaches its registers at 1.783 ns against 1.877 ns, offset -0.094 ns
    route: every clock branch within 0.094 ns of its target (limit 0.10 ns)

The lone link register ``word_valid`` was -0.094 ns in both runs, close to the limit; route-7
had it at -0.051 ns. The timing ECO stage found no violation in any mode or corner (func
+0.321 ns setup at the slow corner, capture +0.069 ns hold at the fast corner, against its
+0.05 ns) and added no cell. Route15-2 is a working layout for the checks below and for CI, not
a release layout.

On place15 and route15-2 the equivalence of the placed netlist with the RTL passed in 20 s
(3,087 compare points), the early sign-off run passed (constrained, exceptions, sdc), the
four-state check passed (176,922 core cycles, 0 failures), and sign-off's crossings check
passed 14 of 14 items (run cdc2). An entry for the ``test_mode`` synchronizer failed that check
in run cdc1, because every mode holds the pin constant and the entry matched no crossing, so
the synchronizer is named in the specification's list of crossings and in a comment of the
sign-off settings instead.

Unit tests
----------

The unit test of the memory test (``make unit-bist``) drives ``test_mode`` 2 ns after a clock
edge, so the next edge is the first to see a change, and checks ``OVERLAP`` in every test: the
edge on which it rises, that it never falls during a test, its clear on W and by ``rst_n``.
Two runs drop ``test_mode`` around the read of ones at address 300 in element 2 of the first
pass, on good memories, once before and once after the edge on which the bank's capture row
loads it. A third drops it as a corrupted read of the 512-word memory is loaded, so that only
the synchronized copy holds that compare off, and a second corrupted read 20 edges later must
set the flag. The deinterleaver's unit test writes bank 0 in test mode and reads each word back
through the bypass, with every bit at 0 and at 1.

====================================  ===========================  ================================================
Broken copy                           Check                        Failing line
====================================  ===========================  ================================================
release 1.4's gate                    ``make unit-bist``           fail flags 0x001 set on edge W + 6752, read of
(``bist_gate_compare_edge``)                                       address 300 loaded on W + 6748, test_mode first
                                                                   seen low on W + 6752
``OVERLAP`` never set                 ``make unit-bist``           OVERLAP rose on no edge, expected on edge W + 6731
(``bist_overlap_tied``)
gate without the synchronized copy    ``make unit-bist``           512-word fail flag 1 after the compare on edge
(``unit_bist_gate_unsynchronized``)                                W + 2143 of the bad read loaded on W + 2140
bank 0's bypass bit 15 stuck at 1     ``make unit-deinterleaver``  bank 0 read of index 5a6 through the bypass
(``unit_bypass_bit15``, mutant 7 of                                returns 3c5a3c5a3c5ab9fc, expected
the 1.4 draw)                                                      3c5a3c5a3c5a39fc
====================================  ===========================  ================================================

The fall runs cannot fail on the wrappers with a compare delay of 1, which compare ``A_DOUT``
and not the bypass, so for them they only show that the flags stay clear. The deinterleaver's
unit test takes about 30 s, most of it in its seven blocks, not in the new case.

Scan check
----------

Runs scan15 are ``make scan-shift`` and ``make fault-scan`` on route15-2. The check loads 12
patterns and predicts 640 flops behind the ten bypasses (*Abingdon-DEMOD integration notes*,
section Scan shift check)::

    scan: u_dint_bank2 bypass feeds 64 predicted flops, 768 bits compared, 0 differ
    scan: u_symbol_buf0 bypass feeds 192 predicted flops, 256 bits compared, 0 differ
    scan: u_pilot_hist0 bypass feeds 64 predicted flops, 768 bits compared, 0 differ
    scan: 1536 bits predicted from the load compared, 0 differ
    scan: PASS

The copy with address bits 0 and 1 exchanged in bank 2's fold passed release 1.4's check and
fails the new one with 14 of bank 2's 768 compared bits wrong and none elsewhere. The other four
broken copies fail as before.

Testbench
---------

The testbench is checked by sign-off's ``bench``, ``coverage`` and ``mutants`` and by the
planted faults, and is to be locked with the vectors and the SRAM and cell models before any
change for power. Its runs:

* ``spi +revision=03`` takes the expected ``REVISION`` from the plusarg and fails without it.
* ``test_mode`` drops ``test_mode`` twice in element 2 of the first pass of a five-bank test,
  an odd number of edges apart, so one fall lands between a capture of the bypass and its
  compare. No fail flag may rise, ``OVERLAP`` must be set, kept through an ignored start and
  cleared by ``rst_n``.
* Both ``bist_stuck`` runs end with their stuck-bit test overlapped from W + 2 to its end: no
  flag, ``OVERLAP`` set, cleared by the next start, and left 0 by ``test_mode`` with no test
  running. Every ordinary test expects ``OVERLAP`` 0.
* The monitors check ``irq`` against ``STATUS`` and ``IRQ_ENABLE``, ``spi_miso`` while
  ``spi_cs_n`` is high, and ``llr_clk`` against ``core_clk``, in every cycle, beside the checks
  of release 1.4. A memory test runs through each of the three wrapper modules (``bist``,
  ``bist_stuck``, ``bist_reset``).
* Release 1.4's ``link_reset`` and ``pin_reset`` are one run, ``resets``, and a run that plays
  only the first symbols of a link stream reads the stream only that far. ``tests/cases/`` is
  unchanged, and the workload run drives the same stimulus: it now reads only the 21 symbols
  that it plays, and its log in run bench16i matches release 1.4's line for line but for that
  load note (same SPI writes, link words and LLR pair times). Route-7's workload power therefore
  stays the baseline, and no power record was run.

Sign-off's figure for the bench is the sum of the runs' simulation times. This machine is
slower than those of release 1.4's runs and its times move with the load of other jobs: the
same eleven runs took 32.0 s with two compiles beside them, 43.1 s in run ci16 beside the
faults check, and 47.3 s in run bench16-1 beside four mutant simulations. Release 1.4's twelve
runs took 42.6 s in run rtl1 with the machine otherwise idle. Run bench16i, ``signoff run
signoff/demod.toml --only design,bench -j 4`` with nothing else running (load average 1.3),
gave 34.6 s for the eleven runs, within the 40 s.

===========================  ==========  ==========
Run                          ci16 (s)    bench16-1 (s)
===========================  ==========  ==========
``resets``                   16.1        19.2
``modes``                    11.6        12.8
``workload``                 4.3         4.9
``sequence``                 2.6         2.5
``bist``                     3.3         2.1
``spi +revision=03``         1.4         1.3
``test_mode``                1.1         1.3
``bist_stuck`` (bank 3)      1.3         1.5
``bist_stuck`` (buffer 1)    0.7         0.8
``bist_reset``               0.7         0.7
``datapath_reset``           0.04        0.07
===========================  ==========  ==========

Run ci16 measured 99.857% of the RTL's lines and 99.807% of its branches, and caught 27 of 30
mutants in the general draw and 19 of 20 in the control draw, one of them proved equivalent.
The survivors are release 1.4's: 3 (``prepare_valid`` never reset), 7 (bank 0's bypass bit 15
stuck at 1, caught by the deinterleaver's unit test, which sign-off's mutation check does not
run), 14 (the first stage of the SPI read synchronizer never reset) and 100 (the sorter not
waiting for the symbol buffer).

Run faults16, ``signoff run signoff/demod.toml --only faults -j 4``, planted 27 faults and
caught each (2,651 s, beside other jobs). The six that named run ``spi`` now name
``spi,revision=03``, and the four that named ``pin_reset`` or ``link_reset`` name ``resets``::

    bist_gate_compare_edge | caught by bench:run/test=test_mode: BENCH FAIL, after: [1311.298 us] ERROR test_mode fallen in a read element, BIST_FAIL_LO: register 10 reads 1f, expected 00 (mask ff)
    bist_overlap_tied | caught by bench:run/test=bist_stuck,stuck_memory=u_dint_bank3,stuck_bit=50,stuck_value=0: BENCH FAIL, after: [3339.638 us] ERROR test in test mode: register 0f reads 01, expected 05 (mask ff)
    bypass_bit15 | the command exited with 2 and printed 'bank 0 read of index 5a6 through the bypass returns 3c5a3c5a3c5ab9fc'

Two more planted faults were added after faults16 for the new monitors, and each was run on a
copy of the project with ``--only design,bench`` (runs fault16-miso and fault16-irq). With
``spi_miso`` launched on the falling ``spi_sclk`` edge (``bench_miso_falling_edge``) ten runs
failed, ``spi,revision=03`` among them, and with ``irq`` taking ``BLOCK_DONE`` while its enable
is 0 (``bench_irq_ignores_enable``) run ``resets`` failed::

    fail run/test=sequence: BENCH FAIL, after: [416.748 us] ERROR spi_miso changed from 0 to 1 between falling and rising edge 24
    fail run/test=resets: BENCH FAIL, after: [11.256 us] resets: expecting 69120 pairs of a_qpsk_k1_s22, the rest of the block is not drained

The faults check itself has not run with these two entries.

Continuous integration
----------------------

Run ci16 is ``.ci/run`` in a clean clone of commit 878bebd with an empty ``HOME``: 14 passed, 0
failed, in 19 min 17 s beside the faults check. It covers the model, the five unit tests,
sign-off of lock, design, bench, coverage and mutants, the flow through placement with the
floorplan check, the equivalence of the placed netlist, the early sign-off run, the four-state
check, and the flow to the finished netlist with the scan check. The lock check printed N/A in
the clone, and ``signoff lock`` in the working checkout passed.

What was not run
----------------

No layout of release 1.5 was routed for release, and no whole sign-off, DRC, LVS, power or
extra-rules run was made on its sources. The REVISION straps' layers, the trial flip and the
power record wait for route-8. The faults check and CI ran beside other jobs, so their times
are not those of an idle machine.
