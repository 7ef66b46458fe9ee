# Timing ECO on the routed database: repair on extracted wires, then route the changes

source [file join [file dirname [info script]] setup.tcl]
read_settings floorplan
read_settings place
read_settings cts
read_settings route
source $flow_dir/common.tcl

open_stage route
set clock_tree_built 1
load_timing
set_routing_layers -signal $signal_layers
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
if {[info exists macro_metal5_adjustment]} { hold_macro_metal5 $macro_metal5_adjustment }
lassign [split $signal_layers -] bottom_layer top_layer

extract_wires eco_start
report_stage eco_start

# Repairs read the extracted wires; the router then takes only the nets they touched.
remove_fillers
global_route -start_incremental
repair_design {*}$repair_margins
repair_timing -setup -skip_buffer_removal -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental

filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt
write_stage eco

read_signoff_wires $build/eco.def eco
report_stage eco
