Whole sign-off of release 1.3
=============================

Release 1.3 is release 1.2 (layout route-6) changed in metal alone: ``STATUS[5]``
(``BIST_DONE``), ``IRQ_ENABLE[5]`` and ``REVISION`` on 27 spare cells, with Metal1 to Metal4 and
their vias changed and every other layer held (*Release 1.3 ECO layout*). This record holds the
clean run that signed off both the rebuilt base and the ECO part, and the runs after it.

The clean rebuild at the release bars
-------------------------------------

Run clean4 is ``SIGNOFF_RELEASE=1 SIGNOFF_CORES=12 make signoff`` in a clean clone of commit
e27b07b, with ``build/`` on an empty folder, started at 00:12. It rebuilt route-6 from synthesis
to the GDS in under 4 minutes and the ECO from the series in ``eco/`` on it in 3 more, then ran
``signoff run signoff/demod.toml --release -j 6`` and ``signoff run signoff/demod_eco.toml
--release -j 6`` side by side with the project's own checks. ``make signoff`` ended at 01:41,
after 1 h 29 min, with ``20 passed, 0 failed``.

Both GDS streams equal those of the first builds, byte for byte:

=========================  ==================================================================
GDS                        sha256
=========================  ==================================================================
route-6 (release 1.2)      7430ddda0833446ba009245e71b0e049e40b1fbce41b11a3215bef166a2ece5a
ECO (release 1.3)          acfeae4cd69b2cba882e291374b6963175688dbb441edc6a0bbfd4095de6a50f
=========================  ==================================================================

The two sign-off runs ended (``verdict.log`` and ``eco-verdict.log`` of the run)::

    PASS  drc          3 of 3 items passed, 4028 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       20 of 20 items passed, 639 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 30 passed; not applicable: lock, frozen, rebuilt, levels

    PASS  frozen       13 of 13 items passed, 768 s
    PASS  drc          3 of 3 items passed, 3762 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 44 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod-eco: 31 passed; not applicable: lock, rebuilt, levels

The lock check printed N/A in both runs: the clean clone has no copy of the locked limits
beside it to compare with, so it compared nothing. ``signoff lock`` in the working checkout, at
the same commit, compared the one locked file and passed (``LOCK PASS``, 0 of 1 locked files
missing or changed). Release 1.2's run clean3 had the lock check pass inside the run.

The ECO's goals held setup and hold slack at or above 0 (+0.534 and +0.005 ns) and cells added,
removed, moved and resized at 0. Its frozen check found 0 changes in each of ``base_layers``,
``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline`` and the held layers
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, with 62 nets rerouted. Its planted
fault failed its run::

    bist_done_tied | caught by bench:run/test=bist: BENCH FAIL, after: [882.042 us] ERROR BIST_DONE enabled: irq is 0 after edge W + L + 2, expected 1

