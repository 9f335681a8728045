Clock-tree repair with both corners in one session
==================================================

The clock stage repairs setup and hold at both corners in one session of the place-and-route
tool, because the LLR outputs need delay for the receiver's hold at the fast corner and have
little setup to spare at the slow one. The layout settings warn that OpenROAD, with both
corners loaded, mixes them in the forwarded clock's latency and reports the LLR port some
nanoseconds off. Sign-off, the timing ECO stage and the bank-path check therefore time one
corner a session. These runs show whether the repair session sees the LLR port as a session
with one corner does.

Method
------

A short script read the clock stage's database of run cts-1 (the released RTL and layout
scripts at commit 44bec9f, rebuilt from a clean export) three times: once with both corners
defined, and once with each corner alone, as ``flow/settings.tcl`` does when a session sets
its corner first. Each session estimated placement parasitics and printed the worst setup and
hold slack into the LLR data ports (``llr_data``, ``llr_valid``, ``llr_block_start``) at each
corner. The same script then read the stage's DEF in OpenROAD.

Results
-------

===========================  =========  ===============  ==============  ==============
Tool and session             Corner     LLR setup (ns)   LLR hold (ns)   All hold (ns)
===========================  =========  ===============  ==============  ==============
place and route, both        slow       +0.302           +2.350          +0.179
place and route, slow alone  slow       +0.302           +2.350          +0.179
place and route, both        fast       +3.557           +0.229          +0.100
place and route, fast alone  fast       +3.557           +0.229          +0.100
OpenROAD, both               slow       -3.188           +2.638          -0.174
OpenROAD, slow alone         slow       -0.202           +2.777          -0.174
OpenROAD, both               fast       +3.024           -2.645          -2.645
OpenROAD, fast alone         fast       +3.084           +0.597          -0.048
===========================  =========  ===============  ==============  ==============

The place-and-route tool gives the same LLR slack to the picosecond with both corners loaded
as with one, at both corners, so the repair in the clock stage works on the figures that a
session with one corner gives. OpenROAD mixes the corners as the settings warn: 3 ns off for
setup at the slow corner and for hold at the fast one. OpenROAD's figures with one corner also
differ from the place-and-route tool's by about 0.5 ns, because it reads the DEF without the
tool's own database. Neither affects sign-off, which extracts the routed layout and times one
corner a session.

The clock stage now prints the LLR port's slack at each corner after its repair. On the
release 1.2 layout (run cts-2, the memory BIST and the new east pads, before the spare cells)
it printed::

   cts: LLR port at slow_1p08V_125C, setup 0.312 ns, hold 2.347 ns
   cts: LLR port at fast_1p32V_m40C, setup 3.605 ns, hold 0.164 ns

After routing, the ECO stage judged each corner and mode in a session of its own and found
no violation (LLR setup +0.27 ns at the slow corner, hold +0.073 ns over the chip at the fast
corner), so no repair round ran.

Not checked
-----------

The comparison was made at the clock stage with placement parasitics only. On the routed
layout the ECO stage and sign-off time one corner a session, so no comparison is needed there.
