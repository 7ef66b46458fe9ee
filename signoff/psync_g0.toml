# Revision G0: the metal-only ECO on the routed F0 database
include = ["signoff/psync_g0.limits.toml", "signoff/psync_common.toml", "signoff/psync_f0_macros.toml",
           "signoff/psync_modes.toml"]
design = "g0/design.json"

[files]
synth = "build/psync_g0/synth/psync.v"
def = "build/psync_g0/final.def"
gds = "build/psync_g0/final.gds"

# F0's clock gates stand unchanged in G0, so the rtl check leaves the same arrays unpaired
# by name as in F0. The project's complete proof of G0's final netlist covers them.
[[retimed]]
registers = ["u_diff.history", "u_diff.product_i", "u_diff.product_q", "u_cfg.table_noc", "u_cfg.table_gain",
             "u_cfg.table_dx", "table_code0", "table_code1"]
reason = "unpacked arrays behind clock gates, which the rtl check does not pair by name; the complete equivalence proof of the final netlist against G0's RTL (make g0-equiv) covers every one of their bits, and what they feed rests on the check's random runs"

[frozen]
start = "build/psync_f0/final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
# The nets that the ECO stage wrote in reports/g0_touched_nets.txt of the G0 build folder,
# copied by scripts/frozen_except.py.
except = [
  "g0_*", "_1476_", "_1477_", "_1478_", "_1479_", "_1480_", "_1481_", "_1482_", "_1483_",
  "_1484_", "_1485_", "_1486_", "_1487_", "_1488_", "_1489_", "_1496_", "_1497_", "_1498_",
  "_1499_", "_1500_", "_1501_", "_1502_", "_1503_", "_1504_", "_1505_", "_1506_", "_1507_",
  "_1508_", "_1509_", "_1510_", "_1511_", "_1512_", "_1513_", "_1514_", "_1515_", "_1516_",
  "_1517_", "_1518_", "_1519_", "spare_115_low", "spare_116_low", "spare_117_low",
  "spare_118_low", "spare_129_low", "spare_130_low", "spare_131_low", "spare_144_low",
  "spare_145_low", "spare_156_low", "spare_157_low", "spare_159_low", "spare_170_low",
  "spare_171_low", "spare_172_low", "spare_174_low", "spare_188_low", "spare_190_low",
  "spare_191_low", "spare_192_low", "spare_204_low", "spare_205_low", "spare_206_low",
  "spare_207_low", "spare_208_low", "spare_221_low", "spare_222_low", "spare_226_low",
  "spare_335_low", "spare_336_low", "spare_337_low", "spare_340_low", "spare_397_low",
  "spare_408_low"
]
reason = "the nets of the G0 change: the outputs of the spares (g0_*), the 24 beat_data nets of the low half and the nets of their hold buffers, whose loads in the differential stage moved to the clears, the 14 beat_count nets, which now also feed the decode, and the tie nets of the clusters whose spares were taken"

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
