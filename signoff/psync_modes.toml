# Modes of the 120 MHz revisions (A0, B0, C0)
[[mode]]
name = "func"
sdc = ["constraints/psync.sdc"]
vars = { psync_mode = "func", psync_core_period = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/psync.sdc"]
vars = { psync_mode = "shift", psync_core_period = "8.333" }
