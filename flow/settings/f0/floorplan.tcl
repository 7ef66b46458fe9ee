# Revision F0 floorplan: what differs from C0 and D0

# C0's outline by the slot, not sized for F0: its 2,007,065 um2 of macros and about
# 1,047,000 um2 of placed cells fill 58% of that core.
set target_utilization 58.0

# seven 1024x64 banks of 784.48 x 336.46 um
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set bank_count 7

# Columns from west to east by the west edge of their channel: banks 0 to 3 west of the
# spine, banks 4 and 5 east of it, bank 6 alone beside its own channel, then the sign
# tables. Every channel starts where one of C0's did against the 60 um TopMetal1 pitch, so
# that the straps' via stacks stand where they stood beside C0's pins.
set pair_channel 69.78
set channel_offsets {1.74 8.94 16.14 33.42 40.62 47.82 54.06 55.50}
set macro_columns {
  {bank {0 1} 400.62}
  {bank {2 3} 1173.42}
  spine
  {bank {4 5} 2821.74}
  {bank {6} 3587.82}
  {table {0 1} 3873.42}
}

# The field is 593 um narrower than C0's. The spine (905.62 um) and the east region
# (358.74 um) share that width by what they hold, about 189,000 and 55,000 um2 of placed
# cells. The phase estimator leaves the lane band for the spine, above the strip maximum
# that feeds it; in the east region it drew the peak search's logic into bank 6's channel.
set unit_regions {
  west  {u_cdc?* u_reset_fe?*}
  spine {u_fft_rx?* u_diff?* u_store?* u_phase?*}
  east  {u_cfg?* u_loop?*}
}

# back-to-back columns under keep-outs: banks 1 and 2, banks 5 and 6
set keepout_gaps 2
