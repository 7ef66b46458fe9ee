# Routed timing as sign-off reads it, every mode at both corners

source [file join [file dirname [info script]] setup.tcl]
read_settings route
source $flow_dir/common.tcl

set layout [expr {[info exists ::env(TIMING_DB)] ? $::env(TIMING_DB) : "$build/eco.odb"}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set name [file rootname [file tail $layout]]_timing
file mkdir $build/reports

# a database, or a DEF such as sign-off's own export
if {[file extension $layout] eq ".def"} {
  read_lefs
  read_def $layout
  set def $layout
} else {
  read_db $layout
  set def $build/$name.def
  write_def $def
}

set clock_tree_built 1
set psync_mode [lindex $modes 0]
load_timing
read_signoff_wires $def $name
report_modes $name $modes
report_check_types -violators -recovery -max_delay -min_delay -scenes slow > $build/reports/${name}_violators.rpt
