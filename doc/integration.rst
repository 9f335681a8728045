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
``VDD``, 10 ``VSS``) and 12 I/O supply pads (6 ``IOVDD``, 6 ``IOVSS``), spread over the four
sides as below. You must connect every supply pad.

=====  =======  =======  =========  =========
Side   ``VDD``  ``VSS``  ``IOVDD``  ``IOVSS``
=====  =======  =======  =========  =========
West   1        1        0          0
North  2        2        2          1
East   0        0        3          3
South  7        7        1          2
=====  =======  =======  =========  =========

The east side has no core supply pair. Its six I/O supply pads stand in three ``IOVSS`` and
``IOVDD`` pairs among the LLR outputs, because the outputs' switching current returns through
them (section Simultaneous switching on the LLR port). The core ring is joined to the pad
ring's ``VDD`` and ``VSS`` rails along the whole west and east sides, and those rails carry the
core supply round the corners from the north and south pads.

Positions count counter-clockwise around the die, starting at the south-west corner: the
south side from west to east, the east side from south to north, the north side from east to
west and the west side from north to south. The ring number counts the same way from 1 to 68
and is the bond order around the die. The pads of every side are spread evenly at a 177.1 um
pitch, centred on the side.

The pad list with the bond order and each pad's position is *Abingdon-DEMOD pad list*, which
``make padlist`` generates from the placed pad ring.

====  =====  ========  =======================  =========================  ===================
Ring  Side   Position  Pad cell                 Instance                   Signal or supply
====  =====  ========  =======================  =========================  ===================
1     south  1         ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_0``      VDD
2     south  2         ``sg13g2_IOPadVss``      ``u_pad_vss_south_0``      VSS
3     south  3         ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_1``      VDD
4     south  4         ``sg13g2_IOPadVss``      ``u_pad_vss_south_1``      VSS
5     south  5         ``sg13g2_IOPadIOVss``    ``u_pad_iovss_south_0``    IOVSS
6     south  6         ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_2``      VDD
7     south  7         ``sg13g2_IOPadVss``      ``u_pad_vss_south_2``      VSS
8     south  8         ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_3``      VDD
9     south  9         ``sg13g2_IOPadVss``      ``u_pad_vss_south_3``      VSS
10    south  10        ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_south_0``    IOVDD
11    south  11        ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_4``      VDD
12    south  12        ``sg13g2_IOPadVss``      ``u_pad_vss_south_4``      VSS
13    south  13        ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_5``      VDD
14    south  14        ``sg13g2_IOPadVss``      ``u_pad_vss_south_5``      VSS
15    south  15        ``sg13g2_IOPadIOVss``    ``u_pad_iovss_south_1``    IOVSS
16    south  16        ``sg13g2_IOPadVdd``      ``u_pad_vdd_south_6``      VDD
17    south  17        ``sg13g2_IOPadVss``      ``u_pad_vss_south_6``      VSS
18    east   1         ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_0``       ``llr_data[0]``
19    east   2         ``sg13g2_IOPadIOVss``    ``u_pad_iovss_east_0``     IOVSS
20    east   3         ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_east_0``     IOVDD
21    east   4         ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_1``       ``llr_data[1]``
22    east   5         ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_2``       ``llr_data[2]``
23    east   6         ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_3``       ``llr_data[3]``
24    east   7         ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_4``       ``llr_data[4]``
25    east   8         ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_east_1``     IOVDD
26    east   9         ``sg13g2_IOPadIOVss``    ``u_pad_iovss_east_1``     IOVSS
27    east   10        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_clk``          ``llr_clk``
28    east   11        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_5``       ``llr_data[5]``
29    east   12        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_6``       ``llr_data[6]``
30    east   13        ``sg13g2_IOPadOut16mA``  ``u_pad_llr_data_7``       ``llr_data[7]``
31    east   14        ``sg13g2_IOPadIOVss``    ``u_pad_iovss_east_2``     IOVSS
32    east   15        ``sg13g2_IOPadIOVdd``    ``u_pad_iovdd_east_2``     IOVDD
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


Package
-------

The die goes into a 68-pin QFN with one pad for each pin. The ring number of *Abingdon-DEMOD
pad list* is the bond order, and that list gives the centre of every bond pad in um from the
south-west corner of the die. The bond pads are 70 x 70 um and their centres stand 95 um in
from the die edge. Their openings stand 25.7 um from the seal ring, which meets the kit's
recommended 25 um for wedge bonding (rule Pad.dR).

Pin numbering
~~~~~~~~~~~~~

This is the proposal for the package team. The die sits in the package with its north side
up, as drawn. Pin 1 is the top pin of the left row, and the pins count counter-clockwise seen
from the top, as usual for a QFN. The west side then bonds to pins 1 to 17, the south side to
pins 18 to 34, the east side to pins 35 to 51 and the north side to pins 52 to 68, so pin
number and ring number differ by a fixed offset (pin = ring - 51 for rings 52 to 68,
pin = ring + 17 otherwise) and no two bond wires cross. Every supply pad has a pin of its
own. The east ``IOVDD`` and ``IOVSS`` pins (36, 37, 42, 43, 48 and 49) carry the LLR port's
switching current and must meet the inductance given in section Simultaneous switching on
the LLR port.

===  ====  ==================  ===  ====  =====  ===  ====  ===================  ===  ====  =============
Pin  Ring  West                Pin  Ring  South  Pin  Ring  East                 Pin  Ring  North
===  ====  ==================  ===  ====  =====  ===  ====  ===================  ===  ====  =============
1    52    ``link_data[11]``   18   1     VDD    35   18    ``llr_data[0]``      52   35    VSS
2    53    ``link_data[10]``   19   2     VSS    36   19    IOVSS                53   36    IOVDD
3    54    ``link_data[9]``    20   3     VDD    37   20    IOVDD                54   37    ``test_mode``
4    55    ``link_data[8]``    21   4     VSS    38   21    ``llr_data[1]``      55   38    ``scan_en``
5    56    ``link_data[7]``    22   5     IOVSS  39   22    ``llr_data[2]``      56   39    VDD
6    57    ``link_data[6]``    23   6     VDD    40   23    ``llr_data[3]``      57   40    ``rst_n``
7    58    VDD                 24   7     VSS    41   24    ``llr_data[4]``      58   41    ``core_clk``
8    59    ``link_valid``      25   8     VDD    42   25    IOVDD                59   42    IOVSS
9    60    ``link_clk``        26   9     VSS    43   26    IOVSS                60   43    ``lock``
10   61    ``link_sym_start``  27   10    IOVDD  44   27    ``llr_clk``          61   44    ``irq``
11   62    VSS                 28   11    VDD    45   28    ``llr_data[5]``      62   45    IOVDD
12   63    ``link_data[5]``    29   12    VSS    46   29    ``llr_data[6]``      63   46    VSS
13   64    ``link_data[4]``    30   13    VDD    47   30    ``llr_data[7]``      64   47    ``spi_miso``
14   65    ``link_data[3]``    31   14    VSS    48   31    IOVSS                65   48    ``spi_mosi``
15   66    ``link_data[2]``    32   15    IOVSS  49   32    IOVDD                66   49    ``spi_cs_n``
16   67    ``link_data[1]``    33   16    VDD    50   33    ``llr_valid``        67   50    ``spi_sclk``
17   68    ``link_data[0]``    34   17    VSS    51   34    ``llr_block_start``  68   51    VDD
===  ====  ==================  ===  ====  =====  ===  ====  ===================  ===  ====  =============

