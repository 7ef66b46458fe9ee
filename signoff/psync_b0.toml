# Revision B0: the metal-only ECO on the routed A0 database
include = ["signoff/psync_b0.limits.toml", "signoff/psync_common.toml"]
design = "eco/design.json"

[files]
synth = "build/psync_b0/synth/psync.v"
def = "build/psync_b0/final.def"
gds = "build/psync_b0/final.gds"
