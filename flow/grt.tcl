# Global route, repair on the routes, antennas

source [file join [file dirname [info script]] setup.tcl]
read_settings floorplan
read_settings place
read_settings cts
read_settings route
source $flow_dir/common.tcl

open_stage cts
set clock_tree_built 1
load_timing
set_routing_layers -signal $signal_layers
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
if {[info exists macro_metal5_adjustment]} { hold_macro_metal5 $macro_metal5_adjustment }

global_route -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage grt_routed

# repair on the global routes
global_route -start_incremental
repair_design {*}$repair_margins
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/grt_antennas.rpt
global_connect

check_placement -verbose
estimate_parasitics -global_routing
report_stage grt
write_stage grt
