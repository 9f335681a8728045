Clock and timing closure of route-7
===================================

Route-7's clock stage left one gated branch of the demapper 0.38 ns late, two SRAM clocks far
from their advance, the spare grid one group short and the LLR port below route-6's setup (see
*Layout route-7 of release 1.4*, section "Not checked or not met"). The clock stage now chooses
every tap by its measured landing, refuses a tap that the new load would slow, and levels every
gated branch against the core registers. Each run is ``make gds`` in ``build/flow`` on a working state
of the flow. These intermediate states were not kept as commits; the flow of route-7-c5 is the
one in commit 17ac5b0. Run route-7-c0 is the flow before the closure work, whose clock stage
printed the same lines as route-7-p4.

Late gated branch
-----------------

The tree builder did not make the branch late. With the clock stage stopped right after
``clock_tree_synthesis`` and the arrivals listed register by register, every core register of
c0 lay between 2.610 and 2.743 ns (placement estimate, slow corner), and the 20 registers behind
``u_core.u_demapper.u_output_gate`` averaged 5 ps before the core mean. The gate stands 346 um
from its registers' centroid, between three clusters, but its branch was level.

The lateness came from the SRAM step that follows. It hung ``u_dint_bank0``'s clock through a new
``sg13g2_buf_8`` halfway along about 600 um of wire on ``clkbuf_4_1_0__00661_``, a ``sg13g2_buf_2``
three stages above the gate (``clkbuf_5_4_0``, ``clkbuf_6_3__f``, ``clkbuf_leaf_14``). The load
slowed that buffer and everything below it, after the tree had been balanced without it. At the
end of c0's clock stage the gate's registers stood 0.29 ns after the core mean, and
``u_freq_interp.u_stage_gate``'s 471 registers 0.11 ns after it::

    clkbuf_4_1_0__00661_ sg13g2_buf_2 (1842,1737) arr=1.916 fanout=2 loads: clkbuf_5_4_0__00661_ early_clock9305
    u_core.u_demapper.u_output_gate.u_cell     n=  20 mean+0.288 min+0.230 max+0.310 gate(2030,1684) regs(2114,1421)

The clock stage now does the following:

- A tap is a ``sg13g2_buf_8`` or ``sg13g2_buf_16`` of the core tree. Each sink is tried on the
  16 placings (a tap, with the new buffer beside it or halfway) whose estimate lies nearest its
  target, and the one with the latest measured landing at most 0.05 ns late is kept. A placing
  that slows its tap by more than 20 ps against the root is refused.
- After the taps, and again after repair, the registers behind every clock gate are measured
  against the mean of the core registers. A gate more than 0.05 ns late is hung on an earlier tap,
  where one lands it within 0.05 ns, and the stage stops with an error when a gate ends more than
  0.1 ns from the mean. The route stage reports the worst gated branch.
- A series buffer that leaves a branch later than it was early is taken back.

The check was seen to fail on the clock-stage database of route-7-p4, read by a short probe
script that sources ``flow/clock_taps.tcl``::

    cts: worst of 51 gated branches u_core.u_demapper.u_output_gate.u_cell, offset +0.288 ns, latest register +0.310 ns from the core registers at 2.853 ns
    Error: check_old.tcl, 9 cts: gated branch u_core.u_demapper.u_output_gate.u_cell ends 0.288 ns from the core registers, over the 0.10 ns limit

Route-7-c1 chose taps by measured landing among all buffers and levelled the
gated branches both ways. The demapper's branch landed level, but two ``sg13g2_buf_2`` taps above
``symbol_buf1`` were 0.3 ns slower when extracted than estimated, which left its SRAM clock 0.08 ns
after its BIST registers (+0.014 ns hold in the capture mode at the slow corner). A series
buffer also left ``gen_llr[8]`` 0.14 ns late on the routes. Route-7-c2 keeps to
the strong taps and takes back overshooting buffers. Route-7-c3 stopped gated branches from
getting series buffers at all, and its clock stage stopped on the new check with the demapper's
branch 0.119 ns early, so c3's change was not committed.

SRAM clocks
-----------

The SRAM step picked the cheapest tap at least 0.25 ns before its target, counting 40 ps for each
100 um. It never measured where the clock landed. ``u_dint_bank1`` went on ``clkbuf_2_0_0``, the
cheapest tap left, 1.47 ns before its rows. ``u_dint_bank0`` went on the ``sg13g2_buf_2`` above,
which its own load slowed, and landed 0.44 ns after its target. With the measured choice and the
series trim, c2's clock stage clocked every SRAM 0.76 to 0.84 ns before its rows, against the
0.8 ns target.

