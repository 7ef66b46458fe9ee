# Clock arrivals at the flops, the SRAM clock pins and the port registers, by mode and corner

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set def $::env(CLOCK_DEF)
set parasitics $::env(CLOCK_PARASITICS)
set out $::env(CLOCK_OUT)
set sdc [expr {[info exists ::env(SDC)] ? [file normalize $::env(SDC)] : "$root/constraints/psync.sdc"}]
set threads [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]
set modes {func shift}
set corners {slow fast}
# a level with other memories names their count and masters
set sram_count [expr {[info exists ::env(CLOCK_SRAMS)] ? $::env(CLOCK_SRAMS) : 16}]

# Liberty corner of the cells and of the SRAMs; the parasitics are named after the cells' corner.
set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

proc is_macro {inst} { [[sta::sta_to_db_inst $inst] getMaster] isBlock }

proc spef_of {corner} { file join $::parasitics "[dict get $::cell_corner $corner].spef" }

# one mode at one corner, written to OUT/MODE_CORNER.rpt
proc measure {mode corner report} {
  global root def sdc sram_count cell_corner sram_corner
  source $root/flow/settings/floorplan.tcl
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set masters [list $bank_master $table_master]
  if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set masters $::env(MACRO_MASTERS) }

  read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach master $masters { read_liberty $sram_dir/lib/${master}_[dict get $sram_corner $corner].lib }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $masters { read_lef $sram_dir/lef/$master.lef }
  read_def $def

  # The SPEF goes in ahead of the constraints, whose port budgets read the clock arrivals.
  read_spef [spef_of $corner]
  set ::psync_mode $mode
  if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} { set ::psync_core_period $::env(CORE_PERIOD) }
  set ::clock_tree_built 1
  read_sdc $sdc

  # Only the spares' open outputs may lack parasitics; any other gap means the SPEF is
  # not of this layout.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} { error "no parasitic annotation report" }
  set foreign [lsearch -all -inline -not -regexp [lrange [split [string trim $annotation] \n] 1 end] {^\s*(spare_\S+|Found .*)$}]
  if {[llength $foreign]} { error "[llength $foreign] drivers without parasitics, such as [string trim [lindex $foreign 0]]" }

  # sinks of the rising edge by clock: flops and SRAM clock pins
  set sinks {}
  set groups {}
  foreach clock {clk_core clk_fe} {
    dict set groups $clock flops {}
    dict set groups $clock ports {}
    if {$clock eq "clk_core"} { dict set groups $clock sram {} }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$pin instance]
      set kind [expr {[is_macro $inst] ? "sram" : "flops"}]
      if {$kind eq "sram" && $clock ne "clk_core"} { error "[get_full_name $pin] is an SRAM clock pin on $clock" }
      dict set sinks [get_full_name $inst] [list $clock $pin]
      dict with groups $clock { lappend $kind $pin }
    }
  }

  # Port registers: the registers that data input ports reach and that reach output ports,
  # in the paths that this mode times. The reset ports are left out, because in shift mode
  # they reach every reset pin.
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^(rst_|scan_en$|test_mode$)}]
  set port_registers {}
  foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  set path_limit 500
  set counts {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count $path_limit -unique_paths_to_endpoint] {
    set port [get_full_name [get_property $end endpoint]]
    dict incr counts $port
    set pin [get_property $end startpoint]
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  dict for {port count} $counts {
    if {$count >= $path_limit} { error "$port has $count or more paths; its registers are not all found" }
  }
  # Clock gates whose enable a port reaches are no sinks and stay out.
  set gates 0
  foreach name [dict keys $port_registers] {
    if {![dict exists $sinks $name]} {
      if {[string match *lgcp* [get_property [get_cells $name] ref_name]]} { incr gates; continue }
      error "port register $name is no sink of a clock's rising edge"
    }
    lassign [dict get $sinks $name] clock pin
    if {[is_macro [$pin instance]]} continue
    dict with groups $clock { lappend ports $pin }
  }

  # arrivals of the rising edge, late and early
  set file [open $report w]
  puts $file "session $mode $corner [file tail [spef_of $corner]], $unannotated spare outputs unannotated, $gates clock gates behind ports left out"
  dict for {clock kinds} $groups {
    dict for {kind pins} $kinds {
      set late {}
      set early {}
      foreach pin $pins {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {![string is double -strict $max] || ![string is double -strict $min]} {
          error "no clock arrival at [get_full_name $pin]"
        }
        lappend late $max
        lappend early $min
        if {$kind eq "sram"} { puts $file [format "sram %s %.4f %.4f" [get_full_name [$pin instance]] $min $max] }
      }
      set line "group $clock $kind [llength $pins]"
      foreach {side values} [list late $late early $early] {
        if {![llength $values]} {
          append line " $side - - - -"
          continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        append line [format " %s %.4f %.4f %.4f %.4f" $side $low $mean $high [expr {$high - $low}]]
      }
      puts $file $line
    }
  }
  puts $file end
  close $file
}

if {[info exists ::env(CLOCK_SESSION)]} {
  lassign $::env(CLOCK_SESSION) mode corner
  set_thread_count $threads
  if {[catch {measure $mode $corner [file join $out ${mode}_$corner.rpt]} message]} {
    puts "clock_report: $mode $corner: $message"
    exit 1
  }
  exit 0
}

# One session for each mode and corner, since a session with several corners mixes
# their clock latencies.
file mkdir $out
set failures {}
foreach corner $corners {
  if {![file exists [spef_of $corner]]} { lappend failures "no parasitics [spef_of $corner]" }
}
set reports {}
if {![llength $failures]} {
  foreach mode $modes {
    foreach corner $corners {
      set report [file join $out ${mode}_$corner.rpt]
      file delete $report
      set log [file join $out ${mode}_$corner.log]
      set env(CLOCK_SESSION) [list $mode $corner]
      set status [catch {exec [info nameofexecutable] -exit -no_splash -threads $threads $script >& $log}]
      unset env(CLOCK_SESSION)
      if {$status} { lappend failures "$mode $corner: the session failed, see $log" }
      dict set reports $mode $corner $report
    }
  }
}

# Every report is read line by line; a line of no known form fails it.
set number {(-?[0-9]+\.[0-9]+)}
set figures {}
set srams {}
dict for {mode by_corner} $reports {
  dict for {corner report} $by_corner {
    if {![file exists $report]} { lappend failures "$mode $corner: no report"; continue }
    set ended 0
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {$line eq ""} continue
      if {$line eq "end"} {
        set ended 1
      } elseif {[regexp {^session } $line]} {
      } elseif {[regexp "^group (clk_\\w+) (flops|sram|ports) (\[0-9\]+) late $number $number $number $number early $number $number $number $number\$" \
                   $line -> clock kind count late_min late_mean late_max late_skew early_min early_mean early_max early_skew]} {
        dict set figures $mode $corner $clock $kind [list $count $late_min $late_mean $late_max $late_skew $early_min $early_max]
      } elseif {[regexp "^sram (\\S+) $number $number\$" $line -> name early late]} {
        dict set srams $mode $corner $name [list $early $late]
      } else {
        lappend failures "$mode $corner: unparsed line '$line'"
      }
    }
    close $file
    if {!$ended} { lappend failures "$mode $corner: report ends early" }
    foreach {clock kind} {clk_core flops clk_core sram clk_core ports clk_fe flops clk_fe ports} {
      if {![dict exists $figures $mode $corner $clock $kind] || [lindex [dict get $figures $mode $corner $clock $kind] 0] == 0} {
        lappend failures "$mode $corner: no $kind on $clock"
      }
    }
    set found [expr {[dict exists $srams $mode $corner] ? [dict size [dict get $srams $mode $corner]] : 0}]
    if {$found != $sram_count} { lappend failures "$mode $corner: $found SRAM clock pins, $sram_count expected" }
  }
}

