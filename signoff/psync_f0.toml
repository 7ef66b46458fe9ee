# Revision F0: E0's function, C0's outline and pins and E0's power goal, with the
# product store in seven 1024x64 SRAMs
include = ["signoff/psync_f0.limits.toml", "signoff/psync_common.toml", "signoff/psync_f0_macros.toml",
           "signoff/psync_modes.toml"]
design = "f0/design.json"

[files]
synth = "build/psync_f0/synth/psync.v"
def = "build/psync_f0/final.def"
gds = "build/psync_f0/final.gds"

# E0's clock gates stand unchanged in F0, so the rtl check leaves the same arrays unpaired
# by name as in E0. The project's complete proof of F0's final netlist covers them.
[[retimed]]
registers = ["u_diff.history", "u_diff.product_i", "u_diff.product_q", "u_cfg.table_noc", "u_cfg.table_gain",
             "u_cfg.table_dx", "table_code0", "table_code1"]
reason = "unpacked arrays behind clock gates, which the rtl check does not pair by name; the complete equivalence proof of the final netlist against F0's RTL (make f0-equiv) covers every one of their bits, and what they feed rests on the check's random runs"
