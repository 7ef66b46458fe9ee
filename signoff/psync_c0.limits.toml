# PSYNC revision C0: the function of B0 as a full-layer stepping in a smaller outline
include = "signoff/psync.limits.toml"

# outline at 65% starting utilization on A0's placed cell and macro area
# (3,418,473 um2), a 4:1 strip with A0's edges and pin sides
[[goal]]
figure = "c0_die_area_um2"
value = "die_area_um2"
max = 5310000

[[goal]]
figure = "c0_aspect_ratio"
value = "die_width_um / die_height_um"
min = 3.8
max = 4.2
