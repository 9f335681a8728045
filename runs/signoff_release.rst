Whole sign-off of release 1.0
=============================

Release 1.0 is layout route-4, built from commit a5a449b. This record follows the layout from
route-3, which run full5 signed off, to the clean rebuild that signs off release 1.0.

Route-4
-------

Run datapath_reset, added with the reset tests, failed on the frozen RTL: a word that the link
receiver formed while ``CTRL.DATAPATH_RESET`` held entered the link FIFO after the release::

   [19.758 us] ERROR slot start sent during the datapath reset, STATUS: register 08 reads 01, expected 00 (mask ff)

The link receiver now takes the FIFO's write-side reset (commit c2dea7d, design review case 22).
The flow then built route-4. Synthesis gave 33,273 cells (31,769 without buffers and ties)
against 33,351, and scan 6,546 flops in chains of 1,637, 1,636, 1,639 and 1,634.

The first build of route-4 stopped in the ECO stage, which could not read a fanout row of the
limit report::

   eco: unread row in build/flow/eco/before/func_slow_1p08V_125C.electrical.txt:
   clkbuf_4_0__f__00661_/X                   8      9        (VIOLATED)

The clock step had hung an SRAM's clock on a tree buffer that already drove eight loads. It
now passes over taps at Liberty's fanout limit of eight, and the stage reads fanout rows
(commit 5beac58). On the rebuilt route-4 the ECO stage found no violation in any mode::

   eco: before, func at slow_1p08V_125C, setup WNS 0.538 ns, hold WNS 0.132 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met
   eco: before, shift at fast_1p32V_m40C, setup WNS 34.670 ns, hold WNS 0.054 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met
   eco: no violation at any corner or mode, 0 cells added, the routed layout goes on unchanged

Run early4 ran sign-off's timing, layout, logic and LVS checks on route-4 with the old fill
(``--only timing,layout,logic,lvs``, 58 min): all 21 passed.

The extra DRC rules
-------------------

The kit's extra rules take far longer than its main deck on this die, and a release of over
10,000 cells leaves them out, so ``signoff/demod.toml`` sets ``extra_rules = false`` and
``signoff/demod_extra_rules.toml`` runs them in a drc run of their own. Run extra1 ran them on
route-3's GDS. Its filler part reported 525 markers after 22 minutes::

   'M2Fil.b' 153, 'M2Fil.a1' 144, 'M3Fil.a1' 114, 'M4Fil.a1' 54, 'M4Fil.b' 29,
   'M3Fil.b' 28, 'M1Fil.a1' 2, 'M5Fil.b' 1

These are filler widths under 1.0 um and filler spaces under 0.42 um, at the L-shaped,
stepped or split pieces that remained where the GDS step had cut a fill tile against a wire
or a cell. The main deck does not check filler shapes. extra1 was stopped after 1 h 36 min,
with two of its six parts still running, once the fix below was known.

The GDS step now keeps one rectangle of each fill square, the largest of its pieces, moved
inward onto the 5 nm grid (commit 77a6303). A width and space check of the filler layers,
written for the purpose and not part of the project, found 529 markers on route-4's old fill
and none on the new one, for 1 to 3% less fill area on each layer:

=========  ===============  ===============
Layer      Old fill, mm²    New fill, mm²
=========  ===============  ===============
Activ      1.315            1.304
Metal1     2.387            2.344
Metal2     3.405            3.306
Metal3     2.638            2.573
Metal4     2.915            2.843
Metal5     3.037            3.016
=========  ===============  ===============

The keep-out now comes from the DEF's placement blockage, so the 81 edge tiles of each of
Metal2 to Metal4 that the placed cells' outline had left in the ordinary fill now stand in
``fill_monitor_keepout``. Two streams of the new fill differed in 1.5 million bytes, with the
same size, because the fill threads returned their tiles in no fixed order. The squares are
now taken in sorted order (commit a5a449b), and two streams of route-4 made side by side had the
same sha256, as did the stream of run clean1.

Run extra5 ran the extra rules on the release GDS of run clean1 (``signoff run
signoff/demod_extra_rules.toml --only drc -j 6``, started at 06:16). Four of its six parts
ended with no marker, the filler part among them (``Number of DRC errors for maximum rule set:
0`` after 1,207 s). The fifth part ended without a marker after 94 minutes. The sixth part
(181 rules) ended after 2 h 31 min with 68 markers of one recommended rule, and the run ended
after 2 h 51 min::

    FAIL  drc          3 of 4 items passed, 10230 s
            fail rule/Pad.dR: 68 of 'Min. recommended Pad to EdgeSeal space (Distance of Pad opening to EdgeSeal strongly depends on bonding procedure. For flip chip bonding via' at (1637.00, 3583.23) in demod_chip, (1282.00, 3583.23) in demod_chip, (1104.00, 3583.23) in demod_chip and 65 more
    SIGNOFF FAIL demod-extra (not signed off): 0 passed; failed: drc

