Activ density over the keep-out, route-7
========================================

Cause
-----

With the process-monitor keep-out's fill deleted, the 800 um window from (2,400, 400) to
(3,200, 1,200) um held 23.84% Activ on route-6, 7,444 um² short of the kit's 25% (rule AFil.g2,
run monitor-4). The Activ fill of the GDS step keeps clear of every cell, and the rows around the
keep-out are filled end to end with fill cells, so more Activ fill could not go in. A filler
row holds 37% Activ (``sg13g2_fill_8``, 5.33 um² in 3.84 x 3.78 um), a decap row 50%
(``sg13g2_decap_8``, 6.36 um² in 3.36 x 3.78 um), read from the kit's cell GDS.

Fix
---

The routing stage now puts ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells into every free
stretch of the rows under the windows that overlap the keep-out (x = 2,400 to 3,630 um,
y = 0 to 1,200 um), after antenna repair and before the fill cells and detailed routing.
Stretches narrower than a ``sg13g2_decap_4`` go to the fill cells as before. The kit's rule
M1.b broke where decaps were added after detailed routing. These are in place before it, so
the router sees their Metal1. The timing ECO stage now removes the plain fill cells alone
before a repair round, so the decaps stay where they are and no decap is placed after routing.
The finish and hand-off netlists leave the decaps out like fill, and the utilization does not
count them.

Runs
----

Every layout ran with ``make gds`` and the routing stage's decap step, on working states of
the flow that were not kept as commits; commit 17ac5b0 holds the final one.

- Density-1 built release 1.3's RTL (commit 31340da), reusing run clean4's synthesis.
- Density-2 built release 1.4's RTL from scratch into ``build/r14``.
- Density-3 built route-7 with release 1.4's RTL and the new pad ring and clock taps as well,
  from scratch into ``build/r7`` in 7 min 21 s.

The routing stage of density-3 reported::

    route: 41758 decap cells (41376 sg13g2_decap_8, 382 sg13g2_decap_4), 528281 um2, in 221 rows under the keep-out's windows
    route: 0 router markers left

The window figures come from ``flow/monitor.py`` without a monitor, which deletes the
keep-out's fill and measures each layer's worst window over the keep-out::

    klayout -zz -r flow/monitor.py -rd input=build/r7/gds/demod_chip.gds \
      -rd output=build/monitor/r7_nofill.gds -rd def=build/r7/finish/demod_chip.def

which gave::

    monitor: density Activ: worst window (2400,400;3200,1200) at 34.11% (least 25%), 0 um2 short, 0.00% of the keep-out (9 s)
    monitor: density Metal5: worst window (2400,400;3200,1200) at 27.97% (least 25%), 0 um2 short, 0.00% of the keep-out (17 s)

The same script on run clean4's GDS of route-6 gave 23.84% and 7,444 um² short again. The
routed utilization comes from ``make check-floorplan`` on the routed database
(``CHECK_DB=.../route/demod_chip.odb``), and the slack from the finish stage's timing.

=============================  ================  ===============  ===============  ===============
Figure                         route-6 (clean4)  density-1        density-2        density-3
=============================  ================  ===============  ===============  ===============
RTL                            release 1.3       release 1.3      release 1.4      release 1.4
Decap cells                    0                 42,478           41,856           41,758
Decap area                     0                 537,959 um²      529,547 um²      528,281 um²
Worst Activ window, no fill    23.84%            34.11%           34.10%           34.11%
Activ short of 25%             7,444 um²         none             none             none
Worst metal window, no fill    28.02% (Metal5)   28.05% (Metal5)  28.01% (Metal5)  27.97% (Metal5)
Routed utilization             52.59%            52.59%           52.82%           52.75%
Router markers                 0                 0                0                0
Setup WNS, slow corner         +0.691 ns         +0.691 ns        +0.580 ns        +0.513 ns
Hold WNS, fast corner          +0.072 ns         +0.072 ns        +0.056 ns        +0.066 ns
=============================  ================  ===============  ===============  ===============

