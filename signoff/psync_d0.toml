# Revision D0: C0's function, outline and pins with the core clock at 130 MHz
include = ["signoff/psync_d0.limits.toml", "signoff/psync_common.toml", "signoff/psync_macros.toml"]
design = "d0/design.json"

# The layout folder can name another, such as C0's, to time it with D0's constraints.
[vars]
layout = "build/psync_d0"

[files]
synth = "build/psync_d0/synth/psync.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psync.sdc"]
vars = { psync_mode = "func", psync_core_period = "7.692" }

[[mode]]
name = "shift"
sdc = ["constraints/psync.sdc"]
vars = { psync_mode = "shift", psync_core_period = "7.692" }