``make bank-paths`` on c2 passed at both corners. The worst bank-path setup is +1.610 ns
(``dint_bank3`` read data, slow corner), against +1.635 ns on route-6, and the worst hold is
+0.101 ns (``dint_bank3`` SRAM and BIST inputs, fast corner), against +0.100 ns.

Spare groups
------------

The lost group is the grid point of route-6's g16 at (1,816, 2,397) um. The spare step drops a
grid point whose spot lies within half a pitch (260 um, measured between lower left corners) of
a group already placed. The crossbar's group follows its unit's centroid, which moved 67 um west
with the release 1.4 RTL, to a lower left corner of (1,948.32, 2,491.02) um. That corner is
147.8 + 102.1 = 249.9 um from the grid spot at (1,800.48, 2,388.96) um, where route-6's was 298 um
away, so the grid point was dropped. The REVISION cluster and the LLR pad buffers do not touch
it. The rule itself dropped the group, so it was not restored, and 22 groups of 572 cells remain.

LLR port
--------

The clock stage repairs setup to its 0.3 ns margin, and the LLR port leaves it at that margin
(+0.314 ns in c2's clock stage, +0.302 ns in p4). Moving the forwarded clock later does not change
this. In a trial of the clock stage on c1's scripts, one series buffer made ``llr_clk`` 0.12 ns
later, and the port still left the stage at +0.312 ns, with 0.07 ns less hold at the fast corner.
That trial was not kept. The forwarded-clock advance is now 1.4 ns, but the tap lands the clock
1.47 ns ahead of its data, within the tolerance, so the change has no effect on this layout. On
the routes c2's port reached +0.46 ns setup at the slow corner, from +0.37 ns in p3.

Results
-------

Clock figures come from sign-off's clocks check, which passed its 21 items in runs so-clocks-1
(c1, 216 s) and so-clocks-2 (c2, 199 s), each with ``--only clocks --out build/so-clocks-N``.
Route-7-p3's come from *Layout route-7 of release 1.4*. Timing figures
come from the flow's extracted judgement (``eco: before`` lines), in ns at the slow corner unless
stated otherwise.

==================================  ===========  ================  ===========  ===========  ========
Figure                              route-6      route-7-p3 or c0  route-7-c1   route-7-c2   Target
==================================  ===========  ================  ===========  ===========  ========
Clock skew                          0.455        0.541 (p3)        0.301        0.275        0.25
Port skew                           0.365        0.380 (p3)        0.136        0.132        0.15
Clock slew (typical, ps)            63.8         64.7 (p3)         67.6         65.8         150
Setup, func                         +0.534       +0.437 (c0)       +0.456       +0.458
Hold, func                          +0.191       +0.046 (c0)       +0.014       +0.061
Hold, shift                         +0.116       +0.046 (c0)       +0.198       +0.229       +0.05
Hold, capture                       +0.116       +0.046 (c0)       +0.014       +0.061       +0.05
Hold, shift, fast corner            +0.007       +0.068 (c0)       +0.086       +0.092       +0.05
Hold, capture, fast corner          +0.007       +0.063 (c0)       +0.066       +0.041       +0.05
LLR port setup, slow / fast         +0.53/+3.80  +0.37/+3.69 (p3)  not read     +0.46/+3.72
LLR port hold, slow / fast          +2.22/+0.11  +2.80/+0.33 (p3)  not read     +2.86/+0.34
==================================  ===========  ================  ===========  ===========  ========

Sign-off's slack check on c2 (run so-slack-2, ``signoff run signoff/demod.toml --only slack --out
build/so-slack-2``, 149 s) passed its 57 items and agrees with the flow's judgement to the
picosecond. Worst slack in ns:

===============  ==============  ==============  ==============  ==============
Mode             Setup, slow     Hold, slow      Setup, fast     Hold, fast
===============  ==============  ==============  ==============  ==============
func             +1.480          +0.061          +5.079          +0.041
func, LLR port   +0.458          +2.857          +3.724          +0.338
shift            +37.664         +0.229          +38.913         +0.092
capture          +27.664         +0.061          +28.913         +0.041
===============  ==============  ==============  ==============  ==============

The worst hold in func and capture mode is the BIST mask register of ``symbol_buf1`` into its
SRAM's ``A_BIST_BM`` pins. The shift mode's worst hold at the slow corner is still
``lane_data[9]`` into ``di_count[1]``, now at +0.229 ns.

