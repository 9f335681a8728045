Layout route-7 of release 1.4
=============================

Route-7 keeps route-6's floorplan apart from the east side. The seventeen east pads move from
the 100 um pitch level with the crossbar spine to the 177.1 um pitch of the other sides,
centred on the side and in the same bond order (review finding 2 of release 1.2). The clock
stage now measures the branches on the clock multiplexers' test inputs and trims them with
series buffers (finding 1), and the REVISION straps of the release 1.4 RTL are placed as one
fixed cluster. Four runs decided the changes, each a ``make gds`` in ``build/flow`` unless
noted. Run route-6 is ``make gds`` at commit 31340da in the same folder, which gave the
released GDS again (sha256 7430ddda...ce5a).

Runs
----

Route-7-p1 is the new pad ring alone on release 1.3's RTL, up to the clock stage. The
placer pulled ``data_q[0]`` and ``data_q[1]`` of the LLR port down to 765 and 1,317 um, next
to their pads, and the other registers stayed in the channels east of the banks. The pad of
``llr_clk`` moved from 2,495 to 1,992 um. Its wire from the root's tap grew, its pad's input
slew worsened, and the forwarded clock reached the pin 0.24 ns later at the fast corner. A weak
inverter drove the 0.16 pF wire to the pad of ``llr_block_start``. Repair could not hold both
ends of the port's window::

    cts: LLR port at slow_1p08V_125C, setup 0.312 ns, hold 2.269 ns
    cts: LLR port at fast_1p32V_m40C, setup 3.667 ns, hold -0.039 ns

Route-7-p2 gives every LLR pad, the forwarded clock's included, one ``sg13g2_buf_8`` at the
core's edge level with its pad, so that clock and data reach their pads with the same last
stage. It also carries the new test-input step. The clock stage then closed the port at
+0.301 ns setup and +0.074 ns hold, but hold repair shrank the buffer of ``llr_data[7]`` to
``sg13g2_buf_1``, whose pad then took 4.62 ns against 4.07 ns for the clock's, and the routed
port fell to +0.214 ns setup at the slow corner.

Route-7-p3 makes the pad buffers dont_touch and is the first build of the merged release 1.4
RTL (memory bypass and REVISION straps). Its clock stage closed the port at +0.302 ns setup
and +0.391 ns hold. The REVISION cluster was placed with every bit in the order tie-high,
buffer, tie-low, and ``make revision-straps`` failed on the routed DEF::

    straps: bit 0 net _27567_ from u_tie_low_0 on Metal1, Via1, Metal2, Metal3, Via2 (beyond Metal2: Metal3, Via2)
    straps: bit 1 net _27623_ from u_tie_high_1 on Metal1, Via1, Metal2
    straps: FAIL: 7 of 8 straps leave Metal1, Via1 and Metal2

The input of ``sg13g2_buf_1`` is at its left edge, so a strap from the tie-low on its right
had to cross the buffer's output on Metal3. Route-7-p4 (``make BUILD=build/p4 gds``) mirrors
each bit that reads its tie-low, and all eight straps stay on Metal1, Via1 and Metal2. It
placed and routed the same as p3 apart from the cluster, and its clock offsets are the same to
the picosecond.

Clock branches
--------------

Each branch is the mean test-mode arrival of the registers behind a multiplexer's test input
against the mean of the core registers, or ``word_valid`` against the link registers in func
mode. Slow corner, in ns, from the ``cts:`` and ``route:`` lines of p3 (p4 equal):

=====================  ===================  ==================  =================
Branch                 Clock stage, placed  After repair        Routed
=====================  ===================  ==================  =================
SPI multiplexer        -0.027 (no buffer)   +0.040 (1 buffer)   +0.037
Link multiplexer       +0.054               -0.017              -0.042
``word_valid``         +0.020               +0.021              -0.051
=====================  ===================  ==================  =================

Route-6's clock stage had left the SPI registers 0.18 ns before the SRAM rows, and they ended
0.365 ns before the mean. In p3 the tree builder cloned the link multiplexer three times, and
the clones joined its input. ``word_valid`` was not an outlier at the clock stage of p2, p3 or
p4, so it got no series buffer, and it drifted to 51 ps early on the routes.

Sign-off's clocks check
-----------------------

Run so-clocks is ``signoff run signoff/demod.toml --only clocks --out build/so-clocks`` on the
finished layout of p3 (224 s). It passed its 21 items, but both figures exceed the route-7
targets::

    port_skew/shift/slow_1p08V_125C/core_clk: 0.13386 ns (at most 1.5), u_core.u_reg_file.irq$_DFF_PN0_/CLK at 2.258, mean 2.391
    port_skew/func/slow_1p08V_125C/link_clk: 0.10658 ns (at most 0.5), u_core.u_link_rx.word_data[8]$_DFF_P_/CLK at 1.61, mean 1.716
    port_skew/capture/slow_1p08V_125C/core_clk: 0.38016 ns (at most 1.5), u_core.u_demapper.di_count[2]$_DFF_PN0_/CLK at 2.772, mean 2.391
    figures: clock_skew_ns=0.540638 port_skew_ns=0.38016 clock_slew_ps=64.696

