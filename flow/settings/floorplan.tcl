# Floorplan settings

# Outline frozen at RTL freeze: the placed scan netlist with its spares and the macros
# over 52%, on a 4:1 core of 10,604 sites by 337 rows. It never grows after this.
set core_width 5089.92
set core_height 1273.86
set core_margin_x 4.8
set core_margin_y 3.78
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set target_utilization 52.0
set outline_frozen 1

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
set bank_count 14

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

# Rows stop this far from a macro edge. The SRAMs' NWell reaches 0.225 um past their
# outline and a cell's 0.24 um past its own, and sign-off holds two NWells of different
# nets 1.8 um apart (NW.b1); at 1.92 um the rows beside the macros came to 1.455 um.
set macro_halo 2.88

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
