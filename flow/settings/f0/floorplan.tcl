# Revision F0 floorplan: what differs from C0 and D0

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
  {bank {4 5} 2701.74}
  {bank {6} 3467.82}
  {table {0 1} 3753.42}
}

# The field is 593 um narrower than C0's. The spine (785.62 um) and the east region
# (478.74 um) share that width by what they hold, about 163,000 and 97,000 um2 of placed
# cells, and the phase estimator joins the loop filter east, out of the lane band.
set unit_regions {
  west  {u_cdc?* u_reset_fe?*}
  spine {u_fft_rx?* u_diff?* u_store?*}
  east  {u_cfg?* u_loop?* u_phase?*}
}

# back-to-back columns under keep-outs: banks 1 and 2, banks 5 and 6
set keepout_gaps 2
