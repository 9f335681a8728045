Whole sign-off on the frozen die
================================

Two whole runs of ``signoff run signoff/demod.toml -j 12 --record`` ran on the frozen die with
the layout of route-3 and a new fill; the second, full5, signed it off. The console lines below are quoted from their output.


The fill
--------

On the first die (run full1) the density deck failed on Activ (32.4% global against 35%, one
800 um window at 23.7% against 25%), Metal1 (30.4%) and Metal2 (28.1%) and on windows of
Metal1 to Metal5 (down to 17.9%). A count on the GDS of route-3 showed why:

- The fill covered the core only, and nothing of the 4.8 mm² ring between the core and the die
  edge, where the pads leave room on both sides.
- A placed cell blocked a metal layer with its whole outline when it drew on it. Every row
  filler draws Metal1 in its rails, and the row fillers cover about 4.4 mm² of the core, so the
  rows got no Metal1 fill at all (19,808 Metal1 tiles against 121,709 to 137,666 on Metal2 to
  Metal5).
- Nothing was filled over the macros, not even Metal5, which they do not use.
- There was no Activ fill. The row fillers carry dummy Activ and GatPoly of their own, about
  29% Activ, so the window that holds the empty process-monitor keep-out stayed under 25%.

The GDS script now fills the whole die inside the seal ring (less 10 um), Metal5 and the top
metals over the macros, the Metal1 space between the fillers' rails, and Activ wherever no cell
stands (the channels between the macros, both sides of the pad ring and the keep-out). Tiles are
cut at the rule's distance to each shape instead of being dropped whole. The keep-out's tiles
stand in a cell of their own, ``fill_monitor_keepout``, for the monitor's insertion to delete.
The GDS step of the flow reported (the GDS of runs full4 and full5):

=========  ========  =========
Layer      Tiles     Fill mm²
=========  ========  =========
Activ        87,435      1.315
Metal1      224,688      2.385
Metal2      288,752      3.399
Metal3      223,113      2.632
Metal4      246,942      2.913
Metal5      368,597      3.019
TopMetal1    45,908      1.643
TopMetal2    48,210      1.727
=========  ========  =========

The first start of full4 was stopped after 15 minutes: the kit's main deck, run by hand on
clips of the four die corners, found TopMetal1 and TopMetal2 tiles too close to the seal ring
(TM1Fil.c, TM2Fil.c) where its 45-degree corners reach into the box inside it. The ring's own
shapes now stand in the keep-away with the same 10 um margin; the corner clips were then clean
but for markers where the clip cut the ring and the cells.


full4
-----

full4 ran from commit 2e10488 for 2 h 22 min. Every check passed but drc, which failed only
because the ten DRC rows of ``signoff/pending`` no longer matched a failure::

    PASS  slack        57 of 57 items passed, 398 s
    PASS  electrical   28 of 28 items passed, 388 s
    PASS  routing      5 of 5 items passed, 1701 s
    PASS  ir           2 of 2 items passed, 1707 s
    PASS  lvs          26 of 26 items passed, 3341 s
    FAIL  drc          3 of 13 items passed, 8537 s
            fail pending/rule/AFil.g: nothing fails under the pending row demod:drc:rule/AFil.g: remove the row
            fail pending/rule/M1.j: nothing fails under the pending row demod:drc:rule/M1.j: remove the row
            ...
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF FAIL demod (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The main deck found only the Pad.fR markers of the bond pads, and the density deck found
nothing: every global and 800 um window rule of Activ, GatPoly and Metal1 to TopMetal2 held.
The rows were removed from ``signoff/pending``, which is now gone. Figures of full4:

===============================  ====================================================
Figure                           full4
===============================  ====================================================
Setup slack, func                +0.383 ns slow, +2.514 ns typical, +3.668 ns fast
Setup slack, shift / capture     +26.733 ns / +22.118 ns at the slow corner
Hold slack, func                 +0.080 ns fast, +0.120 ns typical, +0.181 ns slow
Hold slack, shift / capture      +0.086 ns / +0.080 ns at the fast corner
Clock skew, port skew            0.255 ns, 0.180 ns
Utilisation (sign-off's figure)  51.2% of the whole core
Wire length, vias                2.668 m, 310,074
Power on the workload            39.8 mW, 19.7 mW of it in the pads
Static IR drop                   0.132% (1.59 mV)
DC current density               worst segment at 0.143 of its limit (``make em`` on full4)
DRC                              0 counted markers; 977 Pad.fR markers inside the pads
LVS                              clean
===============================  ====================================================

``runs/signoff.csv`` holds the figures that full4 recorded.

Beside sign-off's antenna check, the kit's antenna deck was run by hand on full4's GDS as a
probe, in a stricter form in which a diode that only a higher metal joins protects nothing. It ran for 4 h 31 min and reported no marker. The probe is not
part of ``make``.


full5
-----

full5 is the same whole run with the pending rows removed, from commit 0ab9849, started at
once after full4. It took 2 h 23 min and ended with the sign-off verdict::

    PASS  slack        57 of 57 items passed, 312 s
    PASS  routing      5 of 5 items passed, 1481 s
    PASS  lvs          26 of 26 items passed, 3023 s
    PASS  drc          3 of 3 items passed, 8556 s
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 14 recorded figures equal full4's (setup slack 0.38268 ns, hold slack 0.079654 ns, power
39.783 mW, 754,369 um² of cells), and ``runs/signoff.csv`` is unchanged by it.
