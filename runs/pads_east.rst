LLR port supplies on the east side
==================================

Release 1.2 moves the east side's supply pads among the LLR outputs. Release 1.1 had two
``IOVSS`` and two ``IOVDD`` pads on the east side, at rings 20 and 26 and rings 21 and 28, and
a core pair at the south end. All four I/O supply pads stood south of the six northern outputs
(``llr_data[7:4]``, ``llr_valid``, ``llr_block_start``), which were 1.1 to 1.6 mm of ring rail
from the nearest pair. The estimate of *Abingdon-DEMOD integration notes*, section Simultaneous
switching on the LLR port, gave 0.58 V of ground bounce at the fast corner with 3 nH a supply
pad, 1.46 times the receiver's 0.4 V margin, with every east pad counted alike.

Change
------

The east core pair goes to the south side (``u_pad_vdd_south_6``, ``u_pad_vss_south_6``), and
one south I/O pair goes to the east side (``u_pad_iovss_east_2``, ``u_pad_iovdd_east_2``). The
die keeps 17 pads a side, 20 core and 12 I/O supply pads, and supplies on every side. The east
side now holds the 11 outputs and three ``IOVSS`` and ``IOVDD`` pairs at rings 19 and 20, 25
and 26, and 31 and 32, so that every output is at most two pad pitches from a pair.
``llr_clk`` keeps ring 27, level with the middle of the crossbar spine, and the east pads keep
their span from y = 1,595 to 3,195 um. To fit five outputs south of ``llr_clk``,
``llr_data[4]`` moves to the south half of the port, at ring 24.

``tests/sso/estimate.py`` now reads each east pad's position from the pad list and shares
every output's current between the nearest pad of the supply on either side of it, in inverse
proportion to the distance. On the release 1.1 pad list it gives:

::

    sso: IOVSS u_pad_iovss_east_0 (ring 20, 1795 um) returns 1.67 outputs
    sso: IOVSS u_pad_iovss_east_1 (ring 26, 2395 um) returns 9.33 outputs
    sso: worst bounce is 2.48 of the receiver margin at 3.0 nH per supply pad

and on the pad list of run pads-1:

::

    sso: IOVSS u_pad_iovss_east_0 (ring 19, 1695 um) returns 3.00 outputs
    sso: IOVSS u_pad_iovss_east_1 (ring 26, 2395 um) returns 4.00 outputs
    sso: IOVSS u_pad_iovss_east_2 (ring 31, 2895 um) returns 4.00 outputs
    sso: the port stays within the margin up to 2.83 nH per east I/O supply pad

================================  =============  ==============  ==============
Fast corner, falling edge         Worst share    At 3.0 nH       At 2.0 nH
================================  =============  ==============  ==============
Release 1.1, two east pairs       9.33 outputs   0.991 V, 2.48   0.661 V, 1.65
Release 1.2, three east pairs     4.00 outputs   0.425 V, 1.06   0.283 V, 0.71
================================  =============  ==============  ==============

The second figure of each cell is the bounce over the 0.4 V margin. Three pairs alone do not
reach the margin at 3 nH, so the integration notes now require at most 2.0 nH for each east
I/O supply pad, by two wires on each or down-bonds of ``IOVSS`` to the exposed pad.

Layout
------

Run pads-1 built the layout from synthesis to GDS in ``build/pads/flow`` with the new ring, and
``make padlist`` wrote *Abingdon-DEMOD pad list* from its placed ring. The timing ECO stage
found no violation and passed the router's layout on unchanged::

    eco: before, func at slow_1p08V_125C, setup WNS 0.508 ns, hold WNS 0.177 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met
    eco: before, func at fast_1p32V_m40C, setup WNS 3.786 ns, hold WNS 0.084 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met

The supply ring's joins were read from the floorplan DEF of pads-1 and of run pads-2, a
floorplan of release 1.1 in ``build/pads/base``. In both, the core ring is joined on TopMetal2
to the ``VDD`` and ``VSS`` rails of every pad and filler cell of the west and east sides, and
the north and south sides have no join. The east joins now reach rails that carry the core
supply from the north and south pads round the corners, so ``flow/pdn.tcl`` is unchanged.

================  =========================  =========================
Joins to the pad  pads-2 (release 1.1 ring)  pads-1 (release 1.2 ring)
ring rails
================  =========================  =========================
``VDD``, west     64                         64
``VDD``, east     58                         59
``VSS``, west     65                         65
``VSS``, east     58                         58
================  =========================  =========================

Sign-off's ``grid``, ``power`` and ``ir`` checks passed on pads-1 (``signoff run --only
power,ir,grid`` on a copy of the sign-off configuration pointed at ``build/pads/flow``, 9.5
min). With the core supply now entering from three sides, the static drop rises a little and
stays far inside the 3% limit::

    drop/VDD  0.1775 % (at most 3), 2.13 mV at clkbuf_0__00701_ (682.8, 1395.33)
    drop/VSS  0.15617 % (at most 3), 1.87 mV at clkbuf_2_0_0__00661_ (1924.08, 2441.49)

=====================  =====================  =====================
Figure                 release 1.1 (clean2)   pads-1
=====================  =====================  =====================
Static IR drop         0.151% (1.81 mV)       0.178% (2.13 mV)
Power on the workload  37.9 mW                37.6 mW
=====================  =====================  =====================

Not checked
-----------

- No whole sign-off, DRC or LVS was run on pads-1.
- The estimate leaves out the rail between an output and its supply pads, the mutual
  inductance of neighbouring wires and the other sides' I/O supply pads. The bond wire lengths
  and angles are unchanged, but the package team has not yet checked the new east bond order.
