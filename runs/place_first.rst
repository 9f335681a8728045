First placement
===============

The flow ran from the synthesized netlist of synth-2 through the floorplan, the pad ring, the power
grid, the scan-flop swap, global placement, stitching of four chains by location, timing-driven
global placement, repair of slew, capacitance and fan-out, and detailed placement
(``make place``), then measured global-route overflow on the placed design. This is run place-1.

Results
-------

Timing is at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% early and late
derates and the 0.35 ns setup uncertainty, with ideal clocks (no tree yet) and wires estimated
from placement.

============================================  =================================
Figure                                        place-1
============================================  =================================
Setup WNS                                     +0.489 ns (the LLR outputs)
Setup TNS                                     0
Hold WNS (ideal clocks)                       -0.694 ns (SRAM data inputs)
Global-route overflow                         11 tracks on 10 gcell edges
Cell area (no fill)                           719,832 um2
Macro area                                    3,550,211 um2
Utilization (core less keep-out)              50.7%
Scan chains                                   4 x 1,637 flops
============================================  =================================

Worst setup slack by path group:

=========================================  ============
Group                                      Slack (ns)
=========================================  ============
core_clk (2048x64 read into its register)  +0.97
llr_clk (LLR outputs)                      +0.49
link_clk                                   +3.89
crossings and scan hops                    +1.52
asynchronous (resets)                      +4.58
spi_sclk                                   +39.66
=========================================  ============

Placed timing is within the 5% of the period (-0.59 ns) that the plan asks for before routing is
judged, with margin, so no RTL change was needed at this stage.

The hold misses at the SRAM data and mask pins (-0.69 ns) are those that design-review finding 10
predicted. They belong to the clock-tree stage, where the macros are clocked early or delay cells
are added. The LLR output slack is pessimistic before the tree, because the forwarded clock's own
pad delay is not yet counted.

The floorplan check (``make check-floorplan``) passed on this placement: utilization 50.7%, only
TopMetal1, TopMetal2 and TopVia2 shapes in the keep-out, 68 pads on their sides in bond order, a
spine 238.9 um high, four chains of 1,637 flops and routing on Metal1 to TopMetal2.

The layout picture of this run is ``doc/images/demod_placed.png``: the five deinterleaver banks
around the spine, the symbol-buffer and pilot-history banks in the south band, and the keep-out in
the south-east corner. Most logic sits between the south-band banks and along the spine, pulled
there by the symbol-buffer and deinterleaver buses; the strip west of bank 0 stays nearly empty.

What was not run
----------------

No clock tree, routing, extraction or sign-off timing was run on this placement. The early
sign-off run (constraints, exceptions and unconstrained paths, with ideal clocks) passed on it.
