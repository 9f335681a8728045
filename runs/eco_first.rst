ECO stage and functional ECO, first runs
========================================

Run eco-1 took the routed layout of route-3 through the new ECO stage and the finish stage in
a results folder of its own (``build/h5flow``, with copies of the flow's inputs). Run eco-2
rebuilt the released database from the empty functional ECO series and passed sign-off's lock
and frozen checks. Scratch runs on copies of the project showed each check failing on a bad
input.

ECO stage on route-3 (eco-1)
----------------------------

::

    FLOW_RESULTS=build/h5flow make BUILD=build/h5flow eco      # 2 min 33 s, 4 min 35 s of CPU
    FLOW_RESULTS=build/h5flow make BUILD=build/h5flow finish   # 1 min 50 s

The stage extracted the routed DEF once and timed each mode at each corner in a session of its
own, three sessions at a time. Every figure equals run full5's to the nanosecond's third
decimal. The pad pins and SRAM outputs that sign-off lists under ``[[timing.macro_pin]]``
gave 14 slew and 14 capacitance rows at every corner and mode, none counted.

=======  ==========  ==================  =================  ================================
Mode     Corner      Setup WNS (ns)      Hold WNS (ns)      Slew, capacitance, fanout misses
=======  ==========  ==================  =================  ================================
func     slow        +0.383              +0.181             0, 0, 0
shift    slow        +26.733             +0.300             0, 0, 0
capture  slow        +22.118             +0.181             0, 0, 0
func     fast        +3.668              +0.080             0, 0, 0
shift    fast        +34.360             +0.086             0, 0, 0
capture  fast        +26.665             +0.080             0, 0, 0
=======  ==========  ==================  =================  ================================

::

    eco: before, func at slow_1p08V_125C, setup WNS 0.383 ns, hold WNS 0.181 ns, 0 slew,
      0 capacitance, 0 fanout violations (28 on listed pins), met
    eco: no violation at any corner or mode, 0 cells added, the routed layout goes on unchanged

No repair round ran, so there is no after report: the figures after the stage are those above,
with 0 cells added. The stage's DEF and database are copies of the router's (``cmp``), and
the finish stage made the same files from them as from the router's DEF before:

===================================  ======================================================
File of the finish stage             sha256, ``build/h5flow/finish`` and ``build/flow/finish``
===================================  ======================================================
``demod_chip.def``                   ``26c9399d...eabbb9c245`` in both
``demod_chip.odb``                   ``ea87b2b6...a811860`` in both
``demod_chip.v``, ``_supplies.v``    equal
``demod_chip.spef``                  equal but for its date line
===================================  ======================================================

The GDS was not streamed again. Its stage reads only the finish DEF and ``flow/gds.py``, so it
is unchanged while the script is.

The flow's own extraction at the finish stage reads setup +0.449 ns and hold +0.146 ns at the
slow corner, against the stage's +0.383 and +0.181. The difference is the wire capacitance:
sign-off scales it by 1.12 at the slow corner and 0.88 at the fast one (the unit line of its
SPEF files in run full5), and the stage does the same. With sign-off's SPEF, the stage's
session gave +0.383 too.

Repair, on a copy
-----------------

A scratch copy of the project had the hold uncertainty of ``demod_shift.sdc`` raised from
0.05 to 0.15 ns, which only the ECO stage reads. The stage found the one miss, repaired it in
one round in the router and judged the result again (4 min 30 s in all):

=============================  ========================  ========================
Shift mode, fast corner        Before                    After round 1
=============================  ========================  ========================
Hold WNS                       -0.014 ns                 +0.045 ns
Cells added                                              1,841
Nets routed again                                        3,351, 0 router markers
Listed pins' nets kept                                   654
=============================  ========================  ========================

The other five corners and modes stayed met. The 1,841 hold buffers follow from an uncertainty
raised everywhere by 0.1 ns and the round's 0.03 ns margin.

Functional ECO with the empty series (eco-2)
--------------------------------------------

::

    make BUILD=build/h5flow eco-functional                                   # 56 s
    signoff run signoff/demod_eco.toml --only lock --out build/signoff/h5_lock
    signoff run signoff/demod_eco.toml --only frozen --out build/signoff/h5_frozen

The patched copy (no patch), its synthesis, the router's pass over the released DEF (no script)
and OpenROAD's database gave files equal to the released ones: the netlist
(``08769ba1...``), the router's DEF (``6885f5ee...``), and the finished database, DEF and
netlist. Sign-off passed both checks:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 150 s
            note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70

The figures ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved`` and
``nets_rerouted`` were all 0. The make target ran both checks again and passed them as well
(``make BUILD=build/h5flow ECO_SIGNOFF=build/signoff/h5_eco_frozen eco-frozen``, 3 min 5 s).

Two first tries of the frozen check did not run. With the released database as start, sign-off
stopped with ``frozen.start is the final layout itself``, also for a copy of it at another path,
so it compares content. With the released DEF and the kit's views, it could not read the bond
pads (``ODB-0092``). The start is now the released DEF, read with the flow's views.

Checks seen to fail
-------------------

================================  ==========================================  ======================================
Check                             Bad input                                   Result
================================  ==========================================  ======================================
judgement, limits                 empty list of listed pins (first run of     14 slew and 14 capacitance misses
                                  the stage: the pins had moved into a file   counted at every corner and mode, six
                                  that the configuration includes)            rounds without a change, then
                                                                              ``eco: violations remain after
                                                                              repair`` (9 min 5 s)
judgement, slack                  shift hold uncertainty 0.15 ns (copy)       -0.014 ns, violated, repaired
listed pins                       ``u_pad_lock_missing/pad`` in the           ``eco: listed pin u_pad_lock_missing/pad
                                  configuration (copy)                        names nothing``, stage exit 2
layout log                        an ``STA-0363`` line added to ``eco.log``   ``check_log.sh`` exit 1
frozen                            a layout script that moves one cell 0.48    ``fail placement: 1 changes: _27447_``
                                  um (copy)                                   cells_moved 1, nets_rerouted 5
lock include                      configuration including a copy of the       lock passes with the note ``includes
                                  limits file from another path               no locked *.limits.toml``, and the
                                                                              ``eco-frozen`` test of that note
                                                                              exits 1
================================  ==========================================  ======================================

A configuration without the include cannot be read at all (``SIGNOFF ERROR``, no kind), and
the name of the configuration does not matter to the lock.

The layout after the link receiver's reset change
-------------------------------------------------

The layout built after commit c2dea7d (route-4 in *Abingdon-DEMOD run records*) gave one
clock buffer a fanout of 9 against Liberty's 8. The clock step had hung an SRAM's clock on a
tap that already drove eight loads. The ECO stage judged every mode at the slow corner as
violated and stopped on the report row, which it could not read, because a fanout row has no
slack column::

   eco: unread row in build/flow/eco/before/func_slow_1p08V_125C.electrical.txt:
   clkbuf_4_0__f__00661_/X                   8      9        (VIOLATED)

The clock step now passes over taps at the fanout limit, and the stage reads fanout rows. On
the rebuilt route-4 the stage found no violation and added no cell::

   eco: before, func at slow_1p08V_125C, setup WNS 0.538 ns, hold WNS 0.132 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met
   eco: before, shift at fast_1p32V_m40C, setup WNS 34.670 ns, hold WNS 0.054 ns, 0 slew, 0 capacitance, 0 fanout violations (28 on listed pins), met
   eco: no violation at any corner or mode, 0 cells added, the routed layout goes on unchanged

Since the shared sign-off settings no longer hold the file list, ``signoff/demod_eco.toml``
includes them and is a whole configuration, with the chip's modes, port budgets, listed pins,
crossings and scan entries.

Not run or not seen to fail
---------------------------

- The repair rounds did not run on route-3, which needed none. Only the scratch copy
  exercised them, with hold buffers alone. Setup, slew and capacitance repair are untried.
- A round loads one corner and one mode, so a hold round at the fast corner does not see the
  slow corner's setup. The stage judges every corner and mode again after the rounds and fails
  on a miss, but it does not repair again.
- The router marker check of the repair round and of ``eco/layout.tcl``, and the failure of a
  single judgement session inside the stage, were not seen to fail.
- ``eco/layout.tcl`` has only moved a cell. No layout script has yet added or rewired logic.
- The stage reads the listed pins from ``signoff/demod.toml`` and the files that it includes,
  one level deep.
- The capacitance factors 1.12 and 0.88 are taken from sign-off's output, not from a setting of
  it. If sign-off changes them, the stage's figures move away from its own.
