Abingdon-DEMOD release notes
============================

Release 1.5, sources and testbench
----------------------------------

Release 1.5 will be a full mask set of the same chip with its workload power cut. The sources
and the testbench come first, before any change for power, and fix what a hand-off reading of
release 1.4 found in the memory test, the memory bypass and the documents. Their layout
route15, with route-7's floorplan and flow, is signed off (run clean7, SIGNOFF PASS and every
project script, *Whole sign-off of the release 1.5 sources*), but it is not the release 1.5
mask set: the power work and its layout route-8 are still to come, and route15's clock skew
(0.289 ns) and port skew (0.159 ns) are over the 0.25 and 0.15 ns goals that route-7 met.
Release 1.4 stays the released part.

* ``REVISION`` reads 0x03. The testbench's ``spi`` run takes the expected value from its
  plusarg ``+revision=03`` and fails without it.
* ``BIST_STATUS[2]`` ``OVERLAP`` is set when ``test_mode`` is seen high during a memory test and
  cleared on the start edge and by ``rst_n``, so a tester can tell a test that ``test_mode``
  overlapped from a pass (*Abingdon-DEMOD interface*, section Memory test).
* Every stage of the memory test's compare is gated by ``test_mode`` and by a synchronized copy
  of it, which stays high for three edges after the pin falls. On release 1.4 a good bank could
  set its fail flag when ``test_mode`` fell between a read and its compare.
* The interface says that test mode masks the memory test's hold of the datapath, that a scan
  shift leaves ``OVERLAP`` arbitrary, and which write pins the bypass folds in.
* The testbench, the unit tests of the memory test and of the deinterleaver, and the scan check
  are stronger (*Release 1.5 sources and testbench* in ``runs/``).
* The clock stage no longer hangs a branch on a tap whose wire to the new buffer, or the
  buffer's wire to its sinks, is longer than 1.3 mm, because the placement estimate makes such a
  wire slower than its route does.
* ``scan_en`` is timed in the capture mode as an input against ``core_clk``, 5 to 20 ns after
  the edge, for both its fall after the last shift edge and its rise after the capture edge.
  Earlier releases held it by case analysis in every mode, so none of its 6,995 paths was
  timed. The integration notes' test settings and the scan description give the window, and
  ``make scan-enable-paths`` reports the worst setup and hold of those paths on the finished
  layout. The capture mode is timed at 50 ns, the tester's 20 MHz.
* The interface gives the delay of the status events and of a rise of lock after the link word
  that causes them, where ``BLOCK_DONE`` falls before a block's last pair, and the first pair of
  each block after the link word that completes it, and it corrects the rule for a memory-test
  write on the test's last edge and what the SPI port does in test mode.

Release 1.4
-----------

Release 1.4 is a full mask set of the same chip in the same package and bond order: a new
layout, route-7, built from the sources, which now carry release 1.3's change. It also takes
the fixes that only a new layout can bring, and those that the test team would otherwise have
carried. It changes no target on purpose, and nothing for power.

Release 1.4 is signed off at commit 17ac5b0. Run clean6, ``SIGNOFF_RELEASE=1 make signoff`` from
a clean clone of that commit, rebuilt route-7 and ran its sign-off at the release bars with every
project script: SIGNOFF PASS for ``demod``. The kit's extra DRC rules ran on the same GDS in run extra10 and found no
marker, and the hand-off views passed their checks in clean6. *Whole sign-off of release 1.4* in
``runs/`` holds the report lines and figures, and *Layout route-7 of release 1.4* and *Clock and
timing closure of route-7* the layout runs. Releases 1.2 and 1.3 rebuild from commit e27b07b.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.3's change is in ``rtl/`` and ``tb/``: ``STATUS[5]`` ``BIST_DONE``, ``IRQ_ENABLE[5]``
  and ``REVISION`` as *Abingdon-DEMOD interface* gives them. ``REVISION`` reads 0x02 on a 1.4
  part (0x01 on 1.3, 0x00 on 1.2). Its eight bits come from the placed cluster ``u_revision``,
  where each bit's buffer is strapped on Metal1, Via1 and Metal2 to one of a tie-high and a
  tie-low cell beside it. ``make revision-straps`` lists each strap's layers from the routed
  layout and fails past Metal2. Each bit that reads 0 was mirrored so that its strap stays on
  those layers, which leaves the unused tie-high cell beside the buffer's output, so a later
  metal change of such a bit needs Metal3 and Via2 as well (*Abingdon-DEMOD integration
  notes*, section REVISION straps). An earlier version of these notes said that a change
  touches Metal1, Via1 and Metal2 alone, which does not hold for route-7.
