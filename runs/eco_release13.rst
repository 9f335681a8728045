Release 1.3 ECO layout
======================

Release 1.3 adds ``STATUS[5]`` (``BIST_DONE``), ``IRQ_ENABLE[5]`` and ``REVISION`` to route-6 in
metal alone. Runs eco13-1 and eco13-2 built the ECO with ``make eco-functional eco-gds`` on
route-6 as run clean3 left it, and run eco-trial1 ran sign-off's checks that do not need the
patched bench on eco13-2.

Gate count and spare groups
---------------------------

The route-6 netlist already holds the write strobes of ``IRQ_ENABLE`` (``_26713_``) and of
``STATUS`` (``_26662_``, active low) and the read decodes of 0x07 (``_26527_``) and 0x08
(``_26541_``), each checked by evaluating its cone over every address and strobe state. No net
decodes 0x12, so the REVISION decode is built from ``_26519_`` (bits 6 and 5 low), ``_26523_``
(bits 3 and 2 low) and address bits 4, 1 and 0. The read values of bits 5 and 0 are the
inputs of the holding register's enable gates (``_54902_``, ``_54856_``).

The change takes 3 flops, 7 multiplexers, 6 NAND, 6 NOR and 5 inverters, 27 cells, with no
buffer. The ``registers`` group holds 4 NAND gates against the 6 that a NAND-only form needs,
so the status bit uses NOR forms on the flops' Q_N outputs, and multiplexers serve as OR gates
(select and A1 on one net) and as gates that pass A0 while the select is 0 (A1 on its tie
net). ``registers`` takes the status bit, its clear, the ``irq`` term and the read of bit 5,
``g07`` the enable bit, and ``g02`` the previous ``DONE`` with its event and the REVISION
decode. ``doc/eco_spare_use.rst`` lists every cell with its pins and nets.

Runs
----

eco13-1 routed the changed nets with every other net held and passed its timing, but sign-off's
frozen check failed on four held layers::

    fail layer/Via4: 1 changes: _28883_ (Via4_YX gone from 1366.08 1251.18)
    fail layer/Metal5: 1 changes: _28883_ (TopVia1EWNS gone from 1332.66 1326.36)
    fail layer/TopVia1: 1 changes: _28883_ (TopVia1EWNS gone from 1332.66 1326.36)
    fail layer/TopMetal1: 1 changes: _28883_ (TopVia1EWNS gone from 1332.66 1326.36)

``_28883_`` is the input of the ``irq`` flop, which stands 460 um north of the register file,
and the released router took it up to TopMetal1. Moving the flop's D pin to the new OR gate
made the net a changed one, so it lost its wires and came back on Metal1 to Metal4. In eco13-2
bit 5 joins the term of bit 4 ahead of the last gate instead (``_57167_`` C), so ``_28883_``
keeps its pins and its wires, and the layout step now stops on any changed net with a wire
above Metal4.

The first routing trial left two markers where released Metal2 wires covered spare pins that
had never been routed: the output of ``spare_registers_mux2`` beside
``bist_mask_low[6]``, and the tie net of ``spare_g02_xor1`` against ``_03987_``. The read of
bit 5 moved from ``spare_registers_mux2`` to an inverter pair and a NAND gate, and the two
released nets ``_03987_`` and ``_07023_``, both on Metal1 to Metal3 alone, are routed again
with the change. Then the router left no marker.

=========================================  ============================================
eco13-2                                    Figure
=========================================  ============================================
Spare cells used                           27 (registers 15, g07 3, g02 9)
Nets routed again                          60, with 2 released neighbours; 2 tie nets
                                           keep their tie cell alone
Nets held as special wires                 43,025
Global and detailed route, 8 threads       0.7 s and 34 s, 0 markers
Frozen check (eco-frozen2)                 13 of 13 items; cells added, removed,
                                           resized and moved 0; 62 nets rerouted
=========================================  ============================================

Timing
------

The layout step extracts the spliced layout and times it in sign-off's way, one corner and
mode a session. ``make eco-timing`` gives the worst paths through the spare cells in use and
the LLR port, for route-6 and eco13-2 (figures in ns). eco13-1 read the same but for hold in
the shift and capture modes, +0.007 at the fast corner and +0.115 at the slow one.

=======  ======  ===============  ===============  ===============  ===============
Mode     Corner  Setup, route-6   Setup, ECO       Hold, route-6    Hold, ECO
=======  ======  ===============  ===============  ===============  ===============
func     slow    +0.534           +0.534           +0.191           +0.191
shift    slow    +26.896          +26.896          +0.116           +0.110
capture  slow    +24.461          +24.461          +0.116           +0.110
func     fast    +3.796           +3.796           +0.067           +0.070
shift    fast    +34.436          +34.436          +0.007           +0.005
capture  fast    +27.731          +27.731          +0.007           +0.005
=======  ======  ===============  ===============  ===============  ===============

==========================  ===========================  ================================
Path                        Slow corner                  Fast corner
==========================  ===========================  ================================
New logic, setup (func)     +6.164, ``rd_addr[6]`` to    +9.752
                            ``rd_hold[0]``
New logic, hold (func)      +0.730                       +0.244, ``spare_g02_flop0``
                                                         to ``bist_mask_low[6]`` SCD
New logic, hold (shift)     +0.758                       +0.244, the same chain link
LLR port, route-6 and ECO   setup +0.534, hold           setup +3.796, hold +0.105
                            +2.222, both equal           both equal
==========================  ===========================  ================================

