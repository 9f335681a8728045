# Abingdon-DEMOD functional ECO sign-off configuration
# The ECO keeps the specification's limits, so this file includes the locked limits of the chip,
# and its name is a variant of the chip's. The layout is the one that make eco-functional builds
# from eco/series, and the frozen check compares it with the released layout that the same
# build made, route-6 of release 1.2.
include = ["signoff/demod.limits.toml", "signoff/demod.common.toml"]
name = "demod-eco"
# The ECO is judged on the patched copy of the sources, which make eco-functional writes.
design = "build/eco/design.json"

# The ECO's own goals: timing stays met at both corners, and a fix grows the standard cells by
# at most 1% over release 1.2's 787,210 um2 (run record6), spares included.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cell_area_um2"
max = 795082

[files]
synth = "build/eco/synth/demod_chip.v"
odb = "build/eco/finish/demod_chip.odb"
gds = "build/eco/gds/demod_chip.gds"

# The released layout is given as its DEF. Sign-off refuses a start that is byte for byte the
# final database, which an empty series rebuilds, and it reads a DEF with these views alone, the
# ones that the flow reads: the kit's list lacks the pads and bond pads.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"]

# A functional ECO may add or resize cells and rewire nets, but moves and removes no released
# cell and keeps the die, the pins and the clock trees. An added register or a rewired spare is
# listed under except, with its reason.
[frozen]
start = "build/flow/finish/demod_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