* Memory bypass for scan capture. With ``test_mode`` high each SRAM wrapper passes its write
  data, with the address and write enable folded in by XOR, to the core instead of the macro's
  read data, so a scan capture leaves no flop unknown and the scan description marks none
  ``sram``. Every compare of the memory test is gated off while ``test_mode`` is high, so a test
  that ``test_mode`` overlaps gives no result and must be run again with it low. Reception in
  test mode gives meaningless soft bits. Func mode and the 7-cycle bank latency are unchanged.
* The memory-test port logic of the three SRAM wrappers is one module, ``sram_test_port``, with
  the address width and the compare delay as parameters.
* East pads. The seventeen east pads stand at the 177 um pitch of the other sides, centred on
  the side, in the same bond order, so no east bond wire is longer than the other sides'
  (*Abingdon-DEMOD pad list*). Every LLR pad, the forwarded clock's too, has one
  ``sg13g2_buf_8`` at the core's edge, so the port's clock and data wires end alike. The LLR
  registers stay at the spine's east end.
* Clock stage. Each clock multiplexer's test input, each SRAM clock and each clock gate's branch
  is placed by the measured landing of its registers, measured again after repair and on the
  routes, and the stage stops when a test-input or gated branch ends more than 0.1 ns from its
  target (*Clock and timing closure of route-7*).
* Activ density. Decap cells take the fillers' place in the rows under the 800 um windows over
  the process-monitor keep-out, placed before detailed routing. With the keep-out's fill deleted
  the worst window holds 34.11% Activ against the kit's 25%, so the monitor need bring no
  Activ of its own. The netlist with supplies keeps the decaps for LVS.
* The ECO series in ``eco/`` is empty, since its change is in the sources. The ECO stage starts
  from route-7's routed layout and runs only with a series.
* GDS with seal ring and fill: ``make gds``, sha256 36ec945e352ecf56ef3af86890ca680b3dcf318054ca290e0a677cad768e3b2a.

=================================  ==============  ==============
Figure                             1.3 (clean4)    1.4 (clean6)
=================================  ==============  ==============
Setup slack, func, slow corner     +0.534 ns       +0.464 ns
Hold slack, worst mode and corner  +0.005 ns       +0.121 ns
Clock skew, slow corner            0.455 ns        0.227 ns
Port skew, slow corner             0.366 ns        0.131 ns
LLR port hold, fast corner         +0.105 ns       +0.34 ns
Cells after synthesis              35,144          36,199
Spare cells                        571, 23 groups  572, 22 groups
Scan chains                        1,724, 1,724,   1,725, 1,724,
                                   1,727, 1,723    1,725, 1,724
Flops masked in scan capture       645             none
Worst Activ window, no fill        23.84%          34.11%
Workload power                     39.70 mW        39.96 mW
Static IR drop                     0.187%          0.191%
DC current density, worst          0.170           0.111
Wire length                        2.959 m         2.975 m
Extra DRC rules                    0 (extra8)      0 (extra10)
=================================  ==============  ==============

The LLR port is the worst setup path of route-7, 0.07 ns below route-6's, because its far pads
lengthen the wires. Its hold at the fast corner rose from +0.105 to +0.34 ns.

