First clock tree, routing and GDS
=================================

Run route-1 took the placement of place-1 through the clock trees, timing repair, global and
detailed routing, extraction and the GDS (``make gds``), and then through sign-off's slack and
electrical checks alone (``signoff run signoff/demod.toml --only slack,electrical``). It
decided the SRAM clocking and showed that the capture mode's port budgets, as first written,
could not be met.

Clock trees
-----------

The SRAM clock pins were taken off the tree before it was built and hung afterwards on a buffer
that reaches them ahead of their pin-edge register rows, as design-review finding 10 plans:

==========================  ========================================
Macros                      Clocked ahead of their register rows
==========================  ========================================
deinterleaver banks 0 to 4  0.83, 0.92, 0.80, 0.94, 0.83 ns
pilot history 0 and 1       0.81, 0.83 ns
symbol buffer 0 to 2        0.91, 0.92, 0.78 ns
==========================  ========================================

The core clock tree has 5,567 sinks, 1,020 buffers, 13 levels and 95 ps of skew; the link clock
tree has 931 sinks and 40 ps of skew. The forwarded ``llr_clk`` leaves near the root, 1.55 ns
before the LLR data registers. Hold repair then needed 196 delay cells, against the 2,700 that the
plan estimated for delay cells alone.

Timing
------

Setup and hold WNS in ns; TNS was 0 in every row but the first.

=====================================  =================  =================
Point                                  Slow 1.08 V 125 C  Fast 1.32 V -40 C
=====================================  =================  =================
After the tree, before repair          -0.694 / -0.570    +3.694 / -0.732
After repair                           +0.301 / +0.179    +3.569 / +0.100
Global route, after repair             +0.675 / +0.195    +3.795 / +0.101
Routed and extracted (flow)            +0.513 / +0.184    +3.716 / +0.087
Sign-off, func                         +0.372 / +0.214    +3.750 / +0.075
Sign-off, shift                        +26.67 / +0.133    +34.54 / +0.054
Sign-off, capture at 11.76 ns          -3.370 / -0.867    +2.918 / +0.054
=====================================  =================  =================

Sign-off's electrical check passed in every mode and corner.

Routing
-------

Global routing left no edge over its real track count; three gcell edges near the symbol-buffer
pin edges took four tracks over the reduced capacity that the layer adjustments give. Detailed
routing on Metal1 to TopMetal2 ended with no router marker and no antenna violation (141 jumpers,
no diodes), 2,635,317 um of wire and 303,392 vias. The routed design has 40,628 standard cells
(739,863 um2 without fill) beside 268,338 fill cells, and its utilization by the floorplan check
is 50.9%. The GDS carries the kit's seal ring and a metal fill in tiles.

Capture mode
------------

The capture mode was first timed at 11.76 ns with a tester budget of 1 to 4 ns on inputs and 4 ns
on outputs. It failed on port paths alone: the LLR outputs by 3.37 ns of setup (they carry about
2.8 ns of delay cells for the receiver's 1.0 ns hold in func mode, plus the 10 pF pad), the
``rst_n`` recovery at 53 endpoints by 1.54 ns, and ``link_data[2]`` into a scan flop by 0.87 ns of
hold, because in test mode the link registers hang on the core clock tree, about 2.5 ns deep. The
tester runs capture at 20 MHz like the shift, so the capture mode now has a 50 ns clock and a
tester budget of 5 to 20 ns on inputs and 10 ns on outputs. The internal paths between the
multiplexed domains, which are what this mode is for, passed at 11.76 ns already.

Not run in route-1
------------------

DRC, LVS, the strict antenna deck, density, power, IR drop and the rest of sign-off; the whole
sign-off run follows.
