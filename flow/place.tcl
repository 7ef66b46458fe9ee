# Placement: global placement, spares, scan chains, repair and legalization

source [file join [file dirname [info script]] setup.tcl]
read_settings floorplan
read_settings place
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/common.tcl

# Buffers a net in place-ordered groups of at most limit loads, level by level, until the
# driver sees no more than limit. The buffers are dont_touch, since timing repair would
# otherwise strip the tree and string its loads on chains again.
proc buffer_tree {root master_name limit prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set level 0
  set total 0
  set buffers {}
  while 1 {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$root getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $loads] <= $limit} break
    set count 0
    foreach group [group_by_place $loads $limit] {
      set name "${prefix}_${level}_$count"
      set buffer [odb::dbInst_create [block] $master $name]
      set net [odb::dbNet_create [block] ${name}_out]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [iterm_place $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      incr count
    }
    incr total $count
    incr level
  }
  foreach buffer $buffers { $buffer setDoNotTouch 1 }
  puts "place: [$root getName] buffered by $total cells in $level levels"
}

proc iterm_place {iterm} { centre [$iterm getInst] }

# Halves the longer side until every group has at most limit members.
proc group_by_place {iterms limit} {
  if {[llength $iterms] <= $limit} { return [list $iterms] }
  set points [lmap iterm $iterms { concat [iterm_place $iterm] [list $iterm] }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {(($groups + 1) / 2) * $limit}]
  if {$half >= [llength $sorted]} { set half [expr {[llength $sorted] / 2}] }
  if {$axis == 0 && [info exists ::tree_macro_cuts] && $::tree_macro_cuts} {
    set half [macro_cut $sorted $half]
  }
  set sorted [lmap point $sorted { lindex $point 2 }]
  concat [group_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [group_by_place [lrange $sorted $half end] $limit]
}

# Moves a split of points sorted by x to the edge of a macro column that lies between
# them, the one nearest the balanced split, so that no group straddles a macro.
proc macro_cut {sorted half} {
  set best $half
  set best_distance ""
  foreach macro [[block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set left [[$macro getBBox] xMin]
    set count 0
    foreach point $sorted { if {[lindex $point 0] < $left} { incr count } }
    if {$count == 0 || $count == [llength $sorted]} continue
    set right [[$macro getBBox] xMax]
    set inside 0
    foreach point $sorted { if {[lindex $point 0] >= $left && [lindex $point 0] < $right} { incr inside } }
    if {$inside} continue
    set distance [expr {abs($count - $half)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $count
      set best_distance $distance
    }
  }
  return $best
}

# Takes out the buffers and inverter pairs that placement strung behind the synchronized
# resets, and returns the nets that the synchronizers drive.
proc reset_roots {} {
  set roots {}
  set buffers {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      dict set buffers [$driver getName] $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || $driver eq ""} continue
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    dict set roots [$net getName] $net
  }
  dict for {name buffer} $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $input }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts "place: [dict size $buffers] buffers taken off [dict size $roots] reset nets"
  dict values $roots
}

# Ports whose net still meets logic without a buffer between; clocks get their trees,
# and a constant output has none.
proc buffer_bare_ports {master} {
  set ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]
  set count 0
  foreach name $ports {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} continue
      if {![regexp {^sg13g2_(buf_|inv_|tie)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $master -net [$net getName] -buffer_name port_buffer
    puts "place: $name buffered by hand"
    incr count
  }
  puts "place: $count ports buffered one by one"
}

# Registers that take a macro output at D, or drive a macro input from Q, go in front of
# that pin, clear of the macro edge by gap um, ahead of legalization. Returns them.
proc place_at_macro_pins {gap} {
  set placed {}
  foreach macro [[block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set edge [$macro getBBox]
    foreach pin [$macro getITerms] {
      if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
      set box [$pin getBBox]
      set east [expr {[$box xMax] >= [$edge xMax]}]
      foreach other [[$pin getNet] getITerms] {
        set flop [$other getInst]
        if {[$flop getMaster] eq [$macro getMaster] || [dict exists $placed [$flop getName]]} continue
        set port [[$other getMTerm] getName]
        if {!([$pin isOutputSignal] && $port eq "D") && !([$pin isInputSignal] && $port eq "Q")} continue
        set width [[$flop getMaster] getWidth]
        set x [expr {$east ? [$box xMax] + [dbu $gap] : [$box xMin] - [dbu $gap] - $width}]
        set y [expr {([$box yMin] + [$box yMax] - [[$flop getMaster] getHeight]) / 2}]
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        dict set placed [$flop getName] $flop
      }
    }
  }
  puts "place: [dict size $placed] registers placed in front of the macro pins they take or drive"
  return $placed
}

# Registers of the patterns go to the centre of the placed registers that feed them
# through at most three gates, such as a merge register between its two capture registers.
proc place_at_sources {patterns placed} {
  set count 0
  foreach flop [matching $patterns] {
    set sources {}
    set nets [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set inst [$driver getInst]
          if {[dict exists $placed [$inst getName]]} {
            dict set sources [$inst getName] $inst
          } elseif {$depth < 3 && [[$inst getMaster] getType] eq "CORE" && [$inst findITerm CLK] eq "NULL"} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal]} { lappend next [$input getNet] }
            }
          }
        }
      }
      set nets $next
    }
    if {![dict size $sources]} continue
    set sum_x 0
    set sum_y 0
    dict for {name source} $sources {
      lassign [$source getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $flop setLocation [expr {$sum_x / [dict size $sources]}] [expr {$sum_y / [dict size $sources]}]
    $flop setPlacementStatus PLACED
    incr count
  }
  puts "place: $count registers placed between the registers that feed them"
}