Fate of release 1.3's open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ============================================
Item of release 1.3                                Fate in release 1.4
=================================================  ============================================
Activ density over the keep-out after insertion    closed: 34.11% in the worst window without
                                                   the keep-out's fill (``make keepout-density``
                                                   in run clean6); the monitor needs no Activ
LVS with the monitor                               stands, the test team's after the insertion
Two released nets rerouted beside spare pins       gone with the ECO; route-7 is a new layout
Shift and capture hold of +0.005 ns                +0.121 ns at the fast corner, against a
                                                   +0.05 ns target
Clock and port skew of 0.455 and 0.366 ns          0.227 and 0.131 ns, against 0.25 and 0.15 ns
ECO equivalence in two steps                       no ECO in release 1.4; sign-off proves the
                                                   finished netlist equal to the synthesized
                                                   one and to the RTL
Scan capture of the SRAM-fed flops masked          closed by the memory bypass; no flop is
                                                   masked
Memory-test port logic repeated in three           one module, ``sram_test_port``
wrappers
No sign-off bench run sets a bank's fail flag      closed: ``bist_stuck`` for ``u_dint_bank3``
Mutant 102, the sorter not waiting                 stands as mutant 100 of the 1.4 draw; no
                                                   behaviour over the link's rate was found
                                                   that a user could rely on
``spi_cs_n`` high for 100 ns after ``test_mode``   stands, as the interface gives it
falls
East I/O supply paths of 2.0 nH or less            stands; the east pads keep their order among
                                                   the supply pads, so the estimate is 0.283 V
                                                   again
=================================================  ============================================

Open items
~~~~~~~~~~

=================================================  ============================================
Item                                               Reason
=================================================  ============================================
LVS with the monitor                               the test team's, after the insertion
=================================================  ============================================

Known weaknesses
~~~~~~~~~~~~~~~~

Those of release 1.2 stand but for the ones closed above. Release 1.4 adds these:

* Mutants 3, 7, 14 and 100 of the 1.4 draw survive sign-off's mutation check. Mutant 7, a bit
  of bank 0's bypass data stuck at 1, shows only in data read from a bank in test mode, whose
  soft bits have no meaning for the bench; scan patterns would see it, and none are run here.
  Mutant 100 needs a link faster than the interface allows.
* Reception in test mode gives meaningless soft bits, and lock need not rise there.
* The memory bypass adds a multiplexer to every SRAM read path. The bank paths keep +1.624 ns
  of setup against route-6's +1.635 ns.
* The test modes' hold target of +0.05 ns is met by the timing ECO stage, which adds about 280
  small buffers on the SRAMs' BIST inputs; the SRAM clock step still counts each macro's
  advance from its functional rows alone.
* The route stage judges the gated clock branches on global-route parasitics, and its trim
  buffers are about 0.1 ns each against a 0.05 ns tolerance.
* The spare grid keeps 22 groups, one fewer than route-6, because the crossbar's own group moved
  within the spare step's half-pitch of a grid point.
* The decap region under the keep-out's windows is given as coordinates in the flow's settings.
* No trial metal change of a ``REVISION`` bit was made, and a flip of a bit that reads 0 needs
  Metal3 and Via2.
* A good bank can set its fail flag when ``test_mode`` falls between a read of the memory test
  and its compare, because the bank's capture row was loaded through the bypass and the
  compare is gated by ``test_mode`` only at the compare edge.
* A test that ``test_mode`` overlaps ends with ``DONE`` set and may show clear fail flags, and
  nothing tells it from a pass.
* The power record's savings are estimates, and the 4 mA LLR pads that it proposes were not
  timed (*Power on the workload, layout route-7*).

Release 1.3
-----------

Release 1.3 is release 1.2 changed in metal alone, as a part that has taped out takes a change:
every cell of route-6 stays where it is, and only Metal1 to Metal4 with their vias change. It
adds two things that software asked for.

