Whole sign-off of release 1.4
=============================

Release 1.4 is a new layout of the chip, route-7, built from sources that now carry release
1.3's change, the memory bypass for scan capture, the east pads at the other sides' pitch, the
measured clock taps and the decaps under the keep-out's windows (*Layout route-7 of release 1.4*,
*Clock and timing closure of route-7*, *Activ density over the keep-out, route-7*). This record
holds the clean run that signed it off and the runs around it.

Recorded figures
----------------

Run record8 renewed ``runs/signoff.csv`` for route-7 before the clean run, on layout route-7-c2:
``signoff run signoff/demod.toml --record --only bench,size,placement,routing,power,slack,sdc,
exceptions,constrained,parasitics,corners,goals -j 8``. It wrote 14 figures (setup +0.458 ns,
hold +0.041 ns, 39.96 mW, 36,199 cells after synthesis). Route-7-c5 then changed the clock
stage's trims and the hold targets of the timing ECO stage, and each figure of clean6 stayed
within 2% of record8's, as its record check shows below.

After clean6, run record9 renewed ``runs/signoff.csv`` with the same command on the signed-off
layout itself (the working build, GDS equal to clean6's), in 6 min 22 s. Its figures equal
clean6's: setup +0.464 ns, hold +0.121 ns, 39.955 mW, 36,199 cells after synthesis, 2.975 m of
wire. The release runs after it compare against these.

The clean rebuild at the release bars
-------------------------------------

Run clean6 is ``SIGNOFF_RELEASE=1 SIGNOFF_CORES=12 make signoff`` in a clean clone of commit
17ac5b0, with ``build/`` on an empty folder, started at 08:23. It rebuilt route-7 from
synthesis to the GDS in about 7 minutes, then ran ``signoff run signoff/demod.toml --release -j
12`` beside the project's own checks. The ECO series is empty, so the script built no ECO and
said so. ``make signoff`` ended at 09:46, after 1 h 23 min, with ``13 passed, 0 failed``. The
GDS has sha256 36ec945e352ecf56ef3af86890ca680b3dcf318054ca290e0a677cad768e3b2a, the same as
the working build of route-7-c5.

An earlier clean run, clean5, of the same sources and flow at a commit that was not kept
gave the same GDS, the same verdict and the same figures (1 h 26 min). Clean6 replaces it as
the release run, because its commit is on the main branch.

The sign-off run ended (``verdict.log`` of the run)::

    PASS  lvs          25 of 25 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 3796 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       21 of 21 items passed, 715 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pairs_per_ms=24998 synth_cells=36199 die_area_um2=1.3177e+07 core_area_um2=8.4083e+06 cell_area_um2=8.0229e+05 wire_length_um=2.9748e+06 power_mw=39.955 period_ns=11.76 setup_slack_ns=0.46379 hold_slack_ns=0.12061 timed_endpoints=49328 exceptions=35 excepted_endpoints=536 max_delays_ns=83.52
    SIGNOFF PASS demod: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check printed N/A, since the clean clone has no copy of the locked limits beside it.
``signoff lock`` in the working checkout passed (``LOCK PASS``, 0 of 1 locked files missing or
changed). The faults check planted 21 faults, the new ``bist_done_tied`` among them::

    bist_done_tied | caught by bench:run/test=bist: BENCH FAIL, after: [882.042 us] ERROR BIST_DONE enabled: irq is 0 after edge W + L + 2, expected 1

The project's own checks all passed:

======================  ==========================================================================
Check                   Result in clean6
======================  ==========================================================================
``bank-paths``          every bank path met, worst +1.624 ns setup (slow), +0.138 ns hold (fast)
``check-floorplan``     utilization 52.37% placed and 52.74% routed (core less keep-out), chains of
                        1,725, 1,724, 1,725 and 1,724 flops
``xcheck``              no control output unknown after reset
``scan-shift``          all four chains shift; the capture unloads no unknown, none masked
``bank-latency``        7 cycles on every read, 17,340 to 17,437 reads a bank checked
``regress``             24 of 24 runs passed in 280 s
``revision-straps``     all 8 straps on Metal1, Via1 and Metal2 alone
``keepout-density``     worst Activ window 34.11% without the keep-out's fill, Metal5 27.95%
``fault-scan``          the misorder, swap, cut and open copies each fail
``current-density``     worst segment at 0.111 of its limit, on ``VSS`` Metal1
``views``               every view written and checked against the sign-off run
======================  ==========================================================================

Figures
-------

=================================  ===================  ===================
Figure                             route-6 (clean4)     route-7 (clean6)
=================================  ===================  ===================
Setup slack, func, slow corner     +0.534 ns            +0.464 ns
Hold slack, worst mode and corner  +0.007 ns            +0.121 ns
Hold, shift and capture, fast      +0.007 ns            +0.121 ns
Clock skew, slow corner            0.455 ns             0.227 ns
Port skew, slow corner             0.365 ns             0.131 ns
Clock slew, typical                63.8 ps              65.8 ps
Cells after synthesis              35,295               36,199
Scan flops, chains                 6,895, 4 chains      6,898, 4 chains
Spare cells                        598 (23 groups)      572 (22 groups)
Decap cells under the windows      none                 41,764
Worst Activ window, no fill        23.84%               34.11%
Workload power (sign-off)          39.69 mW             39.96 mW
Static IR drop                     0.187%               0.191%
DC current density, worst          0.170                0.111
Wire length                        2.950 m              2.975 m
Coverage, lines and branches       99.7%, 99.6%         99.86%, 99.81%
Mutants caught                     28 of 30, 19 of 20   27 of 30, 19 of 20
Planted faults caught              20 of 20             21 of 21
Sign-off bench                     18.7 s (loaded)      23.1 s (loaded)
=================================  ===================  ===================

The worst setup path is the LLR port, ``data_q[2]`` to ``llr_data[2]``, at +0.464 ns, 0.07 ns
below route-6's, because the far east pads lengthen its wires and the clock stage repairs setup
only to its 0.3 ns margin. The port's hold at the fast corner is +0.34 ns (route-6: +0.105 ns).
The worst hold is now the same +0.121 ns in every mode at the fast corner, after the timing
ECO stage raised the SRAMs' BIST inputs to the test modes' +0.05 ns target.

LVS with the decaps
-------------------

Run lvs14-1 ran sign-off's ``lvs`` check alone on a working build of route-7, before the clock
closure, to see the 41,758 decaps under the keep-out's windows through LVS before the release
run: ``signoff run signoff/demod.toml --only lvs -j 4``. It passed 25 of 25 items in 2,006 s.
The netlist with supplies of the hand-off views now keeps the decaps, so that an LVS of the GDS
against it finds their transistors.

Extra DRC rules
---------------

Run extra10 ran the kit's extra rules on the same GDS (sha256 36ec945e...3b2a, built in the
working checkout at commit 17ac5b0 and equal to clean6's) in a drc run of its own, beside
clean6: ``signoff run signoff/demod_extra_rules.toml --only drc -j 4``, 1 h 18 min. Each of the
six parts of the maximal rule set printed ``Number of DRC errors for maximum rule set: 0``::

    PASS  drc          3 of 3 items passed, 4651 s
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Run extra9 had found the same on the identical GDS of clean5 (5,572 s).

Power, continuous integration and the bench
-------------------------------------------

Run power-c6, ``make power-record POWER_RUN=power-c6`` on the same build, beside clean6 and
extra10, gave 39.874 mW on the workload in 24 min and refreshed *Power on the workload, layout
route-7*. Run power-c5 had given the same on clean5's build.

Run bench15i ran sign-off's bench check alone three times on the idle machine after clean6 and
extra10 (``signoff run signoff/demod.toml --only bench``, each with its own output folder, load
average 0.00 at the start): the twelve runs took 23.0, 26.1 and 24.1 s of simulation, against
the 40 s that sign-off asks. In clean6, beside extra10 and the power record, they took 23.1 s.
On the machine of clean5 the same three runs (bench14i) had taken 17.9, 18.3 and 17.5 s, so
this machine runs the bench about a third slower.

Run ci15, ``.ci/run`` on a clean clone of commit 17ac5b0 with an empty ``HOME``, passed 14 of
14 checks, 0 failed, in 10 min, from 11:40 to 11:50. Run ci14 had passed the same on the
machine of clean5.

Not run
-------

- The ECO stage and its sign-off, since the series is empty. The stage was exercised on a
  scratch series with route-6 standing in for the released layout (*Abingdon-DEMOD integration
  notes*, section Functional ECO).
- A trial metal change of a ``REVISION`` bit.
- LVS with the process monitor, which stays the test team's.
