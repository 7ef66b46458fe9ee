# Revision C0 floorplan: what differs from A0

# 65% on A0's placed cell and macro area (3,418,473 um2) in whole sites and rows:
# 9,351 sites by 310 rows, a die of 4,498.08 x 1,179.36 um (5,304,856 um2, ratio 3.81).
set core_sites 9351
set core_rows 310
set core_width [expr {$core_sites * 0.48}]
set core_height [expr {$core_rows * 3.78}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set target_utilization 65.0

# Side regions are sized from what they hold (A0: 8,381 um2 west, 53,229 um2 east) and
# the spine takes the rest of the width, 508.48 um. The side widths keep every macro
# column where A0 had it against the 60 um pitch of the supply straps: 1.44 um off
# that, a strap's via stack shut in an SRAM pin on the channel side.
set west_region_width 60.0
set east_region_width 178.56

# The street above the macros carries only the write data and addresses, so the
# south band gets its height back.
set street_height 50.0

# Each group's broadcast and peak registers are spread over the group's four lanes, and
# each quarter register over four lanes of the span it feeds (lanes 0-7, 8-11, 12-19
# and 20-23), so that no lane region carries them alone.
set lane_followers {
  u_pattern?chain_*     {chain_[a-z]+\\?\[([0-9]+)\\?\]}  {$index - 1}
  u_bcast?group_data*   {group_data\\?\[([0-9]+)\\?\]}    {4 * ($index / 64) + ($index % 64) / 16}
  u_bcast?group_first*  {group_first\\?\[([0-9]+)\\?\]}   {4 * $index + 1}
  u_bcast?group_valid*  {group_valid\\?\[([0-9]+)\\?\]}   {4 * $index + 2}
  u_bcast?quarter_data* {quarter_data\\?\[([0-9]+)\\?\]}  {6 * ($index / 64) + 2 + ($index % 64) / 16}
  u_bcast?quarter_f*    {quarter_first\\?\[([0-9]+)\\?\]} {6 * $index + 3}
  u_bcast?quarter_v*    {quarter_valid\\?\[([0-9]+)\\?\]} {6 * $index + 4}
  gen_group*            {gen_group\\?\[([0-9]+)\\?\]}     {4 * $index + 1}
  u_peak?group_magn*    {group_magnitude\\?\[([0-9]+)\\?\]} {4 * ($index / 25) + ($index % 25) * 4 / 25}
  u_peak?group_i*       {group_i\\?\[([0-9]+)\\?\]}       {4 * ($index / 24) + ($index % 24) / 6}
  u_peak?group_q*       {group_q\\?\[([0-9]+)\\?\]}       {4 * ($index / 24) + ($index % 24) / 6}
  u_peak?group_lane*    {group_lane\\?\[([0-9]+)\\?\]}    {4 * ($index / 2) + 1 + $index % 2}
}
