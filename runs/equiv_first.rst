First equivalence check of the netlists
=======================================

The synthesized netlist and the placed, scan-stitched netlist are each proved equal to the RTL of
``demod_chip``. The placed netlist is written from the placement database by ``make export``,
which now writes ``build/flow/export/demod_chip.v`` beside the database. Both checks compare the
whole chip with its pad ring, and the ten SRAMs are black boxes compared at their pins.

You run the checks with these targets:

=====================  ==========================================================================
Target                 Netlist
=====================  ==========================================================================
``make equiv-synth``   ``build/flow/synth/demod_chip.v``
``make equiv-place``   ``build/flow/export/demod_chip.v``
``make equiv-fault``   a copy of the placed netlist with one gate changed, which must not pass
=====================  ==========================================================================

Each run uses four threads and has a wall-clock limit, 200 s for the two proofs and 120 s for the
fault run. A run that ends without a proof fails. The settings of the check and the working
folders are described in the Tools document, section Equivalence.

Results
-------

The three targets were run together in one make call, which took 160 s.

=======  ===================  ======================================  ======  ==============
Run      Netlist              Result                                  Time    Compare points
=======  ===================  ======================================  ======  ==============
equiv-1  synthesized          equal to the RTL                        22 s    3,087
equiv-2  placed, scan chains  equal to the RTL                        22 s    3,087
equiv-3  placed, one AND      not proved, the changed gate is named   116 s   n/a
         made an OR
=======  ===================  ======================================  ======  ==============

The summary lines of the runs:

.. code-block:: text

   equiv: synth PASS, equal to the RTL in 22 s (3087 compare points, 14 outputs, 10 black boxes at their pins, synthesis stages used; scan_en held at 0, glitches and crossings not checked)
   equiv: place PASS, equal to the RTL in 22 s (3087 compare points, 14 outputs, 10 black boxes at their pins, synthesis stages used; scan_en held at 0, glitches and crossings not checked)
   equiv: gate _41469_ on line 86420 changed from AND to OR
   equiv: fault PASS, the netlist with _41469_ changed from AND to OR was not proved, and the diagnosis names _41469_, in 116 s

The compare points are the 14 output bits, the 2,866 input pins of the SRAMs and the data inputs
of the RTL's 207 register words. Registers are matched by behaviour, not one to one by name. The
RTL has 6,655 register bits and the netlist 6,617 storage elements (6,548 flip-flops and 69 clock
gates), because synthesis removed register bits that are constant or never read. Each proof
peaked at 1.1 GB of memory.
Supply pads, pad corners and pad fillers carry no logic and are dropped, and the 68 bond pads are
left out of the placed netlist's copy because they have no logic view.

In equiv-3 the gate ``_41469_``, an AND of the equalizer's channel estimate bits
``prepare_h[32]`` and ``prepare_h[33]``, was made an OR. The check did not reach a
counterexample within its limit, but its diagnosis names the changed gate and the equalizer's
``square[2]`` register as the points that differ. The fault run passes only on such a result, or
on a counterexample.

What the proof does not cover
-----------------------------

The proof holds under these conditions, and what they leave out is not checked anywhere else by
this check:

- ``scan_en`` is held low, so the scan shift path, the scan flops' scan inputs and the chain ends
  at the scan multiplexers are not compared. ``test_mode`` is left free.
- Glitches on clocks, clears and resets, and clock-domain crossings, are not checked. The check
  allows this only with several clocks, and the chip has three input clocks (``core_clk``,
  ``link_clk`` and ``spi_sclk``). The forwarded ``llr_clk`` is compared as an output.
- The run starts from reset with ``rst_n`` low for two ticks, so the chip's behaviour from
  power-up without a reset is not compared.
- Where the RTL gives an unknown value, the netlist may give any value. There are four such places:
  the case defaults of the link receiver's word count and the interpolator's window index, the
  sorter's continual-pilot table read past its 82nd entry, and the pilot grid FIFO's head read
  past its third row.
- The SRAMs are compared at their pins, so their contents and timing are not modelled.
- The pad cells are read by their Liberty functions as buffers. For this the check reads a copy of
  the kit's pad library without the attribute that marks pad cells, because a marked pad is a
  black box to the checker.

Fixes before the first proof
----------------------------

An earlier check had ended without an answer after 600 s. Its job was not kept, so its cause
cannot be read from it. The attempts below ran in this order, and each change was kept once it
helped. The two settings that reproduce an end without an answer are a proof without the
synthesis stages and one in which the netlist must match every value that an unknown of the RTL
can take. The macros were black boxes in every attempt and caused no failure. A job without
reset ticks was refused at once rather than running out of time.

==========================================  ================  ===================================  ========
Setup                                       Netlist           Outcome                              Time
==========================================  ================  ===================================  ========
reset named without its number of ticks     synthesized       refused at once                      0 s
pad cells as black boxes                    synthesized       equal, with ``scan_en`` free inside  23 s
                                                              the core, so the constant was void
pads as buffer models in place of the       synthesized       no answer, stages unreadable,        295 s
pad library                                                   142 interpolator product bits
                                                              undecided
pad cells as black boxes                    placed            differs at the scan multiplexers of  111 s
                                                              ``llr_data[3:0]``, 5,913 points
bond pads in the netlist                    placed            refused, no logic view               1 s
netlist must match every RTL unknown        synthesized       no answer, differs at the pilot      85 s
                                                              grid FIFO's head register
no synthesis stages as hints                placed            no answer, 118 interpolator product  144 s
                                                              bits undecided
final setup                                 synthesized       equal                                22 s
final setup                                 placed            equal                                22 s
==========================================  ================  ===================================  ========

The pads as black boxes were the cause of the scan failure. ``scan_en`` is held low at the chip
port, but the core reads it through the ``scan_en`` input pad, and a black box passes no
constant. The scan flops and scan multiplexers then saw a free scan enable. Reading the pads as
buffers fixed it, and buffer models of the pads in Verilog were not usable because the synthesis
stages name the kit's pad cells and could no longer be read. The bond pads are removed from a copy
of the netlist before the check, since they can be neither read nor ignored.

Weaknesses
----------

- The fault run catches the changed gate only through the diagnosis of a run that ran out of
  time, not through a counterexample. On a slower or busier machine the run could end before the
  diagnosis names the gate, and the fault run then fails.
- Scan mode, glitches, crossings and behaviour from power-up are outside the proof, as listed
  above.
- The placed check uses the stages of the current synthesis run. After a new synthesis without a
  new placement the stages and the placed netlist differ, which can slow the proof. The make
  targets rebuild placement first, so this arises only when the check is run by hand.
- The routed netlist written at the end of the flow is not yet checked.
