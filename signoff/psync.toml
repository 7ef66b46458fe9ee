include = ["signoff/psync.limits.toml", "signoff/psync_common.toml", "signoff/psync_macros.toml", "signoff/psync_modes.toml"]
design = "design.json"

[files]
synth = "build/psync/synth/psync.v"
def = "build/psync/final.def"
gds = "build/psync/final.gds"
