# Placement settings

set place_density 0.60

# scan
set core_chains 15
set core_clock_port clk_core
set fe_clock_port clk_fe
set scan_enable_buffer sg13g2_buf_4
set scan_out_gate sg13g2_and2_1
set reset_buffer sg13g2_buf_4
set fanout_limit 8

# spare clusters: a grid over every row area, full clusters where edits are likeliest
set spare_small {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1}
set spare_full {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1
                sg13g2_and2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_sdfrbpq_1}
set spare_pitch 120.0
set spare_lane_every 2
set spare_reach 70.0
# Full clusters also stand at the flops that the B0 changes rewire: slot 0 of the
# write-data register and the loop's step enable. Each pattern gets its
# own box, so that the spine and the east region stay below the lanes' density.
set spare_anchors [list u_loop.loop_gate_enable*]
for {set bit 0} {$bit < 16} {incr bit} { lappend spare_anchors "u_store.bus_data??${bit}??\$*" }
set spare_anchor_margin 60.0

# ports and repairs
set port_buffer sg13g2_buf_2
# Sign-off's slow corner reads more wire than the flow's estimates and extraction, so
# repairs keep a share of every capacitance and slew limit in hand.
set repair_margins {-cap_margin 20 -slew_margin 20}
