Abingdon-DEMOD release notes
============================

Release 1.1
-----------

Release 1.1 is the chip as signed off at commit 977b34d: layout route-5, rebuilt from a clean
checkout of that commit by ``SIGNOFF_RELEASE=1 make signoff`` in run clean2, which ran sign-off
at the release bars and ended SIGNOFF PASS with every project script passing. The kit's extra
DRC rules ran on the same GDS in run extra6 and found no marker. The commits after 977b34d
change documents and run records only. *Whole sign-off of release 1.1* in ``runs/`` holds the
report lines and figures.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The pad ring stands 130 um from the die edge instead of 125 um, so that each bond pad's
  opening stands 25.7 um from the seal ring. The kit's extra rules recommend 25 um for wedge
  bonding (Pad.dR) and had found 20.7 um on release 1.0 (run extra5). The bond pad centres
  move 5 um inward and, on the west, north and south sides, up to 5 um along the side
  (*Abingdon-DEMOD pad list*). The QFN pin proposal and the bond order are unchanged. The
  core, the keep-out and the macro places are unchanged, and the monitor's straps and fill
  tiles in the keep-out are those of release 1.0.
* ``make signoff`` takes ``SIGNOFF_RELEASE=1`` to run the verdict at the release bars, so one
  clean run gives the release verdict and every project script on one build.
* GDS with seal ring and fill: ``make gds``, sha256
  a456a48446c738c5fd3c969988971db8bf3347e46e19f2813d8a92abc45a571d.

=================================  ==============  ==============
Figure                             1.0 (clean1)    1.1 (clean2)
=================================  ==============  ==============
Setup slack, func, slow corner     +0.538 ns       +0.603 ns
Hold slack, worst mode and corner  +0.054 ns       +0.085 ns
Workload power                     37.7 mW         37.9 mW
Static IR drop                     0.134%          0.151%
DC current density, worst          0.164           0.198
Utilization                        52.0%           52.1%
Wire length                        2.612 m         2.603 m
Extra DRC rules                    68 Pad.dR       0 (extra6)
=================================  ==============  ==============

Open items
~~~~~~~~~~

The open items of release 1.0 stand, but for the bond pad distance to the seal ring, which
release 1.1 meets: the simultaneous switching of the LLR port (unchanged, since the east pads
did not move along their side), the Activ density over the keep-out after the monitor's
insertion (23.55%, 9,297 um² short, run monitor-3) and LVS with the monitor. The known
weaknesses of release 1.0 stand too, and a scan capture now leaves 512 of the 640 SRAM-fed
flops unknown (448 on release 1.0), all of them marked in the scan description.

Release 1.0
-----------

Release 1.0 is the chip as signed off at commit a5a449b: layout route-4, rebuilt from a clean
checkout of that commit by ``make signoff`` in run clean1, which ended SIGNOFF PASS with every
project script passing, and run release1 at sign-off's release bars on the same build, which ended
SIGNOFF PASS. The commits after a5a449b change documents and run records, and one (4dc74d2)
merges two identical files of Verilator cell models, after which ``make bank-latency`` and
``make regress`` passed again. *Whole sign-off of release 1.0* in ``runs/`` holds the report lines and figures.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==========================================================
Item                           Where
=============================  ==========================================================
RTL, 26 files                  ``rtl/``, frozen since commit 17d4ebe but for the fix of
                               design review case 22 (commit c2dea7d)
Testbench and unit tests       ``tb/demod_tb.sv`` (eight sign-off runs), ``tests/unit/``,
                               the long regression ``make regress``
Constraints by mode            ``constraints/demod_func.sdc``, ``demod_shift.sdc``,
                               ``demod_capture.sdc``
Flow                           ``Makefile``, ``flow/`` (floorplan, pads, grid, scan,
                               placement, clock trees, routing, timing ECO, finish, GDS)
GDS with seal ring and fill    ``make gds``, sha256 0297fea5507d8fee653694d78b4eff5a30ed31dfbf2249f4839775be98833bbb
Hand-off views                 ``make views``: LEF, Liberty at the slow and fast corners,
                               netlists, SPEF, SDC, scan description
Pad list with bond order       ``doc/pad_list.rst``, with bond pad centres
Integration notes              ``doc/integration.rst``: package, board, power, keep-out and
                               monitor insertion, views, scan, functional ECO
Sign-off configuration         ``signoff/``, with 18 planted faults
=============================  ==========================================================

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout route-3 was signed off in run full5. A reading of that design found ten gaps in the
tests (cases 20 to 29 of *Abingdon-DEMOD design review*), and the tests added for them found
one fault in the design:

* ``CTRL.DATAPATH_RESET`` did not reset the link receiver, so a symbol-0 header sent during the
  reset entered the link FIFO after the release (case 22). The receiver now takes the FIFO's
  write-side reset, and the first link edge taken after ``rst_n`` moved later, as
  *Abingdon-DEMOD interface*, section Resets, gives it.
* The clock step could hang an SRAM clock on a tree buffer already at Liberty's fanout limit.
  It now passes over such taps.
* The kit's extra DRC rules found 525 filler width and space markers on the fill of route-3.
  Each fill square now keeps one rectangle, and the keep-out's fill comes from the DEF's
  placement blockage.
* New: the timing ECO stage, the functional ECO targets with their own sign-off
  configuration, the hand-off views, the scan description, the monitor insertion script, bond
  pad coordinates and the QFN pin proposal, the switching estimate of the LLR port, the bank
  latency assertions and the reset tests.

Known weaknesses
~~~~~~~~~~~~~~~~

* The bank-latency assertions run wherever the crossbar's RTL is simulated, but not in the
  gate-level simulations, whose netlists have no crossbar module.
* Mutant 3 (an equalizer valid that no reset clears) survives, because the demapper drops the
  stale item before a slot start, so no pin changes. Mutants 29 and 99 fail only the unit
  tests, which sign-off's mutation check does not run.
* The first link edge taken after ``rst_n`` crosses from ``core_clk`` into ``link_clk``, so at
  the pins it is known to one ``link_clk`` edge only.
* The sign-off bench compares block 0 of the workload slot; the whole 16QAM slot at the link
  peak, and BPSK and QPSK over a whole slot, run only in ``make regress``.
* A scan capture leaves the 640 flops fed by SRAM outputs unknown; the tester must mask them.
* GatPoly has no fill; the row fillers' dummy poly meets the kit's global minimum.

Open items
~~~~~~~~~~

=================================================  ============================================
Item                                               Reason
=================================================  ============================================
Simultaneous switching of the LLR port             the estimate gives 0.58 V of ground bounce
                                                   at an assumed 3 nH a supply pad, 1.46 times
                                                   the receiver's margin. It stays within the
                                                   margin at 2 nH or less. A third I/O supply
                                                   pair on the east side needs a pad-ring and
                                                   RTL change and a new sign-off, and was not
                                                   made in this release. The package team must
                                                   confirm the inductance first.
Activ density over the keep-out after insertion    without the keep-out's fill, one 800 um
                                                   window holds 23.55% Activ against 25% (run
                                                   monitor-2); the monitor must bring about
                                                   9,300 um2 of Activ
LVS with the monitor                               sign-off's LVS compares devices with the
                                                   database, so the monitor must enter the
                                                   database as a macro
Bond pad to seal ring (Pad.dR, recommended)        each of the 68 bond pads' openings stands
                                                   20.7 um from the seal ring, where the kit's
                                                   extra rules recommend 25 um for wedge
                                                   bonding (run extra5); the required 7.5 um
                                                   holds. Closed in release 1.1, whose pads
                                                   stand 5 um further in.
=================================================  ============================================