In c2 every register of the chip lies within 2.272 and 2.547 ns at the slow corner. The latest
are the demapper's ``di_soft`` registers (+0.143 ns from the mean), behind its output gate, which
got one series buffer at the clock stage because it was early. The earliest are the pilot
estimator's grid FIFO (-0.132 ns). Every port register of every mode lies within 0.132 ns of the
mean.

``make check-floorplan`` on c2's placement, which the clock stage does not change: utilization
52.37% of the core less the keep-out (51.37% of the whole core), chains of 1,725, 1,724, 1,725
and 1,724 flops, floorplan holds. ``flow/monitor.py`` on c2's GDS without the keep-out's fill
gives a worst Activ window of 34.11%, against the 25% least.

Not checked or not met
----------------------

- Clock skew is 0.275 ns in c2, over the 0.25 ns target. It is set by the gated branches that got
  a series buffer at the clock stage and ended about 0.1 ns later on the routes, because the clock
  stage's placement estimate underrates weak cells and the gates' own wires. The clock stage
  cannot see that drift, and the route stage only reports it (worst gated branch +0.121 ns in c2's
  route log).
- The worst hold of the capture mode at the fast corner is +0.041 ns in c2 (sign-off and the flow
  agree), under the +0.05 ns target. It is the BIST mask register of ``symbol_buf1`` into the
  SRAM's ``A_BIST_BM`` pins. The SRAM step counts its advance from the functional rows alone, and
  the BIST registers of the symbol buffer stand about 0.13 ns before the core mean. A trial that
  counted the advance from the BIST registers too changed the whole tree, and its clock stage
  stopped on a branch check, so it was not kept.
- The LLR port's setup is +0.46 ns, below route-6's +0.534 ns, and its cause was not removed.
- The spare grid keeps 22 groups, for the reason given above.
- Sign-off ran its clocks and slack checks alone, on c1 (clocks) and c2 (both). No DRC, LVS,
  electrical check or whole sign-off ran on these layouts, and sign-off's clocks check did not run
  on c0.
- ``make gds`` run again on c2's commit rebuilt the clock stage and gave the same routed DEF,
  finished DEF and GDS, byte for byte.

Second pass: test-mode hold and clock skew
------------------------------------------

Runs route-7-c4 and c5 start from c2's build, so only the stages whose inputs changed were run
again.

Route-7-c4 gives the timing ECO stage a hold target by mode. The shift and
capture modes are judged against the specification's +0.05 ns and the functional mode against
zero, and a mode under its target gets a repair round that aims 0.03 ns past the target. On c2's
routes only the capture mode at the fast corner missed, so one round ran::

    eco: before, capture at fast_1p32V_m40C, setup WNS 26.485 ns, hold WNS 0.041 ns (target +0.050 ns), ... violated
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 260 hold buffers.
    eco: round_1, 517 nets routed again, 0 router markers left
    eco: after, capture at fast_1p32V_m40C, setup WNS 26.483 ns, hold WNS 0.121 ns (target +0.050 ns), ... met

The 21 endpoints are the BIST inputs of ``symbol_buf1`` (``A_BIST_BM`` and ``A_BIST_DIN``) and
four ``A_BIST_BM`` pins of ``symbol_buf2``, the same in the func and capture modes. The round
inserted 260 ``sg13g2_buf_1`` cells for them, many more than the 0.04 ns that they lacked would
seem to need. Why the repair chose chains of the smallest buffer over the delay cells was not
looked into. The shift mode needed no round. Func setup at the slow corner stayed at +0.458 ns.

Route-7-c5 takes back series buffers from the gated branches on the global
routes. Measured with global-route parasitics, each ``sg13g2_buf_2`` that the clock stage put
ahead of a gate costs about 0.14 ns, against about 0.09 ns at placement, and the six trimmed
branches stood 0.09 to 0.12 ns after the core registers. The route stage now removes a series
buffer where the branch lies later than half the buffer's delay, routes the changed nets again and
measures once more::

    route: u_core.u_demapper.u_output_gate.u_cell without its series buffer (0.111 ns), from +0.102 to -0.007 ns against the core registers
    route: u_core.u_deinterleaver.gen_llr\[13\].u_clock_gate.u_cell without its series buffer (0.139 ns), from +0.117 to +0.008 ns against the core registers
    route: 6 series buffers taken back from gated branches