Bond wires on the east side
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the east pads stand where the pads of the other sides do. All four sides carry
17 pads at a 177.1 um pitch from 399 to 3,231 um, centred on the side, so each east bond pad
lies at the same offset from the middle of its side as the west bond pad opposite it, and an east
wire is as long and as slanted as the west wire that mirrors it. Release 1.2 had the east pads
at a 100 um pitch from y = 1,595 to 3,195 um, level with the crossbar spine, which made the
east wires at the north end of the side the longest and most slanted of the die.

==================  ========================  ========================
East bond pads      release 1.2 and 1.3       release 1.4
==================  ========================  ========================
Pitch               100 um                    177.1 um, as the others
Span                1,595 to 3,195 um         399 to 3,231 um
Centre of the span  2,395 um                  1,815 um, the side's
``llr_clk``         2,495 um                  1,992 um
Gap between pads    30 um                     107.1 um
==================  ========================  ========================

The actual wire lengths depend on the lead frame, which the package team chooses. The die now
asks nothing of the east side that it does not ask of the other three.

Simultaneous switching on the LLR port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 11 LLR outputs (``llr_data``, ``llr_valid``, ``llr_block_start`` and ``llr_clk``) are
``sg13g2_IOPadOut16mA`` pads, each driving 10 pF, and they switch together on each rising
``core_clk`` edge. Their current returns through the three east ``IOVSS`` pads (rings 19, 26
and 31) and the three east ``IOVDD`` pads (rings 20, 25 and 32). The pads stand in pairs among
the outputs, so that every output is at most two pad pitches (354 um) from a pair and
``llr_clk``, which toggles on every cycle, sits next to the middle pair.

The package must give each east ``IOVSS`` and ``IOVDD`` pad a path of at most 2.0 nH, bond
wire and lead together, and the package team must confirm the figure. Two bond wires on each
of these six pads are expected to meet it, and so are down-bonds of the three ``IOVSS`` pads
to the exposed pad with two wires on each ``IOVDD`` pad. At 2.0 nH the worst bounce is 0.71 of the receiver's margin. The port would reach the
margin at 2.83 nH, and with a single wire of about 3 nH it exceeds it.

``tests/sso/estimate.py`` estimates the bounce from the pad's Liberty tables of the PDK at
10 pF. It takes the 10% to 90% output transition of each corner, stretches it to the full
swing, and assumes a triangular output current over that time, so that the peak di/dt of one
output is 4 C V / t². Each output's current is shared between the nearest pad of the supply
on either side of it, in inverse proportion to its distance from each along the side, and an
output beyond the last pad returns through that pad alone. The positions are read from
*Abingdon-DEMOD pad list*. The bounce is the inductance times the di/dt of the pad with the
largest share, and the script fails when it exceeds the margin (``--inductance-nh`` sets the
inductance, 2.0 nH by default). The board side is assumed to be a 3.3 V LVCMOS receiver with
VIL = 0.8 V and VIH = 2.0 V, driven with VOL = 0.4 V and VOH = 2.4 V, which leaves 0.4 V of
margin at each level.

The table gives the output of ``python3 tests/sso/estimate.py --inductance-nh 3.0`` and of
the same at 2.0 nH on the pad list of release 1.4, generated from the placed ring of run
route-7-p1. The input transition on ``c2p`` is 0.2 ns (the tables change by less than 1% over the
core's range). Transition, peak current and di/dt are those of one output, and the total is
that of all 11. The share is the number of outputs that the worst pad returns. The middle
and north pads of each supply return 4.00 outputs each and the south pads 3.00.

=====================  ====  ==============  ========  =====  ===========  ==================  =====  =========  =========
Corner                 Edge  Transition, ns  Peak, mA  mA/ns  Total, A/ns  Worst pad           Share  At 3.0 nH  At 2.0 nH
=====================  ====  ==============  ========  =====  ===========  ==================  =====  =========  =========
fast_1p32V_3p6V_m40C   fall  1.614           35.7      35.4   0.389        u_pad_iovss_east_1  4.00   0.425 V    0.283 V
fast_1p32V_3p6V_m40C   rise  1.730           33.3      30.8   0.339        u_pad_iovdd_east_2  4.00   0.369 V    0.246 V
typ_1p2V_3p3V_25C      fall  2.265           23.3      16.5   0.181        u_pad_iovss_east_1  4.00   0.198 V    0.132 V
typ_1p2V_3p3V_25C      rise  2.446           21.6      14.1   0.155        u_pad_iovdd_east_2  4.00   0.169 V    0.113 V
slow_1p08V_3p0V_125C   fall  3.545           13.5      6.1    0.067        u_pad_iovss_east_1  4.00   0.073 V    0.049 V
slow_1p08V_3p0V_125C   rise  3.749           12.8      5.5    0.060        u_pad_iovdd_east_2  4.00   0.066 V    0.044 V
=====================  ====  ==============  ========  =====  ===========  ==================  =====  =========  =========

At the fast corner the falling edge gives 0.425 V at 3.0 nH, 1.06 times the 0.4 V margin,
and 0.283 V at 2.0 nH, 0.71 times the margin. The figures equal those of release 1.2, because
the shares depend only on the order of the outputs among the supply pads, which the wider pitch
keeps. Each east ``IOVSS`` and ``IOVDD`` path must therefore still be 2.0 nH or less. The pad ring of release 1.1 had two ``IOVSS``
and two ``IOVDD`` pads on the east side, both pairs south of the six northern outputs. On its
pad list the same estimate gives 9.33 outputs on ``u_pad_iovss_east_1`` and 0.991 V at
3.0 nH, 2.48 times the margin, and that ring would have needed 1.21 nH.

A change of drive does not help. The ``sg13g2_IOPadOut4mA`` pad would keep the bounce at
0.04 V, but at 10 pF and the slow corner its 10% to 90% transition takes 13.3 to 14.2 ns,
longer than the 11.76 ns period of ``llr_clk``, so the port could not run at 85 MHz. The
``sg13g2_IOPadOut30mA`` pad nearly doubles the bounce.

The figures are an estimate on the safe side. All 11 outputs are taken to switch in the same
direction at the same instant, although the data change at least 1.0 ns after ``llr_clk``,
and only the east pads of each supply are counted, although the I/O supply rails join all
six pads of each around the ring. On the other side, the rail's own inductance between an
output and its supply pads, the mutual inductance of neighbouring wires and any ringing of
the board trace are left out. Note that the rail from an output to its supply pads is up to
354 um long from release 1.4 on, against 200 um before, and the estimate does not see that.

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


Power
-----

The chip draws 40.0 mW on the sign-off workload of release 1.4 (run clean6), with the pads,
above all the LLR port's 10 pF loads, taking 17.1 mW of it (*Power on the workload, layout
route-7*). Release 1.2 drew 39.7 mW (run clean3), release 1.1 37.9 mW (run clean2) and release 1.0
37.7 mW (run clean1, *Analyses of release 1.0*). The table below gives
the parts of the 39.8 mW of route-3's longer workload, sign-off's power check of run full5:
the bench's workload test, 7.41 ms
of mode func at the typical corner (1.2 V core, 3.3 V I/O, 25 C), with the activity of every
pin annotated from simulation and the routed parasitics. The activity comes from a simulation
without cell delays, so glitch power is left out.

