Spare cells, first run
======================

The released layout had no spare cells, so every later fix would have needed new base layers.
Run spares-1 adds 23 groups of spare cells in the placement stage and takes the layout on to the
GDS. The sources were those of commit 44bec9f with the spare-cell changes, built in a folder of
their own::

    FLOW_RESULTS=build/spares/flow make BUILD=build/spares/flow place
    FLOW_RESULTS=build/spares/flow make BUILD=build/spares/flow gds
    FLOW_RESULTS=build/spares/flow make BUILD=build/spares/flow spares-list

Placement before the change (run spares-0) was taken in the same folder from the same floorplan.

What was inserted
-----------------

Each group holds 4 ``sg13g2_nand2_2``, 4 ``sg13g2_nor2_2``, 4 ``sg13g2_inv_2``, 3 ``sg13g2_buf_2``,
3 ``sg13g2_mux2_1``, 2 ``sg13g2_xor2_1`` and one ``sg13g2_dfrbp_1``, with 5 ``sg13g2_tielo`` cells
that hold the 37 tied inputs at no more than Liberty's fanout limit of 8 each. None of these cells
is on the flow's dont_use list. The gate outputs and both flop outputs are open. Each flop is
clocked from the core_clk pad net and reset from the net that leaves the core reset
synchronizer's test bypass, so only D is tied.

=====================  ==========================
Figure                 spares-1
=====================  ==========================
Groups                 23 (4 at units, 19 on the grid)
Cells                  598 (26 a group)
Area                   7,261 um2 (315.7 um2 a group)
Utilization            51.8% to 51.9%
=====================  ==========================

Utilization is the floorplan check's (cells and macros over the 8.25 mm2 of core less the
keep-out). The spares take 0.09 points of it.

The rows hold about 4.7 mm2, the core less the keep-out and the 3.55 mm2 of macros, less the
halos. Twenty groups on that area would stand about 485 um apart. A 480 um grid left 24 grid
groups (28 in all, 8,840 um2), over the budget, while 500 to 540 um all left 19, so the pitch is
520 um. A grid point that falls off the rows takes the nearest spot within a quarter pitch where
three rows hold a whole group, or is dropped. The four unit groups stand within 2 um of the
centroids of the placed cells of ``u_core.u_equalizer``, ``u_core.u_demapper``,
``u_core.u_deinterleaver.u_bank_crossbar`` and ``u_core.u_reg_file``::

    place: 23 spare groups, 598 cells, 7,261 um2

The table of groups is *Spare cells*, generated from the finished database.

Where in the flow
-----------------

``flow/spares.tcl`` is sourced by the placement after the timing-driven global placement and
before ``repair_design`` and legal placement:

- The scan swap is already done in the floorplan stage, so the spare flop stays a plain flop.
- The chains are already stitched, so no spare flop joins one.
- The global placer would move the groups, and only placed cells give the units' centroids.
- Repair still runs after it, so the 23 new loads on the core reset net are buffered like any
  other net. Repair found one more slew and one more capacitance violation than in spares-0, and
  one fanout violation, and inserted 67 more buffers.
- Legal placement settles each group on the rows around its spot, in a block of at most
  45 x 23 um.

Every spare cell and tie net is marked dont_touch. The routed database still holds the mark on
all 598 cells and 115 tie nets.

How the later stages kept them
------------------------------

The spare cells were counted in each stage's DEF, and the finished database was read by
``flow/spare_list.tcl``, which also fails on a missing or changed cell, an input off its tie, a
driven output, or a flop clock not driven by a clock-tree buffer.

==========  ===========  ==================================================
Stage       Spare cells  Notes
==========  ===========  ==================================================
place       598          legalized, check_placement clean
cts         598          each flop a leaf on a clock-tree buffer, no resize
route       598          fill placed around them, 0 router markers
eco         598          no violation, no repair round, layout unchanged
finish      598          598 in the netlist, every group complete
==========  ===========  ==================================================

Timing at placement
-------------------

