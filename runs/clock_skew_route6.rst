Clock skew of release 1.2
=========================

Release 1.2 (layout route-6) signed off in run clean3 with a clock skew of 0.455 ns and a port
skew of 0.365 ns, against 0.251 and 0.123 ns for release 1.1 in run clean2. Sign-off held both
within their limits. This record traces the growth to its registers and its cause. It reads the
clocks and timing reports of clean3's sign-off run and the clock-stage log of its build. Run
skew-1 repeated sign-off's clocks check on a copy of route-6's finished layout (``signoff run
signoff/demod.toml --only clocks`` with its own output folder, 15 min) and gave the same figures
and the same arrival at every register. The clock arrivals were then listed register by register
in OpenROAD, on the finish database with sign-off's SPEF, and in the place-and-route tool on the
clock-stage databases of route-6 and of run cts-1, by short probe scripts that are not part of
``make``. Route-5's own results were no longer available.

Cause
-----

Both figures come from the 52 registers of the SPI slave in the shift and capture modes, where
test mode puts them on ``core_clk`` through the SPI clock multiplexer. They arrive 0.365 ns before
the mean of all ``core_clk`` registers at the slow corner, and 0.226 ns before the next register.
Against the latest register, an output FIFO flop of the symbol buffer, they make the clock skew
of 0.455 ns. Every other register of the chip lies within 0.228 ns, and the worst port skew of
func mode is 0.144 ns, at the link input register ``word_valid``. Run skew-1 printed, as
clean3's report holds::

    pass port_skew/func/slow_1p08V_125C/core_clk: 0.088781 ns (at most 0.5), u_core.u_llr_tx.data_q[1]$_DFF_PN0_/CLK at 2.37, mean 2.458; 0 of 12 port registers over
    pass port_skew/func/slow_1p08V_125C/link_clk: 0.14403 ns (at most 0.5), u_core.u_link_rx.word_valid$_DFF_PN0_/CLK at 1.773, mean 1.917; 0 of 15 port registers over
    pass port_skew/shift/slow_1p08V_125C/core_clk: 0.36466 ns (at most 1.5), u_core.u_spi_slave.wr_data[0]$_DFFE_PN0P_/CLK at 2.093, mean 2.458; 0 of 36 port registers over
    pass port_skew/capture/slow_1p08V_125C/core_clk: 0.36514 ns (at most 1.5), u_core.u_spi_slave.wr_data[5]$_DFFE_PN0P_/CLK at 2.093, mean 2.458; 0 of 1264 port registers over
    figures: ... clock_skew_ns=0.45473 port_skew_ns=0.36514 clock_slew_ps=63.802

The SPI registers are early because of the tap that the clock stage chose for the multiplexer's
test input. That step hangs each test input, through one new ``sg13g2_buf_8``, on the cheapest
tap of the core tree that lies at least 0.25 ns before the input's target, and it does not make
up whatever the tap is earlier than needed. A branch can therefore land up to about one stage of
the core tree early, 0.2 to 0.3 ns at the slow corner, and where it lands changes from build to
build (table below). In cts-1 the tree builder had copied the SPI multiplexer six times, and
each of the seven drove one leaf buffer. In route-6 it drove the SPI registers from the one multiplexer through
a root buffer and seven leaf buffers, so they sit 0.52 ns behind the test input instead of 0.41
ns, and the input needed a tap about 0.1 ns earlier. The step took ``clkbuf_4_1__f__00661_``, a
fourth-stage buffer, and its own line shows the registers 0.18 ns before their target::

    cts: u_core.u_spi_clock_mux.u_cell/A1 from clkbuf_4_1__f__00661_/X reaches its registers at 2.56 ns, the SRAM rows at 2.74 ns

The SPI registers now share only the first four buffers of the core tree, and reach their clock
pins through eight cells after the pad, where the core registers around them have nine or ten.
Delay added below the fourth stage after the choice reaches the core registers and not the SPI
branch, and the slow corner stretches the longer paths most. By the end of the clock stage the
SRAM rows had moved 0.20 ns later and the SPI registers not at all, which left them 0.39 ns
before the rows. In cts-1, whose SPI branch shares six buffers with the core tree, the registers
followed the rows by 0.10 of their 0.17 ns. After routing the SPI registers of route-6 stand
0.365 ns before the mean of all registers at the slow corner, 0.244 ns at the typical and 0.167
ns at the fast corner.

One path pays for it. In the shift and capture modes the SPI write toggle goes straight into the
first stage of its synchronizer in the register file, with the launch on the SPI branch and the
capture on the core tree below ``clkbuf_4_1__f__00661_``. This is the worst hold of release 1.2
(``timing/shift/fast_1p32V_m40C/hold.rpt`` of clean3 and skew-1), against a worst hold of
+0.098 ns in the shift mode of release 1.1::

    0.5186 ^ clkbuf_4_1__f__00661_/X (sg13g2_buf_16)
    0.6094 ^ early_clock8893/X (sg13g2_buf_8)
    0.6930 ^ u_core.u_spi_clock_mux.u_cell/X (sg13g2_mux2_2)
    0.8114 ^ u_core.u_spi_slave.wr_toggle$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    ...
    1.0768 ^ u_core.u_reg_file.u_wr_sync.meta$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    0.0072   slack (MET)

In func mode the SPI registers run on ``spi_sclk`` and this path is a crossing without a hold
check, so func timing is untouched.

The other sinks
---------------