=========================  ==========  ======  ========================================
Part                       Power, mW   Supply  Contents
=========================  ==========  ======  ========================================
Registers                  10.30       VDD     flip-flops, clock pins included
Logic                      2.65        VDD     combinational cells
Clock network              5.03        VDD     clock buffers and gates
SRAM macros                2.06        VDD     the ten macros
LLR outputs                19.69       IOVDD   ``llr_clk`` 10.52, ``llr_data`` 9.17,
                                               ``llr_valid`` and ``llr_block_start``
                                               below 0.01
Other pads                 0.06        VDD     input pads; the 4 mA outputs are idle
Total                      39.78
=========================  ==========  ======  ========================================

Leakage is 0.02 mW of the total. The LLR outputs' power is counted on ``IOVDD``, because the
charge of the 10 pF loads and most of the pads' internal power come from it. ``llr_clk``
alone takes 9.26 mW for its load, which is 10 pF at 3.3 V and 85 MHz.

======  =======  =========  ==========  =====  ==============
Supply  Voltage  Power, mW  Current     Pads   Current a pad
======  =======  =========  ==========  =====  ==============
VDD     1.2 V    20.04      16.7 mA     10     1.7 mA
IOVDD   3.3 V    19.69      6.0 mA      6      1.0 mA
======  =======  =========  ==========  =====  ==============

The currents are averages over the workload. The LLR port draws its ``IOVDD`` current in
short peaks through the three east ``IOVDD`` and ``IOVSS`` pads, and those peaks are estimated
in section Package. Static IR drop on the core grid is 1.59 mV on ``VDD`` and 1.58 mV on
``VSS`` (0.13%), and the worst DC current density of the grid is 0.143 of the technology
LEF's limit. Both figures and their places are in *Analyses of the signed-off layout*. With
the east core pair moved to the south side, the drop on the layout of run pads-1 is 2.13 mV
on ``VDD`` (0.178%) and 1.87 mV on ``VSS``, against 1.81 mV (0.151%) for release 1.1. On
release 1.2 (run clean3, with the memory test and the spare cells) it is 2.24 mV on ``VDD``
(0.187%) and 1.88 mV on ``VSS``, and the worst DC current density is 0.170 of the limit. On
release 1.4 (run clean6) the worst drop is 2.29 mV (0.191%) and the worst DC current density
0.111 of the limit.


Process-monitor keep-out
------------------------

A 400 x 400 um area at the south-east corner of the core is kept free for the process
monitor that the test team adds to the GDS at tape-out. With the core placed 364.80 um from
the west and 362.88 um from the south die edge, the keep-out spans x = 2,864.96 to 3,264.96 um
and y = 362.88 to 762.88 um from the south-west corner of the die. It has no rows, a placement
blockage and a routing blockage for signals on every layer. Only the straps of the core grid
on TopMetal1 and TopMetal2 cross it, joined by TopVia2 where two straps of the same net meet.
No pad of the ring is reserved for the monitor, so its connections must come from the monitor
itself.

Fill in the keep-out
~~~~~~~~~~~~~~~~~~~~

The released GDS fills the keep-out like the rest of the die with floating tiles, so that the
800 um density windows over it meet the kit's minimum coverage. Those tiles stand alone in the
cell ``fill_monitor_keepout``, placed once in ``demod_chip`` without a transformation. You
must delete that instance and cell before the monitor goes in. The tile counts below are those
of the release 1.2 GDS (run monitor-4), and equal those of releases 1.0 and 1.1. On release 1.4
(``make keepout-density`` in run clean6) Metal1 has 6,516 tiles, Metal2 6,559, Metal3 6,561,
TopMetal2 752, and the other layers as below.

=========  ==========  =====
Layer      GDS layer   Tiles
=========  ==========  =====
Activ      1/22        6,400
Metal1     8/22        6,561
Metal2     10/22       6,559
Metal3     30/22       6,560
Metal4     50/22       6,559
Metal5     67/22       6,480
TopMetal1  126/22        720
TopMetal2  134/22        760
=========  ==========  =====

The rest of the fill comes close to the keep-out edge, and every tile that touches the
keep-out stands in ``fill_monitor_keepout``. Keep every shape of the monitor at least 5 um
inside the keep-out edge. This clears the kit's largest fill distance (4.9 um on the top
metals), and leaves 390 x 390 um for the monitor (x = 2,869.96 to 3,259.96 um, y = 367.88 to
757.88 um).

Supply straps
~~~~~~~~~~~~~

The monitor takes ``VDD`` and ``VSS`` from the TopMetal1 straps that run north to south across
the whole keep-out. Drop TopVia1 from a strap onto the monitor's own Metal5, because nothing
of the grid reaches below TopMetal1 in the keep-out. Keep the monitor's own TopMetal1 and
TopMetal2 shapes clear of the straps by at least the kit's spacing, because a shape that
touches a strap joins its net without any check. The technology LEF allows 1.4 mA of DC current
per TopVia1 cut, so give each supply at least one cut per 1.4 mA that the monitor draws, and
more than one cut in any case. Every strap is 5 um wide. Positions are strap centres, in um
from the south-west corner of the die.

=========  ===  ====================  ===============================================
Layer      Net  Centre                Extent inside the keep-out
=========  ===  ====================  ===============================================
TopMetal1  VSS  x = 2,873.2           full height
TopMetal1  VDD  x = 2,911.0           full height
TopMetal1  VSS  x = 2,948.8           full height
TopMetal1  VDD  x = 2,986.6           full height
TopMetal1  VSS  x = 3,024.4           full height
TopMetal1  VDD  x = 3,062.2           full height
TopMetal1  VSS  x = 3,100.0           full height
TopMetal1  VDD  x = 3,137.8           full height
TopMetal1  VSS  x = 3,175.6           full height
TopMetal1  VDD  x = 3,213.4           full height
TopMetal1  VSS  x = 3,251.2           full height
TopMetal2  VSS  y = 376.48            west edge to x = 3,253.7
TopMetal2  VDD  y = 414.28            west edge to x = 3,215.9
TopMetal2  VSS  y = 452.08            full width
TopMetal2  VDD  y = 489.88            west edge to x = 3,215.9
TopMetal2  VSS  y = 527.68            west edge to x = 3,253.7
TopMetal2  VDD  y = 565.48            west edge to x = 3,215.9
TopMetal2  VSS  y = 603.28            full width
TopMetal2  VDD  y = 641.08            west edge to x = 3,215.9
TopMetal2  VSS  y = 678.88            west edge to x = 3,253.7
TopMetal2  VDD  y = 716.68            west edge to x = 3,215.9
TopMetal2  VSS  y = 754.48            full width
=========  ===  ====================  ===============================================

