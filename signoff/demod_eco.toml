# Abingdon-DEMOD functional ECO sign-off configuration
# The ECO keeps the specification's limits, so this file includes the locked limits of the chip,
# and its name is a variant of the chip's. The layout is the one that make eco-functional builds
# from eco/series on the routed layout of the current build, and the frozen check compares it
# with that layout. It is run only while the series lists an entry.
include = ["signoff/demod.limits.toml", "signoff/demod.common.toml"]
name = "demod-eco"
# The ECO is judged on the patched copy of the sources, which make eco-functional writes.
design = "build/eco/design.json"

# The ECO's own goals: timing stays met at both corners, and no released cell is added, removed,
# moved or resized, since the change is made in metal on the spare cells alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The kit's extra DRC rules take over an hour on this die; a release of this size leaves them out
# too, and signoff/demod_eco_extra_rules.toml runs them on the same layout.
[decks]
extra_rules = false

[files]
synth = "build/eco/synth/demod_chip.v"
odb = "build/eco/finish/demod_chip.odb"
gds = "build/eco/gds/demod_chip.gds"

# The start is the current build's finished DEF, not its database. Sign-off refuses a start that
# is byte for byte the final database, which a series without a layout script rebuilds, and it
# reads a DEF with these views alone, the ones that the flow reads: the kit's list lacks the pads
# and bond pads.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"]

# A metal-only ECO keeps every cell where it is, the die, the pins and the clock trees, and every
# layer below Metal1 with its fill. The changed nets are routed on Metal1 to Metal4, so Via4 and
# every layer above it keep their shapes too.
[frozen]
start = "build/flow/finish/demod_chip.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
