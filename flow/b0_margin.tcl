# Slack on the paths of the B0 changes, and the spares within reach

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common.tcl
source $flow_dir/b0_common.tcl

read_db $::env(MARGIN_DB)
set clock_tree_built 1
load_timing
read_spef -corner slow $::env(MARGIN_SPEF_SLOW)
read_spef -corner fast $::env(MARGIN_SPEF_FAST)
set out [open $::env(MARGIN_REPORT) w]

proc sta_pin {inst pin} { get_pins "[$inst getName]/$pin" }

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# worst slack of the paths through a pin, with the far end of the worst one
proc pin_slack {pin delay corner {side -through}} {
  set path [lindex [find_timing_paths $side $pin -path_delay $delay -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { return [list -- --] }
  set far [expr {$side eq "-to" ? [get_full_name [$path startpoint]] : [get_full_name [$path pin]]}]
  list [ns [$path slack]] $far
}

# latest arrival or required time at a pin, from report_arrival/report_required
proc pin_time {command pin corner side} {
  sta::with_output_to_variable text { $command -scene $corner -digits 3 $pin }
  set times {}
  foreach {-> early late} [regexp -all -inline {[rf] (-?[\d.]+):(-?[\d.]+)} $text] {
    lappend times [expr {$side eq "max" ? $late : $early}]
  }
  if {![llength $times]} { error "b0: no $command at [get_full_name $pin]" }
  expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}
}

proc row {args} {
  global out
  puts $out [format "%-44s %-6s %9s %9s  %s" {*}$args]
}

set loop [loop_cells]
set sinks {}
foreach inst [store_flops] { lappend sinks [list $inst D] }
lappend sinks [list [dict get $loop gate] GATE] [list [dict get $loop update] D]
set sources {}
foreach inst [index_flops] { lappend sources [list $inst Q] }
foreach inst [store_flops] { lappend sources [list $inst Q] }
foreach name {lock enable} { lappend sources [list [dict get $loop $name] Q] }

puts $out "Worst paths into the changed pins"
row pin corner setup hold "start of the worst setup path"
foreach sink $sinks {
  set pin [sta_pin {*}$sink]
  foreach corner {slow fast} {
    lassign [pin_slack $pin max $corner -to] setup start
    lassign [pin_slack $pin min $corner -to] hold
    row [get_full_name $pin] $corner $setup $hold $start
  }
}

puts $out "\nWorst paths through the sources"
row pin corner setup hold "end of the worst setup path"
foreach source $sources {
  set pin [sta_pin {*}$source]
  foreach corner {slow fast} {
    lassign [pin_slack $pin max $corner] setup end
    lassign [pin_slack $pin min $corner] hold
    row [get_full_name $pin] $corner $setup $hold $end
  }
}

# Room for a new path from a source pin to a sink pin: the sink's required time less the
# source's latest arrival for setup (slow), and the source's earliest arrival less the
# sink's hold requirement (fast). Gates and wire added between them spend the first and
# add to the second.
proc room {label source_pins sink_pins} {
  global out
  set setup 1e9
  set hold 1e9
  foreach sink $sink_pins {
    set required [pin_time report_required $sink slow max]
    set hold_required [pin_time report_required $sink fast min]
    foreach source $source_pins {
      set setup [expr {min($setup, $required - [pin_time report_arrival $source slow max])}]
      set hold [expr {min($hold, [pin_time report_arrival $source fast min] - $hold_required)}]
    }
  }
  puts $out [format "%-44s %9.3f %9.3f" $label $setup $hold]
}

puts $out "\nRoom for the new paths (ns)"
puts $out [format "%-44s %9s %9s" path "setup" "hold"]
set index_pins [lmap inst [index_flops] { sta_pin $inst Q }]
set store_d [lmap inst [store_flops] { sta_pin $inst D }]
set loop_sinks [list [sta_pin [dict get $loop gate] GATE] [sta_pin [dict get $loop update] D]]
room "wr_index to bus_data\[15:0\] D" $index_pins $store_d
room "result_lock to GATE and corr_update D" [list [sta_pin [dict get $loop lock] Q]] $loop_sinks
room "loop_gate_enable to GATE and corr_update D" [list [sta_pin [dict get $loop enable] Q]] $loop_sinks

# nearest spares of each kind to the changed cells
proc nearest {label x y} {
  global out
  puts $out "\nSpares nearest to $label ([format %.1f [microns $x]], [format %.1f [microns $y]] um)"
  foreach master_name {sg13g2_mux2_1 sg13g2_and2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_xor2_1} {
    set ranked [lsort -real -index 0 [lmap inst [spares_of $master_name] { list [distance $inst $x $y] $inst }]]
    set shown {}
    foreach entry [lrange $ranked 0 3] {
      lassign $entry length inst
      set state [expr {[spare_unused $inst] ? "" : " used"}]
      lappend shown "[$inst getName] [format %.0f [microns $length]]$state"
    }
    puts $out [format "  %-15s %s" [regsub {^sg13g2_} $master_name {}] [join $shown ", "]]
  }
}

puts $out "\nDistances are Manhattan, between cell centres, in um."
nearest "wr_index\[12:0\]" {*}[midpoint [index_flops]]
nearest "bus_data\[7:0\]" {*}[midpoint [lrange [store_flops] 0 7]]
nearest "bus_data\[15:8\]" {*}[midpoint [lrange [store_flops] 8 15]]
nearest "the lock flag" {*}[midpoint [list [dict get $loop lock]]]
nearest "loop_gate_enable and corr_update" {*}[midpoint [list [dict get $loop enable] [dict get $loop update]]]
nearest "the clock gate" {*}[midpoint [list [dict get $loop gate]]]
close $out
puts "b0 margin: $::env(MARGIN_REPORT)"