Density over the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit requires at least 25% Activ in every 800 um window (rule AFil.g2). The rows around the
keep-out are filled end to end with cells, which the Activ fill keeps clear of, so only the
cells themselves can raise a window's Activ. From release 1.4 the rows under the windows that
overlap the keep-out (x = 2,400 to 3,630 um, y = 0 to 1,200 um) hold decap cells where other
layouts hold plain fill cells. A ``sg13g2_decap_8`` is 50% Activ and a ``sg13g2_fill_8`` 37%.
The decaps are placed before detailed routing, so that the router sees them, and the
utilization leaves them out like fill.

With the keep-out's fill deleted and nothing put in its place, the worst window over the
keep-out, (2,400, 400) to (3,200, 1,200) um, holds the Activ below. The monitor therefore
need not bring any Activ of its own. It must still keep that window and its neighbours under
the kit's maximum of 65%, which the insertion script checks.

==========================  ================  ===========  =============  ========
Layout                      Decap cells       Worst Activ  Short of 25%   Run
==========================  ================  ===========  =============  ========
route-6 (release 1.2, 1.3)  none              23.84%       7,444 um²      monitor-4
route-7, release 1.4        41,758            34.11%       none           density-3
==========================  ================  ===========  =============  ========

The metal windows stay above their minimum without any monitor (Metal5 is the lowest, at
27.97% in run density-3). The figures come from ``flow/monitor.py`` without a monitor, which
reports each layer's worst window. ``make keepout-density`` runs it on the finished GDS with
``-rd require_bounds=1`` and fails when a window misses the kit's bounds without a monitor, and
``make signoff`` runs it. It fails on route-6's GDS (Activ 23.84%). On route-3's GDS (run monitor-1, *Process-monitor insertion,
first run*) the kit's density deck confirmed the script's window figure as its one marker, and
every global density held without the keep-out's fill.

Inserting the monitor
~~~~~~~~~~~~~~~~~~~~~

The insertion is made by ``flow/monitor.py`` in KLayout. It reads the chip's GDS, deletes
``fill_monitor_keepout``, places the monitor cell and writes a new GDS::

    klayout -zz -r flow/monitor.py -rd input=demod_chip.gds -rd output=demod_chip_pm.gds \
      -rd monitor=monitor.gds -rd cell=MONITOR -rd def=build/flow/finish/demod_chip.def \
      -rd clip=demod_chip_pm_clip.gds

The monitor's lower-left corner goes 5 um inside the keep-out's, unless ``-rd x=`` and
``-rd y=`` give the position of its origin in um. ``def`` is optional and names the straps'
nets in the log. ``clip`` writes the keep-out plus 100 um (``-rd clip_margin=``) as a cell
``demod_chip_clip`` for a quick DRC. Without ``monitor`` the script deletes the fill alone.

The script stops with a ``monitor: FAIL`` line and writes nothing when:

- the GDS does not have ``demod_chip`` as its only top cell, or its die is not 3,630 um square
- ``fill_monitor_keepout`` is missing, placed more than once or moved, holds other cells, or
  does not cover the keep-out
- a cell, macro or pad of the chip reaches into the keep-out
- after the deletion, the keep-out holds anything but the straps, their TopVia2 and the die
  outlines (fill tiles that reach less than 0.1 um in are reported and let through)
- the monitor GDS has another database unit, no single top cell without ``-rd cell=``, or an
  empty monitor cell
- a cell name of the monitor is also a cell name of the chip
- the monitor reaches outside the keep-out less 5 um
- a TopMetal1 or TopMetal2 shape of the monitor touches a strap
- an 800 um window over the keep-out falls below the kit's minimum or above its maximum on
  Activ or Metal1 to Metal5 with the monitor in place

The log lists the straps, the TopMetal1 straps that the monitor taps with TopVia1, and each
layer's worst window over the keep-out with the area still missing.

Checks after the insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the monitor changes the GDS alone, the database, timing and sign-off's other checks
still hold, except that the IR analysis does not include the monitor's own supply current.
Point a copy of the sign-off configuration at the merged GDS (``files.gds``) for the sign-off
checks below. You must then run:

1. The kit's main DRC deck on the clip, which takes about 2 minutes with 2 threads (commands in
   *Process-monitor insertion, first run*). The clip
   cuts cells and wires at its edge, so every marker within 2 um of that edge must be set
   aside. On route-3's fill-removed GDS (run monitor-1), the clip gave 2,260 markers, all of
   them on its edge, the same count as the clip of that GDS with its fill.
2. Sign-off's ``drc`` check on the whole merged GDS, that is the kit's main deck and its
   density deck. The density deck takes about 1 h 54 min on this die, single-threaded in
   run full5 and the same with 2 threads in run monitor-1, so start it early.
3. The monitor's own LVS against its schematic, by the test team.
4. Sign-off's ``lvs`` check on the whole merged GDS. It compares the extracted layout with
   the layout database, which has no monitor, and its ``devices`` item fails on any device
   drawn outside the database's cells. The monitor must therefore be entered in the database
   and the sign-off configuration as a macro with its GDS and SPICE netlist before this check
   can pass. On the fill-removed GDS without a monitor it passed all 26 items in 54 minutes
   (run monitor-1).


Spare cells
-----------

The layout carries groups of spare gates (NAND, NOR, inverter, buffer, multiplexer and XOR)
with one reset flop each, spread over the standard-cell rows, with one group at each of the
equalizer, the demapper, the crossbar and the register file. Their inputs are tied low and
their outputs open, and each flop is a leaf of the ``core_clk`` tree on the core reset with
only D tied, so a later fix can use them by changing metal alone. *Abingdon-DEMOD spare
cells*, generated by ``make spares-list`` from the finished database, lists every group with
its location and cells. The spares are counted apart from the logic in the sizes of the
README, and as standard cells in the utilization.


Hand-off views
--------------

The views of the chip for package, board and system work are made from the signed-off layout:
the finish database of route-7, which run clean6 read and passed. ``make views`` writes them into
``build/views`` and then checks them. No view is committed, so sign-off has no ``[[rebuilt]]``
entry to compare and reports that check as N/A.

==========================  ===================================  ====================  =========  ==============================================
View                        File in ``build/views``              Corner                Mode       How it is made
==========================  ===================================  ====================  =========  ==============================================
GDS                         ``demod_chip.gds``                   none                  none       copy of the flow's GDS, streamed from the
                                                                                                  finish DEF with the seal ring and metal fill
LEF abstract                ``demod_chip.lef``                   none                  none       ``write_abstract_lef -bloat_occupied_layers``
                                                                                                  on the finish database
Liberty model               ``demod_chip_slow_1p08V_125C.lib``   slow, max RC          func       ``write_timing_model`` in a session that
                                                                                                  holds the slow corner alone
Liberty model               ``demod_chip_fast_1p32V_m40C.lib``   fast, min RC          func       the same, with the fast corner alone
Netlist                     ``demod_chip.v``                     none                  none       ``write_verilog``, fill cells left out
Netlist with supplies       ``demod_chip_supplies.v``            none                  none       ``write_verilog -include_pwr_gnd``, fill
                                                                                                  cells left out, decap cells kept for LVS
