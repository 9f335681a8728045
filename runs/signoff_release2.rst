Whole sign-off of release 1.1
=============================

Release 1.1 is layout route-5, built from commit 977b34d. It differs from release 1.0 only in
the pad ring, which stands 5 um further in from the die edge, so that every bond pad meets the
kit's recommended distance to the seal ring.

Route-5
-------

Run extra5 ran the kit's extra DRC rules on the release 1.0 GDS and found 68 markers of the
recommended rule Pad.dR, one for each bond pad (*Whole sign-off of release 1.0*, section The
extra DRC rules)::

    fail rule/Pad.dR: 68 of 'Min. recommended Pad to EdgeSeal space (Distance of Pad opening to EdgeSeal strongly depends on bonding procedure. ...' at (1637.00, 3583.23) in demod_chip, ...

Each bond pad's passivation opening stood 20.7 um from the seal ring against a recommended
25 um for wedge bonding. The pad ring now starts 130 um from the die edge instead of 125 um
(``pad_ring_offset`` in ``flow/settings.tcl``, commit df1cbbf). The bond pads move out with
their pads, so their openings stand 25.7 um from the seal ring. The core, the keep-out, the
SRAM places and the supply ring around the core are unchanged, and the gap between the pads
and the core's supply ring narrows from 28.8 to 23.8 um. Along the evenly spread sides the pad
pitch shrinks from 177.6 to 177.1 um. The east pads keep their 100 um pitch level with the
crossbar spine. ``make padlist`` regenerated *Abingdon-DEMOD pad list*, whose bond pad centres
now stand 95 um in from the die edge.

The flow rebuilt the layout from synthesis in 9 minutes. The timing ECO stage found no
violation in any mode and passed the router's layout on unchanged::

    eco: before, func at slow_1p08V_125C, setup WNS 0.603 ns, hold WNS 0.219 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met
    eco: before, func at fast_1p32V_m40C, setup WNS 3.830 ns, hold WNS 0.085 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met
    eco: before, capture at fast_1p32V_m40C, setup WNS 27.207 ns, hold WNS 0.089 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met

Run record5 (``signoff run signoff/demod.toml --only routing,power,slack --record``, 12 min)
renewed the recorded figures in ``runs/signoff.csv`` before the clean run, so that the release
bars compare with route-5's own figures:

=====================  ==============  ==============
Figure                 route-4         route-5
=====================  ==============  ==============
Wire length            2.612 m         2.603 m
Workload power         37.69 mW        37.92 mW
Setup slack            +0.538 ns       +0.603 ns
Hold slack             +0.054 ns       +0.085 ns
=====================  ==============  ==============

The process-monitor insertion script on the route-5 GDS (run monitor-3, 24 s) found the same
tiles and straps in the keep-out as on release 1.0, and the Activ window over it without the
keep-out's fill at 23.55%, 9,297 um² short of 25% (9,293 um² on release 1.0).

The clean rebuild at the release bars
-------------------------------------

Run clean2 is ``SIGNOFF_RELEASE=1 SIGNOFF_CORES=8 make signoff`` in a clean clone of commit
977b34d, with ``build/`` on an empty folder, started at 09:54. It rebuilt the chip from
synthesis to the GDS in 8 minutes, with the same GDS as the first build of route-5 (sha256
a456a484...571d), then ran ``signoff run signoff/demod.toml --release -j 8`` beside the
project's own checks. The sign-off run took 2 h 45 min and ended::

    PASS  lvs          26 of 26 items passed, 3837 s
    PASS  drc          3 of 3 items passed, 9234 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  faults       18 of 18 items passed, 650 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the run's figures with ``runs/signoff.csv`` as renewed by run
record5, and every one agreed. The density deck gave Activ 40.36%, GatPoly 15.97%, Metal1
44.98%, Metal2 41.60%, Metal3 49.75%, Metal4 52.44%, Metal5 46.41%, TopMetal1 40.10% and
TopMetal2 36.37%, each within the kit's bounds, with every 800 um window passing.

