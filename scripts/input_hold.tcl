# Worst hold slack at every register that an fft_* input reaches, one corner a run, in function mode

set root [file dirname [file dirname [file normalize [info script]]]]
set sdc [expr {[info exists ::env(SDC)] ? [file normalize $::env(SDC)] : "$root/constraints/psync.sdc"}]
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set masters $::env(MACRO_MASTERS) }

# Liberty corners of the cells and the SRAMs; the SPEF is named after the cells' corner.
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

if {[catch {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set corner $::env(HOLD_CORNER)
  set out $::env(HOLD_OUT)
  file delete $out
  if {![dict exists $corners $corner]} { error "HOLD_CORNER must be slow or fast, not '$corner'" }
  lassign [dict get $corners $corner] cells macros
  set def $::env(HOLD_DEF)
  set spef [file join $::env(HOLD_PARASITICS) $cells.spef]
  foreach file [list $def $spef $sdc] {
    if {![file isfile $file]} { error "no file $file" }
  }

  # libraries and layout
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  foreach master $masters { read_liberty $sram/lib/${master}_$macros.lib }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $masters { read_lef $sram/lef/$master.lef }
  read_def $def

  # The SPEF goes in ahead of the constraints, whose port budgets read the clock arrivals.
  read_spef $spef
  set ::psync_mode func
  if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} { set ::psync_core_period $::env(CORE_PERIOD) }
  set ::clock_tree_built 1
  read_sdc $sdc

  # Only the spares' open outputs may lack parasitics.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} { error "no parasitic annotation report" }
  set foreign [lsearch -all -inline -not -regexp [lrange [split [string trim $annotation] \n] 1 end] {^\s*(spare_\S+|Found .*)$}]
  if {[llength $foreign]} { error "[llength $foreign] drivers without parasitics in [file tail $spef], such as [string trim [lindex $foreign 0]]" }

  # worst hold path from each port to each of its registers
  set ports [lsort -dictionary [lmap port [get_ports -quiet -filter "direction == input" fft_*] { get_full_name $port }]]
  if {![llength $ports]} { error "no fft_* input ports" }
  set lines {}
  foreach port $ports {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} { error "$port reaches no timed endpoint" }
    foreach end $ends {
      set pin [get_property $end endpoint]
      if {[$pin is_top_level_port]} { error "$port reaches the port [get_full_name $pin], not a register" }
      lappend lines [format "hold %s %s %.4f" $port [get_full_name $pin] [get_property $end slack]]
    }
  }

  set file [open $out w]
  puts $file "input_hold $corner [file tail $def] [file tail $spef] [llength $ports] ports $unannotated spare outputs unannotated"
  puts $file [join $lines \n]
  puts $file end
  close $file
  puts "input_hold: $corner, [llength $lines] endpoints of [llength $ports] ports in $out"
} message]} {
  puts "input_hold: FAIL $message"
  exit 1
}
