Whole sign-off of the release 1.5 sources
=========================================

The release 1.5 sources (*Release 1.5 sources and testbench*) are laid out here with the flow of
route-7, the clock stage's 1.3 mm tap reach included, as layout route15. This record holds the
change that times ``scan_en`` in the capture mode, the clean runs that signed the layout off,
and the measurement behind the interface's latency figures. The power work of release 1.5 and
its layout route-8 have not started.

``scan_en`` in the capture mode
-------------------------------

Every mode held ``scan_en`` by case analysis (0 in func and capture, 1 in shift), so no run
timed its paths, although it falls after the last shift edge and rises after the capture edge
of every pattern. ``make scan-enable-paths`` times every path from the pin in the capture mode
on the finished layout, one corner a session, and fails when no path starts there, when an
endpoint kind is missing, or on negative setup or hold under the test modes' +0.05 ns. The
runs below read the same route15 layout (working build at commit f10808b) with three copies of
the capture constraints:

=========  ===================================  ============================  ===================
Run        Capture constraints                  Slow corner                   Fast corner
=========  ===================================  ============================  ===================
scanen1    ``scan_en`` at 0 by case analysis    FAIL, no timed path           not run
scanen2    input, 2 to 20 ns                    setup +6.736 ns, hold         not run
                                                +0.047 ns, FAIL
scanen3    input, 5 to 20 ns                    setup +6.736 ns, hold         setup +14.193 ns,
                                                +3.047 ns                     hold +4.085 ns
=========  ===================================  ============================  ===================

Each timed run reaches 6,995 endpoints: 6,902 scan flops, 69 clock gates, the four LLR outputs
of the scan multiplexers and 20 SRAM enables. The worst hold is the SCE pin of
``u_core.u_deinterleaver.u_bank_crossbar.bank_mask[2][1]``, which the pad drives directly,
0.46 ns after the pin, while ``core_clk`` reaches it 2.75 ns after its pin at the slow corner::

    2.00    2.00 ^ input external delay
    0.23    2.45 ^ u_pad_scan_en/p2c (sg13g2_IOPadIn)
    0.01    2.46 ^ u_core.u_deinterleaver.u_bank_crossbar.bank_mask[2][1]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)