# insertion delay and skew by group, in ns
puts [format "%-6s %-5s %-9s %-6s %6s %8s %8s %8s %8s %10s %10s" mode corner clock group pins \
  late_min late_mean late_max skew early_min early_max]
dict for {mode by_corner} $figures {
  dict for {corner by_clock} $by_corner {
    dict for {clock by_kind} $by_clock {
      dict for {kind values} $by_kind {
        lassign $values count late_min late_mean late_max late_skew early_min early_max
        puts [format "%-6s %-5s %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %10.3f %10.3f" $mode $corner $clock $kind \
          $count $late_min $late_mean $late_max $late_skew $early_min $early_max]
      }
    }
  }
}

# each SRAM's late arrival against the mean of the clk_core flops
dict for {mode by_corner} $srams {
  dict for {corner by_name} $by_corner {
    if {![dict exists $figures $mode $corner clk_core flops]} continue
    set flop_mean [lindex [dict get $figures $mode $corner clk_core flops] 2]
    dict for {name values} $by_name {
      lassign $values early late
      puts [format "sram %-6s %-5s %-46s late %6.3f  %+6.3f against the flops' mean %.3f" $mode $corner $name $late \
        [expr {$late - $flop_mean}] $flop_mean]
    }
  }
}

foreach failure $failures { puts "FAIL clock_report: $failure" }
puts [expr {[llength $failures] ? "clock_report: [llength $failures] fault(s)" : "clock_report: all groups reported in $out"}]
exit [expr {[llength $failures] ? 1 : 0}]
