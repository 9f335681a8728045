Process-monitor insertion, first run
====================================

Run monitor-1 tried the process-monitor insertion on the released GDS with no monitor, so
that the script deleted the keep-out's fill alone, and checked the result with the PDK's
KLayout DRC decks. The GDS was the flow's GDS of route-3 (``gds: wrote`` at 02:22:58,
sha256 ``c602ce2c...4749``), copied to ``build/h7`` before use. Every command ran from the
project's root but the clip DRC, which ran in ``build/h7``. The kit's DRC runner was called
from the PDK, not copied.


Fill removal
------------

::

    klayout -zz -r flow/monitor.py -rd input=build/h7/demod_chip_released.gds \
      -rd output=build/h7/demod_chip_nofill.gds -rd def=build/flow/finish/demod_chip.def \
      -rd clip=build/h7/demod_chip_nofill_clip.gds

The script took 24 s and reported::

    monitor: found fill_monitor_keepout with 40367 tiles: 134/22 760, 126/22 720, 67/22 6480, 50/22 6480, 30/22 6480, 10/22 6480, 8/22 6567, 1/22 6400
    monitor: deleted fill_monitor_keepout
    monitor: note: fill tiles reach less than 0.1 um into the keep-out on 50/22 (81), 30/22 (81), 10/22 (81)
    monitor: strap TopMetal1 VSS x 2870.70 to 2875.70, y 362.88 to 762.88 um
    ...
    monitor: density Activ: worst window (2400,400;3200,1200) at 23.46% (least 25%), 9877 um2 short, 6.17% of the keep-out
    monitor: density Metal5: worst window (2400,400;3200,1200) at 28.58% (least 25%), 0 um2 short, 0.00% of the keep-out
    monitor: note: without a monitor the windows miss the kit's bounds: Activ 23.46% over (2400,400;3200,1200), below 25%

Two runs of the script on the same input gave the same GDS, byte for byte.

The first version of the script refused the GDS, because after the deletion 81 tiles each of
Metal2, Metal3 and Metal4 fill were still in the keep-out. They belong to the ordinary fill
cells and reach 0.04 um in along the west edge (x = 2,864.96 to 2,865.00 um). The GDS step
takes the keep-out from the outline of the placed cells, which ends at x = 2,865.00 um, so
tiles that end exactly there only touch its keep-out and stay in the ordinary fill. The tiles
are whole and DRC-clean, so the script now lets fill through that reaches less than 0.1 um
in, names it in a note, and keeps the monitor 5 um inside the keep-out edge. The GDS step
itself was not changed.

The 800 um window from (2,400, 400) to (3,200, 1,200) um drops to 23.46% Activ without the
keep-out's fill, against the kit's 25% (AFil.g2). On the first die, whose GDS had no fill in
the keep-out, the same window held 23.7% (run full1). The monitor must make up the 9,877 um².


DRC on a clip around the keep-out
---------------------------------

The kit's main rules ran on the keep-out plus 100 um (x = 2,764.96 to 3,364.96 um,
y = 262.88 to 862.88 um) of the result, and for comparison on the same clip of the released
GDS, made with the same ``layout.clip`` call::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=demod_chip_nofill_clip.gds --topcell=demod_chip_clip --disable_extra_rules \
      --no_density --mp=1 --density_thr=2 --run_dir=drc_clip_nofill

