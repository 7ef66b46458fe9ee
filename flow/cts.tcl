# Clock tree, constraints on the built tree, setup and hold repair

source [file join [file dirname [info script]] setup.tcl]
read_settings floorplan
read_settings place
read_settings cts
source $flow_dir/common.tcl

open_stage place
drop_regions
load_timing
set_routing_layers -signal $signal_layers

clock_tree_synthesis -sink_clustering_size $cts_cluster_size
report_cts -out_file $build/reports/cts_tree.rpt

# The port budgets count from the mean arrival of the built tree, so the constraints
# are read again once it stands.
set clock_tree_built 1
load_timing
estimate_parasitics -placement
report_stage tree

repair_design {*}$repair_margins
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

check_placement -verbose
estimate_parasitics -placement
report_stage cts
write_stage cts