The SPI and link registers are no longer the outliers: the worst port register of the shift
mode is 0.134 ns from the mean and ``word_valid`` is inside the link spread. The new outlier
is the demapper's ``di_count``, 0.38 ns late at the slow corner, on ``clknet_leaf_5__00725_``,
a leaf of the tree behind one of the clock gates. It sets both the clock skew and the port skew
of the capture mode, and its late capture clock also makes the +0.044 to +0.048 ns hold at the
slow corner below. Its cause in the tree builder was not looked into.

=======================  =================  ==================  ========
Figure, slow corner      route-6 (clean3)   route-7-p3          Target
=======================  =================  ==================  ========
Clock skew               0.455 ns           0.541 ns            0.25 ns
Port skew                0.365 ns           0.380 ns            0.15 ns
Port skew, shift mode    0.365 ns           0.134 ns
Port skew, func mode     0.144 ns           0.137 ns
Clock slew (typical)     63.8 ps            64.7 ps
=======================  =================  ==================  ========

Timing
------

The timing ECO stage found no violation in p3 or p4 and passed the router's layout on. Worst
slack from its extracted judgement (``eco: before`` lines and the path reports under
``build/flow/eco/before``):

===========================  ================  ================  ================
Mode and corner              route-6           route-7-p3        route-7-p4
===========================  ================  ================  ================
func, slow, setup / hold     +0.534 / +0.191   +0.368 / +0.048   +0.373 / +0.044
shift, slow, setup / hold    +26.896 / +0.116  +26.226 / +0.048  +26.299 / +0.044
capture, slow, setup / hold  +24.461 / +0.116  +21.517 / +0.048  +21.469 / +0.044
func, fast, setup / hold     +3.796 / +0.067   +3.691 / +0.064   not read
shift, fast, setup / hold    +34.436 / +0.007  +34.212 / +0.070  not read
capture, fast, setup / hold  +27.731 / +0.007  +26.526 / +0.064  not read
LLR port setup (slow/fast)   +0.53 / +3.80     +0.37 / +3.69     not read
LLR port hold (slow/fast)    +2.22 / +0.11     +2.80 / +0.33     not read
===========================  ================  ================  ================

The worst setup path of p3 is still the LLR port (``data_q[2]`` to ``llr_data[2]``), 0.17 ns
below route-6's. The port's hold at the fast corner gained 0.22 ns. The worst hold of the
test modes at the fast corner rose from +0.007 to +0.070 and +0.064 ns. The worst hold at the
slow corner, +0.048 ns in p3 and +0.044 ns in p4, is the same path in every mode,
``u_core.u_deinterleaver.lane_data[9]`` into ``u_core.u_demapper.di_count[1]``, which is
short of the +0.05 ns target for the shift and capture modes.

``make check-floorplan`` on p3: utilization 52.37% of the core less the keep-out (51.37% of
the whole core), chains of 1,725, 1,724, 1,725 and 1,724 flops, floorplan holds. Synthesis
gives 36,241 cells, and the finished netlist holds 44,752 instances against route-6's 43,287,
counted the same way.

Not checked or not met
----------------------

- Clock skew (0.541 ns) and port skew (0.380 ns) miss the route-7 targets of 0.25 and 0.15 ns
  because of the late gated branch of the demapper. Sign-off's clocks check ran on p3 only.
  Sign-off's slack check was not run, and the timing figures come from the flow's extracted
  judgement.
- The worst hold of the shift and capture modes at the slow corner is +0.044 ns in p4, under
  the +0.05 ns target.
- The LLR port's setup is 0.17 ns below route-6's.
- The spare groups came out as 22 groups of 572 cells on the release 1.4 RTL, against
  route-6's 23 groups of 598. The spare step places the same grid, and the reason for the lost
  group was not looked into.
- In p3 and p4 the clock stage hung ``u_dint_bank1``'s SRAM clock 1.47 ns before its rows and
  ``u_dint_bank0``'s 0.36 ns, against the 0.8 ns target. The SRAM step is unchanged, and the
  bank-path check was not run.
- ``word_valid`` drifts by up to 65 ps between the clock stage and the routes, and the clock
  stage cannot see that drift.
- The trial metal change of a REVISION bit was not tried.
- No picture was drawn of these runs, and no DRC, LVS or whole sign-off ran on them.
