# Worst setup and hold slack of the paths through a set of nets, one corner and mode a run

set root [file dirname [file dirname [file normalize [info script]]]]
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set masters $::env(MACRO_MASTERS) }
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

if {[catch {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set corner $::env(THROUGH_CORNER)
  set mode $::env(THROUGH_MODE)
  if {![dict exists $corners $corner]} { error "THROUGH_CORNER must be slow, typ or fast, not '$corner'" }
  lassign [dict get $corners $corner] cells macros
  set spef [file join $::env(THROUGH_PARASITICS) $cells.spef]
  foreach file [list $::env(THROUGH_DEF) $spef] {
    if {![file isfile $file]} { error "no file $file" }
  }

  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  foreach master $masters { read_liberty $sram/lib/${master}_$macros.lib }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $masters { read_lef $sram/lef/$master.lef }
  read_def $::env(THROUGH_DEF)
  read_spef $spef
  set ::psync_mode $mode
  set ::clock_tree_built 1
  read_sdc $root/constraints/psync.sdc

  set nets [get_nets -quiet $::env(THROUGH_NETS)]
  if {![llength $nets]} { error "no net matches $::env(THROUGH_NETS)" }
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "no timed path through $::env(THROUGH_NETS)" }
    set path [lindex $paths 0]
    puts [format "through %s %-5s %-4s %-5s %+.3f ns  %s to %s" $::env(THROUGH_NETS) $mode $corner $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
} message]} {
  puts "through_slack: FAIL $message"
  exit 1
}