The clock stage still trims these branches, because its check of every gated branch within
0.1 ns needs them at placement (see route-7-c3 above). The global routes then judge the trim
again. Note that global-route parasitics rate the untrimmed ``gen_candidate`` branches about
0.05 ns later than extraction does, so this step may leave a branch that extraction finds early.

On c5's routes the capture mode at the fast corner again stood at +0.038 ns before the ECO, and
the round inserted 276 ``sg13g2_buf_1`` and 10 delay cells for 26 endpoints. The LLR port lost
nothing. Its setup at the slow corner rose from +0.458 to +0.464 ns (route-6 +0.534 ns), while the
worst setup of the core registers fell from +1.480 to +1.39 ns (the flow's report).

Results of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock figures come from sign-off's clocks check, run alone as so-clocks-5 on c5 (21 items passed,
190 s). Timing figures come from sign-off's slack check, run alone as so-slack-4 on c4 and
so-slack-5 on c5 (57 items passed each, 156 s and 152 s). The flow's ``eco: after`` lines agree
with both slack runs to the millisecond. Figures are in ns at the slow corner unless stated
otherwise.

==================================  ===========  ===========  ===========  ========
Figure                              route-7-c2   route-7-c4   route-7-c5   Target
==================================  ===========  ===========  ===========  ========
Clock skew                          0.275        not run      0.227        0.25
Port skew                           0.132        not run      0.131        0.15
Clock slew (typical, ps)            65.8         not run      65.8         150
Setup, func                         +0.458       +0.458       +0.464
Hold, func                          +0.061       +0.277       +0.296
Hold, shift                         +0.229       +0.320       +0.324       +0.05
Hold, capture                       +0.061       +0.277       +0.296       +0.05
Hold, func, fast corner             +0.041       +0.121       +0.121
Hold, shift, fast corner            +0.092       +0.121       +0.121       +0.05
Hold, capture, fast corner          +0.041       +0.121       +0.121       +0.05
LLR port setup, slow / fast         +0.46/+3.72  not read     +0.46/+3.72
LLR port hold, slow / fast          +2.86/+0.34  not read     +2.85/+0.34
==================================  ===========  ===========  ===========  ========

In c5 the worst hold of every mode at the fast corner is an SRAM BIST input that the ECO buffered,
and the shift mode's worst hold at the slow corner is still ``lane_data[9]`` into
``di_count[1]``. The LLR port figures of c5 come from the flow's ``eco: after`` reports.

Measured on c5 besides sign-off:

- The flow's extraction at the slow corner puts the latest core register 0.096 ns after the core
  mean (the demapper's ``llr_imag`` registers), where c2's latest stood 0.148 ns after it (the
  demapper's ``di_soft``). The early end is unchanged, the pilot estimator's ``u_y_gate`` branch
  at -0.10 ns. These come from a short probe script that reads the ECO stage's extracted database
  and SPEF, and not from sign-off.
- ``make check-floorplan`` gives utilization 52.37% of the core less the keep-out (51.37% of the
  whole core), chains of 1,725, 1,724, 1,725 and 1,724 flops, and "floorplan holds". The
  placement is c2's.
- ``make bank-paths`` passed at both corners. The worst setup is +1.624 ns (``dint_bank3`` read
  data, slow corner) and the worst hold +0.138 ns (``dint_bank3`` BIST inputs, fast corner).
- ``flow/monitor.py`` on c5's GDS without the keep-out's fill gives a worst Activ window of
  34.11%, against the 25% least.
- c5 was built twice from its commit, once in a trial folder from synthesis on and once in the
  build folder from the route stage on, at 4 threads. The clock-stage database, the routed DEF,
  the ECO DEF, the finished DEF and the GDS were the same byte for byte.

Not checked or not met in the second pass:

- Sign-off's clocks check did not run on c4. Its ECO only added data buffers, so its clock
  figures should be c2's, but they were not measured.
- ``make bank-paths``, ``make check-floorplan`` and the density figure were not run on c4.
- The test-mode hold is met by a repair round on every build, so the cause in the SRAM step (the
  advance counted from the functional rows alone) remains.
- The route stage trusts the global-route parasitics to take a series buffer back. They rate
  some untrimmed branches about 0.05 ns later than extraction does, so a branch can end early.
- The functional ECO judges its layout with the same script, so a metal ECO is now also held to
  +0.05 ns of hold in the shift and capture modes, without a repair round of its own. No
  functional ECO was built, because the ECO series lists no entry.
- No DRC, LVS, electrical check or whole sign-off ran on c4 or c5.