A 2 ns early edge, which the shift inputs have, therefore misses the target (-0.021 ns with
sign-off's 12% more wire capacitance). The capture constraints take 5 ns, the capture inputs'
early edge, and the integration notes give 5 to 20 ns after the edge for both changes. The
worst setup is ``scan_en`` through the scan multiplexer to ``llr_data[0]`` against the tester's
10 ns strobe. Run timing1, ``signoff run signoff/demod.toml --only timing -j 8`` on the same
build with the new constraints, passed all 8 timing checks with 56,278 timed endpoints
(49,328 in run record9 of route-7). In clean7 below, the timing ECO stage judged the capture
mode with these constraints (setup +6.407 ns at the slow corner, hold +0.069 ns at the fast)
and found nothing to repair, so route15 is the layout that the earlier constraints gave.

The clean rebuild with the figures recorded
-------------------------------------------

Run clean7 is ``SIGNOFF_RECORD=1 SIGNOFF_CORES=10 make signoff`` in a clean clone of commit
f10808b with an empty build folder and an empty HOME, started at 04:35. It rebuilt route15 from
synthesis to the GDS in about 5 minutes, ran ``signoff run signoff/demod.toml -j 10 --record``
beside the project's checks, and ended after 88 min with ``14 passed, 0 failed``. The GDS has
sha256 0b247e5bf6d792f3b2f9315ed8c9175755b29a4f5de2b227ab9b0e642373f988, the same as the
working build's. The verdict (``verdict.log``)::

    PASS  lvs          25 of 25 items passed, 1939 s
    PASS  drc          3 of 3 items passed, 3672 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       29 of 29 items passed, 1175 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pairs_per_ms=24998 synth_cells=36290 die_area_um2=1.3177e+07 core_area_um2=8.4083e+06 cell_area_um2=8.0447e+05 wire_length_um=2.9634e+06 power_mw=40.034 period_ns=11.76 setup_slack_ns=0.32077 hold_slack_ns=0.068903 timed_endpoints=56278 exceptions=34 excepted_endpoints=538 max_delays_ns=83.52
    SIGNOFF PASS demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``runs/signoff.csv`` was committed from this run (80febe6). The lock check is N/A in a clean
clone, which has no copy of the locked limits beside it; ``signoff lock`` in the working
checkout passes.

======================  ==========================================================================
Check                   Result in clean7
======================  ==========================================================================
``bank-paths``          every bank path met, worst +1.457 ns setup (slow), +0.086 ns hold (fast)
``scan-enable-paths``   as run scanen3 at both corners
``check-floorplan``     utilization 52.79% routed (core less keep-out), chains of 1,726, 1,725,
                        1,727 and 1,724 flops, on placed and routed databases
``xcheck``              no control output unknown after reset
``scan-shift``          all four chains shift; the 12 captures unload the predicted bits
``bank-latency``        7 cycles on every read, 17,342 to 17,433 reads a bank checked
``regress``             23 of 23 runs passed in 427 s
``revision-straps``     all 8 straps on Metal1, Via1 and Metal2 alone
``keepout-density``     worst Activ window 34.11% without the keep-out's fill, Metal5 27.87%
``fault-scan``          the misorder, swap, cut, open and fold copies each fail
``current-density``     worst segment at 0.154 of its limit, on ``VSS`` Metal1
``views``               every view written and checked against the sign-off run
======================  ==========================================================================

The clean rebuild at the release bars
-------------------------------------

Run clean8 is ``SIGNOFF_RELEASE=1 SIGNOFF_CORES=10 make signoff`` in a clean clone of commit
80febe6, which adds only the recorded ``runs/signoff.csv`` to clean7's commit, with an empty
build folder and an empty HOME, started at 06:08 beside run extra11. It rebuilt the same GDS
(sha256 0b247e5b...f988) and ended after 1 h 33 min with ``14 passed, 0 failed``. Its figures
equal clean7's, and the record check compares them with ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 4013 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       29 of 29 items passed, 1112 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 30 passed; not applicable: lock, frozen, rebuilt, levels

The sign-off bench took 19.1 s in clean8 beside the project's checks. Run bench17i, sign-off's
bench check alone on the idle machine afterwards (``signoff run signoff/demod.toml --only bench
-j 8``, its own output folder), took 16.8 s for the eleven runs. Runs ci18 and ci19, ``.ci/run``
on clean clones of f10808b and b4e5839 with an empty HOME, passed 14 of 14 in 11 and 9 min.

Figures
-------

=================================  ===================  ===================
Figure                             route-7 (clean6)     route15 (clean7)
=================================  ===================  ===================
Setup slack, func, slow corner     +0.464 ns            +0.321 ns
Hold slack, worst mode and corner  +0.121 ns            +0.069 ns
Clock skew, slow corner            0.227 ns             0.289 ns
Port skew, slow corner             0.131 ns             0.159 ns (capture)
Clock slew, typical                65.8 ps              66.5 ps
Cells after synthesis              36,199               36,290
Scan flops                         6,898                6,902
Timed endpoints                    49,328               56,278
Workload power (sign-off)          39.96 mW             40.03 mW
Static IR drop                     0.191%               0.196%
DC current density, worst          0.111                0.154
Wire length                        2.975 m              2.963 m
Coverage, lines and branches       99.86%, 99.81%       99.86%, 99.81%
Mutants caught                     27 of 30, 19 of 20   27 of 30, 19 of 20
Planted faults caught              21 of 21             29 of 29
Sign-off bench                     23.1 s (loaded)      20.8 s (loaded)
=================================  ===================  ===================

The worst setup path is still the LLR port, ``data_q[2]`` to ``llr_data[2]``, at +0.321 ns. Its
data path carries four ``sg13g2_dlygate4sd3_1`` cells (2.4 ns) between the scan multiplexer and
the pad buffer, which hold repair added; the cause was not traced further, since release 1.5's
clock work (route-8) redoes the port. The worst hold, +0.069 ns at the fast corner in func and
capture, is above the test modes' +0.05 ns. The clock skew of 0.289 ns is over the 0.25 ns
goal that route-7 met. The port skew of 0.159 ns comes from the capture mode, where ``scan_en``
now makes all 6,924 registers port registers and the latest, ``u_pilot_estimator.port_bm[46]``,
stands +0.159 ns from the mean; in func the worst port is ``link_clk``'s at 0.129 ns, and in
shift 0.104 ns. Sign-off's bars (ports within 300 ps of the mean, with macros 500 ps) pass in
every mode. Power rose by 0.08 mW with the release 1.5 sources on the same workload.

The kit's extra DRC rules
-------------------------

Run extra11, ``signoff run signoff/demod_extra_rules.toml --only drc -j 4 --out
build/signoff/extra11`` on clean7's GDS in its clone, ran beside clean8 in 1 h 19 min. Each of
the six parts of the maximal rule set printed ``Number of DRC errors for maximum rule set: 0``::

    PASS  drc          3 of 3 items passed, 4747 s
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Latency figures of the interface
--------------------------------

Run latency1 is ``make latency`` at commit 3170cae, with ``link_clk`` at 100 MHz as in every
bench run. It binds a probe into the testbench's core (``tests/latency``) and runs workload,
sequence and modes, one slot from reset at each modulation, and the 16QAM slot with the link
paused 4 and 28 cycles in symbol 2. From each log
it pairs the entries that the link receiver formed with those the core took, and follows each
block's last data subcarrier back through the grid item that it waited for to the pilot pair
that delivered it. It found no dropped entry in any run.

=======================================================  =========================================
Figure                                                   Run latency1
=======================================================  =========================================
Status event after the sampling ``link_clk`` edge         at most 6.6 core cycles
Rise of lock after the sampling edge                     at most 7.4 core cycles
``BLOCK_DONE`` before the block's last pair              31 cycles, 32 pairs, every block
First pair after the block's last write                  16 cycles, every block
16QAM block 0, from pair 745 of symbol 14                49.0 to 49.5 cycles after its sampling edge
16QAM block 1 and QPSK block 0, from pair 1,493 of       44.1 to 44.7 cycles
symbol 27
16QAM block 2, from pair 2,227 of symbol 40              49.8 to 50.4 cycles
16QAM block 3, after symbol 52's last word               4,452 to 4,453 cycles
QPSK block 1 and BPSK block 0, after symbol 52's last    2,568 to 2,569 cycles (the BPSK block also
word                                                     in run modes, with the next slot arriving)
=======================================================  =========================================

The interface gives these figures as measured, and derives the bounds of the status events
(64 core cycles at the link peak while no word is lost) and of ``BLOCK_DONE`` (10 to 40 cycles,
at most 33 pairs) from the link FIFO's depth and the LLR buffer's 16 entries.

Not checked or not met
----------------------

- Clock skew 0.289 ns against the 0.25 ns goal, and port skew 0.159 ns in capture against
  0.15 ns, as above. The LLR port's setup is +0.321 ns, further from route-6's +0.534 ns.
- The 16QAM and QPSK slots' last blocks were measured with the link idle after symbol 52, and
  no run measured the first pair after a restart.
- No power record was made of route15. Sign-off's workload figure is 40.03 mW.
