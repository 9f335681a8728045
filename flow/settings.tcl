# Layout settings
set design demod_chip
set results build/flow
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

# read the slow corner
# The SRAM views are the build's copies with a usable A_DOUT capacitance limit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach memory $memories {
  read_liberty $results/views/${memory}_slow_1p08V_125C.lib
}

# cells that repair and placement must not pick
# The scan clock gate stays usable for the scan step, and the pad cells never serve as buffers.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# floorplan
set die_size 3550.0
set core_size 2930.0
set pad_ring_offset 70.0
set macro_spacing 80.0
set spine_height 240.0
set keepout_size 400.0

# placement
set place_density 0.60

# routing
# Global routing leaves most of Metal1 to the cells, and crowds Metal2 and Metal3 less, which
# spares the detailed router on this kit.
set signal_layers Metal1-TopMetal2
set clock_layers Metal2-TopMetal1
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
