Unknown-state and scan shift checks, first run
==============================================

Two short simulations guard the chip against unknown values. The first runs the RTL of the chip
top from power-up, with every register and memory unknown, and checks that no control output is
unknown once ``rst_n`` has acted. The second shifts patterns through the four scan chains of the
placed, stitched netlist with the kit's cell models and checks that each chain passes them after
exactly its length, and that a capture cycle leaves no unknown bit outside the flops that take an
SRAM output. Both run in four states, and both stop with a nonzero exit status on a failure.

Unknown-state check of the RTL
------------------------------

The testbench ``tests/xcheck/xcheck_tb.sv`` drives ``demod_chip`` from the RTL of ``design.json``
with the kit's cell, pad and functional SRAM models. ``rst_n`` starts unknown and falls at 1 ns,
so that every asynchronous reset sees a falling edge, and it stays low for 150 ns while
``core_clk`` runs at 85 MHz and ``link_clk`` at 100 MHz. From 1 us after the release the host
reads ``ID``, ``CTRL``, ``STATUS`` and ``LOCK`` and writes 0x1F to ``IRQ_ENABLE``, so that every
status bit reaches ``irq``. From 2 us it sends the first 200,000 words of the case stream ``a``
(16QAM, slot 5, a symbol-0 header first) at one word a link cycle, and reads ``SYMBOL`` and
``STATUS`` every 200 us meanwhile. The first LLR pair leaves the chip after about 175,000 words,
at the end of the first block, so the run covers the LLR port, ``lock`` and ``irq`` in operation.
At the end the host reads ``STATUS``, ``SLOT``, ``SYMBOL``, ``MOD_CURRENT``, ``MOD_NEXT`` and
``LOCK``, clears ``STATUS`` and reads it again. SPI timing follows the bounds of *Abingdon-DEMOD
interface*, section Resets. ``XCHECK_WORDS`` sets another word count (400 words take under a
second).

At every falling ``core_clk`` edge from the first one after ``rst_n`` falls, the testbench
checks with ``$isunknown`` (X or Z) the outputs below. Each byte read over SPI is checked as
well, and ``ID`` must read 0xC5.

====================  ==================================================
Output                Checked
====================  ==================================================
``llr_valid``         every cycle
``llr_block_start``   every cycle
``irq``               every cycle
``lock``              every cycle
``spi_miso``          every cycle, inside and outside frames
``llr_clk``           every cycle
``llr_data``          in cycles with ``llr_valid`` = 1
====================  ==================================================

``spi_miso`` is defined at all times after reset, because the frame reset holds it at 0 while
``spi_cs_n`` is high, so it is checked in every cycle.

Scan shift check of the placed netlist
--------------------------------------

``tests/scan/run.sh`` has the layout tool (``PNR`` of the make include) read the placement DEF
and write its netlist into ``build/scan`` with ``tests/scan/netlist.tcl`` (``read_def`` and
``write_verilog``). The flow scripts are unchanged. ``tests/scan/chains.py`` then traces each
chain in that netlist from the core net of ``u_pad_link_data_k``, through scan inputs (``SCD``)
and any buffers or inverter pairs, to the ``A1`` pin of ``u_core.u_llr_tx.u_scan_muxk.u_cell``.
The traced lengths must equal those that the placement log reports (the line ``scan: 6548 flops
in chains of ...``), and those lengths are given to the testbench.

The testbench ``tests/scan/scan_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and ``rst_n``
at 1, and runs ``core_clk`` at 20 MHz. Scan inputs change, and outputs are read, at the falling
edge. Every flop starts unknown. Each chain is shifted three chain lengths of its own stream:
alternating bits, a walking one at a position of that chain's own, and a 16-bit LFSR seeded by
the chain. The checks are as follows:

* ``llr_data[k]`` stays unknown until exactly the chain length, and from then on shows the bit
  shifted in one chain length earlier.
* ``spi_miso``, ``irq``, ``lock``, ``llr_data[7:4]``, ``llr_valid`` and ``llr_block_start`` are
  known in every cycle once every flop holds a shifted bit.
* After one cycle with ``scan_en`` = 0, the captured state is shifted out. An unknown bit fails
  the run unless the flop's data input has an SRAM output in its combinational fan-in, which
  ``chains.py`` marks in the chain order it writes.

The SRAM macros are not on the chains and their outputs start unknown, so those flops may
capture an unknown. That is the reason for the mask, and the run counts both kinds.

The kit's flop models have no delay from clock to Q. The harness gives Q and Q_N 100 ps in a
run-time copy of the cell models (``build/scan/sg13g2_stdcell_q_delay.v``), so that a flop behind
a clock gate or a test clock multiplexer cannot take its neighbour's new bit in the same time
step. On this netlist, which has no clock tree yet, the unmodified models gave the same result.

Running the checks
------------------

You run both from the repository root::

    make xcheck
    make scan-shift

``make scan-shift`` depends on the placed layout, so it runs placement first when that is out of
date. The broken inputs below are run with ``tests/xcheck/run.sh bad`` and
``tests/scan/run.sh swap``, ``cut`` or ``open``. Each of those passes only if the simulation
fails. Logs are kept in ``build/xcheck`` and ``build/scan``. Each run uses at most four threads.

