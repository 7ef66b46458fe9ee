# Timing of the shift mode on the routed database, for the report only

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
open_stage $stage
set clock_tree_built 1
set psync_mode shift
load_timing
extract_wires ${stage}_shift
report_stage ${stage}_shift
report_check_types -violators -recovery -max_delay -min_delay -scenes slow > $build/reports/${stage}_shift_violators.rpt