None of the other changes of release 1.2 moved the figures. The SRAM clock pins, with
``A_BIST_CLK`` on the net of ``A_CLK``, are clocked early on purpose (about 1.54 to 1.66 ns) and
are not counted in either figure. The bank-path check holds them. The spare flops, the
memory-test registers, the LLR output registers beside the east pads and the link input
registers all fall inside the spread of the core registers. Arrivals of clean3 at the slow
corner:

=================================  ==========  =========  ==========  =======  ========
Registers                          Mode        Count      Earliest    Mean     Latest
=================================  ==========  =========  ==========  =======  ========
SPI slave (``u_spi_slave``)        test modes  52         2.093       2.095    2.097
Memory test (``u_mem_bist``)       all         79         2.319       2.395    2.475
Deinterleaver                      all         2,001      2.320       2.431    2.507
Spare flops                        all         23         2.352       2.416    2.464
LLR outputs (``u_llr_tx``)         all         10         2.370       2.391    2.412
Register file                      all         61         2.391       2.433    2.465
Symbol buffer                      all         401        2.425       2.485    2.547
Link input (``u_link_rx``)         test modes  105        2.329       2.453    2.472
All on ``core_clk``                func        5,936      2.319       2.458    2.547
All on ``core_clk``                test modes  6,918      2.093       2.458    2.547
Link input (``u_link_rx``)         func        105        1.773       1.897    1.916
=================================  ==========  =========  ==========  =======  ========

Times are in ns, as sign-off measures them. The link input registers run on ``link_clk`` in
func mode, whose mean is 1.917 ns.

Proposed fix
------------

The ECO keeps the clock trees, so the fix belongs to the next full layout. The step of
``flow/cts.tcl`` that balances the clock multiplexers' test inputs should measure where the
registers behind each input land and make up the difference. When they are more than 0.05 ns
early against the target, it can insert one more clock buffer in series ahead of the input until
they are within it, and stop the stage with an error when they end more than 0.1 ns off, so that
no build keeps such a branch unseen. Choosing the tap by the measured delay of the new buffer
instead of the fixed 0.25 ns would also let later taps qualify. The SRAM clock pins and the
forwarded clock use the same rule, but their advance is wanted and the bank-path check and the
LLR slack watch them, so the change can be kept to the test inputs. On route-6 the fix would bring
the clock skew to about 0.23 ns and the port skew to about 0.14 ns, and give the SPI write toggle
about 0.15 ns more hold in the test modes.

Figures
-------

===========================================  ===========================  ===========================
Figure                                       release 1.1                  release 1.2
===========================================  ===========================  ===========================
Clock skew                                   0.251 ns (clean2)            0.455 ns (clean3, skew-1)
Port skew                                    0.123 ns (clean2)            0.365 ns (clean3, skew-1)
Clock skew without the SPI registers         not kept                     0.228 ns
Port skew of func mode                       not kept                     0.144 ns (``link_clk``)
Hold, shift / capture, fast corner           +0.098 / +0.089 ns           +0.007 / +0.007 ns
Tap of the SPI test input (clock stage)      ``clkbuf_leaf_4__00661_``,   ``clkbuf_4_1__f__00661_``,
                                             sixth stage (cts-1)          fourth stage
SPI tree behind the multiplexer              seven copies of it, one      the multiplexer, a root
                                             leaf buffer each             buffer, seven leaves
SPI registers behind the test input          0.41 ns                      0.52 ns
SPI registers before the SRAM rows, clock    0.01 ns                      0.18 ns
stage log
SPI registers before the SRAM rows,          0.085 ns                     0.390 ns
finished clock-stage database
Register spread at the clock stage, test     0.218 ns                     0.461 ns
modes
The same without the SPI registers           0.203 ns                     0.165 ns
===========================================  ===========================  ===========================

The clock-stage figures are at the slow corner with placement parasitics and derates. Run cts-1
built the release 1.1 sources to the clock stage and stands in for route-5's tree, which was not
kept. The same step landed the SPI registers differently in each build whose clock-stage log
was read:

===========  ===============================  ===================  ==============
Run          Tap of the SPI test input        SPI registers (ns)   SRAM rows (ns)
===========  ===============================  ===================  ==============
cts-1        ``clkbuf_leaf_4__00661_``        2.68                 2.69
pads-1       ``clkbuf_leaf_6__00661_``        2.66                 2.77
cts-2        ``clkbuf_leaf_1__00661_``        2.75                 2.83
spares-1     ``clkbuf_leaf_0__00661_``        2.76                 2.87
route-6      ``clkbuf_4_1__f__00661_``        2.56                 2.74
===========  ===============================  ===================  ==============

Not checked
-----------

- Route-5's clock arrivals were not available, so which registers made release 1.1's 0.123 ns
  port skew is not known. Run cts-1 put the SPI registers 0.085 ns before the rows at its clock
  stage, which suggests that they did.
- Why the tree builder copied the SPI multiplexer in cts-1 and not in route-6 was not looked into.
- The fix was not tried, and no flow file was changed. Its figures are estimates from route-6's
  arrivals.
- The link input register ``word_valid`` hangs alone at the end of three single-load buffers of
  the link tree, which makes the 0.144 ns of func mode. It was not looked into further.
- OpenROAD's arrivals on the finish database, with sign-off's SPEF and no derates, agreed with
  sign-off's to within 3 ps after a common offset of 26 to 29 ps.