The markers were sorted by place with a short script on the report database: on the clip's
edge (the marker's box reaches within 2 um of it), inside the keep-out, and elsewhere.

=================  ==========  ==========  ==================
Clip               Wall time   Markers     Not on the edge
=================  ==========  ==========  ==================
Released GDS       2 min 0 s   2,260       0
Fill removed       1 min 33 s  2,260       0
=================  ==========  ==========  ==================

Both clips gave the same markers per rule, every one of them where the clip cuts a cell, a
pad or a wire: Cnt.c 1,075, Cnt.g2 1,009, pSD.c1 84, CntB.h1 30, Act.a 14, V4.a and V4.c 12
each, Gat.a 1, V3.c 1, and 2 each of M1.a, M3.a, M4.a, M5.a, TM1.a, TM2.a and the Acute rules
of Metal3 to TopMetal2. Nothing was found inside the keep-out or anywhere else away from the
edge.


Density on the whole result
---------------------------

The kit's density rules ran on the whole fill-removed GDS in the background, with 2 threads::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=build/h7/demod_chip_nofill.gds --topcell=demod_chip --density_only \
      --density_thr=2 --run_dir=build/h7/drc_density

It ran from 02:27 to 04:21, 1 h 53 min 42 s, against 1 h 53 min 14 s single-threaded for
the density deck of run full5. The second thread did not shorten it, because the deck runs in
deep mode and kept one core busy (110% CPU on average). It found one marker::

    Violated rules are : {'AFil.g2'}
    AFil.g2  window_bbox_um    : (2400.000,400.000) - (3200.000,1200.000)
             ratio_percent     : 23.457
             area_gap_um2      : 9876.972

That is the window and the shortfall that the script had reported, so the script's window
figures agree with the kit's deck. Every global rule held:

=========  =====================  ====================
Layer      Released GDS (full5)   Fill removed
=========  =====================  ====================
Activ      40.46%                 39.68%
GatPoly    15.96%                 15.96%
Metal1     45.35%                 44.57%
Metal2     42.36%                 41.72%
Metal3     50.22%                 49.59%
Metal4     52.94%                 52.30%
Metal5     46.54%                 46.09%
TopMetal1  39.70%                 39.50%
TopMetal2  36.14%                 35.93%
=========  =====================  ====================

The AFil.g2 marker is expected without a monitor. It stays a listed miss of this GDS until a
monitor brings its own Activ.


LVS of the result
-----------------

Sign-off's ``lvs`` check ran on the fill-removed GDS in run monitor-1, from a copy of the
sign-off configuration of commit 8019116 whose ``files.gds`` names
``build/h7/demod_chip_nofill.gds``::

    signoff run build/h7/demod_nofill.toml --only lvs -j 2 --out build/signoff/h7_1

It passed in 54 min (3,242 s in the check)::

    PASS  lvs          26 of 26 items passed, 3242 s
    SIGNOFF PARTIAL demod_nofill (not signed off): 1 passed; not run: lock, design, ...

The items ``opens``, ``shorts``, ``ports`` and ``devices`` found nothing, and the comparison
covered 296,932 instances, 42,196 nets and 40 ports. The ``devices`` item also counts devices
and device layers drawn outside the database's cells, so a monitor that is not in the database
will fail it.


The script's checks on bad inputs
---------------------------------

Every check of ``flow/monitor.py`` was made to fail once. The chip cases used small stand-in
GDS files with one fault each, the monitor cases the released GDS or a stand-in, and each
ended with exit status 1, a ``monitor: FAIL`` line and no output GDS.

=======================================  ==============================================================
Bad input                                Line reported
=======================================  ==============================================================
no output named                          give -rd input=CHIP.gds and -rd output=NEW.gds
a second top cell                        has the top cells ['stray_top', 'demod_chip'], expected demod_chip alone
a 3,000 um die                           die is 3000.00 x 3000.00 um, not the frozen 3630 um square
the fill-removed GDS again               no cell fill_monitor_keepout in build/h7/demod_chip_nofill.gds
fill cell moved by 10 um                 must be placed once at the top, untransformed; found 1 instances
fill cell holding another cell           must hold tiles only and sit in demod_chip alone
fill over half the keep-out only         spans (2865.96,363.88;3064.96,762.88), which does not match the keep-out
an inverter in the keep-out              instance sg13g2_inv_1 at (3000,500;3001.92,503.78) reaches into the keep-out
a Metal3 shape in the keep-out           the keep-out still holds shapes on 30/0 (1)
no straps                                no TopMetal1 or TopMetal2 strap crosses the keep-out
a DEF without stripes                    no TopMetal stripes in build/h7/bad/no_stripes.def
monitor GDS with two top cells           name the monitor cell of ... with -rd cell=NAME
monitor on a 5 nm grid                   has a database unit of 0.005 um, the chip 0.001 um
empty monitor cell                       monitor cell pm_empty is empty
monitor cell named sg13g2_inv_1          monitor cells clash with chip cells: sg13g2_inv_1
monitor 400 um wide                      spans (2869.96,367.88;3269.96,417.88), outside (2869.96,367.88;3259.96,757.88)
monitor TopMetal1 on a strap             monitor TopMetal1 shapes touch the chip's TopMetal1 straps
monitor of one 10 um Activ square        Activ 23.46% over (2400,400;3200,1200), below 25%
=======================================  ==============================================================

A monitor of 4 um Activ squares on a 5 um pitch over 379 x 379 um was then accepted, and
raised the same window to 34.92% Activ. The same monitor with one TopVia1 under the straps at
x = 2,873.2 and 2,911.0 um was accepted too, and the log named the nets it taps::

    monitor: monitor taps TopMetal1 VSS at x 2873.20 um with 1 TopVia1
    monitor: monitor taps TopMetal1 VDD at x 2911.00 um with 1 TopVia1

The commands and logs are in ``build/h7`` (``negatives_all.sh``, ``neg_*.log``).


Not checked
-----------

- No real monitor was inserted. The stand-in monitors were not run through DRC, so nothing
  was learnt about a monitor's own DRC or LVS.
- The upper bound of the window check (65% Activ, 75% metal) was never seen to fail. A monitor
  inside the keep-out covers at most 24% of an 800 um window, so no test input could push a
  window over it.
- The kit's extra rules did not run on the clip, as at sign-off.
- Sign-off's ``drc`` check was not run on the result. The main deck ran on the clip only.
