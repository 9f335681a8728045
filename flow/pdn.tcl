# Power grid
set_voltage_domain -name CORE -power VDD -ground VSS

# ring and straps over the core
# The ring takes its supply from the core supply pads. The top straps cross the keep-out too,
# but with no rows there they meet no followpin and drop no via below TopMetal1.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# straps across the SRAM supply pins
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, so Metal5 crosses them
# every 20 um, which also puts a strap over the short VDD! pins at the pin edge.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
