Deinterleaver bank latency and bank paths
=========================================

The deinterleaver keeps its block in five 2048x64 SRAM banks
(``u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank0`` to ``u_dint_bank4``, each holding one
``RM_IHPSG13_1P_2048x64_c2_bm_bist`` as ``u_macro``). A request is taken into the crossbar
address register, passes three spine stages and reaches a register row at the bank's pin edge,
which drives the address, data, mask and enable pins. The bank's ``A_DOUT`` is captured by a
second row at the same edge with no logic in between, and the output register selects the
returning bank. The latency from the address register to the output register is therefore
set by the register count and is equal for every bank, as long as each of these register to
register paths meets timing at both corners. This record gives the latency from simulation, the
slack of the bank paths in the routed layout, and where each bank is placed.

Latency in simulation
---------------------

You run the deinterleaver unit test with ``tests/unit/run_deinterleaver.sh``. It writes a word
into each bank, then reads each bank alone and counts the cycles from the address register to
the output register. The test fails when a bank takes more than 7 cycles or differs from bank 0.
The run gave:

.. code-block:: text

   deinterleaver_tb: bank 0 latency 7 cycles
   deinterleaver_tb: bank 1 latency 7 cycles
   deinterleaver_tb: bank 2 latency 7 cycles
   deinterleaver_tb: bank 3 latency 7 cycles
   deinterleaver_tb: bank 4 latency 7 cycles
   run_deinterleaver: PASS

The test simulates the RTL with the kit's functional SRAM model, so it counts cycles and says
nothing about delays. The seven cycles are ``BANK_LATENCY`` of *Abingdon-DEMOD specification*,
section Deinterleaver.

Slack of the bank paths
-----------------------

``make bank-paths`` runs ``flow/bank_paths.tcl`` once for each corner, in a session of its own,
on the routed database ``build/flow/finish/demod_chip.odb`` with its extracted parasitics
``build/flow/finish/demod_chip.spef`` and the functional constraints
``constraints/demod_func.sdc``. One corner a session keeps the forwarded clock's latency to that
corner. For each bank the script judges three groups of paths:

- SRAM inputs, every path into ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN`` and
  ``A_REN`` (142 pins),
- read data, from the macro's clock through ``A_DOUT`` into the D pins of the capture row
  (64 flops),
- bank bus, from the spine registers into the D pins of the bank register row (34 flops).

A group fails when its number of timed endpoints differs from the count above, so a renamed,
unclocked or unconstrained pin cannot drop out unnoticed. The script also fails on any negative
slack. It prints one line a group and keeps the worst path of each check in
``build/flow/finish/<corner>/bank_paths.txt``.

The slacks below are in ns. Inputs are the SRAM input pins, read is the path from ``A_DOUT``
into the capture row, and bus is the bank bus from the spine.

At the slow corner (``slow_1p08V_125C``):

====  ============  ===========  ==========  =========  =========  ========
Bank  Inputs setup  Inputs hold  Read setup  Read hold  Bus setup  Bus hold
====  ============  ===========  ==========  =========  =========  ========
0     8.693         0.283        2.059       7.726      9.237      0.644
1     9.419         0.231        1.930       7.692      9.288      0.693
2     8.869         0.367        1.999       7.746      8.928      0.927
3     9.216         0.200        2.073       7.690      9.076      0.688
4     9.009         0.311        1.769       7.722      9.023      0.860
====  ============  ===========  ==========  =========  =========  ========

At the fast corner (``fast_1p32V_m40C``):

====  ============  ===========  ==========  =========  =========  ========
Bank  Inputs setup  Inputs hold  Read setup  Read hold  Bus setup  Bus hold
====  ============  ===========  ==========  =========  =========  ========
0     10.289        0.132        7.988       2.780      10.521     0.227
1     10.500        0.122        7.950       2.753      10.573     0.246
2     10.363        0.161        7.960       2.790      10.420     0.341
3     10.464        0.103        8.012       2.751      10.495     0.243
4     10.411        0.138        7.878       2.783      10.429     0.307
====  ============  ===========  ==========  =========  =========  ========

