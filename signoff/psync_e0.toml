# Revision E0: C0's function, outline and pins at lower power, by clock gating
include = ["signoff/psync_e0.limits.toml", "signoff/psync_common.toml", "signoff/psync_modes.toml"]
design = "e0/design.json"

[files]
synth = "build/psync_e0/synth/psync.v"
def = "build/psync_e0/final.def"
gds = "build/psync_e0/final.gds"
