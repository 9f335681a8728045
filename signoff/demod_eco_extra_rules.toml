# Abingdon-DEMOD ECO sign-off with the kit's extra DRC rules
# The whole sign-off of the ECO leaves the extra rules out, as a release of this size does. This
# configuration runs them on the ECO's layout, for a run of the drc check alone.
include = ["signoff/demod.limits.toml", "signoff/demod.common.toml"]
name = "demod-eco-extra"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/demod_chip.v"
odb = "build/eco/finish/demod_chip.odb"
gds = "build/eco/gds/demod_chip.gds"

[decks]
extra_rules = true