Pad.dR recommends 25 um from a pad's passivation opening to the edge seal, for wedge bonding,
and says that the distance depends on the bonding procedure. Each of the 68 bond pads stands
20.7 um from the seal ring (one marker a pad). The required rule, Pad.d (7.5 um), holds, and
so does every other extra rule. Meeting Pad.dR needs the bond pads 4.3 um or more further in,
a change of the pad ring that rebuilds the layout and its sign-off. It was not made in release
1.0 and stands as an open item for the package team, whose bonding procedure decides whether
the recommendation applies. An earlier start on the same GDS, extra3, was ended by the
kernel's out-of-memory killer after 49 minutes, while the whole sign-off and the release run
held 12 GB each; one part had passed. The start after it, extra4 with two threads, ran the
extra rules as one deck and was stopped, because it could not end in time.

The clean rebuild
-----------------

Run clean1 is ``SIGNOFF_RECORD=1 make signoff`` in a clean clone of commit a5a449b, with
``build/`` on an empty folder. It rebuilt the chip from synthesis to the GDS in 12 minutes (synthesis 1 min, floorplan to routing 3 min, ECO stage 3 min, finish 1 min, GDS 4 min),
then ran sign-off (``signoff run signoff/demod.toml -j 8 --record``) beside the project's own
checks.

The sign-off run took 2 h 53 min, most of it in the density deck, and ended::

    PASS  lvs          26 of 26 items passed, 4074 s
    PASS  drc          3 of 3 items passed, 9522 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  faults       18 of 18 items passed, 866 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record

Every one of the 18 planted faults failed the check or test that it names, and the same
project passed without it. The density deck gave Activ 40.36%, GatPoly 15.97%, Metal1 45.02%,
Metal2 41.64%, Metal3 49.73%, Metal4 52.41%, Metal5 46.46%, TopMetal1 39.59% and TopMetal2
36.08%, each within the kit's bounds, with every 800 um window passing.

The project's own checks all passed (``signoff: failed: none``, 11 passed, 0 failed), and
``make signoff`` ended after 2 h 57 min:

======================  ========  ===========================================================
Check                   Time      Result
======================  ========  ===========================================================
bank-paths              86 s      every bank path met at both corners: at least +1.544 ns setup
                                  and +0.184 ns hold (slow), +7.796 ns and +0.100 ns (fast)
floorplan, placed       1 s       holds
floorplan, routed       2 s       holds, 52.0% utilization, chains of 1,637, 1,636, 1,639
                                  and 1,634 flops
xcheck                  14 s      no control output unknown after reset
scan-shift              7 s       four chains, 0 shift mismatches, 448 unknown captures, all
                                  on SRAM-fed flops
bank-latency            263 s     17,340 to 17,437 checked reads a bank, 14,526 beside a write
regress                 339 s     18 of 18 runs passed
eco-frozen              232 s     the empty series rebuilt the released database, frozen check
                                  6 of 6 items
current-density         91 s      worst 0.164 of the limit (``VDD`` Metal1)
views                   106 s     every view present, read back and equal to the run's record
======================  ========  ===========================================================

The first start of the clean run, at commit 77a6303, was stopped when the GDS stream was found
to change from run to run. The second start ended at once, because sign-off found files of the
stopped run in its output folder, which a stray process had written there. Neither reached a
verdict.

Release bars
------------

Run release1 is ``signoff run signoff/demod.toml --release -j 6`` on the build of run clean1,
started two minutes after it.

It took 2 h 55 min and ended::

    PASS  faults       18 of 18 items passed, 920 s
    PASS  record       0 s
    SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

Its record check compared the run's figures with ``runs/signoff.csv``, which a run of the
routing and power checks alone had renewed in the same checkout at 05:20
(``--only routing,power --record``), because route-4's wire length (-2.1%) and the workload's
power (-5.3%) had moved beyond 2% of route-3's. At a release the drc check leaves the kit's
extra rules out (``the kit's extra rules were not run: this is a release of over 10,000
cells``).

Figures
-------

==================================  ====================================================
Figure                              release1 (equal in clean1)
==================================  ====================================================
Setup slack, func                   +0.538 ns slow, +2.614 ns typical, +3.761 ns fast
Setup slack, shift / capture        +27.524 ns / +23.251 ns at the slow corner
Hold slack, func                    +0.066 ns fast, +0.090 ns typical, +0.132 ns slow
Hold slack, shift / capture         +0.054 ns / +0.054 ns at the fast corner
Clock skew, port skew               0.415 ns, 0.267 ns
Cells                               33,231 after synthesis (31,691 logic), 40,904 placed
Cell area, utilisation              742,859 um² of cells, 51.1% of the whole core
Wire length, vias                   2.612 m, 303,501
Power on the workload               37.7 mW, 17.1 mW of it in the pads
Static IR drop                      0.134% (1.61 mV)
DC current density                  worst segment at 0.164 of its limit (``make em``)
Testbench                           29.9 s of simulation, 24,998 pairs/ms
Coverage, mutants                   99.8% lines, 99.8% branches; 27 of 30 and 18 of 20
DRC                                 0 counted markers, 977 Pad.fR inside the pads
LVS                                 clean
==================================  ====================================================

``runs/signoff.csv`` holds the figures that clean1 recorded.

Not run or not checked
----------------------

- The kit's extra rules run outside the whole sign-off, in their own run.
- The bank-latency assertions do not run in the gate-level simulations.
- The project's own filler width and space check was a probe, run by hand, and is not part
  of ``make``.
