# Fill and detailed route

source [file join [file dirname [info script]] setup.tcl]
read_settings floorplan
read_settings route
source $flow_dir/common.tcl

open_stage grt
set clock_tree_built 1
load_timing
set_routing_layers -signal $signal_layers

# Fill goes in before routing, so the router sees it.
filler_placement $filler_cells
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

write_stage route

read_signoff_wires $build/route.def route
report_stage route
