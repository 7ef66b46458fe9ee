# PSYNC revision G0, metal-only respin of F0: every limit of F0 stands.
include = "signoff/psync_f0.limits.toml"