proc matching {patterns} {
  lsearch -all -inline -not -exact [lmap inst [[block] getInsts] {
    set name [$inst getName]
    set found ""
    foreach pattern $patterns { if {[string match $pattern $name]} { set found $inst; break } }
    set found
  }] ""
}

open_stage floorplan
load_timing
set_routing_layers -signal $signal_layers

# bottom of the macro field, the top of the south band
set macro_bottom 1e9
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [microns [[$inst getBBox] yMin]])}]
  }
}

# first global placement
global_placement -timing_driven -density $place_density
write_db $build/place_global.odb
if {[info exists macro_pin_gap]} {
  set pin_registers [place_at_macro_pins $macro_pin_gap]
  place_at_sources $channel_followers $pin_registers
}

# Spares and chains go in by the places of the first placement.
insert_spares
stitch_scan_chains

# Trees for the scan enable and the synchronized resets, which reach every flop.
buffer_tree [port_net scan_en] $scan_enable_buffer $fanout_limit scan_enable
foreach root [reset_roots] {
  buffer_tree $root $reset_buffer $fanout_limit reset_[regsub -all {[^A-Za-z0-9]} [$root getName] {}]
}

# A buffer at every port. buffer_ports passes over inputs under case analysis, and these
# get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
buffer_bare_ports $port_buffer
global_connect

estimate_parasitics -placement
repair_design {*}$repair_margins
report_worst_slack -max
report_tns

# Setup repair here already, so that the slack read at placement is the layout's and not
# that of the weak buffers that placement strung on long nets.
repair_timing -setup -skip_buffer_removal
report_worst_slack -max
adopt_into_regions
detailed_placement
global_connect

# checks
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constrained $build/reports/place_unconstrained.rpt

# timing in func, both corners; setup binds at the slow one
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -format full_clock > $build/reports/place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $build/reports/place_setup_ends.rpt

# Estimated hold at every SRAM input, before the clock tree and hold repair.
report_macro_hold $build/reports/place_macro_hold.rpt

write_stage place
write_verilog $build/place.v