Release 1.3 is signed off at commit e27b07b. Run clean4, ``SIGNOFF_RELEASE=1 make signoff`` from
a clean clone of that commit, rebuilt route-6 and the ECO on it and ran sign-off of both at the
release bars, side by side with every project script: SIGNOFF PASS for ``demod`` and for
``demod-eco``. The GDS of the ECO has sha256
acfeae4cd69b2cba882e291374b6963175688dbb441edc6a0bbfd4095de6a50f, and route-6's is the one of
release 1.2. The kit's extra DRC rules ran on the ECO's GDS in run extra8 and found no
marker, and the ECO's hand-off views passed their checks in clean4. *Whole sign-off of release 1.3* in ``runs/`` holds the report lines and
figures, and *Release 1.3 ECO layout* the layout runs.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``STATUS[5]`` ``BIST_DONE`` is set in the cycle after ``BIST_STATUS.DONE`` rises, on edge
  W + L + 1 of a memory test, and ``IRQ_ENABLE[5]`` takes it into ``irq``, so the host need not
  poll ``BIST_STATUS``. The bit is write-1-to-clear like bits 4:0, an event wins over a clear in
  the same cycle, and ``rst_n`` clears it. A test that ``rst_n`` stops never sets it.
* ``REVISION`` at 0x12 reads 0x01. On a release 1.2 part the address is unlisted and reads
  0x00, so software can tell the two apart. *Abingdon-DEMOD interface*, section Registers,
  gives both parts' behaviour.
* The RTL and testbench change is a patch series in ``eco/``, applied to a copy, and the layout
  change is ``eco/bist_done_revision.tcl`` on route-6. ``make gds`` still rebuilds route-6 byte
  for byte.

Spare cells
~~~~~~~~~~~

The change takes 27 spare cells: 15 of the ``registers`` group, 3 of ``g07`` and 9 of ``g02``,
three flops, seven multiplexers, six NAND, six NOR and five inverters. Each of the three flops
takes D through a spare multiplexer with ``scan_en`` on its select, and the three are spliced
into scan chain 2, which now holds 1,727 flops. Two released nets beside spare pins, ``_03987_``
and ``_07023_``, were routed again on Metal1 to Metal3. Left in the three groups, ties aside:
3 buffers, 1 multiplexer and 2 XOR gates in ``registers``; 3 buffers, 4 inverters, 1 multiplexer,
4 NAND, 4 NOR and 2 XOR gates in ``g07``; 3 buffers, 3 inverters, 2 NAND, 2 NOR and 2 XOR gates
in ``g02``. The other 20 groups are untouched. *Abingdon-DEMOD spare cells of release 1.3*
lists every cell with its nets.

Changed masks
~~~~~~~~~~~~~

``make eco-masks`` compared the ECO's GDS with route-6's, layer by layer over the whole die, in
run eco13-2: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 change, with their fill. Every
base layer and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, so a
1.3 part needs seven new masks.

=================================  ==============  ==============
Figure                             1.2 (clean4)    1.3 (clean4)
=================================  ==============  ==============
Setup slack, func, slow corner     +0.534 ns       +0.534 ns
Hold slack, worst mode and corner  +0.007 ns       +0.005 ns
Hold slack, func, fast corner      +0.067 ns       +0.070 ns
Worst path of the new logic        none            +6.164 ns setup (slow),
                                                   +0.244 ns hold (fast)
Cells added, removed, moved,       n/a             0, 0, 0, 0
resized
Spare cells left                   598             571
Scan chains                        1,724, 1,724,   1,724, 1,724,
                                   1,724, 1,723    1,727, 1,723
Workload power                     39.691 mW       39.696 mW
Static IR drop                     0.187%          0.187%
DC current density, worst          0.170           0.170
Wire length                        2.950 m         2.959 m
Sign-off bench, 11 runs            18.7 s, loaded  19.9 to 21.9 s
                                                   (idle, bench13)
