# Layout settings
set design demod_chip
# Results go to build/flow; FLOW_RESULTS names another folder for a trial beside it.
set results build/flow
if {[info exists ::env(FLOW_RESULTS)]} {
  set results $::env(FLOW_RESULTS)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist}
set_thread_count 4

# read the technology, cells, pads and memories
# The views are the flow platform's, which sign-off reads too: its technology LEF differs from the
# kit's in the TopMetal1 pitch and the top via rules.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

# read the slow and fast corners
# The SRAM views are the build's copies with a usable A_DOUT capacitance limit. The kit has no
# SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view. A session that sets
# timing_corner first reads that corner alone: with both corners in one session, OpenROAD mixes
# them in the forwarded clock's latency and reports the LLR port some nanoseconds off.
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set corner_views [dict create \
  $slow_corner {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  $fast_corner {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
set corners [expr {[info exists timing_corner] ? [list $timing_corner] : [list $slow_corner $fast_corner]}]
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_views $corner] cells pads memory_corner
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach memory $memories {
    read_liberty -corner $corner $results/views/${memory}_$memory_corner.lib
  }
}

# cells that repair and placement must not pick
# The scan clock gate stays usable for the scan step, and the pad cells never serve as buffers.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# floorplan
# The die is fixed at RTL freeze: a 2,900 um core gives 52% utilization on the routed design
# (cells plus macros over the core less the keep-out). The pad ring starts 130 um in, so that the
# openings of the bond pads in front of the pads stand 25.7 um from the seal ring, which takes
# the outer 42 um: the kit recommends 25 um for wedge bonding (Pad.dR) and requires 7.5 um.
set die_size 3630.0
set core_size 2900.0
set pad_ring_offset 130.0
set macro_spacing 80.0
set spine_height 240.0
set keepout_size 400.0

# placement
set place_density 0.60

# spare cells
# A group holds the gates that metal-only fixes need and one reset flop. The gate inputs and the
# flop's D are tied low, and each tie cell drives at most Liberty's fanout limit. The 520 um grid
# leaves 19 groups on the rows of this floorplan, and the four units' groups come on top.
set spare_cells {
  nand sg13g2_nand2_2 4
  nor sg13g2_nor2_2 4
  inv sg13g2_inv_2 4
  buf sg13g2_buf_2 3
  mux sg13g2_mux2_1 3
  xor sg13g2_xor2_1 2
  flop sg13g2_dfrbp_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_tiers 3
set spare_pitch 520.0
set spare_units {
  equalizer u_core.u_equalizer
  demapper u_core.u_demapper
  crossbar u_core.u_deinterleaver.u_bank_crossbar
  registers u_core.u_reg_file
}

# clock tree
# Liberty's fanout limit of 8 binds the leaves of the tree too. The SRAMs are clocked about
# 0.8 ns before their pin-edge register rows to meet their input hold, which also widens every
# read budget. The forwarded clock leaves near the root, so that the LLR data need less delay
# for the receiver's hold at the fast corner.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_tap_buffer sg13g2_buf_8
set clock_cluster_size 8
set sram_clock_advance 0.8
set forwarded_clock_advance 1.4

# A branch on a clock multiplexer's test input, or a lone register, is trimmed with series buffers
# to within the tolerance of its target, and the build stops where one ends beyond the limit.
set clock_trim_buffer sg13g2_buf_2
set clock_tap_tolerance 0.05
set clock_tap_limit 0.1
# Only the masters listed serve as taps. A tap is refused where the new buffer would slow it by
# more than the slowdown, and no more than the given number of taps, the nearest by estimate, are
# tried for a sink.
set clock_tap_masters {sg13g2_buf_8 sg13g2_buf_16}
set clock_tap_slowdown 0.02
set clock_tap_tries 16
# No place for the new buffer is tried that leaves either of its wires longer than the reach.
# The placement estimate makes a long clock wire slower than its route: a 2.9 mm wire from the root
# to the link multiplexer's test input measured 0.27 ns early on the routes after 0.03 ns late at
# the clock stage.
set clock_tap_reach 1300

# timing repair
# Setup keeps 0.3 ns in hand for the routes. Hold keeps the 0.1 ns that the SRAM inputs need.
set setup_margin 0.3
set hold_margin 0.1

# Capacitance and slew are repaired on the global routes with margins in percent. Detailed
# routing and sign-off's extraction added up to 37% to the global route's estimate of a long SRAM
# output (51 fF estimated, 69.9 fF at sign-off), so the capacitance margin is 50%.
set route_cap_margin 50
set route_slew_margin 10

# routing
# Global routing leaves most of Metal1 to the cells, and crowds Metal2 and Metal3 less, which
# spares the detailed router on this kit.
set signal_layers Metal1-TopMetal2
set clock_layers Metal2-TopMetal1
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set route_threads 8
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decap cells take the fillers' place in the rows under the 800 um Activ windows that overlap the
# process-monitor keep-out, because with the keep-out's fill deleted the worst of them fell short
# of the kit's 25%. A decap holds about 50% Activ against 37% for a filler. The windows step by
# 400 um from the die's corner, with a last row and column on its edges, so those over the
# keep-out cover x = 2,400 to 3,630 um and y = 0 to 1,200 um. Decaps are placed before detailed
# routing, because those placed after it broke the kit's rule M1.b.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_region {2400.0 0.0 3630.0 1200.0}
