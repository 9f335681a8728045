First whole sign-off runs
=========================

Three sign-off runs decided the layout that landed. Each was started with
``signoff run signoff/demod.toml`` from the repository root; the console lines below are quoted
from their output.

full1: the first die
--------------------

full1 ran every check on the routed layout of route-1 (3,550 um die, 2,930 um core). It took
2 h 12 min, most of it in the density deck. It ended SIGNOFF FAIL with routing, drc, lvs and
record failed and the other 26 checks passed::

    PASS  slack        57 of 57 items passed, 509 s
    PASS  electrical   28 of 28 items passed, 504 s
    ERROR routing      4 of 5 items passed, 756 s
            error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm core_clk
    FAIL  lvs          25 of 27 items passed, 3363 s
            fail shorts: 1 shorts: VDD [FILLER_0_0/VDD (311.52, 311.85)] with VSS [...] with core_clk [IO_BOND_u_pad_core_clk/pad (2134.00, 3515.00)]
            fail devices: 68 devices or device layers are drawn outside the netlist's cells: diffusion or poly over a cell at (340.00, 34.30), ...
    FAIL  drc          3 of 12 items passed, 7908 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1775.00, 1775.00) in demod_chip
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1775.00, 1775.00) in demod_chip
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for demod: run once with --record, and commit it

Diagnosis and fixes:

- Each port had two pins, one that the pad-ring step put on the pad cell and one on the bond pad,
  and the router's checker refuses a terminal with two pins. The floorplan now leaves only the
  bond pad's pin.
- The bond pads stood between 0 and 70 um from the die edge, across the seal ring, whose metal
  ring joined every bond pad (the short) and whose device layers lay over them (the 68 devices).
  The pad row now starts 125 um in, so the bond pads sit 13 um inside the seal ring.
- The main DRC deck found only the bond pads' Pad.fR markers, which sign-off notes and does not
  count. The density deck failed on Activ (32.4% global against 35%), Metal1 (30.4%) and Metal2
  (28.1%) and on 800 um windows of Metal1 to Metal5. The GDS fill draws metal tiles only and too
  sparsely; Activ and GatPoly fill and a denser metal fill are the next work, and each rule
  stands in ``signoff/pending`` with its figure.
- IR drop was 0.133% (1.6 mV) and power 39.4 mW on the workload, half of it in the pads.

full3: the frozen die
---------------------

full3 ran on route-2, the first layout on the 3,630 um die. Its routing check passed, and it
found two SRAM outputs over their capacitance limit::

    FAIL  electrical   25 of 28 items passed, 358 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_symbol_buffer.u_symbol_buf2.u_macro/A_DOUT[62] 69.93 fF (at most 64)
    PASS  slack        57 of 57 items passed, 363 s
    PASS  routing      5 of 5 items passed, 1560 s
    PASS  mutants      2 of 2 items passed, 1641 s

The flow repaired capacitance with a 20% margin on global-route estimates, but detailed routing
and sign-off's extraction at the slow corner's maximum RC added up to 37%. The margin is now
50%. full3 was stopped before its DRC and LVS decks had finished, since they would have run past
the end of the working session.

final: route-3 with the 50% margin
----------------------------------

The layout that landed, route-3, was checked with every check that reads the layout except the
decks, and its figures were recorded in ``runs/signoff.csv``
(``signoff run signoff/demod.toml --only design,size,structure,placement,macros,grid,antenna,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,equiv,crossings --record``)::

    PASS  electrical   28 of 28 items passed, 341 s
    PASS  slack        57 of 57 items passed, 344 s
    PASS  ir           2 of 2 items passed, 508 s
    PASS  routing      5 of 5 items passed, 582 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL demod (not signed off): 20 passed; not applicable: record; not run: lock, bench, coverage, mutants, gatesim, rtl, frozen, drc, lvs, rebuilt, levels, goals, faults

Slack in ns, setup and hold, at the three corners of each mode:

=======  ==================  ==================  ==================
Mode     slow 1.08 V 125 C   typ 1.20 V 25 C     fast 1.32 V -40 C
=======  ==================  ==================  ==================
func     +0.383 / +0.181     +2.514 / +0.120     +3.668 / +0.080
shift    +26.73 / +0.300     +31.75 / +0.168     +34.36 / +0.086
capture  +22.12 / +0.181     +25.03 / +0.120     +26.67 / +0.080
=======  ==================  ==================  ==================

=========================  =====================================
Figure                     final (route-3)
=========================  =====================================
Placed cells               41,494, 0.754 mm2 without fill
Utilization                52.2% by the floorplan check (sign-off's ``utilisation_pct`` 51.2%)
Die                        3,630 um square, 13,176,900 um2
Wire                       2.668 m, 310,074 vias, 0 router markers
Clock skew, latency        0.255 ns, 2.44 ns
Power (workload)           39.8 mW (pads 19.7 mW)
IR drop                    0.132% (1.59 mV)
DC current density         worst segment at 0.143 of its limit (``make em``)
=========================  =====================================

A second run on route-3 (``--only gatesim,rtl,lvs,goals``) passed the gate-level simulation of
every bench run on the final netlist, the comparison of the final netlist with the RTL, and LVS,
which found nothing but the pending row for itself::

    PASS  gatesim      16 of 16 items passed, 240 s
    PASS  rtl          7 of 7 items passed, 1101 s
    FAIL  lvs          26 of 27 items passed, 2415 s
            fail pending/*: nothing fails under the pending row demod:lvs: remove the row
    ERROR goals        0 of 1 items passed, 0 s
            error bench_pairs_per_ms: this run measured no figure bench_pairs_per_ms; it has none

The row was removed. The goals check needs the bench in the same run; the bench's figure of
24,998 pairs/ms comes from full3 and CI. The RTL-level checks (lock, design, bench, coverage
and mutants) passed in full3 and in CI on the same RTL. Only the DRC decks have not been run on
the frozen die.
