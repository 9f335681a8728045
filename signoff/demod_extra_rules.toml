# Abingdon-DEMOD sign-off with the kit's extra DRC rules
# The whole sign-off leaves the extra rules out, as a release of this size does. This configuration
# runs them on the same layout, for a run of the drc check alone.
include = ["signoff/demod.limits.toml", "signoff/demod.common.toml"]
name = "demod-extra"
design = "design.json"

[files]
synth = "build/flow/synth/demod_chip.v"
odb = "build/flow/finish/demod_chip.odb"
gds = "build/flow/gds/demod_chip.gds"

[decks]
extra_rules = true