The slack is the finish stage's own estimate, not sign-off's. Density-1 gave route-6's finish
slack but for the slow corner's hold, +0.151 ns against +0.148 ns, so the decaps cost the
router no timing there. The utilization rises with release 1.4's RTL, not with the decaps,
which it leaves out. Counted with the decaps it would be about 6.4 points higher.

The routing stage of density-2 ran a second time from the same clock-stage database into
another folder, and wrote the same DEF and database byte for byte.

Scan capture
------------

The scan description of a release 1.4 layout marks no flop ``sram``, so the scan check fails on
any unknown capture. On the finish netlist of density-1 (release 1.3's RTL, no memory bypass)
``make scan-shift`` failed as it must, in run scan14-1::

    scan: chain 2 unloaded 1724 captured bits, 799 ones, 0 unknown from SRAM outputs, 132 unknown elsewhere
    scan: chain 3 unloaded 1723 captured bits, 773 ones, 0 unknown from SRAM outputs, 252 unknown elsewhere
    scan: FAIL 6 failures

It passed on the finish netlists of density-2 (run scan14-2) and density-3 (run scan14-3), with
chains of 1,725, 1,724, 1,725 and 1,724 flops and no unknown capture::

    scan: chain 0 unloaded 1725 captured bits, 853 ones, 0 unknown from SRAM outputs, 0 unknown elsewhere
    scan: PASS

In both runs the four broken copies (``misorder``, ``swap``, ``cut`` and ``open``) each failed
as they must (*Abingdon-DEMOD integration notes*, section Scan shift check).

Not checked
-----------

- Sign-off's ``lvs``, ``grid``, ``routing`` and timing checks did not run on any of these
  layouts, so the decaps' supply connections, LVS with some 42,000 more devices and sign-off's
  slack are unchecked here. Sign-off's ``drc`` ran on density-1 only (section DRC).
- Power and IR drop with the decaps were not measured. Their leakage is not in the finish
  netlist, which leaves them out.
- A timing ECO round never ran, since no layout missed timing, so the stage's new fill removal
  was not exercised.
- The upper bound of 65% Activ was not measured beside a real monitor. The script checks it
  when a monitor is given.

DRC
---

The kit's main deck ran on a clip of density-2's fill-removed GDS that holds every decap,
(2,399.96, -102.12) to (3,729.96, 1,227.88) um, written by ``flow/monitor.py`` with
``-rd clip_margin=465``, in 10 min 32 s on 2 cores::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=r14_clip.gds \
      --topcell=demod_chip_clip --disable_extra_rules --no_density --mp=2 --run_dir=main_deck

The markers were sorted by place from the report database: within 2 um of the clip's edge,
where the clip cuts cells and wires, inside the core away from that edge, and outside the core.

===========================================  ==============  ===========  ============
Rules                                        On clip's edge  In the core  Outside core
===========================================  ==============  ===========  ============
M1.a, M2.a, M3.a, M4.a                       139             0            0
Act.a, Gat.a, Cnt.c, Cnt.d, Cnt.g2, CntB.h1  543             0            0
pSD.c1                                       93              0            0
V1.a to V4.c, TV2.c, TV2.d                   316             0            0
Seal.n                                       2               0            5
Pad.fR on Metal2 to TopMetal2                0               0            91
===========================================  ==============  ===========  ============

No marker lies in the core away from the clip's edge, and none is M1.b. The Seal.n markers lie
on the seal ring where the clip cuts it, and sign-off counts no Pad.fR marker inside the pads.

Sign-off's ``drc`` check (the kit's main and density decks) ran on the GDS of density-1 on 4
cores::

    signoff run signoff/demod.toml --only drc -j 4 --out build/so-drc

Its main deck finished 27 min after the start, on the whole die. It found no marker but 977
Pad.fR markers inside the pads (589 on Metal2, 68 each on Metal3 to TopMetal1 and 116 on
TopMetal2), which sign-off notes and does not count, and none of M1.b. The density deck was still running when
this record was written, so sign-off's verdict on the check is owed. Note that the sign-off GDS
keeps the keep-out's fill, so its density deck does not see the windows without it.
