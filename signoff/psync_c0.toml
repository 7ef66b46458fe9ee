# Revision C0: B0's function, laid out again as a full-layer stepping in a smaller outline
include = ["signoff/psync_c0.limits.toml", "signoff/psync_common.toml", "signoff/psync_macros.toml", "signoff/psync_modes.toml"]
design = "eco/design.json"

[files]
synth = "build/psync_b0/synth/psync.v"
def = "build/psync_c0/final.def"
gds = "build/psync_c0/final.gds"