Extra DRC rules                    0 (extra7)      0 (extra8)
=================================  ==============  ==============

Open items
~~~~~~~~~~

The open items of release 1.2 stand for 1.3 as they are: the Activ density over the keep-out
after the process monitor's insertion, and LVS with the monitor (section Release 1.2, Open
items). Release 1.3 adds none.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of release 1.2 stand (section Release 1.2, Known weaknesses), but for the bench time:
the eleven runs of the ECO's bench took 19.9 to 21.9 s on an idle machine (run bench13), within
sign-off's 40 s. Release 1.3 adds these:

* Two released nets beside spare pins, ``_03987_`` and ``_07023_``, were routed again, on Metal1
  to Metal3, because their Metal2 wires covered spare pins that had never been routed. They
  are not held as the plan asked of every unchanged net, and other spare pins may be as hard
  to reach, which a later ECO finds only when it routes.
* The worst hold in the shift and capture modes, the SPI write toggle into its synchronizer,
  fell from +0.007 to +0.005 ns at the fast corner, though no cell or net of that path
  changed. The coupling of the rerouted wires nearby was not traced.
* Clock skew (0.455 ns) and port skew (0.366 ns) stay those of release 1.2, since the ECO holds
  the trees. The cause, the SPI registers' test-mode tap on a fourth-stage buffer, is fixed
  only by the next full layout (*Clock skew of release 1.2*).
* The ECO's netlist is proven equal to the patched RTL in two steps, through the synthesized
  ECO netlist, since the direct proof gave no answer in 1,800 s.
* The mask comparison matches labels by position and string alone.
* ``spi_cs_n`` must stay high for 100 ns after ``test_mode`` falls before the result of a memory
  test is read; release 1.2 parts need the same (*Abingdon-DEMOD interface*).

Release 1.2
-----------

Release 1.2 is the chip as signed off at commit 550a848: layout route-6, rebuilt from a clean
checkout of that commit by ``SIGNOFF_RELEASE=1 make signoff`` in run clean3, which ran sign-off
at the release bars and ended SIGNOFF PASS with every project script passing. The kit's extra
DRC rules ran on the same GDS in run extra7 and found no marker. The commits after 550a848 change
documents and run records only. *Whole sign-off of release 1.2* in ``runs/`` holds the report
lines and figures.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Memory test. A built-in self-test (``mem_bist``) runs March C- with a solid and a checkerboard
  background and a bit-mask pass over the ten SRAM macros through their BIST ports, started
  and read over SPI (registers ``BIST_MASK`` to ``BIST_FAIL_HI``, 0x0D to 0x11). A test of every
  macro takes 53,264 ``core_clk`` cycles, 627 us at 85 MHz, and holds the datapath in reset
  meanwhile. Each macro's wrapper compares its read data beside the macro and returns one fail
  flag. *Abingdon-DEMOD interface*, section Memory test, and *Abingdon-DEMOD integration
  notes*, section Memory test, tell the host and the tester how to run it.
* East supplies. The east side holds the 11 LLR pads and three ``IOVSS`` and three ``IOVDD``
  pads among them, and the east core pair moved to the south side. The package must give each
  east I/O supply path 2.0 nH or less (two bond wires on each east I/O supply pad, or
  down-bonds of ``IOVSS`` to the exposed pad), where the estimate of the LLR port's ground
  bounce is 0.71 of the receiver's margin (1.06 at 3 nH). ``llr_data[4]`` moved south of
  ``llr_clk``, so the bond order and the QFN pin proposal of the east side changed
  (*Abingdon-DEMOD pad list*).
* Spare cells. 23 groups of spare gates and one reset flop each, 598 cells and 7,261 um², stand
  over the rows, with one group at each of the equalizer, the demapper, the crossbar and the
  register file, for fixes in metal alone (*Abingdon-DEMOD spare cells*).
