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

The unit test reads each bank alone while the crossbar is idle, and the deinterleaver matches
returns to reads by their tag. A crossbar that took 8 cycles, or held a read behind a write to
another bank, would therefore still give the right LLRs in the testbench. The crossbar itself
checks every read for that reason.

Latency in the testbench
------------------------

The crossbar holds one assertion for each bank, ``bank0_latency`` to ``bank4_latency``. When a
read of the bank stands in the address register, the output register must hold
``return_valid``, the read's tag and the data that the bank's ``A_DOUT`` gave to the capture
row, exactly ``BANK_LATENCY`` (7) cycles later. The data are compared in four states, so an
unwritten word that reads as unknown returns as unknown. The assertions run in every testbench
run, in the deinterleaver unit test and in the four-state check from reset. The cover points
``bank0_checked`` to ``bank4_checked`` count the reads that the assertions checked, and
``read_beside_write`` counts the reads issued in the same cycle as a write to another bank.

``make bank-latency`` runs ``tests/banklat/run.py``. The script builds the testbench with
Verilator, with the options of sign-off's testbench check and the cover points counted, and
runs every plusargs entry of ``design.json``. It sums the counts of each run's coverage file and
fails when a run fails, when a count is missing and when a bank or the read beside a write was
never counted. ``BANKLAT_BUILD`` sets its folder (``build/banklat`` by default), and
``CROSSBAR`` names another crossbar source.

Run banklat-1 ran ``make bank-latency`` on the RTL of commit ``3313996`` with the
assertions added to the crossbar, and that commit's testbench. It took 191 s, 160 s of them to
build:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 12 18

   * - Testbench run
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Bank 4
     - Beside a write
   * - workload
     - 27,648
     - 27,656
     - 27,648
     - 27,640
     - 27,648
     - 23,390
   * - modes
     - 1,531
     - 1,530
     - 1,528
     - 1,528
     - 1,527
     - 195
   * - link_reset
     - 8,160
     - 8,162
     - 8,169
     - 8,146
     - 8,130
     - 3,852
   * - all eight runs
     - 37,339
     - 37,348
     - 37,345
     - 37,314
     - 37,305
     - 27,437

The runs sequence, datapath_reset, cs_reset, spi and test_mode read no bank. Every run passed,
so each of the 186,651 reads returned in exactly 7 cycles with its own bank's data, 27,437 of
them issued beside a write to another bank.

The assertions were seen to fail on a copy of the crossbar with a fourth spine stage, in which
every bank returns in 8 cycles (``CROSSBAR`` named the copy). The runs workload, modes and
link_reset stopped on the assertion of bank 2, and the script failed:

.. code-block:: text

   bank_latency: run test=workload FAILED in 2.5 s (exit 1), [1764406000] %Error: bank_crossbar.sv:295: Assertion failed in demod_tb.dut.u_core.u_deinterleaver.u_bank_crossbar.bank2_latency: 'assert' failed.
   bank_latency: run test=modes FAILED in 8.9 s (exit 1), [6563085000] %Error: bank_crossbar.sv:295: Assertion failed in demod_tb.dut.u_core.u_deinterleaver.u_bank_crossbar.bank2_latency: 'assert' failed.
   bank_latency: run test=link_reset FAILED in 2.4 s (exit 1), [1764359000] %Error: bank_crossbar.sv:295: Assertion failed in demod_tb.dut.u_core.u_deinterleaver.u_bank_crossbar.bank2_latency: 'assert' failed.
   bank_latency: FAIL 3 of 8 runs failed or gave no counts: test=workload, test=modes, test=link_reset

The same copy without the assertions passed all eight runs with every LLR equal to the model,
which is the gap that the assertions close. The script was also seen to fail on that copy,
because no count could be read, and on a copy in which the cover point of bank 4 could never be
reached (``no count above zero for bank4_checked``). The sign-off fault ``bank_latency_8``
plants the fourth stage in the crossbar and expects the testbench check to fail.

The assertions do not change the design. The edited RTL was synthesized into a folder of its
own and gave a netlist byte for byte equal to ``build/flow/synth/demod_chip.v``, with equal
cell counts, timing report, equivalence hints and stages. Both netlists have this sha256:

.. code-block:: text

   08769ba180369f8caf38b1544a6f4b3b2d62c065cc5a3a522d21ca77c744cc37

The equivalence reference written from the edited RTL was equal to the one written from the RTL
without them. Sign-off's design, testbench and coverage checks passed on the edited RTL, with
line and branch coverage unchanged at 99.8%.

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
0     8.654         0.332        1.654       7.717      9.124      0.705
1     9.378         0.303        1.670       7.623      9.308      0.652
2     8.764         0.373        1.447       7.661      8.632      1.026
3     9.294         0.248        1.983       7.575      9.252      0.605
4     9.026         0.310        1.508       7.641      8.658      0.914
====  ============  ===========  ==========  =========  =========  ========

At the fast corner (``fast_1p32V_m40C``):