No spare buffer was needed. The worst hold in the shift and capture modes stays the SPI write
toggle into its synchronizer (*Clock skew of release 1.2*), 2 ps less than in route-6 at the
fast corner and 6 ps less at the slow one. That path has no changed cell or net, so the
difference comes from the coupling of the rerouted neighbours, which was not traced further.

Sign-off checks of eco13-2 (eco-trial1, record7)
------------------------------------------------

``signoff run signoff/demod_eco.toml`` with every check but those of the bench (bench,
coverage, mutants, gatesim, faults) and the goals and record passed design, size, structure,
crossings, antenna, placement, equiv, grid, parasitics, electrical, slack, corners, macros,
power, constrained, clocks, sdc, exceptions, ir, routing, rtl and lvs. The rtl check compared
the ECO netlist with the patched RTL, with 764 of 23,690 compare points on random cycles, as for
release 1.2. This run's configuration did not yet leave out the kit's extra DRC rules, so its
drc check ran them too, on the same GDS that the clean run rebuilt (sha256 ``acfeae4c...a50f``).
Its main deck left only the Pad.fR markers inside the pads (977, which sign-off does not
count), and the density deck and five of the six parts of the extra rules left none.

``signoff run signoff/demod_eco.toml --only size,placement,routing,power,slack,exceptions,constrained --record``
and ``--only design,bench --record`` wrote the ECO's 14 figures to ``runs/signoff.csv`` for the
release bars (run record7). Against route-6: hold slack +0.005 for +0.007 ns, setup the same,
9 more timed endpoints, wire length 2.959 for 2.951 m, power 39.696 for 39.691 mW.

The patched bench
-----------------

``eco/bench_bist_done.patch`` changes ``tb/demod_tb.sv`` and the SPI unit bench in the copy
and adds the planted fault. The new cases sit in the eleven runs that the bench had:

==============  ===================================================================================
Run             New case
==============  ===================================================================================
``bist``        ``irq`` sampled after edges W + L - 1 to W + L + 3 reads 0, 0, 0, 1, 1, so the bit is
                set on W + L + 1; a start while busy and ``CTRL.DATAPATH_RESET`` in mid-test change
                neither ``STATUS`` nor the edge; ``STATUS`` reads 0x21 after the test; ``irq`` falls
                with ``IRQ_ENABLE[5]`` off and rises when it is enabled while the bit is set; a write
                of 0x20 clears the bit and one of 0x01 does not
``bist_stuck``  a write of 1 to ``STATUS[5]`` on exactly W + L + 1 leaves the bit set (the event
                wins); a start after a finished test and ``CTRL`` writes leave it set
``bist_reset``  ``rst_n`` in mid-test leaves ``STATUS`` at 0x00, and a later test sets the bit
``test_mode``   a test that ends in test mode sets the bit on W + L + 1 and ``irq`` on W + L + 2
``spi``         ``REVISION`` reads 0x01 and ignores writes; ``IRQ_ENABLE`` reads back 0x3F
==============  ===================================================================================

The sign-off bench passed on the patched RTL in 33.8 s of simulation (``rtl_simulation_s`` of
the bench check, with other runs loading the machine; the machine was never idle while it ran),
against 40.3 s for release 1.2's bench in run clean3 under load. The patched bench run against
the release 1.2 RTL failed five runs (spi, test_mode, bist, bist_stuck, bist_reset), for
example ``register 12 reads 00, expected 01``. The planted fault ``bist_done_tied`` (the set of
the bit tied off) failed run bist: ``irq is 0 after edge W + L + 2``.

Sign-off's draw of mutants from the patched RTL caught 28 of 30 and 19 of 20, as for release
1.2, with the same three survivors, and it drew no mutant in the new logic. Three other draws
(``--seed`` 1 to 3, for review only) drew two in the new logic, ``bist_done_seen`` stuck at 0
and the ``irq`` OR inverted, and both were caught. Eleven mutants planted by hand in the new
logic (set tied off, clear over event, set on the level of ``DONE``, set a cycle late, ``irq`` a
cycle early, ``IRQ_ENABLE[5]`` ignored or stuck at 0, ``bist_done_seen`` inverted, clear stuck at
1, bit 5 without reset, ``REVISION`` 0x00) were all caught.

Masks
-----

``make eco-masks`` compared the GDS of eco13-2 with route-6's over 56 layer and datatype pairs
in 282 s, with four workers::

    masks: Metal4.drawing 50/0 changed-allowed: 173 XOR polygons, 1006.886 um2, 0 texts differ, changed
    masks: Metal5.drawing 67/0 held: 0 XOR polygons, 0.000 um2, 0 texts differ
    masks: TopMetal1.drawing 126/0 held: 0 XOR polygons, 0.000 um2, 0 texts differ
    masks: PASS (282 s)
    masks: changed masks: Metal1 (changed-allowed), Metal2 (changed-allowed), Via1 (changed-allowed),
      Via2 (changed-allowed), Metal3 (changed-allowed), Via3 (changed-allowed), Metal4 (changed-allowed)

``make fault-masks`` moves one TopMetal1 shape of route-6 by 0.5 um, and the comparison fails on
it.

Not run
-------

Gate-level simulation, coverage, the faults check, the goals and the whole run at the release
bars ran only in the clean run clean4 (*Whole sign-off of release 1.3*). The sixth part of the
extra DRC rules (extra0) had not ended in eco-trial1 when it was stopped to free memory for the
other runs; the extra rules ran again on clean4's GDS in a run of their own (*Whole sign-off of
release 1.3*).