Both record checks compared every figure with ``runs/signoff.csv`` (release 1.2's rows from run
record6, the ECO's from run record7), and each agreed. The mutants of both runs were drawn from
each run's own RTL, the ECO's from the patched copy: 28 of 30 and 19 of 20 caught in each, with
the survivors 4, 14 and 102 of release 1.2 and none in the new logic.

The project's own checks
------------------------

======================  ========  ===========================================================
Check                   Time      Result
======================  ========  ===========================================================
bank-paths              41 s      every bank path met at both corners, at least +1.635 ns
                                  setup into the capture rows and +0.100 ns hold at the SRAM
                                  and BIST inputs
floorplan, placed       0 s       holds
floorplan, routed       1 s       holds, 52.59% utilization, chains of 1,724, 1,724, 1,724
                                  and 1,723 flops
xcheck                  7 s       no control output unknown after reset
scan-shift              5 s       four chains, no shift mismatch
bank-latency            206 s     17,340 to 17,437 checked reads a bank, 14,526 beside a write
regress                 195 s     23 of 23 runs passed
eco-frozen              66 s      the series in ``eco/`` rebuilt the ECO's database, frozen
                                  check 13 of 13 items
equiv-eco               22 s      the ECO's finished netlist equal to its synthesized netlist
                                  and so to the patched RTL (23,781 compare points, 20 s)
eco-scan-shift          6 s       chains of 1,724, 1,724, 1,727 and 1,723 flops, the three used
                                  spare flops spliced into chain 2, no shift mismatch
eco-xcheck              6 s       no control output of the patched RTL unknown after reset
eco-bank-paths          35 s      every line equal to those of bank-paths on route-6
eco-timing              34 s      new logic +6.164 ns setup (slow), +0.244 ns hold (fast); LLR
                                  port equal to route-6's at both corners
eco-masks               191 s     PASS; Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4
                                  changed, every other layer the same
verdict, eco-verdict    4,673 s   SIGNOFF PASS for ``demod`` and for ``demod-eco``
current-density         43 s      worst 0.170 of the limit (``VSS`` Metal1)
views                   57 s      every view present, read back and equal to the run's record
eco-current-density     44 s      worst 0.170 of the limit (``VSS`` Metal1)
eco-views               53 s      every view of the ECO present, read back and equal to the
                                  ECO run's record; both netlists hold 43,355 cells, as route-6's
======================  ========  ===========================================================

The bank-path check printed the same 74 lines for route-6 and for the ECO, but for the
database's folder name, so no bank path, SRAM clock pin arrival or macro place moved: with the
trees held, the ECO left the bank paths as release 1.2 had them.

Figures
-------

==================================  =========================  =========================
Figure                              release 1.2 (clean4)       release 1.3 (clean4)
==================================  =========================  =========================
Setup slack, func                   +0.534 ns slow,            +0.534 ns slow,
                                    +2.646 ns typical,         +2.646 ns typical,
                                    +3.796 ns fast             +3.796 ns fast
Setup slack, shift / capture        +26.896 / +24.461 ns       +26.896 / +24.461 ns
Hold slack, func                    +0.067 ns fast             +0.070 ns fast
Hold slack, shift / capture         +0.007 / +0.007 ns fast    +0.005 / +0.005 ns fast
Clock skew, port skew               0.455 ns, 0.365 ns         0.455 ns, 0.366 ns
Timed endpoints                     49,306                     49,315
Cells after synthesis               35,295                     35,144 (the patched RTL)
Registers                           6,895                      6,898
Placed cells                        42,883                     42,883
Wire length, vias                   2.950 m, 327,675           2.959 m, 327,842
Power on the workload               39.691 mW                  39.696 mW
Static IR drop                      0.187% (2.244 mV)          0.187% (2.245 mV)
DC current density                  0.170 of the limit         0.170 of the limit
Testbench                           18.7 s, 11 runs            18.3 s, 11 runs
Coverage, lines and branches        99.72%, 99.61%             99.72%, 99.62%
Mutants                             28 of 30, 19 of 20         28 of 30, 19 of 20
Planted faults                      20 of 20                   1 of 1
DRC, LVS                            clean, clean               clean, clean
==================================  =========================  =========================

The testbench times are sign-off's ``rtl_simulation_s`` in clean4, where the two sign-off runs
shared the machine; run bench13 below measured the ECO's bench alone. The cells after
synthesis of release 1.3 are those of synthesizing the patched RTL, which the rtl and equiv
checks compare with the ECO's netlist; the layout holds route-6's cells.

The extra DRC rules on the ECO
------------------------------

Run extra8 ran the kit's extra rules on the ECO's GDS that clean4 had built (``signoff run
signoff/demod_eco_extra_rules.toml --only drc -j 4``, in its own output folder of the clean
clone, started at 01:42 once clean4 had ended). Each of the six parts ended with ``Number of
DRC errors for maximum rule set: 0``, the longest, run flat, in 4,670 s, and the run ended at
03:07 after 1 h 26 min::

    PASS  drc          3 of 3 items passed, 5141 s
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL demod-eco-extra (not signed off): 1 passed; not run: lock, design, ...

Two earlier starts of the same run were stopped and decided nothing on the layout. The first,
at ``-j 3`` beside clean4 at 00:19, was stopped at 00:34 by a watchdog that ends it when the
machine's free memory falls to 5 GB, so that the clean run kept its memory. The second, at
``-j 2`` from 01:09, held the whole maximal deck in one flat part with one thread, where the
other starts split it into six parts, and was stopped after 33 minutes for the run at ``-j 4``.

The bench on an idle machine
----------------------------

Run bench13 ran ``signoff run signoff/demod_eco.toml --only design,bench`` three times in the
clean clone once extra8 had ended, with nothing else running (load average 0.00 at the start).
The bench check passed 16 of 16 items each time, with ``rtl_simulation_s`` at 21.9, 19.9 and
21.3 s for the eleven runs, within sign-off's 40 s. Three runs before it, beside the single
thread of extra8's last part, gave 21.3, 23.1 and 23.2 s.

Not run or not checked
----------------------

- The kit's extra DRC rules are left out of both runs, as at every release of this size. They
  ran on the ECO's GDS in run extra8, above.
- The 0.455 ns clock skew and 0.366 ns port skew stay as in release 1.2, since the ECO holds
  the trees (*Clock skew of release 1.2*).
- The bank-latency assertions and the equalizer's reset assertion do not run in the
  gate-level simulations, as in release 1.2.
