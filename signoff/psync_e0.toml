# Revision E0: C0's function, outline and pins at lower power, by clock gating
include = ["signoff/psync_e0.limits.toml", "signoff/psync_common.toml", "signoff/psync_macros.toml", "signoff/psync_modes.toml"]
design = "e0/design.json"

[files]
synth = "build/psync_e0/synth/psync.v"
def = "build/psync_e0/final.def"
gds = "build/psync_e0/final.gds"

# The rtl check leaves these arrays' registers unpaired once clock gates stand in front
# of them (950 bits on each side in the release run of run 029, with the same names in
# the netlist as C0's). The project's complete proof of E0's final netlist covers them.
[[retimed]]
registers = ["u_diff.history", "u_diff.product_i", "u_diff.product_q", "u_cfg.table_noc", "u_cfg.table_gain",
             "u_cfg.table_dx", "table_code0", "table_code1"]
reason = "unpacked arrays behind clock gates, which the rtl check does not pair by name; the complete equivalence proof of the final netlist against E0's RTL (make e0-equiv) covers every one of their bits, and what they feed rests on the check's random runs"
