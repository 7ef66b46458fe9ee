# Revision B0: the metal-only ECO on the routed A0 database
include = ["signoff/psync_b0.limits.toml", "signoff/psync_common.toml", "signoff/psync_macros.toml", "signoff/psync_modes.toml"]
design = "eco/design.json"

[files]
synth = "build/psync_b0/synth/psync.v"
def = "build/psync_b0/final.def"
gds = "build/psync_b0/final.gds"

[frozen]
start = "build/psync/final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
# The nets that the ECO stage wrote in reports/b0_touched_nets.txt of the B0 build folder,
# copied by scripts/frozen_except.py.
except = [
  "b0_*", "_2048_", "_2049_", "_2050_", "_2051_", "_2052_", "_2053_", "_2054_", "_2055_",
  "_2056_", "_2057_", "_2058_", "_2059_", "_2060_", "_2076_", "_2077_", "_2078_", "_2079_",
  "_2080_", "_2081_", "_2082_", "_2083_", "_2084_", "_2085_", "_2086_", "_2087_", "_2088_",
  "_2089_", "_2090_", "_2091_", "net4755", "net15350", "spare_176_low", "spare_177_low",
  "spare_187_low", "spare_188_low", "spare_189_low", "spare_190_low", "spare_195_low",
  "spare_205_low", "spare_206_low", "spare_207_low", "spare_208_low", "spare_217_low",
  "spare_218_low", "spare_219_low", "spare_220_low", "spare_237_low", "spare_468_low",
  "spare_477_low", "u_loop.loop_gate_enable", "u_store._0184_", "u_store._0317_"
]
reason = "the nets of the two B0 changes: the outputs of the spares (b0_*), the write index and write-data nets, loop_gate_enable and the lock flag, which now also feed spares, the tie nets of the clusters whose spares were taken, and any net whose wire crossed the pins of a used spare on Metal2 or below and was routed again"

# a metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
