# Abingdon-DEMOD sign-off configuration
include = ["signoff/demod.limits.toml", "signoff/demod.common.toml"]
design = "design.json"

# The layout is the routed design after the ECO stage. It is given as the database that OpenROAD
# wrote from that DEF (build/flow/finish/demod_chip.def), because sign-off reads a DEF without the
# pad views. The GDS is streamed from that DEF with the seal ring and metal fill.
[files]
synth = "build/flow/synth/demod_chip.v"
odb = "build/flow/finish/demod_chip.odb"
gds = "build/flow/gds/demod_chip.gds"

# The kit's extra DRC rules take over an hour on this die; a release of this size leaves them out too.
[decks]
extra_rules = false

# faults planted by the faults check, each in a copy of the project
# LLR port outputs held a cycle into rst_n
[[fault]]
name = "llr_sync_reset"
patch = "tests/faults/llr_sync_reset.patch"
fails = "bench:run/test=resets"

# link word taken one edge before the first allowed
[[fault]]
name = "link_word_early"
patch = "tests/faults/link_word_early.patch"
fails = "bench:run/test=spi,revision=03"

# link reset released one link edge late
[[fault]]
name = "link_word_late"
patch = "tests/faults/link_word_late.patch"
fails = "bench:run/test=resets"

# SPI frame logic ignores the armed flag
[[fault]]
name = "spi_unarmed"
patch = "tests/faults/spi_unarmed.patch"
fails = "bench:run/test=spi,revision=03"

# link FIFO write side released without its synchronizer
[[fault]]
name = "fifo_write_early"
patch = "tests/faults/fifo_write_early.patch"
fails = "bench:run/test=spi,revision=03"

# lock output register without a reset
[[fault]]
name = "lock_unreset"
patch = "tests/faults/lock_unreset.patch"
fails = "bench:run/test=test_mode"

# SPI port armed one core edge late
[[fault]]
name = "spi_arm_late"
patch = "tests/faults/spi_arm_late.patch"
fails = "bench:run/test=spi,revision=03"

# link FIFO write side released one link edge late
[[fault]]
name = "fifo_write_late"
patch = "tests/faults/fifo_write_late.patch"
fails = "bench:run/test=spi,revision=03"

# demapper pacing, a subcarrier dropped at a fixed cycle
[[fault]]
name = "demapper_count_every_cycle"
patch = "tests/faults/demapper_count_every_cycle.patch"
fails = "bench:run/test=resets"

# deinterleaver bank latency, checked by the crossbar's assertions
[[fault]]
name = "bank_latency_8"
patch = "tests/faults/bank_latency_8.patch"
fails = "bench"

# held SPI write address
[[fault]]
name = "spi_cs_clears_address"
patch = "tests/faults/spi_cs_clears_address.patch"
fails = "bench:run/test=spi,revision=03"

# link FIFO sides reset one at a time, link receiver running through a datapath reset
[[fault]]
name = "link_fifo_one_side"
patch = "tests/faults/link_fifo_one_side.patch"
fails = "bench:run/test=datapath_reset"

# MOD_NEXT taken at every header
[[fault]]
name = "mod_next_mid_slot"
patch = "tests/faults/mod_next_mid_slot.patch"
fails = "bench:run/test=modes"

# restart of an unfinished block
[[fault]]
name = "cut_block_restart"
patch = "tests/faults/cut_block_restart.patch"
fails = "bench:run/test=resets"

# deinterleaver bank read bit stuck, flagged by the memory test
[[fault]]
name = "bist_stuck_bit"
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench:run/test=bist"

# symbol buffer comparator tied to pass
[[fault]]
name = "bist_compare_tied"
patch = "tests/faults/bist_compare_tied.patch"
fails = "bench:run/test=bist_stuck,stuck_memory=u_symbol_buf1,stuck_bit=17,stuck_value=1"

# STATUS[5] BIST_DONE never set at the end of a memory test
[[fault]]
name = "bist_done_tied"
patch = "tests/faults/bist_done_tied.patch"
fails = "bench:run/test=bist"

# memory-test compares gated at the compare edge alone, as in release 1.4, with test_mode
# falling in a read element
[[fault]]
name = "bist_gate_compare_edge"
patch = "tests/faults/bist_gate_compare_edge.patch"
fails = "bench:run/test=test_mode"

# BIST_STATUS.OVERLAP never set
[[fault]]
name = "bist_overlap_tied"
patch = "tests/faults/bist_overlap_tied.patch"
fails = "bench:run/test=bist_stuck,stuck_memory=u_dint_bank3,stuck_bit=50,stuck_value=0"

# spi_miso launched on the falling spi_sclk edge
[[fault]]
name = "bench_miso_falling_edge"
patch = "tests/faults/bench_miso_falling_edge.patch"
fails = "bench:run/test=spi,revision=03"

# irq raised by BLOCK_DONE while IRQ_ENABLE[1] is 0
[[fault]]
name = "bench_irq_ignores_enable"
patch = "tests/faults/bench_irq_ignores_enable.patch"
fails = "bench:run/test=resets"

# The entries below are caught by the project's own tests, outside the testbench.

# demapper pacing over the regression's link pauses
[[fault]]
name = "demapper_count_every_cycle_regress"
patch = "tests/faults/demapper_count_every_cycle.patch"
command = "make regress"
says = "from_reset_a_qam16_k2_s21_24 FAILED"

# deinterleaver tiles freed before the read of block 0
[[fault]]
name = "dint_freed_interlock"
patch = "tests/faults/dint_freed_interlock.patch"
command = "make unit-deinterleaver"
says = "never waited for the read of block 0 to free its tiles"

# memory-test compares gated at the compare edge alone, as in release 1.4, seen by the unit test
[[fault]]
name = "bist_gate_compare_edge_unit"
patch = "tests/faults/bist_gate_compare_edge.patch"
command = "make unit-bist"
says = "fail flags 0x001 set on edge W + 6752"

# OVERLAP never set, seen by the unit test
[[fault]]
name = "bist_overlap_tied_unit"
patch = "tests/faults/bist_overlap_tied.patch"
command = "make unit-bist"
says = "OVERLAP rose on no edge, expected on edge W + 6731"

# memory-test compares gated by the pin alone, without its synchronized copy
[[fault]]
name = "bist_gate_unsynchronized"
patch = "tests/faults/unit_bist_gate_unsynchronized.patch"
command = "make unit-bist"
says = "512-word fail flag 1 after the compare on edge W + 2143"

# bit 15 of bank 0's write data stuck at 1 in the memory bypass
[[fault]]
name = "bypass_bit15"
patch = "tests/faults/unit_bypass_bit15.patch"
command = "make unit-deinterleaver"
says = "bank 0 read of index 5a6 through the bypass returns 3c5a3c5a3c5ab9fc"

# sorter ignores the symbol buffer's ready
[[fault]]
name = "sorter_ignores_ready"
patch = "tests/faults/sorter_ignores_ready.patch"
command = "make unit-frontend"
says = "changed before the symbol buffer took it"

# process-monitor keep-out
# The database is damaged in place and the check reads it as it stands, because make would
# otherwise rebuild the placement from inputs that the copy may lack.
[[fault]]
name = "keepout_cell"
build = "make fault-keepout-cell"
command = "make check-floorplan-only"
says = "lies in the keep-out"
needs = ["build/flow/place/demod_chip.odb"]
