# PSYNC revision B0, metal-only respin: the limits of A0
include = "signoff/psync.limits.toml"