Results
-------

The scan run read the placement whose log reports chains of 1637, 1637, 1637 and 1637 flops
(placed setup WNS 0.489 ns, hold WNS -0.694 ns, DEF sha256 beginning 862df2e223b20511).

======================================  ======  ========================================
Run                                     Time    Result
======================================  ======  ========================================
``make xcheck``                         15 s    PASS, 176,922 core cycles, no unknown
``tests/xcheck/run.sh bad``             12 s    fails as it must (416 unknown samples)
``make scan-shift``                     5.2 s   PASS
``tests/scan/run.sh swap``              7.6 s   fails as it must
``tests/scan/run.sh cut``               8.8 s   fails as it must
``tests/scan/run.sh open``              8.5 s   fails as it must
======================================  ======  ========================================

The RTL run checked 176,922 core cycles, 26,731 of them with ``llr_valid`` high and one with
``llr_block_start`` high. The first LLR pair came at 1,766 us, ``LOCK`` read 1 at the end and
``SYMBOL`` read 0x10 after the last word.

Of the 5.2 s of ``make scan-shift``, writing the netlist and tracing the chains took 2.3 s. The
simulation covers 6,549 cycles of ``core_clk`` (327 us).

=====  ================  ===============  ======  ======  ===========  ==========
Chain  Input             Output           Report  Traced  First known  Mismatches
=====  ================  ===============  ======  ======  ===========  ==========
0      ``link_data[0]``  ``llr_data[0]``  1637    1637    1637         0 of 3274
1      ``link_data[1]``  ``llr_data[1]``  1637    1637    1637         0 of 3274
2      ``link_data[2]``  ``llr_data[2]``  1637    1637    1637         0 of 3274
3      ``link_data[3]``  ``llr_data[3]``  1637    1637    1637         0 of 3274
=====  ================  ===============  ======  ======  ===========  ==========

The capture left 511 unknown bits, every one in a flop fed by an SRAM output, and none elsewhere.
640 flops are marked that way.

=====  =============  =====================  ==================
Chain  Ones captured  Unknown, SRAM-fed      Unknown elsewhere
=====  =============  =====================  ==================
0      740            128                    0
1      858            0                      0
2      776            93                     0
3      710            290                    0
=====  =============  =====================  ==================

=================================================  ======  =======
Register group                                     Marked  Unknown
=================================================  ======  =======
``u_deinterleaver.u_bank_crossbar.bank_dout_q``    320     319
``u_pilot_estimator.history_word``                 128     128
``u_symbol_buffer.u_output_fifo.g_row.data``       128     64
``u_symbol_buffer.u_output_fifo.out_data``         64      0
=================================================  ======  =======

A tester must mask these bits, or read each macro once before the capture. No scan pattern can
set them, since *Abingdon-DEMOD integration notes*, section Scan, leaves the macros off the
chains.

Broken inputs
-------------

Each check was seen to fail on a broken copy made in its own build folder.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Copy
     - Result
   * - RTL without the reset of ``STATUS`` in ``reg_file``
     - ``spi_miso`` unknown in 383 cycles and ``irq`` in 22, every ``STATUS`` read unknown until
       the clear
   * - Netlist with the scan inputs of flop 800 of chains 0 and 1 swapped
       (``u_link_rx.wr_data[48]`` and ``u_pilot_estimator.port_addr[6]``)
     - 1639 mismatches in chains 0 and 1, which are still 1637 long. The trace fails too.
   * - Netlist with the scan input of flop 900 of chain 2 tied low (``u_sorter.sbw_word[9]``)
     - Chain 2 is known after 737 shifts, with 819 mismatches. The trace fails too.
   * - Netlist with the data input of flop 400 of chain 3 left open
       (``u_deinterleaver.stride[10]``)
     - That flop captures X, the only unknown outside the SRAM-fed flops.
   * - Netlist with the core pin of the ``lock`` pad left open, run once by hand
     - ``lock`` is Z in all 3274 cycles after the first chain length.

What is not covered
-------------------

* The RTL run sends part of one slot, so the LLR port sends only the start of its first block,
  and ``llr_block_start`` rises once. Slot ends, modulation changes and link errors are not run.
* The RTL run is subject to the simulator's X-optimism: an ``if`` or ``case`` on an unknown
  value takes one branch, so an unknown control register can yield known outputs in the RTL and
  not in the netlist. No netlist run from reset with traffic was made.
* The RTL run covers one reset, no ``CTRL`` reset, no frame cut by ``spi_cs_n``, one phase of
  ``link_clk`` against ``core_clk``, and samples once per ``core_clk`` cycle, so glitches
  between samples are not seen.
* The scan netlist is the placed one, with no clock tree, hold buffers or routing, and runs
  without timing. Shift timing at 20 MHz is left to static timing.
* The captured values are checked for unknowns only, against no reference, in one capture cycle.
  The mask hides any other source of unknowns in the 640 SRAM-fed flops.
* ``rst_n`` stays high in the scan run, so the reset path in test mode is not exercised, and
  ``link_clk`` and ``spi_sclk`` stay low, so the test clock multiplexers are not shown to ignore
  them.
* The broken copies use fixed positions (800, 900 and 400), and the RTL check was broken in one
  register only.