====  ============  ===========  ==========  =========  =========  ========
Bank  Inputs setup  Inputs hold  Read setup  Read hold  Bus setup  Bus hold
====  ============  ===========  ==========  =========  =========  ========
0     10.261        0.156        7.829       2.764      10.516     0.251
1     10.520        0.150        7.840       2.716      10.591     0.236
2     10.308        0.171        7.740       2.749      10.293     0.376
3     10.477        0.121        7.968       2.701      10.564     0.215
4     10.406        0.147        7.767       2.742      10.309     0.316
====  ============  ===========  ==========  =========  =========  ========

Every bank path meets timing at both corners. Two figures bind. The read from ``A_DOUT`` at the
slow corner has the least setup slack, 1.447 ns at bank 2, because the macro
takes about 9.5 ns from ``A_CLK`` to ``A_DOUT`` there. The SRAM inputs at the fast corner have the
least hold slack, 0.121 ns at bank 3. The macros are clocked ahead of their register rows to meet that hold, as the clock-tree log shows, and the earlier
launch also adds to the read path's setup slack:

.. code-block:: text

   cts: u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank3.u_macro clocked 1.05 ns before its rows (1.77 against 2.82 ns) from clkbuf_4_0_0__00661_/X
   cts: u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank4.u_macro clocked 0.92 ns before its rows (1.89 against 2.81 ns) from clkbuf_4_0_0__00661_/X

The worst path of each check is kept in ``build/flow/finish/<corner>/bank_paths.txt``.

Placement
---------

The positions are read from the database. The origin is the lower left corner of the placed
macro in um, and each macro is 784.48 um wide and 626.70 um high. Every signal pin of the macro
lies within 0.26 um of its lower edge in its own view.

=====  =================  ===========  ==============  ====================================
Bank   Origin (um)        Orientation  Status          Pin edge
=====  =================  ===========  ==============  ====================================
0      731.52, 2615.76    R0 (N)       FIRM            lower edge, facing the spine below
1      1596.00, 2615.76   R0 (N)       FIRM            lower edge, facing the spine below
2      2460.48, 2615.76   R0 (N)       FIRM            lower edge, facing the spine below
3      1596.00, 1750.14   MX (FS)      FIRM            upper edge, facing the spine above
4      2460.48, 1750.14   MX (FS)      FIRM            upper edge, facing the spine above
=====  =================  ===========  ==============  ====================================

Banks 0 to 2 form the upper row and banks 3 and 4 the lower row, which is mirrored so that both
rows face the spine between y = 2376.84 um and y = 2615.76 um (238.92 um).

Run
---

This run is bank-paths-3. It read the routed layout of run route-3 on the die fixed at RTL freeze
(3,630 um, core 2,900 um), built from commit ``c6987be`` and the frozen RTL.
The first run, bank-paths-1 on the 3,550 um die of route-1, gave the same picture: all paths met,
the least read setup slack was 1.769 ns and the least SRAM input hold slack 0.103 ns.
``make bank-paths`` takes under two minutes for both corners.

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
- The assertions do not run in sign-off's gate-level simulations. The netlists are flat and
  have no crossbar module, and the testbench may not reach inside the design, so nothing can
  hold them there. Sign-off's rtl check, which compares the final netlist with the RTL register
  by register, stands in for them, because a crossbar with another stage would not match.
- The assertions take a reset to last at least 7 core cycles. A shorter pulse of ``rst_n`` that
  clears a read in flight would fail the assertion of its bank although the design behaves as
  specified. The testbench holds ``rst_n`` low for 150 ns (12 core cycles) and the ``CTRL``
  resets for whole SPI frames, and the interface sets no shortest ``rst_n`` pulse.
- Sign-off's mutation and gate-level checks were not run again with the assertions. Mutants read
  the RTL without assertions, and the synthesized netlist is unchanged.
- The counts come from Verilator alone. The four-state runs of the unit test and the check from
  reset execute the assertions but report no count.

Release 1.0
-----------

``make signoff`` of run clean1 ran ``make bank-latency`` on commit a5a449b (layout route-4),
with the testbench whose workload run ends after block 0 and with the new run pin_reset. It
passed in 263 s:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 12 18

   * - Testbench run
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Bank 4
     - Beside a write
   * - workload
     - 6,912
     - 6,912
     - 6,912
     - 6,912
     - 6,912
     - 7,230
   * - modes
     - 1,531
     - 1,530
     - 1,528
     - 1,528
     - 1,527
     - 191
   * - link_reset
     - 8,411
     - 8,419
     - 8,426
     - 8,403
     - 8,377
     - 6,546
   * - pin_reset
     - 543
     - 553
     - 571
     - 543
     - 524
     - 559
   * - all eight runs
     - 17,397
     - 17,414
     - 17,437
     - 17,386
     - 17,340
     - 14,526

The runs sequence, datapath_reset, spi and test_mode read no bank. The routed bank paths of
route-4 (``make bank-paths`` in the same run) kept at least 1.544 ns of setup and 0.184 ns of
hold at the slow corner, and 7.796 ns and 0.100 ns at the fast corner, over the five banks.
