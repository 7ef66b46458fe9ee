# Settings by stage and level

# A0 reads flow/settings alone. Another level keeps only what differs in folders of its
# own (FLOW_SETTINGS, in order), whose files are read after A0's and set their values
# again. D0 reads C0's folder and then its own.
set settings_dirs [list [file join [file dirname [file normalize [info script]]] settings]]
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach level_dir $::env(FLOW_SETTINGS) {
    set level_dir [file normalize $level_dir]
    if {![file isdirectory $level_dir]} { error "settings: no folder $level_dir" }
    lappend settings_dirs $level_dir
  }
}

proc read_settings {stage} {
  foreach dir $::settings_dirs {
    set file [file join $dir $stage.tcl]
    if {[file exists $file]} { uplevel #0 [list source $file] }
  }
}
