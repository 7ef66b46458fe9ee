# PSYNC revision F0: E0's function, C0's outline and pins and E0's power goal, with
# the product store in seven 1024x64 SRAMs. Every limit of E0 stands.
include = "signoff/psync_e0.limits.toml"
