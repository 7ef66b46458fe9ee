# Settings by stage and level

# A0 reads flow/settings alone. Another level keeps only what differs in a folder of its
# own (FLOW_SETTINGS), whose files are read after A0's and set their values again.
set settings_dirs [list [file join [file dirname [file normalize [info script]]] settings]]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set level_dir [file normalize $::env(FLOW_SETTINGS)]
  if {![file isdirectory $level_dir]} { error "settings: no folder $level_dir" }
  lappend settings_dirs $level_dir
}

proc read_settings {stage} {
  foreach dir $::settings_dirs {
    set file [file join $dir $stage.tcl]
    if {[file exists $file]} { uplevel #0 [list source $file] }
  }
}
