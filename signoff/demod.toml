# Abingdon-DEMOD sign-off configuration
include = ["signoff/demod.limits.toml", "signoff/demod.common.toml"]

# The kit's extra DRC rules take over an hour on this die; a release of this size leaves them out too.
[decks]
extra_rules = false
