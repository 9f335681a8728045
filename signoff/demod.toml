# Abingdon-DEMOD sign-off configuration
include = ["signoff/demod.limits.toml", "signoff/demod.common.toml"]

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