The project's own checks all passed (``signoff: failed: none``, 11 passed, 0 failed), and
``make signoff`` ended after 2 h 57 min:

======================  ========  ===========================================================
Check                   Time      Result
======================  ========  ===========================================================
bank-paths              84 s      every bank path met at both corners: at least +1.573 ns setup
                                  and +0.184 ns hold (slow), +7.815 ns and +0.104 ns (fast)
floorplan, placed       1 s       holds
floorplan, routed       2 s       holds, 52.1% utilization, chains of 1,637, 1,636, 1,640
                                  and 1,633 flops
xcheck                  14 s      no control output unknown after reset
scan-shift              13 s      four chains, 0 shift mismatches, 512 unknown captures, all
                                  on SRAM-fed flops
bank-latency            220 s     17,340 to 17,437 checked reads a bank, 14,526 beside a write
regress                 273 s     18 of 18 runs passed
eco-frozen              192 s     the empty series rebuilt the released database, frozen check
                                  6 of 6 items
verdict                 9,894 s   SIGNOFF PASS at the release bars
current-density         85 s      worst 0.198 of the limit (``VDD`` Metal1)
views                   111 s     every view present, read back and equal to the run's record
======================  ========  ===========================================================

The extra DRC rules
-------------------

Run extra6 ran the kit's extra rules on the GDS of run clean2 (``signoff run
signoff/demod_extra_rules.toml --only drc -j 6``, in its own output folder, started at 10:03
beside clean2). Each of the six parts of the extra rules ended with ``Number of DRC errors for
maximum rule set: 0``, the longest, which holds Pad.dR, after 2 h 25 min, and the
run ended after 2 h 45 min::

    PASS  drc          3 of 3 items passed, 9889 s
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL demod-extra (not signed off): 1 passed; not run: lock, design, ...

Sampled during LVS, the two runs side by side held 29 GB of the machine's 47 GB.

Figures
-------

==================================  =======================  =======================
Figure                              release 1.0 (release1)   release 1.1 (clean2)
==================================  =======================  =======================
Setup slack, func                   +0.538 ns slow           +0.603 ns slow,
                                                             +2.688 ns typical,
                                                             +3.830 ns fast
Setup slack, shift / capture        +27.524 / +23.251 ns     +27.029 / +23.242 ns
Hold slack, func                    +0.066 ns fast           +0.085 ns fast
Hold slack, shift / capture         +0.054 / +0.054 ns       +0.098 / +0.089 ns fast
Clock skew, port skew               0.415 ns, 0.267 ns       0.251 ns, 0.123 ns
Cells                               40,904 placed            40,825 placed (33,231 after
                                                             synthesis, 31,691 logic)
Cell area, utilisation              742,859 um², 51.1%       743,389 um², 51.1% of the
                                                             whole core
Wire length, vias                   2.612 m, 303,501         2.603 m, 303,444
Power on the workload               37.7 mW                  37.9 mW, 17.1 mW of it in
                                                             the pads
Static IR drop                      0.134% (1.61 mV)         0.151% (1.81 mV)
DC current density                  0.164 of the limit       0.198 of the limit
Testbench                           29.9 s, 24,998 pairs/ms  32.7 s, 24,998 pairs/ms
Coverage, mutants                   99.8%, 99.8%; 27 of 30   99.8%, 99.8%; 27 of 30
                                    and 18 of 20             and 18 of 20
DRC, extra rules                    0; 68 Pad.dR (extra5)    0; 0 (extra6)
LVS                                 clean                    clean
==================================  =======================  =======================

Not run or not checked
----------------------

- The bank-latency assertions do not run in the gate-level simulations.
- The analyses of release 1.0 (*Analyses of release 1.0*) were not repeated on route-5 but for
  the figures above.
- The distance from the bond pad openings to the seal ring was measured on the GDS by a short
  probe of layer Passiv, not part of ``make``: the west openings start 62.1 um from the die
  edge, against 57.1 um on release 1.0; the kit's extra rules in run extra6 are the check.
