Abingdon-DEMOD integration notes
================================

Abingdon-DEMOD is a companion die between a tuner-and-FFT front end and an LDPC decoder. It
is a 3.63 mm square die in IHP SG13G2 with a ring of 68 pads, 17 on each side, for a 68-pin
QFN. The core runs on ``VDD`` at 1.2 V and the pad ring on ``IOVDD`` at 3.3 V (the corners of
the PDK's I/O library are 1.08 to 1.32 V and 3.0 to 3.6 V). The floorplan and the derivation
of the die size are in *Abingdon-DEMOD specification*, and the pin timing is in
*Abingdon-DEMOD interface*.


Pads
----

The link port is on the west side, the control pins on the north side and the LLR port on
the east side. The south side carries supplies only. There are 20 core supply pads (10
``VDD``, 10 ``VSS``) and 12 I/O supply pads (6 ``IOVDD``, 6 ``IOVSS``), and every side has
at least one ``VDD`` and ``VSS`` pair. You must connect every supply pad.

Positions count counter-clockwise around the die, starting at the south-west corner: the
south side from west to east, the east side from south to north, the north side from east to
west and the west side from north to south. The ring number counts the same way from 1 to 68
and is the bond order around the die. The LLR pads sit level with the crossbar spine at a
100 um pitch, centred on ``llr_clk``. The pads of the other sides are spread evenly.

The pad list with the bond order and each pad's position is *Abingdon-DEMOD pad list*, which
``make padlist`` generates from the placed pad ring.

====  =====  ========  =======================  =========================  ===================
Ring  Side   Position  Pad cell                 Instance                   Signal or supply
====  =====  ========  =======================  =========================  ===================
1     south  1         ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_0``      VDD
2     south  2         ``sg13g2_IOPadVss``      ``u_pad_vss_south_0``      VSS
3     south  3         ``sg13g2_IOPadIOVss``    ``u_pad_iovss_south_0``    IOVSS
4     south  4         ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_1``      VDD
5     south  5         ``sg13g2_IOPadVss``      ``u_pad_vss_south_1``      VSS
6     south  6         ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_south_0``    IOVDD
7     south  7         ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_2``      VDD
8     south  8         ``sg13g2_IOPadVss``      ``u_pad_vss_south_2``      VSS
9     south  9         ``sg13g2_IOPadIOVss``    ``u_pad_iovss_south_1``    IOVSS
10    south  10        ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_3``      VDD
11    south  11        ``sg13g2_IOPadVss``      ``u_pad_vss_south_3``      VSS
12    south  12        ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_south_1``    IOVDD
13    south  13        ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_4``      VDD
14    south  14        ``sg13g2_IOPadVss``      ``u_pad_vss_south_4``      VSS
15    south  15        ``sg13g2_IOPadIOVss``    ``u_pad_iovss_south_2``    IOVSS
16    south  16        ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_5``      VDD
17    south  17        ``sg13g2_IOPadVss``      ``u_pad_vss_south_5``      VSS
18    east   1         ``sg13g2_IOPadVss``      ``u_pad_vss_east_0``       VSS
19    east   2         ``sg13g2_IOPadVdd``      ``u_pad_vdd_east_0``       VDD
20    east   3         ``sg13g2_IOPadIOVss``    ``u_pad_iovss_east_0``     IOVSS
21    east   4         ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_east_0``     IOVDD
22    east   5         ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_0``       ``llr_data[0]``
23    east   6         ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_1``       ``llr_data[1]``
24    east   7         ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_2``       ``llr_data[2]``
25    east   8         ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_3``       ``llr_data[3]``
26    east   9         ``sg13g2_IOPadIOVss``    ``u_pad_iovss_east_1``     IOVSS
27    east   10        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_clk``          ``llr_clk``
28    east   11        ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_east_1``     IOVDD
29    east   12        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_4``       ``llr_data[4]``
30    east   13        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_5``       ``llr_data[5]``
31    east   14        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_6``       ``llr_data[6]``
32    east   15        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_7``       ``llr_data[7]``
33    east   16        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_valid``        ``llr_valid``
34    east   17        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_block_start``  ``llr_block_start``
35    north  1         ``sg13g2_IOPadVss``      ``u_pad_vss_north_1``      VSS
36    north  2         ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_north_1``    IOVDD
37    north  3         ``sg13g2_IOPadIn``       ``u_pad_test_mode``        ``test_mode``
38    north  4         ``sg13g2_IOPadIn``       ``u_pad_scan_en``          ``scan_en``
39    north  5         ``sg13g2_IOPadVdd``      ``u_pad_vdd_north_1``      VDD
40    north  6         ``sg13g2_IOPadIn``       ``u_pad_rst_n``            ``rst_n``
41    north  7         ``sg13g2_IOPadIn``       ``u_pad_core_clk``         ``core_clk``
42    north  8         ``sg13g2_IOPadIOVss``    ``u_pad_iovss_north_0``    IOVSS
43    north  9         ``sg13g2_IOPadOut4mA``   ``u_pad_lock``             ``lock``
44    north  10        ``sg13g2_IOPadOut4mA``   ``u_pad_irq``              ``irq``
45    north  11        ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_north_0``    IOVDD
46    north  12        ``sg13g2_IOPadVss``      ``u_pad_vss_north_0``      VSS
47    north  13        ``sg13g2_IOPadOut4mA``   ``u_pad_spi_miso``         ``spi_miso``
48    north  14        ``sg13g2_IOPadIn``       ``u_pad_spi_mosi``         ``spi_mosi``
49    north  15        ``sg13g2_IOPadIn``       ``u_pad_spi_cs_n``         ``spi_cs_n``
50    north  16        ``sg13g2_IOPadIn``       ``u_pad_spi_sclk``         ``spi_sclk``
51    north  17        ``sg13g2_IOPadVdd``      ``u_pad_vdd_north_0``      VDD
52    west   1         ``sg13g2_IOPadIn``       ``u_pad_link_data_11``     ``link_data[11]``
53    west   2         ``sg13g2_IOPadIn``       ``u_pad_link_data_10``     ``link_data[10]``
54    west   3         ``sg13g2_IOPadIn``       ``u_pad_link_data_9``      ``link_data[9]``
55    west   4         ``sg13g2_IOPadIn``       ``u_pad_link_data_8``      ``link_data[8]``
56    west   5         ``sg13g2_IOPadIn``       ``u_pad_link_data_7``      ``link_data[7]``
57    west   6         ``sg13g2_IOPadIn``       ``u_pad_link_data_6``      ``link_data[6]``
58    west   7         ``sg13g2_IOPadVdd``      ``u_pad_vdd_west_0``       VDD
59    west   8         ``sg13g2_IOPadIn``       ``u_pad_link_valid``       ``link_valid``
60    west   9         ``sg13g2_IOPadIn``       ``u_pad_link_clk``         ``link_clk``
61    west   10        ``sg13g2_IOPadIn``       ``u_pad_link_sym_start``   ``link_sym_start``
62    west   11        ``sg13g2_IOPadVss``      ``u_pad_vss_west_0``       VSS
63    west   12        ``sg13g2_IOPadIn``       ``u_pad_link_data_5``      ``link_data[5]``
64    west   13        ``sg13g2_IOPadIn``       ``u_pad_link_data_4``      ``link_data[4]``
65    west   14        ``sg13g2_IOPadIn``       ``u_pad_link_data_3``      ``link_data[3]``
66    west   15        ``sg13g2_IOPadIn``       ``u_pad_link_data_2``      ``link_data[2]``
67    west   16        ``sg13g2_IOPadIn``       ``u_pad_link_data_1``      ``link_data[1]``
68    west   17        ``sg13g2_IOPadIn``       ``u_pad_link_data_0``      ``link_data[0]``
====  =====  ========  =======================  =========================  ===================


Board
-----

**Loads.** The LLR outputs (``llr_data``, ``llr_valid``, ``llr_block_start`` and ``llr_clk``)
use 16 mA pads and are timed with 10 pF on each pin. That load lies beyond the Liberty
capacitance limit of the pad but inside its tables, so the pad's outside pin is checked from
the tables in sign-off. Route ``llr_clk`` beside the LLR data with matched lengths, because
the output budget holds against ``llr_clk`` at the pins. The north outputs (``spi_miso``,
``irq``, ``lock``) use 4 mA pads and carry slow signals only.

**Clocks.** Drive ``core_clk`` from an 85 MHz source. Its cycle-to-cycle jitter must stay
well within the 0.35 ns setup uncertainty that the timing assumes. ``link_clk`` comes from
the front end together with its data and should be routed with ``link_data``. ``spi_sclk``
comes from the host. No clock needs a phase relation to another, because every crossing is
synchronized inside the chip. ``llr_clk`` is ``core_clk`` forwarded to the decoder. During
scan shift the tester drives ``core_clk`` at 20 MHz, and ``link_clk`` and ``spi_sclk`` are
not used.

**Reset and test pins.** ``rst_n`` is asynchronous and can come from a power-on reset or from
the host. Tie ``test_mode`` and ``scan_en`` low on the board, because the input pads have no
pull resistor.


Process-monitor keep-out
------------------------

A 400 x 400 um area at the south-east corner of the core is kept free for the process
monitor that the test team adds at tape-out. With the core placed 364.80 um from the west
and 362.88 um from the south die edge, it spans x = 2,864.96 to 3,264.96 um and y = 362.88
to 762.88 um from the south-west corner of the die. It has no rows, a placement blockage and
a routing blockage for signals on every layer. Only the TopMetal1 and TopMetal2 straps of the
core grid cross it, joined by TopVia2. No pad of this list is reserved for the monitor, so
its connections must come from the monitor itself.

The GDS fills the keep-out like the rest of the die with floating Activ and metal tiles, so
that the 800 um density windows over it meet the kit's minimum coverage. Those tiles stand
alone in the cell ``fill_monitor_keepout``, placed once at the top; deleting that instance
clears the area for the monitor. The monitor's layout must then bring its own density: on
the first die, whose GDS had no fill in the keep-out, the window over it held 23.7% Activ
against the kit's 25% (run full1).


Scan
----

Every register is on one of four scan chains of 1,637 flops each (run place-1 in *First
placement*). Chain k (k = 0 to 3) shifts in on ``link_data[k]`` and out on ``llr_data[k]``.
To shift, set ``test_mode`` and ``scan_en`` to 1 and run ``core_clk`` at 20 MHz. With
``test_mode`` = 1 every register runs on ``core_clk`` and ``rst_n`` resets every register
directly. Capture is done with ``test_mode`` = 1 and ``scan_en`` = 0 at 20 MHz. How the
capture mode is timed is given in *Abingdon-DEMOD specification*, section Clocks, resets and
modes.

The SRAM macros are not reached by scan. Their wrappers hold ``A_MEN`` low while ``scan_en``
is 1 and tie the BIST inputs low, so this chip offers no memory test access at its pins.

A capture leaves 511 flops unknown in simulation, every one of them among the 640 flops whose
data input is fed by an SRAM output (*Unknown-state and scan shift checks, first run*). Those
flops are the capture rows of the deinterleaver banks, the pilot-history word of the
estimator and the output buffer of the symbol buffer. No scan pattern can set them, because
the macros are off the chains. Your tester must mask the 640 SRAM-fed flops, or have each
memory read a word of known contents before the capture.

The scan shift of the placed netlist passes on all four chains in that run. Shift and
capture timing on a routed layout have not been checked yet.
