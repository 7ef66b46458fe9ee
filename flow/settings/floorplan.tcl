# Floorplan settings

# outline, trial estimate until the scan netlist is frozen
set die_width 4880.0
set die_height 1220.0
set core_margin_x 4.8
set core_margin_y 3.78
set target_utilization 52.0

# macro columns
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set table_master RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_pattern {bank\\?\[([0-9]+)\\?\]}
set table_pattern {table\\?\[([0-9]+)\\?\]}
set west_orientation R90
set east_orientation MXR90
set pair_channel 70.0
set pair_gap 20.0
set west_pairs 4
set east_pairs 3

# regions around the macros
set west_region_width 300.0
set east_region_width 300.0
set street_height 100.0

# units held to regions; lanes get one region each in the lower part of the south band,
# and the strip above stays open for the broadcast, the peak search and the phase
set lane_region_share 0.72
set lane_pattern {^[^./]*lane\\?\[([0-9]+)\\?\]}
# Registers that serve lanes stand in a lane's region: glob, name with the index, lane.
set lane_followers {
  u_pattern?chain_*     {chain_[a-z]+\\?\[([0-9]+)\\?\]}  {$index - 1}
  u_bcast?group_data*   {group_data\\?\[([0-9]+)\\?\]}    {4 * ($index / 64) + 1}
  u_bcast?group_first*  {group_first\\?\[([0-9]+)\\?\]}   {4 * $index + 1}
  u_bcast?group_valid*  {group_valid\\?\[([0-9]+)\\?\]}   {4 * $index + 1}
  u_bcast?quarter_data* {quarter_data\\?\[([0-9]+)\\?\]}  {8 * ($index / 64) + 3}
  u_bcast?quarter_f*    {quarter_first\\?\[([0-9]+)\\?\]} {8 * $index + 3}
  u_bcast?quarter_v*    {quarter_valid\\?\[([0-9]+)\\?\]} {8 * $index + 3}
  gen_group*            {gen_group\\?\[([0-9]+)\\?\]}     {4 * $index + 1}
  u_peak?group_magn*    {group_magnitude\\?\[([0-9]+)\\?\]} {4 * ($index / 25) + 1}
  u_peak?group_i*       {group_i\\?\[([0-9]+)\\?\]}       {4 * ($index / 24) + 1}
  u_peak?group_q*       {group_q\\?\[([0-9]+)\\?\]}       {4 * ($index / 24) + 1}
  u_peak?group_lane*    {group_lane\\?\[([0-9]+)\\?\]}    {4 * ($index / 2) + 1}
}
set unit_regions {
  west  {u_cdc?* u_reset_fe?*}
  spine {u_fft_rx?* u_diff?* u_store?*}
  east  {u_cfg?* u_loop?*}
}

# rows stop this far from a macro edge
set macro_halo 1.92

# signals on Metal2 to Metal5, cell pins on Metal1
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# pins by edge; bottom and top run west to east, left and right south to north
set pin_sides {
  top    {fft_* bs_*}
  bottom {res_* clk_core rst_core_n}
  left   {fe_* clk_fe rst_fe_n}
  right  {cfg_* scan_* test_mode}
}

# power grid: Metal1 rails, Metal5 horizontal and TopMetal1 vertical straps
set rail_width 0.44
set metal5_width 1.8
# a pitch of an odd number of row pairs puts the VDD strap on a VDD rail too
set metal5_pitch 68.04
set metal5_margin 10.0
set topmetal1_width 3.2
set topmetal1_pitch 60.0
set topmetal1_offset 20.0
set band_straps 2