Timing is at the slow corner with ideal clocks and placement parasitics, as in
``build/spares/flow/place/groups.txt``.

==================================  ============  ============
Figure                              spares-0      spares-1
==================================  ============  ============
Setup WNS                           +0.021 ns     +0.021 ns
Setup TNS                           0             0
Hold WNS (ideal clocks)             -0.680 ns     -0.680 ns
core_clk                            +0.71 ns      +0.71 ns
llr_clk                             +0.02 ns      +0.02 ns
link_clk                            +3.47 ns      +3.47 ns
Asynchronous (resets)               +3.91 ns      +3.90 ns
Path delay (scan hops)              +2.45 ns      +2.45 ns
Cell area after legal placement     721,404 um2   729,697 um2
Buffers inserted by repair          489           556
Global-route wire length            3.382 m       3.406 m
Global-route overflow               5 tracks      4 tracks
==================================  ============  ============

The cell area grew 8,293 um2, of which 7,261 um2 are the spares and the rest the buffers and
resized drivers of the core reset net. After the clock tree, at the slow corner, setup WNS was
+0.302 ns and hold WNS +0.154 ns. The finished layout met setup by +0.715 ns and hold by
+0.181 ns at the slow corner, and by +3.788 ns and +0.086 ns at the fast corner::

    timing: at slow_1p08V_125C, setup WNS 0.715 ns, TNS 0.000 ns, hold WNS 0.181 ns, TNS 0.000 ns
    timing: at fast_1p32V_m40C, setup WNS 3.788 ns, TNS 0.000 ns, hold WNS 0.086 ns, TNS 0.000 ns

The last global route of the route stage left 4 tracks over the adjusted capacity on 4 edges,
none short of tracks, and the router left 0 markers.

Scan, equivalence, LVS and floorplan
------------------------------------

The scan description lists the spare flops apart from the chains and fails where a spare flop
sits on a chain, or where a flop without a scan input is no spare. The scan shift check passed
on the finished netlist with the four chains unchanged (1637, 1636, 1640 and 1633 flops)::

    scan-description: 23 spare flops, none on a chain
    scan: PASS

Equivalence of the placed netlist with the RTL passed without taking the spares off the
netlist copy. The proof had the same 3,087 compare points as the placement of spares-0, so the
unobservable spares add none. The equivalence script now takes ``EQUIV_ROOT`` for a build folder
beside ``build/``::

    equiv: place PASS, equal to the RTL in 32 s (3087 compare points, 14 outputs, 10 black boxes at their pins, synthesis stages used; scan_en held at 0, glitches and crossings not checked)

Sign-off's LVS check passed on the GDS, with a copy of the sign-off configuration whose files
are those of the spares-1 folder (``signoff run ... --only lvs``, 46 min)::

    PASS  lvs          26 of 26 items passed, 2738 s

The floorplan check passed on the placement::

    check: cells 729697 um2, macros 3550211 um2, core less keep-out 8248318 um2, utilization 51.9%
    check: floorplan holds

Each new check was seen to fail on a bad input. The list generator, on a copy of the finished
database with ``spare_g05_xor1`` removed, stopped with
``spares-list: group g05 has 1 sg13g2_xor2_1, expected 2``. The scan description, on a netlist
copy with a chain flop renamed ``spare_bad_flop0``, failed with
``1 spare cells are on a chain``, and on a copy with ``spare_g05_flop0`` renamed
``u_core.extra_flop`` it failed with ``1 flops without a scan input are no spares``.

What was not checked
--------------------

The timing ECO found no violation, so no repair round ran with the spares in place, and their
dont_touch marks were never put to the test there. The functional ECO flow was not run on this
layout. Sign-off's DRC, slack and electrical checks were not run on spares-1.

The equivalence fault run (``make equiv-fault``) failed on this build, with and without the
spares, because the placed netlist holds no ``sg13g2_and2_1`` on two equalizer estimate bits for it
to change::

    equiv: fault FAIL no AND gate on two equalizer estimate bits was found (1 s)
