Review of the release 1.1 checks
================================

Three checks of release 1.1 were tightened or explained: the floorplan check's utilization, the
constraint messages of the layout logs, and the reasons that some layout steps run in OpenROAD
rather than the router. Every run below used a clean copy of the release commit in a scratch
folder, routed with ``make BUILD=build/findings/flow route`` (1 min 42 s) and taken through
``make BUILD=build/findings/flow finish`` (4 min). The timing ECO found no violation, so the
routed layout went on unchanged.

Utilization
-----------

``flow/check_floorplan.tcl`` used to pass any utilization from 40 to 60%. It now holds the
figure of the Specification, section Floorplan, to 52% within one point (51.0 to 53.0%), and
prints both that figure and the whole-core figure that sign-off reports as
``utilisation_pct``. Spare cells (instances named ``spare_*``) count as standard cells, and
their number and area get a line of their own when there are any. The placed layout has none.

===============================  ============  ===============  ===================
Database                         Project (%)   Whole core (%)   Check
===============================  ============  ===============  ===================
Placed layout                    51.79         50.80            holds
Two ``spare_`` inverters added   51.79         50.80            holds, 2 spare cells
                                                                of 11 um2 printed
Core 100 um lower                53.67         52.62            FAIL
===============================  ============  ===============  ===================

The last two databases were written from the placed one in short sessions (a core area set
100 um lower at the north edge, and two ``sg13g2_inv_1`` named ``spare_0`` and ``spare_1``) and
checked with ``CHECK_DB``. The changed core gave::

   check: utilization 53.67% of the core less keep-out, 52.62% of the whole core (sign-off's figure)
   check: FAIL utilization 53.67% lies outside 51.0 to 53.0%
   check: 1 failures

Note that the placed figure sits 0.8 points above the lower bound. The routed layout of the
release measured 52.2%, because clock and repair buffers are added after placement.

Constraint messages
-------------------

The log check caught only three message codes, so a ``get_cells``, ``get_clocks``,
``get_ports`` or ``get_nets`` that found nothing passed it. A short SDC with a missing cell,
clock, port, pin and net, read on a two-flop netlist, showed the codes that both layout tools
print. The check now catches all of them, and the exceptions left with an empty list that
follow them, and it fails on a missing or empty log. The Tools document, section Layout, lists
the codes.

A copy of ``constraints/demod_func.sdc`` with ``u_core.u_reg_file.rd_hold*`` renamed to
``read_hold*`` was read on the placed layout, once by the router and once by OpenROAD. The
check passed the unchanged copy in both tools and failed the renamed one::

   [WARNING STA-0349] instance 'u_core.u_reg_file.read_hold*' not found.
   [WARNING STA-0471] set_max_delay does nothing: one of its lists is empty.
   ...: a constraint names nothing or was dropped

The check of release 1.1 passed the same log. The new check also passed every log of the
scratch flow: placement, clock trees, routing and the timing ECO.

The placement, clock tree and routing logs each show that they read the functional
constraints, and the timing ECO's log holds the judge sessions that read all three modes. Three
sessions read constraints without a log check: the extracted timing by corner of ``make
finish``, ``make bank-paths`` and the timing models of the hand-off views. Synthesis reads them
too, and its messages are not checked either.

Layout steps in OpenROAD
------------------------

Each OpenROAD step was run once in the router with its script unchanged. The Tools document
gives what failed for each one, and a log excerpt beside it gives the lines. In short, the
router can't read OpenROAD's databases, and OpenROAD, and so sign-off, can't read the router's.
The router's extraction gave 446.5 pF of wire capacitance on the routed DEF, where OpenROAD and
sign-off both gave 375.5 pF, so its judge called every corner and mode violated. Sign-off's
slack run on the same layout gave setup +0.603 ns and hold +0.085 ns, as OpenROAD's judge did.

=======================================  ================  ================  ================
Figure                                   OpenROAD          Router            Sign-off
=======================================  ================  ================  ================
Wire capacitance                         375.474 pF        446.485 pF        375.474 pF
Setup WNS, func at slow                  +0.603 ns         -1.227 ns         +0.603 ns
Extracted timing at slow, setup / hold   +0.705 / +0.184   -0.728 / +0.200   not run
=======================================  ================  ================  ================

With OpenROAD's SPEF and a database read from the same DEF, the router's timer gave the same
slacks as OpenROAD at both corners and in every judge session, and bank path slacks within
0.131 ns. The read-back check of the views passed in the router unchanged. It stays in OpenROAD,
because the router stops on its options given twice, so the tool variable alone can't replace
the command on its line.

Unchecked
---------

The renamed register was read in a short session, not in a full placement run. Message
STA-3294 was not reproduced. The views and bank paths were not judged by sign-off, and no
sign-off check beyond slack was run on the scratch layout.
