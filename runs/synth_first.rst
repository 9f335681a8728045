First synthesis and the size parameter
======================================

The size parameter ``FREQ_TAPS`` sets the number of frequency-interpolation taps. It was planned at
4, to be set within 2 to 6 after the first synthesis so that the chip comes nearest 32,000 cells.
Throughput does not depend on it.

Counts
------

Synthesis ran on the full RTL at the slow corner (``make synth``), with registers kept as the RTL
names them and the instantiated clock gates, clock multiplexers and scan multiplexers kept as
cells. Counts are of the synthesized netlist, before scan flops, clock trees and repair.

==========================  ===========  ==========================  ====================
Run                         All cells    Without buffers and ties    Registers
==========================  ===========  ==========================  ====================
synth-1, first RTL          36,975       35,482                      not recorded
synth-2, ``FREQ_TAPS`` = 4  33,393       31,703                      6,548
==========================  ===========  ==========================  ====================

synth-1 was the first elaboration of every unit together. Between synth-1 and synth-2 the units
took clock gates on their wide register groups and the interpolator and equalizer were
restructured (three multiplies per antenna in the equalizer), which removed about 3,600 cells.

The interpolator alone, synthesized at each tap count with the same script and an 11.76 ns
clock, shows the cost of a tap:

=========  ==================  ==========================
Taps       Interpolator cells  Chip estimate (no buffers)
=========  ==================  ==========================
2          3,542               26,519
3          5,483               28,460
4          8,726               31,703 (synth-2)
5          9,929               32,906
6          12,549              35,526
=========  ==================  ==========================

The chip estimates add the difference of the interpolator counts to synth-2. Four taps come
nearest 32,000 (297 cells short, against 906 over at five taps), so ``FREQ_TAPS`` stays at 4.

Timing
------

Synthesis reports a worst slack of -2.51 ns and a total of -58.1 ns at 11.76 ns, with ideal
clocks and fan-out wire estimates before any repair. The worst path runs from the equalizer's
combined power ``dm_p`` through the 16QAM threshold product into the demapper's inner-bit margin
register. Placement with repair meets it (see the placement record), so the RTL was left as it
is for now; the path is the first candidate for another pipeline stage if routing eats the margin.
