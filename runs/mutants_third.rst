Mutation check, equalizer reset and interlocks
==============================================

Three survivors of the sign-off mutation check were looked at again on release 1.1 (commit
``44bec9f``). A copy of the RTL with mutant 3 now fails a new assertion in the equalizer in the
testbench run ``test_mode``, although sign-off's own count cannot see that. For mutants 29 and
99 no stimulus that the interface allows reaches the interlock, and the numbers are given below.

The mutation check was run on an exported copy of the commit with
``signoff run signoff/demod.toml --only mutants -j 4 --out build/mut1``. It took 630 s and
reported the same draw as before::

   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   3,all,survived,,rtl/equalizer.sv:59: u_core.u_equalizer.prepare_valid is never reset
   29,all,survived,,rtl/deinterleaver.sv:693: u_core.u_deinterleaver.gen_candidate[1].entry_frees inverted
   99,control,survived,,"rtl/subcarrier_sorter.sv:127: u_core.u_symbol_buffer.sbw_ready stuck at 1 in '~sbw_valid | sbw_ready', in the logic of u_core.u_sorter.advance"

The other survivors are 11 and 110, which *Mutation check, first survivors* explains.

Mutant 3
--------

``prepare_valid`` marks an item in the first of the equalizer's three stages. Without its
reset the flop still loads the interpolator's valid on every ``core_clk`` edge in reset, and
that valid is held at 0, so a single edge clears it. In the functional mode the datapath reset
is released two edges after its request ends, so the flop is always clear by then. In test mode
the reset is the ``rst_n`` pin itself, and when ``core_clk`` is held low for the whole of it, the
item in the first stage survives and leaves the equalizer after the release.

At the pins the stale item never shows. The demapper's count is saturated by the reset, so a
data item is dropped. A slot-start item starts block 0 in the demapper and the deinterleaver.
After any reset, though, the chip drops every link entry until a symbol-0 header
(*Abingdon-DEMOD interface*, section Link port), so the next item to reach the demapper is the
slot start of that header's slot. It restarts the count and the block with the same block
number, stride and head area, and its first lane write overwrites any stale one
(*Abingdon-DEMOD specification*, section Deinterleaver). A scratch testbench outside the
repository, which watched the equalizer to time the reset, confirmed this. It pulled ``rst_n``
with ``core_clk`` held while the first stage held a 16QAM slot-start item, and again with a data
item, and then sent 16 symbols of stream ``a`` in test mode. After the release the copy with the
mutant had the demapper's count at 1 where the design has 138,240, yet the pins of the two were
the same at all 56,915 changes, up to the last pair of block 0 at 14,069.30 us.

The equalizer therefore checks its own reset. Every time its reset is released, no stage may
hold an item::

   assert property (@(posedge rst_n) !prepare_valid && !multiply_valid && !dm_valid);

The property is clocked by the release, because no clock edge need fall inside a test-mode
reset. The held reset of ``test_mode`` comes at word 251 of symbol 2, and at that instant an item
of symbol 1 stands in the first stage. To see the check fail, remove ``prepare_valid`` from the
reset branch of the valid flops in a copy of the RTL and give it a flop of its own that loads on
``advance`` alone, as the mutation does. Build the testbench as sign-off's bench check builds it,
with all registers starting at one. Run ``test_mode`` then stops at the release::

   [1245.175 us] test_mode: read frame after rst_n with core_clk held low, in mid-symbol
   [1245377000] %Error: equalizer.sv:161: Assertion failed in demod_tb.dut.u_core.u_equalizer: 'assert' failed.

The other seven runs pass on that copy, and all eight pass on the design from zeros and from
ones. The assertion also runs in the back-end unit test and the unknown-state check, which both
pass. Synthesis of the chip with and without it gives the same netlist, byte for byte.

The mutation check itself cannot count this. It reads the RTL with assertions ignored and the
formal cells removed, writes the mutants into one flat netlist, and the testbench's ``dut`` is
that netlist. Mutant 3 therefore stays a survivor there, and so does any mutant that only an RTL
assertion catches. The same holds for the assertions in the crossbar, the deinterleaver and the
interpolator, which run in the bench and coverage runs but not in the mutant runs.

Mutants 29 and 99
-----------------

Both were checked against every stimulus that the interface allows: the link at its peak with
any pauses, any slot sequence and modulation, ``MOD_NEXT`` written at any time, sequence errors,
datapath and link resets, and test mode. The LLR port has no back-pressure, so the read of a
block always takes two cycles a read. The rates are those of *Abingdon-DEMOD specification*,
section Data flow, and the occupancies those of *Deinterleaver schedule cycle model*, section
Results.

=============================================  ==========================================
Quantity                                       Value
=============================================  ==========================================
Read of block n, tiles freed                   88 every 360 reads, 720 cycles
Read of block n, whole                         69,120 cycles, 8,448 body tiles
Body writes of block n+1 at the 16QAM peak     96 new tiles per 384 lane writes, at least
                                               1,536 cycles
First body write after the read starts         after 768 head lane writes, at least 2,600
                                               cycles
Tiles freed by then                            at least 264
Data faster than the link                      the symbol-52 pass, up to one subcarrier a
                                               cycle for 2,610 subcarriers
Symbol buffer, worst occupancy (model)         2,622 of 3,072 words
=============================================  ==========================================