* The fixes of the review of release 1.1 (cases 47 to 55 of *Abingdon-DEMOD design review*): the
  floorplan check holds utilization to 52% within one point, the constraint log check catches
  every query that matches nothing, the tools table gives the reason for each step left to
  OpenROAD, the crossing reason for ``rst_n`` into the SPI logic, the ECO configuration's own
  goals, the recorded figures renewed from one run, an assertion for the equalizer's reset,
  and the worst paths in the release record.
* GDS with seal ring and fill: ``make gds``, sha256
  7430ddda0833446ba009245e71b0e049e40b1fbce41b11a3215bef166a2ece5a.

=================================  ==============  ==============
Figure                             1.1 (clean2)    1.2 (clean3)
=================================  ==============  ==============
Setup slack, func, slow corner     +0.603 ns       +0.534 ns
Hold slack, worst mode and corner  +0.085 ns       +0.007 ns
Cells after synthesis              33,231          35,295
Spare cells                        none            598 (23 groups)
Workload power                     37.9 mW         39.7 mW
Static IR drop                     0.151%          0.187%
DC current density, worst          0.198           0.170
Utilization                        52.1%           52.6%
Wire length                        2.603 m         2.950 m
Extra DRC rules                    0 (extra6)      0 (extra7)
=================================  ==============  ==============

Requirements on the package
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each east I/O supply path (``IOVDD`` and ``IOVSS`` pads 19, 20, 25, 26, 31 and 32 of the ring
as *Abingdon-DEMOD pad list* numbers them) must have 2.0 nH or less, by two bond wires on each
pad or by down-bonds of ``IOVSS`` to the exposed pad. The LLR port's ground bounce is then 0.71
of the receiver's noise margin at the fast corner; with 3 nH it would be 1.06.

Open items
~~~~~~~~~~

=================================================  ============================================
Item                                               Reason
=================================================  ============================================
Activ density over the keep-out after insertion    without the keep-out's fill, one 800 um
                                                   window holds 23.84% Activ against 25% (run
                                                   monitor-4); the monitor must bring about
                                                   7,500 um2 of Activ
LVS with the monitor                               the test team's, after the insertion
=================================================  ============================================

Known weaknesses
~~~~~~~~~~~~~~~~

* The bank-latency assertions and the equalizer's reset assertion run only where the RTL is
  simulated, not in the gate-level simulations, and sign-off's mutation check removes them.
* Mutants 4 (the equalizer's valid without reset), 14 (the first stage of the read request's
  synchronizer without reset) and 102 (the sorter not waiting for the symbol buffer) survive
  sign-off's mutation check. The first is caught by the assertion, the last by the front-end
  unit test, and no pin can show the second (*Mutation check, equalizer reset and
  interlocks*).
* The sign-off bench sets a fail flag only in a symbol-buffer wrapper. A stuck bit in a bank
  wrapper is caught by the unit test of the memory test and by the planted fault
  ``bist_stuck_bit``, whose run bist fails, but no sign-off bench run sets a bank's flag on its
  own, and the two lines that set it stay uncovered in sign-off's coverage.
* The testbench bounds ``DONE`` of the memory test through SPI frames to about 200 cycles; the
  length is checked exactly by the unit test.
* The checkerboard assumes the usual bit interleave of the SRAMs, whose views give no cell map.
* The sign-off bench took 40.3 s for its eleven runs in run clean3 on a loaded machine, just
  over the 40 s that sign-off asks of a bench.
* The first link edge taken after ``rst_n`` is known at the pins to one ``link_clk`` edge only.
* The sign-off bench compares block 0 of the workload slot. The whole slot, and the slot that
  follows a memory test, are compared only in ``make regress``.
* A scan capture leaves 384 of the 645 SRAM-fed flops unknown; the tester must mask them.
* The test port logic of the memory test stands in each of the three SRAM wrappers, the same
  but for the address width and the compare delay.
* GatPoly has no fill; the row fillers' dummy poly meets the kit's global minimum.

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