Parasitics                  ``demod_chip_slow_1p08V_125C.spef``  slow, max RC          all        one extraction, ``*C_UNIT 1.12 PF``
Parasitics                  ``demod_chip_fast_1p32V_m40C.spef``  fast, min RC          all        the same extraction, ``*C_UNIT 0.88 PF``
Constraints                 ``demod_func.sdc``                   all                   func       copy of ``constraints/demod_func.sdc``
Constraints                 ``demod_shift.sdc``                  all                   shift      copy of ``constraints/demod_shift.sdc``
Constraints                 ``demod_capture.sdc``                all                   capture    copy of ``constraints/demod_capture.sdc``
Scan description            ``demod_chip_scan.txt``              none                  shift,     generated from the finish netlist, see
                                                                                       capture    section Scan description
==========================  ===================================  ====================  =========  ==============================================

The layout views come from ``flow/views.tcl``, the timing models from ``flow/views_timing.tcl``
(one OpenROAD session for each corner) and the scan description from
``flow/scan_description.py``. ``make views`` reads the finish database, netlist and GDS as
they are and never runs a flow stage. It takes about two minutes.

Abstract
~~~~~~~~

The abstract is the die, 3,630 um square, with one pin for each port and supply and one port
for each bond pad: 36 signal pads and 32 supply pads (``VDD`` 10, ``VSS`` 10, ``IOVDD`` 6,
``IOVSS`` 6), each a 70 x 70 um square on TopMetal2. Every routing layer from Metal1 to
TopMetal2 is a single obstruction from 55 um inside the die edge, over the bond pads too, so the
pins are the only places to connect.

Timing models
~~~~~~~~~~~~~

Each model holds the functional mode at one corner, with propagated clocks and the corner's
parasitics. The slow model reads the kit's cells at 1.08 V and 125 C. The fast model reads them
at 1.32 V and -40 C, with the SRAMs' -55 C views, since the kit has no SRAM view at -40 C. The
session that writes a model reads ``demod_func.sdc`` without its ``set_driving_cell`` line,
because the driver would otherwise be counted into every arc. You must give the ports your own
board drivers. ``demod_func.sdc`` assumes ``sg13g2_buf_4``.

Note the following limits of the models:

* ``llr_clk`` is a clock generated on an output port. Its arcs in the model refer to
  ``llr_clk`` itself, and the timer warns about a timing group from an output port when it reads
  them. The model gives ``core_clk`` to ``llr_data``, but not ``core_clk`` to ``llr_clk``. Time the
  LLR port against its budget in *Abingdon-DEMOD interface*, section LLR port, and not from these
  arcs.
* The supplies are ordinary input pins with no capacitance, not supply pins.

Parasitics
~~~~~~~~~~

The kit's extraction rules are nominal only. Sign-off takes max RC at the slow corner and min RC
at the fast corner as the nominal capacitance times 1.12 and 0.88, and writes the factor into
the capacitance unit of one extraction. The views are made the same way: one extraction of the
finish database with the kit's rules, written twice with ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``. The resistance is the nominal one in both files. Your reader must honour a
capacitance unit other than 1 pF (OpenSTA does). ``make views`` compares each file with
sign-off's extraction of the run, and in runs clean1, clean2, clean3 and clean6 the two were
equal line for line but for the date.

Constraints
~~~~~~~~~~~

The constraint files are those that sign-off read in each mode. ``demod_func.sdc`` uses Tcl
(``foreach``, ``dict`` and ``all_registers -clock``) to find the scan inputs of each clock
domain, so your timer must read SDC as Tcl.

Checks
~~~~~~

``make views`` fails on the first check that fails, and on any view that is missing or empty.
It compares with the run of ``make signoff`` (``build/signoff/demod``), and
``make views VIEWS_SIGNOFF=build/signoff/RUN`` with another sign-off run.

=================  =====================================================================
Check              Pass condition
=================  =====================================================================
Pad list           *Abingdon-DEMOD pad list* gives 68 pads on 36 ports and 4 supplies
Netlist            ``demod_chip.v`` links in a new OpenROAD session, with the pad list's
                   36 signal ports
Abstract           read back, it is 3,630 x 3,630 um and has the pad list's number of pins
                   for every port and supply (68 in all)
Liberty models     read back, each has the cell ``demod_chip`` with the pad list's 40 ports
                   and supplies, its corner's nominal voltage, an arc on every output and
                   setup arcs