**29.** The mutant raises the freed count, so it can only let a waiting body write issue
earlier, and no body write ever waits. At the first body write of block n+1 the read of block n
has freed at least 264 tiles where one is needed, and from there the read frees 96 tiles in
about 785 cycles while the writes need at least 1,536 for 96 new ones, so the gap widens. A bank
conflict delays a read by one cycle, which the LLR buffer absorbs, and the cycle model shows no
gap on the LLR port. QPSK and BPSK write two and four times slower. A pause slows only the
writes. The only burst faster than the link is the pass of symbol 52, and it writes the tail of
the slot's last block, whose body began at least 12 symbol times earlier (block 3 of a 16QAM
slot starts at subcarrier 103,680, in symbol 39). That is about 125,000 cycles, by which the
69,120-cycle read before it has ended. A restart or a datapath reset starts a block at a
symbol-0 header, whose data leave the symbol buffer only as the pilots of symbol 1 arrive, so
the first body write comes later still. In test mode the link runs at one word a ``core_clk``
cycle, which is slower again.

**99.** The sorter waits only when the symbol buffer holds 3,072 words. A data word of symbol s
leaves the buffer as soon as the grid of symbol s+1 reaches it, so the buffer holds one symbol
of data words (2,610) and the few that arrive in that lag, 2,622 at worst at every modulation.
A pause stops the arrivals and the releases together, because a release waits for the next
pilot. The pass of symbol 52 drains the buffer at up to one word a cycle while the next symbol
arrives at one pair every 3.4 cycles at most. A cut discards the rest of the held symbol and the
skip count, and the restart's symbol 0 waits for symbol 1 like any other symbol. To fill the
buffer, the datapath behind it would have to fall 450 words behind the link. It takes one pair a
cycle, loses a cycle where a write and a read of the buffer meet on one bank, and is otherwise
held back only by the deinterleaver's write queue. The queue refuses a beat only while a body
write waits for the freed count, which never happens, as shown under 29.

No stimulus for the top testbench was therefore written. Both mutants stay caught by the
deinterleaver and front-end unit tests (*Mutation check, interlock survivors*), which the
mutation check does not run.

Results
-------

The second column is the design with the assertion. Its mutation check was
``signoff run signoff/demod.toml --only mutants -j 4 --out build/mut2`` on a copy of the same
commit with the new ``rtl/equalizer.sv``. It took 598 s and gave every mutant the verdict and
run of the first check, and its mutated netlist holds no assertion. The bench and coverage
figures come from ``--only bench,coverage`` before and ``--only design,bench,coverage`` after.
Both shared the machine with other simulations, and the difference of 1.2 s in simulation time
is within the spread of such runs.

=======================================  ===========  ==========================
Figure                                   Before       After
=======================================  ===========  ==========================
Bench runs failed by mutant 3 by hand    0 of 8       1 of 8 (``test_mode``)
Mutant 3 in the mutation check           survived     survived
General draw caught                      27 of 30     27 of 30
Control draw caught                      18 of 20     18 of 20
Synthesized cells                        33,273       33,273 (the same netlist)
Branch coverage                          99.761 %     99.761 %
``rtl_simulation_s``                     32.7 s       33.9 s
=======================================  ===========  ==========================

The draw of release 1.2
-----------------------

The memory test added modules and expressions, so sign-off draws a new set over the release
1.2 RTL (commit 550a848). The mutation check of run clean3 on that commit caught 28 of 30 in
the general draw and 19 of 20 in the control draw, one of them proved equivalent, as did CI's
on the same commit. Three survive::

    4,all,survived,,rtl/equalizer.sv:59: u_core.u_equalizer.prepare_valid is never reset
    14,all,survived,,rtl/sync_2ff.sv:13: u_core.u_reg_file.u_rd_sync.meta is never reset
    102,control,survived,,"rtl/subcarrier_sorter.sv:127: u_core.u_symbol_buffer.sbw_ready stuck at 1 ..."

Mutant 4 is mutant 3 of the earlier draw and mutant 102 is mutant 99, both as above. The
deinterleaver's frees flag (mutant 29) is no longer drawn. Mutant 14 is new. Without its reset
the first stage of the read request's synchronizer can hold a 1 through ``rst_n``, so one read
strobe follows the release and loads the read holding register with the register that the
held read address names. No pin shows it: the holding register
reaches ``spi_miso`` only in the data byte of a read frame, and every read frame first
toggles the request, which loads the register again before its first bit leaves. The
simulation starts from zeros, where the stage holds 0 anyway, and sign-off's proof did not
decide within its minute. No test was written for it. A run from a random start state would
set the stage, but the register's value still never leaves the chip.

Open points
-----------

- Sign-off still lists the equalizer's valid and the sorter's wait as survivors (mutants 4 and
  102 of the release 1.2 draw), because its mutant runs hold no assertions and the interlock
  cannot act at the pins, and mutant 14 survives without a test because no pin can show it.
- The assertion catches mutant 3 only when a test-mode reset with ``core_clk`` held finds an item
  in the equalizer. Run ``test_mode`` does so at word 251 of symbol 2 today, but no cover point
  counts it, so a change of the bench's timing or of the pipeline's latency could leave the
  check without effect and nothing would fail.
- The reasoning for 29 and 99 rests on the specification's rates and the cycle model's figures.
  The occupancy of the symbol buffer and the margin of the freed count were not measured in the
  RTL at the pins' peak, and there is no proof.