Every bank path meets timing at both corners. Two figures bind. The read from ``A_DOUT`` at the
slow corner has the least setup slack, 1.769 ns into ``bank_dout_q[4][10]``, because the macro
takes 9.48 ns from ``A_CLK`` to ``A_DOUT[10]`` there. The SRAM inputs at the fast corner have the
least hold slack, 0.103 ns at bank 3's ``A_BM[15]``. The macros are clocked 0.80 to 0.94 ns
before their register rows to meet that hold, as the clock-tree log shows, and the earlier
launch also adds to the read path's setup slack:

.. code-block:: text

   cts: u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank3.u_macro clocked 0.94 ns before its rows (1.77 against 2.72 ns) from clkbuf_4_1_0__00661_/X
   cts: u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank4.u_macro clocked 0.83 ns before its rows (1.90 against 2.73 ns) from clkbuf_4_1_0__00661_/X

Some lines of the worst hold path, from ``build/flow/finish/fast_1p32V_m40C/bank_paths.txt``:

.. code-block:: text

                     0.03    0.00    0.95 ^ u_core.u_deinterleaver.u_bank_crossbar.bank_mask[3][0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2    0.02    0.05    0.15    1.09 ^ u_core.u_deinterleaver.u_bank_crossbar.bank_mask[3][0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                     0.07    0.00    1.10 ^ u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank3.u_macro/A_BM[15] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                     0.02    0.00    0.66 ^ u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank3.u_macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                             0.36    0.99   library hold time
                                     0.10   slack (MET)

Placement
---------

The positions are read from the database. The origin is the lower left corner of the placed
macro in um, and each macro is 784.48 um wide and 626.70 um high. Every signal pin of the macro
lies within 0.26 um of its lower edge in its own view.

=====  =================  ===========  ==============  ====================================
Bank   Origin (um)        Orientation  Status          Pin edge
=====  =================  ===========  ==============  ====================================
0      706.08, 2593.08    R0 (N)       FIRM            lower edge, facing the spine below
1      1570.56, 2593.08   R0 (N)       FIRM            lower edge, facing the spine below
2      2435.04, 2593.08   R0 (N)       FIRM            lower edge, facing the spine below
3      1570.56, 1727.46   MX (FS)      FIRM            upper edge, facing the spine above
4      2435.04, 1727.46   MX (FS)      FIRM            upper edge, facing the spine above
=====  =================  ===========  ==============  ====================================

Banks 0 to 2 form the upper row and banks 3 and 4 the lower row, which is mirrored so that both
rows face the spine between y = 2354.16 um and y = 2593.08 um (238.92 um).

Run
---

This run is bank-paths-1. It read the routed layout of run route-1 (*First clock tree, routing
and GDS*), which was built from commit ``aebaf1b`` with the working tree's ``design.json``, whose
change adds a testbench test and no logic. Every stage stamp from synthesis to
``build/flow/finish`` matched the files on disk when the script ran, and the database was written
by ``make finish`` on 20 December 2026 at 16:29 UTC. It is the database that the full sign-off
run ``full1`` reads. ``make bank-paths`` took under two minutes for both corners.

The script was seen to fail twice on bad inputs. With a copy of the constraints in which
``core_clk`` has a 9.0 ns period, every bank's read path missed setup at the slow corner (bank 4
by 0.991 ns), and the script exited 1. With a copy that adds a false path to bank 2's
``A_ADDR`` pins, it reported 131 timed endpoints against 142 at both checks and exited 1. You
point the script at such a copy with ``BANK_PATHS_SDC``.

What was not checked
--------------------

- Only the func mode was timed. The shift and capture modes were not.
- The bank bus was judged at the D pins alone. Scan hops into the same flops are held off by
  ``scan_en`` in this mode.
- The typical corner was not run, because the flow reads only the slow and fast corners.
- The fast corner reads the SRAMs' -55 C view, since the kit has no SRAM view at -40 C.
- The parasitics are the flow's own extraction with the platform's rules, not sign-off's. The
  slacks were not compared with sign-off's timing of the same paths.
- The SRAMs' ``A_DOUT`` capacitance limit and the slew at the macro pins are not judged here.
- The simulation counts cycles in the RTL. No gate-level simulation of the bank latency with
  layout delays was run.