Sign-off run       the run ended SIGNOFF PASS
Database           the finish database's sha256 equals the run's record
GDS                the GDS view's sha256 equals the run's record
Constraints        each file equals its source and the run's record
Parasitics         each file equals the run's extraction at its corner but for ``*DATE``
Netlists           both netlists hold the same logic cells, the one with supplies also the
                   decap cells, and it has ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` ports
=================  =====================================================================

Each check was seen to fail on a broken copy of the views: an abstract with one ``VDD`` port
removed, a model without ``spi_mosi``, an empty constraint file, an edited constraint file, a
parasitics file with ``*C_UNIT 1 PF``, a run record with another database sha256, and a
netlist with supplies without its decap cells.

``make signoff`` builds and checks the views after the sign-off run, and in run clean6 every
check passed in 57 s, the GDS with sha256 36ec945e352ecf56ef3af86890ca680b3dcf318054ca290e0a677cad768e3b2a.


Scan
----

The chip has four scan chains of 1,725, 1,724, 1,725 and 1,724 flops, 6,898 flops in all
(layout route-7, run density-3), the memory test's registers among them. Chain k (k = 0 to 3) shifts in on ``link_data[k]`` and out on
``llr_data[k]``. Chain 0 starts with the 930 flops of
the ``link_clk`` domain and the 52 of the ``spi_sclk`` domain, and every other flop is on
``core_clk``. In test mode the test clock multiplexers put every flop on ``core_clk``. The scan
description lists every chain flop by flop, with the pin settings, clocking and tester budgets
of the shift and capture modes. ``make scan-description`` generates it into
``build/views/demod_chip_scan.txt`` from the finish netlist (``build/flow/finish/demod_chip.v``),
the two modes' constraints and the sign-off configuration. It is not committed.

The SRAM macros are not reached by scan. Their wrappers hold ``A_MEN`` and ``A_BIST_MEN`` low
while ``scan_en`` is 1. From release 1.4 each wrapper also bypasses its macro while
``test_mode`` is 1: the core reads the wrapper's write data with the address and the write
enable folded in by XOR (address bit k into data bit k, the write enable into the bit above
the address), so the flops behind the memories capture a value that the chains set. Your
patterns can predict every such flop from the write data, address and write enable that they
load, and the capture observes those inputs of each macro. The byte mask (``A_BM``), the macro
enable (``A_MEN``) and the read enable (``A_REN``) are not folded in, so no capture observes
them. The memories are tested by the built-in self-test below.

The spare flops of the layout (section Spare cells) are plain flops outside the chains. The
scan description lists no spare, and its generator stops if a spare stands on a chain or a
flop without a scan input is not a spare.

Memory test
~~~~~~~~~~~

The ten SRAM macros are tested by the chip's memory BIST, which you start and read over SPI in
functional mode (``test_mode`` = 0, ``scan_en`` = 0), as *Abingdon-DEMOD interface*, section
Memory test, specifies. Pulse ``rst_n`` first if a scan test came before. Keep ``test_mode``
low from the start write until ``DONE`` is read. Every compare is gated off while
``test_mode`` is high and for three edges after it falls, so a test that ``test_mode``
overlaps, even in part, gives no result that you can use. ``DONE`` still rises, and a faulty
memory may read as good, but from release 1.5 ``BIST_STATUS.OVERLAP`` (bit 2) is then set.
Run such a test again with ``test_mode`` low. On the tester:

1. Run ``core_clk`` at 85 MHz, or slower for a test that does not screen the access time.
   ``link_clk`` may stay idle.
2. Write ``BIST_MASK`` = 0xFF, then ``BIST_CTRL`` = 0x83 (mask bits 8 and 9 and ``START``).
3. Wait at least 53,264 ``core_clk`` cycles (627 us at 85 MHz), then read ``BIST_STATUS``
   until it reads 0x01. A value of 0x05 means that ``test_mode`` overlapped the test, and the
   result must be discarded.
4. Read ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``. Both read 0x00 on a good part. A 1 names the
   memory that failed: bits 0 to 4 of ``BIST_FAIL_LO`` the deinterleaver banks, bits 5 to 7
   the symbol-buffer banks, bits 0 and 1 of ``BIST_FAIL_HI`` the pilot histories.

The test runs March C- with a solid and a checkerboard background and a bit-mask pass over
every word of every macro (*Abingdon-DEMOD specification*, section Memory test). It finds
stuck-at, transition, coupling and address-decoder faults of the cells and stuck bits of the
write mask. It does not test data retention or the macros' ``A_DLY`` setting, and it holds
the datapath in reset while it runs, so run it before reception starts.

Test settings
~~~~~~~~~~~~~

=============================  ====================================  ====================================
Setting                        Shift                                 Capture
=============================  ====================================  ====================================
``test_mode``                  1                                     1
``scan_en``                    1                                     0 on the capture edge. It falls 5 to
                                                                     20 ns after the last shift edge and
                                                                     rises 5 to 20 ns after the capture
                                                                     edge.
``rst_n``                      1                                     driven by the tester, 5 to 20 ns
``core_clk``                   20 MHz (50 ns), rising edge           20 MHz (50 ns), one rising edge
``link_clk``, ``spi_sclk``     not used                              not used
``llr_clk``                    ``core_clk`` forwarded                ``core_clk`` forwarded
Inputs                         2 to 10 ns after the ``core_clk``     5 to 20 ns after the ``core_clk``
                               edge                                  edge
Outputs                        strobed 10 ns before the next edge,   strobed 10 ns before the next edge,
                               held 0 ns after it                    held 0 ns after it
Clock uncertainty              0.35 ns setup, 0.05 ns hold           0.35 ns setup, 0.05 ns hold
=============================  ====================================  ====================================

The inputs are ``link_data``, ``link_valid``, ``link_sym_start``, ``spi_cs_n`` and ``spi_mosi``,
and ``rst_n`` in capture. ``scan_en`` is timed in the capture mode, whose 50 ns cycle is also
the length of the shift cycle before it, so one window serves both of its changes. It must not
change earlier than 5 ns after the edge, because the pad reaches some scan flops directly while
``core_clk`` reaches them about 2.8 ns after its pin. The outputs are ``llr_data``, ``llr_valid``, ``llr_block_start``,
``spi_miso``, ``irq`` and ``lock``. The board loads are 10 pF on the LLR port and 5 pF on
``spi_miso``, ``irq`` and ``lock``. Both modes are timed by sign-off at the slow, typical and fast
corners.

A pattern is loaded with one shift cycle for each flop of the longest chain, captured with one
cycle at ``scan_en`` = 0, and unloaded while the next pattern is loaded. No flop needs a mask.
The SRAMs are not on the chains and start unknown, but from release 1.4 the memory bypass feeds
the flops behind them from the chains in capture (section Scan), so every captured bit is
known. Releases 1.2 and 1.3 have no bypass. Their descriptions, generated at commit e27b07b,
mark as ``sram`` the flops that capture logic fed by an SRAM output, and your tester must mask
those flops on such a part.

Format
~~~~~~

The description is a text file of one record a line, with fields separated by spaces. Lines
that begin with ``#`` are comments. Instance names are those of the netlist without the Verilog
escape, and contain no spaces.

==============================================================  ==============================================
Record                                                          Meaning
==============================================================  ==============================================
``design NAME``                                                 the top cell
``netlist PATH SHA256``                                         the netlist traced, and its sha256
``mode MODE pin PORT VALUE``                                    a pin at 0 or 1 on the mode's clock edges
``mode MODE clock CLOCK port PORT period NS setup NS hold NS``  a clock of the mode, with its period and
                                                                uncertainties in ns
``mode MODE forwarded CLOCK port PORT from CLOCK divide N``     a clock forwarded to an output
``mode MODE input PORT clock CLOCK min NS max NS``              the tester drives the input between ``min``
                                                                and ``max`` after the clock edge
``mode MODE output PORT clock CLOCK min NS max NS``             the output delay, so the tester strobes
                                                                ``max`` before the next edge and the output
                                                                holds ``min`` after it
``chain K in PORT pad PAD out PORT pad PAD length N``           the scan-in and scan-out ports with their pad
                                                                instances, and the length of chain K
``flop K POSITION INSTANCE CELL CLOCK CAPTURE``                 one flop of chain K
==============================================================  ==============================================

In the capture mode ``scan_en`` has both a ``pin`` record, its level on the capture edge, and
an ``input`` record, the window in which it falls before that edge and rises after it.

Position 0 is the flop next to the scan-in port. After n shift cycles, the flop at position p
holds the bit that was on the scan-in port at cycle n - 1 - p, and the scan-out port shows the
flop at position N - 1. ``CLOCK`` is the port of the flop's functional clock. ``CAPTURE`` is
``known`` for every flop of release 1.4. It is ``sram`` only in the descriptions of releases 1.2
and 1.3, for a flop that may capture an unknown.

The generator stops without writing the file when a chain breaks, inverts or loops, when a scan
flop is on no chain, when it cannot read a line of the shift or capture constraints, or when a
budget of those constraints differs from the sign-off configuration's entry for the same port,
mode or clock. Each of these was seen to fail on a broken input: a shift input budget of 3 ns
in a copy of the configuration, a ``set_max_delay`` line in a copy of the shift constraints and
a netlist with one scan input tied low.

Scan shift check
~~~~~~~~~~~~~~~~

``make scan-shift`` generates the description first and then simulates the netlist that it
names, so the chains that are checked always come from the layout. The check stops if that
netlist has changed since the description was made. The testbench takes the chain lengths, the
flop order, the ``sram`` marks and the pin settings and clock periods of both modes from the
description, and runs without delays, so the tester budgets are left to sign-off's timing. It
shifts each chain three chain lengths and 16 cycles more, and checks the following:

* Each scan-out port stays unknown for exactly the chain length, and then shows the bit shifted
  in one chain length earlier.
* In the last 16 shift cycles every flop holds the bit that its position in the description
  predicts. These bits come from a 16-bit LFSR, so each position sees a pattern of its own, and
  any two flops out of order are found.
* The other outputs are known once every flop holds a shifted bit.
* No flop unloads an unknown after a capture unless it is marked ``sram``. From release 1.4
  none is marked, so any unknown bit fails the check.
* From release 1.5 the check loads 12 patterns and captures each. Every flop that a memory
  bypass feeds is predicted from the write data, address and write enable that the pattern
  loads into the registers ahead of that memory's write pins, through a model of the logic
  between them (``tests/scan/bypass.py``), and never from the macro's own pins in the netlist.
  The 640 predicted flops are the crossbar's capture rows (64 for each bank, 768 bits over the
  captures), the output FIFO rows behind the symbol buffer (4 captures a bank) and the pilot
  estimator's history word (64 for each history, 768 bits). Each predicted bit and each fold
  bit is 0 in some capture and 1 in another, and every two fold bits of a memory differ in
  some capture, so any swap of two fold bits is caught. A flop behind a memory that has no
  prediction, or a predicted flop with no memory in its input logic, fails the check.

``tests/scan/run.sh`` with ``swap``, ``cut``, ``open``, ``misorder`` or ``fold`` runs a broken
copy, and passes only if the simulation fails. The first three break the netlist, ``misorder``
swaps flops 800 and 801 of chain 0 in a copy of the description, and ``fold`` reads a layout of
its own, placed from a copy of the sources in which address bits 0 and 1 trade places in the
fold of bank 2 alone (``make scan-fold``, about a minute). ``make fault-scan`` runs all five
and fails if any copy is not caught. Its logs are in the scan build folder (``build/scan``).

The table gives the runs of release 1.5's check (run scan15, on the layout of run route15-2
from the release 1.5 sources) and the earlier runs on two layouts of route-7. Run scan14-1 read
the layout of run density-1, built from release 1.3's RTL, which has no memory bypass, and run
scan14-3 read that of run density-3, built from release 1.4's RTL. Both descriptions mark no
flop ``sram``. The check of release 1.4 did not predict the bypass: run scan15 shows it passing
the ``fold`` copy.

========  =========  ======  ====================================================================
Mode      Run        Time    Result
========  =========  ======  ====================================================================
routed    scan14-1   5 s     FAIL as it must, with 0 shift mismatches and 0 misplaced flops, and
                             384 unknown captures (132 on chain 2, 252 on chain 3)
routed    scan14-3   5 s     PASS, with 0 shift mismatches, 0 misplaced flops and 0 unknown
                             captures on every chain
misorder  scan14-3   6 s     caught, since flops 800 and 801 of chain 0 differ from the
                             description
swap      scan14-3   6 s     caught, since chains 0 and 1 mismatch from the first unloaded bit
cut       scan14-3   7 s     caught, since chain 2 shows a wrong bit after 1,726 shifts
open      scan14-3   7 s     caught, since flop 400 of chain 3 captures an unknown
fold      scan15     14 s    not caught by the check of release 1.4
routed    scan15     20 s    PASS, 12 captures, 7,680 predicted bits and 1,536 bits of the load
                             compared, 0 differ, 0 unknown
misorder  scan15     19 s    caught, flops 800 and 801 of chain 0 out of place
swap      scan15     25 s    caught, chains 0 and 1 mismatch from the first unloaded bit
cut       scan15     38 s    caught, chain 2 shows a wrong bit after 1,728 shifts
open      scan15     28 s    caught, flop 400 of chain 3 captures an unknown in every capture
fold      scan15     39 s    caught, 14 of the 768 compared bits of ``u_dint_bank2`` differ and
                             no bit of another memory
========  =========  ======  ====================================================================

The five flops of the symbol-buffer and pilot-history test ports that compare ``A_DOUT`` are
checked for unknowns only, since their compare is off in test mode. The model in
``tests/scan/bypass.py`` is written by hand: a renamed register or a new path from a memory
stops the check, and changed logic shows as a mismatch, so the model must follow the RTL.

The check of the release 1.3 ECO part (``make eco-scan-shift``, with its ``sram`` marks) did not
run on these layouts.

The check needs the routed design, since it reads the finish netlist.


Functional ECO
--------------

A released layout takes a functional change in metal alone through the ECO stage. The stage
starts from the routed layout of the current build, ``build/flow/eco/demod_chip.def``, which is
the layout that the finish stage reads (route-7 for release 1.4). The RTL, constraints and
layout scripts of a release stay frozen, and a functional change never edits them. You keep the
change in ``eco/`` instead, and ``make eco-functional`` builds it into ``build/eco/``. The
released build is only read, never written, and the ECO targets do not rebuild it, so you must
build it first.

The change is a series of entries in ``eco/series``, one file of ``eco/`` a line, applied in
the order given. Text after ``#`` is a comment.

==============  ==============================================  ===================================
Entry           Applied to                                      By
==============  ==============================================  ===================================
``NAME.patch``  a copy of ``design.json``, ``rtl/``, ``tb/``,   ``patch -p1`` in ``build/eco/source``
                ``tests/`` and ``constraints/``
``NAME.tcl``    the released routed layout, read as its DEF     the router, through ``eco/layout.tcl``
==============  ==============================================  ===================================

The series of release 1.4 is empty. While it lists no entry, every ECO target stops with
``eco: eco/series lists no entry, so there is no functional ECO to build or check``, because an
empty series would rebuild the released layout unchanged and its checks would pass on it.
``make signoff`` then runs neither the ECO's sign-off nor its checks, and it ends with the line
``signoff: ECO stage not run, because eco/series lists no entry``. That line reports a stage
that was not run, not one that passed.

Making a change
~~~~~~~~~~~~~~~

1. Change the RTL or the tests in a scratch copy of the project, and run the tests there.
   Save the change as a patch with paths from the project's root (``diff -ru`` or ``git
   diff``), put it in ``eco/`` and list it in the series. ``eco/describe.py`` writes
   ``build/eco/design.json``, the design description of the patched copy that the ECO's
   sign-off reads.
2. Write the layout script that makes the same change on the spare cells of the released
   layout (section Spare cells), so that only the metal layers change. ``eco/layout.tcl``
   gives it four procedures: ``eco_spare NAME`` takes a spare cell into use and clears its
   dont_touch, ``eco_cell NAME`` finds a released cell, ``eco_expect CELL PIN NET`` stops the
   build unless the pin is on that net, and ``eco_connect CELL PIN NET`` moves a pin to a net,
   which is made if it is new. A spare's inputs leave their tie net when you connect them. Every
   net whose pins change is recorded and routed again. ``eco_reroute NET REASON`` routes a
   released signal net again beside the change, where its wire covers a pin that the change
   needs. List the script in the series after the patch.
3. Add a fault of the change to ``signoff/demod_eco.toml``, as a patch that the series writes
   into the patched copy, with the bench run that must catch it. The configuration holds no
   fault of its own while the series is empty.
4. Run ``make eco-functional``. Synthesis of the patched copy gives the netlist that sign-off
   proves the ECO against. The layout scripts run on the released layout, the changed nets lose
   their wires, and the patched layout is saved. A second session (``eco/route_held.tcl``)
   reads it, turns every other routed net into a special net with its shapes, so that the
   router cannot move it, and routes the changed nets alone on Metal1 to Metal4.
   ``eco/splice.py`` copies their wiring into the patched layout. The build stops if a changed
   net had a wire above Metal4, if the router leaves a marker, or if the extracted layout misses
   timing at any corner or mode. ``make eco-timing`` reports the worst paths through the spare
   cells in use and the LLR port's slack beside the released layout's.
5. Run ``make eco-frozen``, then the other checks of ``signoff/demod_eco.toml``, and the
   project's checks of the ECO in the table below. ``make signoff`` runs them all.

===================  ==============================================================================
Target               Result
===================  ==============================================================================
``eco-functional``   ``build/eco/source`` (patched copy), ``build/eco/synth`` (netlist),
                     ``build/eco/eco`` (patched, routed and spliced layout, and its timing in
                     ``judge/``), ``build/eco/finish`` (database, DEF, netlists and parasitics
                     from OpenROAD)
``eco-gds``          ``build/eco/gds``, the GDS with seal ring and fill
``eco-frozen``       the lock and frozen checks of ``signoff/demod_eco.toml`` in
                     ``build/signoff/demod-eco-frozen`` (``ECO_SIGNOFF`` names another folder)
``eco-timing``       worst paths of the new logic and the LLR port, at both corners in func and
                     shift, for the released layout and the ECO
``eco-spares-list``  ``build/eco/finish/spare_use.rst``, one table a spare group with the cells
                     that the ECO uses, their pins and nets, and the cells left in those groups
``eco-picture``      ``build/eco/gds/eco_wiring.png``, the Metal1 to Metal4 shapes that the ECO
                     adds and removes around its changed nets
``equiv-eco-synth``  equivalence of ``build/eco/synth/demod_chip.v`` with the patched sources
``equiv-eco``        equivalence of ``build/eco/finish/demod_chip.v`` with the patched sources
``eco-scan-shift``   the scan description of the finished ECO netlist in
                     ``build/eco/views/demod_chip_scan.txt``, and the scan shift check on it
``eco-xcheck``       the four-state check of the patched sources
``eco-bank-paths``   the bank paths of the ECO's finished database, at both corners
``eco-masks``        the comparison of the ECO's GDS with the released one, layer by layer
``eco-em``           the current density of the ECO's sign-off run (``build/signoff/demod-eco``)
``eco-views``        the ECO's hand-off views in ``build/eco/handoff``, checked against its
                     sign-off run
===================  ==============================================================================

The router moves neighbouring wires and clock trunks whatever their wire type, so the ECO never
lets it see them as its own. A net that the change reroutes loses every shape that it had, so a
net with wires above Metal4 must keep its pins, and the change must be made ahead of it.

Releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~

Release 1.3 is release 1.2 (layout route-6) with ``STATUS[5]`` (``BIST_DONE``),
``IRQ_ENABLE[5]`` and ``REVISION`` added in metal alone, on 27 spare cells of the
``registers``, ``g07`` and ``g02`` groups. From release 1.4 on, that change is part of the RTL
and the testbench, so its patches and layout script have left the series.

Both releases rebuild from commit e27b07b. Running ``make signoff`` at that commit rebuilds
route-6 and the ECO of release 1.3 on it, and signs off both side by side with the project's
scripts, as run clean4 did from a clean clone (*Whole sign-off of release 1.3*). The spare
cells that release 1.3 uses, with their pins and nets, are listed in *Abingdon-DEMOD spare
cells of release 1.3*, which was generated at that commit and is no longer regenerated.

REVISION straps
~~~~~~~~~~~~~~~

From release 1.4 the eight bits of ``REVISION`` come from straps in the register file
(``u_core.u_reg_file.u_revision``). Bit i has a tie-high cell ``u_tie_high_i``, a tie-low cell
``u_tie_low_i`` and a buffer ``u_bit_i``, whose input is wired to one of the two tie outputs and
whose output is the bit. Release 1.4 straps the value 0x02 and release 1.5 the value 0x03.
Synthesis keeps all 24 cells, the unused tie cell of each bit among them.

To change a bit in a metal ECO, move the buffer's input from its tie cell to the other tie
cell of the same bit. No cell is added, moved or removed, so the base layers stay as they are.
The layers that the move needs depend on the cluster's placement. On route-7, the layout of
release 1.4, each bit that reads its tie-low cell was mirrored so that the buffer's input
faces that cell, which leaves the unused tie-high cell beside the buffer's output. A flip of
such a bit must cross the output on Metal3 and Via2 as well as Metal1, Via1 and Metal2, as the
strap from the far side did in layout run route-7-p3 (*Layout route-7 of release 1.4*). No flip
has been tried on route-7.

In a layout script for route-7 (section Making a change) the move of bit 0 is an
``eco_expect`` of pin ``A`` of ``u_bit_0`` on the net of ``u_tie_low_0``, followed by an
``eco_connect`` of that pin to the net of ``u_tie_high_0``. Then run the ECO's sign-off as for
any other change.

Sign-off of an ECO
~~~~~~~~~~~~~~~~~~

``signoff/demod_eco.toml`` is the ECO's own configuration. It includes the chip's locked
limits, so the ECO is held to the specification's limits, and its name, ``demod-eco``, is a
variant of the chip's. A configuration that includes a copy of the limits file from another
path still passes the lock check, but sign-off notes that its limits are its own, and
``make eco-frozen`` then fails. It names its own design, ``build/eco/design.json``, so the
bench, coverage, mutants and the rtl check read the patched copy, and its own faults.

The frozen check compares the ECO's layout with the released one and keeps the ports, the pin
shapes and their order, the die and core outline, the place of every released cell, the clock
trees, and every layer below Metal1 with its fill (``base_layers``). It also keeps the shapes
on Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The figures ``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved`` and ``nets_rerouted`` give the size of the
change, and the ECO's goals hold the first four at 0, with setup and hold slack of at least 0.
``make eco-masks`` compares the two GDS streams layer by layer and names the masks that change.

A spare flop that the ECO adds to a scan chain must be spliced in through a multiplexer whose
select is ``scan_en`` (through buffers and inverter pairs), with the chain's scan data on ``A1``
and the functional data on ``A0``, and the multiplexer's output must drive the flop's ``D``
alone. The scan description then lists the flop in its chain. Any other spare flop on a chain
stops the generator.

The start of the frozen check is the finished DEF of the current build
(``build/flow/finish/demod_chip.def``) rather than its database, because sign-off refuses a
start that is byte for byte the final database, which a series without a layout script
rebuilds. To read that DEF, the configuration gives sign-off the views that the flow reads
(``[platform]``), since the kit's own list has no pad or bond pad.

``signoff/demod_eco.toml`` includes the chip's sign-off settings (``signoff/demod.common.toml``)
beside the locked limits, so its modes, port budgets, listed pins, crossings and scan entries
are the released chip's, and it runs a whole sign-off of the ECO. While the series lists an
entry, ``make signoff`` runs it beside the chip's, each on half of ``SIGNOFF_CORES``, with the
ECO's own scripts: ``eco-frozen``, ``equiv-eco``, ``eco-scan-shift``, ``eco-xcheck``,
``eco-bank-paths``, ``eco-timing``, ``eco-masks``, the current density of its run and its
hand-off views (``eco-views``). With an empty series the chip's sign-off takes every core.
``signoff/demod_eco_extra_rules.toml`` runs the kit's extra DRC rules on the ECO's layout.
