# Floorplan, scan and spare rules on a placed or routed DEF; any failed rule or error ends with exit 1

set root [file dirname [file dirname [file normalize [info script]]]]
set build $::env(BUILD)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/place.def"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source $root/flow/settings.tcl
read_settings floorplan
read_settings place

set failures 0
proc verdict {rule ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
  if {!$ok} { incr failures }
}

if {[catch {
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [list $bank_master $table_master] { read_lef $sram/lef/$master.lef }
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# outline and utilization
set ratio [expr {$die_w / $die_h}]
verdict outline [expr {abs($ratio - 4.0) <= 0.2}] [format "die %.2f x %.2f um, aspect %.2f, wanted 4:1" $die_w $die_h $ratio]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set needed [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set frozen [expr {[info exists outline_frozen] && $outline_frozen}]
if {$frozen} {
  verdict utilization [expr {abs($utilization - $target_utilization) <= 1.0}] [format \
    "%.1f%% of the core (cells %.0f, macros %.0f um2), target %.0f%%; frozen core %.0f um2, %.0f um2 needed now" \
    $utilization $cell_area $macro_area $target_utilization $core_area $needed]
} else {
  verdict utilization [expr {$utilization <= 100.0 * $place_density + 5.0}] [format \
    "%.1f%% of the core (cells %.0f, macros %.0f um2); trial outline, %.0f%% needs a core of %.0f um2 (%.0f x %.0f um at 4:1)" \
    $utilization $cell_area $macro_area $target_utilization $needed [expr {sqrt($needed * 4)}] [expr {sqrt($needed / 4)}]]
}

# macros by master and index
proc macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set banks [macros $bank_master $bank_pattern]
set tables [macros $table_master $table_pattern]
verdict macro_count [expr {[dict size $banks] == $bank_count && [dict size $tables] == 2}] "[dict size $banks] banks, [dict size $tables] tables"

# pairs: west R90 (W), east its mirror MXR90 (FW), pins facing a shared channel, bit i level;
# an odd last bank stands alone, R90, with a channel of its own
set pairs {}
for {set bank 0} {$bank < $bank_count} {incr bank 2} {
  set east [expr {$bank + 1 < $bank_count ? [dict get $banks [expr {$bank + 1}]] : ""}]
  lappend pairs [list [dict get $banks $bank] $east 64]
}
lappend pairs [list [dict get $tables 0] [dict get $tables 1] 32]
set macro_boxes [lmap inst [concat [dict values $banks] [dict values $tables]] { $inst getBBox }]
proc next_macro_east {x} {
  set nearest ""
  foreach box $::macro_boxes {
    if {[$box xMin] >= $x && ($nearest eq "" || [$box xMin] < $nearest)} { set nearest [$box xMin] }
  }
  return $nearest
}
set index 0
foreach pair $pairs {
  lassign $pair west east bits
  set name "P$index"
  if {$index == [llength $pairs] - 1} { set name tables }
  if {$east eq ""} {
    verdict orientation [expr {[$west getOrient] eq $west_orientation}] "$name: alone, [$west getOrient]"
    set neighbour [next_macro_east [[$west getBBox] xMax]]
    set channel [um [expr {$neighbour eq "" ? [$core xMax] - [[$west getBBox] xMax] : $neighbour - [[$west getBBox] xMax]}]]
    verdict channel [expr {$channel >= $pair_channel - 1.0}] [format "%s: %.2f um free in front of the pin edge" $name $channel]
    set facing 1
    foreach bus {A_DIN A_DOUT} {
      for {set bit 0} {$bit < $bits} {incr bit} {
        if {[[[$west findITerm "$bus\[$bit\]"] getBBox] xMax] != [[$west getBBox] xMax]} { set facing 0 }
      }
    }
    verdict bit_heights $facing "$name: alone, pins facing the channel: [expr {$facing ? "yes" : "no"}]"
    incr index
    continue
  }
  set ok [expr {[$west getOrient] eq $west_orientation && [$east getOrient] eq $east_orientation}]
  verdict orientation $ok "$name: west [$west getOrient], east [$east getOrient]"
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  verdict channel [expr {abs($channel - $pair_channel) <= 1.0}] [format "%s: %.2f um between the pin edges" $name $channel]
  set worst 0.0
  set facing 1
  foreach bus {A_DIN A_DOUT} {
    for {set bit 0} {$bit < $bits} {incr bit} {
      set west_pin [[$west findITerm "$bus\[$bit\]"] getBBox]
      set east_pin [[$east findITerm "$bus\[$bit\]"] getBBox]
      set step [um [expr {abs(([$west_pin yMin] + [$west_pin yMax]) - ([$east_pin yMin] + [$east_pin yMax])) / 2}]]
      set worst [expr {max($worst, $step)}]
      if {[$west_pin xMax] != [[$west getBBox] xMax] || [$east_pin xMin] != [[$east getBBox] xMin]} { set facing 0 }
    }
  }
  verdict bit_heights [expr {$worst <= 0.01 && $facing}] [format "%s: bit i of both at one height within %.3f um, pins facing the channel: %s" $name $worst [expr {$facing ? "yes" : "no"}]]
  incr index
}

# the east macro of a column, or its only one
proc column_east {pair} { expr {[lindex $pair 1] ne "" ? [lindex $pair 1] : [lindex $pair 0]} }

# keep-outs between back-to-back pairs
set ordered [lsort -integer -index 0 [lmap pair $pairs { list [[[lindex $pair 0] getBBox] xMin] $pair }]]
set gaps {}
for {set position 0} {$position < [llength $ordered] - 1} {incr position} {
  set left [column_east [lindex [lindex $ordered $position] 1]]
  set right [lindex [lindex $ordered [expr {$position + 1}]] 1 0]
  set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {$gap < 2 * $pair_gap} { lappend gaps [list $left $right $gap] }
}
set gap_faults {}
foreach gap $gaps {
  lassign $gap left right width
  set x0 [[$left getBBox] xMax]
  set x1 [[$right getBBox] xMin]
  set y0 [[$left getBBox] yMin]
  set y1 [[$left getBBox] yMax]
  # Columns set by their channels' offsets keep gaps of pair_gap to twice that.
  if {[info exists macro_columns] ? $width < $pair_gap - 1.0 || $width >= 2 * $pair_gap : abs($width - $pair_gap) > 1.0} {
    lappend gap_faults [format "gap of %.2f um" $width]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} { set covered 1 }
  }
  if {!$covered} { lappend gap_faults "no blockage over [um $x0] to [um $x1]" }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend gap_faults "row [$row getName] in the gap at [um $x0]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend gap_faults "[$inst getName] in the gap at [um $x0]"
    }
  }
}
set expected_gaps [expr {[info exists keepout_gaps] ? $keepout_gaps : 6}]
verdict keepouts [expr {[llength $gaps] == $expected_gaps && ![llength $gap_faults]}] \
  "[llength $gaps] back-to-back gaps under blockages[expr {[llength $gap_faults] ? ": [lrange $gap_faults 0 4]" : ""}]"

# pins by edge, signal pins on Metal1 to Metal5, supplies on TopMetal1
proc edge_of {box} {
  set die [$::block getDieArea]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}
set signal_layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_faults {}
set pin_places {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "TopMetal1"} { lappend pin_faults "$name on $layer" }
        continue
      }
      incr checked
      if {$layer ni $signal_layer_names} { lappend pin_faults "$name on $layer" }
      set side ""
      foreach {edge patterns} $pin_sides {
        foreach pattern $patterns { if {$side eq "" && [string match $pattern $name]} { set side $edge } }
      }
      if {$side eq ""} { lappend pin_faults "$name has no side"; continue }
      if {[edge_of $box] ne $side} { lappend pin_faults "$name on [edge_of $box], not $side" }
      set along [expr {[edge_of $box] in {top bottom} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
      lappend pin_places [list "[edge_of $box] $layer" [expr {$along / 2}] $name]
      if {$name eq "clk_core" && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_w / 2) > 5.0} {
        lappend pin_faults "clk_core off the middle of the south edge"
      }
    }
  }
}
verdict pins [expr {![llength $pin_faults]}] "$checked signal pins[expr {[llength $pin_faults] ? ": [lrange $pin_faults 0 5]" : " on their edges, Metal1 to Metal5"}]"

# Two pins on one layer of one edge stand at least a track apart; global routing stops on
# pins that share a place.
set crowded {}
set closest 1e9
set sorted [lsort -index 0 [lsort -integer -index 1 $pin_places]]
foreach this [lrange $sorted 0 end-1] next [lrange $sorted 1 end] {
  if {[lindex $this 0] ne [lindex $next 0]} continue
  set gap [um [expr {[lindex $next 1] - [lindex $this 1]}]]
  set closest [expr {min($closest, $gap)}]
  if {$gap < 0.42} { lappend crowded "[lindex $this 2] and [lindex $next 2] [format %.2f $gap] um apart" }
}
verdict pin_spacing [expr {![llength $crowded]}] [format "closest pins on one edge and layer %.2f um apart%s" $closest \
  [expr {[llength $crowded] ? ": [llength $crowded] pairs, [lrange $crowded 0 3]" : ""}]]

# routing layers of the flow and of the supply wiring
lassign [split $signal_layers -] low high
set layer_ok [expr {[lsearch $signal_layer_names $low] >= 0 && [lsearch $signal_layer_names $high] >= 0}]
set top_metal2 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
verdict routing_layers [expr {$layer_ok && !$top_metal2}] "signals on $signal_layers, $top_metal2 TopMetal2 supply shapes"

# registers, clock domains, chains
set scan_master sg13g2_sdfrbpq_1
set other_registers {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $scan_master} { lappend flops $inst } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $master]} { lappend other_registers [$inst getName] }
}
verdict scan_flops [expr {![llength $other_registers]}] "[llength $flops] $scan_master, [llength $other_registers] other registers"

proc is_passing {inst} { regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$inst getMaster] getName] }
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
# The port that a flop's clock comes from, through buffers, inverters and clock gates.
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_passing [$driver getInst]]} { return "" }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set net [$input getNet]
  }
  return ""
}
set domain {}
foreach flop $flops { dict set domain [$flop getName] [clock_source $flop] }

# Scan inputs that a net reaches through buffers and inverters, and ports at its end.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set through [expr {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName]] ||
                         ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")}]
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found [list flop $inst] } elseif {$through} {
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

proc is_first_stage {flop} {
  global domain
  set name [$flop getName]
  if {[regexp {[./]first(\$|_reg|$)} $name]} { return 1 }
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  set driver [driver_of $net]
  if {$driver eq ""} { return 0 }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return 1 }
  set source_name [$source getName]
  expr {[dict exists $domain $source_name] && [dict get $domain $source_name] ne [dict get $domain $name]}
}

set chain_count [expr {$core_chains + 1}]
set lengths {}
set chain_faults {}
set stitched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] unconnected"; lappend lengths 0; continue }
  set net [$bterm getNet]
  set length 0
  set last ""
  set wanted [expr {$chain < $core_chains ? $core_clock_port : $fe_clock_port}]
  while 1 {
    set next [scan_successors $net]
    set flops_next [lsearch -all -inline -index 0 $next flop]
    set ports_next [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $next port] scan_out*]
    if {[llength $flops_next] == 1} {
      set flop [lindex $flops_next 0 1]
      if {[dict exists $stitched [$flop getName]]} { lappend chain_faults "chain $chain loops at [$flop getName]"; break }
      dict set stitched [$flop getName] $chain
      if {[dict get $domain [$flop getName]] ne $wanted} { lappend chain_faults "chain $chain holds [$flop getName] of [dict get $domain [$flop getName]]" }
      incr length
      set last $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} { lappend chain_faults "chain $chain ends on an open Q"; break }
      continue
    }
    if {[llength $flops_next] > 1} { lappend chain_faults "chain $chain forks after $length flops"; break }
    if {$ports_next ne [list [list port "scan_out\[$chain\]"]]} { lappend chain_faults "chain $chain ends on [list $ports_next]"; break }
    break
  }
  if {$last ne "" && [is_first_stage $last]} { lappend chain_faults "chain $chain ends on the synchronizer first stage [$last getName]" }
  lappend lengths $length
}
set unstitched [expr {[llength $flops] - [dict size $stitched]}]
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict chains [expr {![llength $chain_faults] && !$unstitched}] \
  "$chain_count chains, lengths $lengths, $unstitched flops outside[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 4]" : ""}]"
# Each scan_out is the AND of its chain's end and the scan enable, so it is 0 in function.
proc buffered_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [list inst $inst] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set gate_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend gate_faults "scan_out\[$chain\] open"; continue }
  lassign [buffered_source [$bterm getNet]] kind gate
  if {$kind ne "inst" || ![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    lappend gate_faults "scan_out\[$chain\] not driven by an AND"
    continue
  }
  set enable [[$gate findITerm B] getNet]
  if {$enable eq "NULL" || [buffered_source $enable] ne [list port scan_en]} {
    lappend gate_faults "scan_out\[$chain\] gated by [expr {$enable eq "NULL" ? "nothing" : [$enable getName]}], not scan_en"
  }
}
verdict scan_out_gating [expr {![llength $gate_faults]}] \
  "$chain_count scan outputs[expr {[llength $gate_faults] ? ": [lrange $gate_faults 0 3]" : " gated by scan_en"}]"
verdict chain_balance [expr {$spread <= 1}] "core chains differ by $spread flops"
set fe_flops [llength [lsearch -all [dict values $domain] $fe_clock_port]]
verdict chain_15 [expr {[lindex $lengths end] == $fe_flops && $fe_flops > 0}] "chain $core_chains holds [lindex $lengths end] of the $fe_flops $fe_clock_port flops"

# scan enable tree: no net of it drives more than the fanout limit
set worst_fanout 0
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
while {[llength $tree_nets]} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      incr tree_buffers
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      lappend tree_nets [$output getNet]
    }
  }
  set worst_fanout [expr {max($worst_fanout, $loads)}]
}
verdict scan_enable_tree [expr {$worst_fanout <= $fanout_limit && $tree_buffers > 0}] "$tree_buffers buffers, largest fanout $worst_fanout"

# spare clusters: cell centres within 75 um of a spare cell, share of the cell area
set spares {}
set spare_area 0.0
set bin [expr {75 * $dbu}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend spares [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y]
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set farthest 0.0
set far_cell ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
      if {![dict exists $spares $key]} continue
      foreach point [dict get $spares $key] {
        set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
      }
    }
  }
  if {$nearest > $farthest} { set farthest $nearest; set far_cell [$inst getName] }
}
set farthest [um $farthest]
set clusters [llength [lsort -unique [lmap inst [$block getInsts] {
  expr {[regexp {^spare_([0-9]+)_} [$inst getName] -> number] ? $number : ""}
}]]]
verdict spares [expr {$farthest <= 75.0}] [format "%d clusters, %.2f%% of the cell area, farthest cell %.1f um from a spare (%s)" \
  [expr {$clusters - 1}] [expr {100.0 * $spare_area / $cell_area}] $farthest $far_cell]

# Spare density by region. Full clusters must stand densest in the lane band, so each
# region's full-cluster cell area is taken over its row area; all spares are shown beside.
set field [lmap pair $pairs { list [[lindex $pair 0] getBBox] [[column_east $pair] getBBox] }]
set field_bottom [tcl::mathfunc::min {*}[lmap boxes $field { expr {min([[lindex $boxes 0] yMin], [[lindex $boxes 1] yMin])} }]]
set field_left [tcl::mathfunc::min {*}[lmap boxes $field { [lindex $boxes 0] xMin }]]
set field_right [tcl::mathfunc::max {*}[lmap boxes $field { [lindex $boxes 1] xMax }]]
set columns {}
set index 0
foreach boxes $field pair $pairs {
  lassign $boxes west east
  set name [expr {$index == [llength $pairs] - 1 ? "channel_tables" : "channel_P$index"}]
  # a lone macro's channel reaches to the next column
  set channel_right [expr {[lindex $pair 1] ne "" ? [$east xMin] : [next_macro_east [$west xMax]]}]
  lappend columns [list $name [$west xMax] $channel_right [expr {min([$west yMax], [$east yMax])}]]
  incr index
}
set ordered [lsort -integer -index 0 [lmap boxes $field { list [[lindex $boxes 0] xMin] [[lindex $boxes 1] xMax] [[lindex $boxes 0] yMax] [[lindex $boxes 1] yMax] }]]
set widest 0
foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
  set gap [list [lindex $left 1] [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 2])}]]
  if {[lindex $gap 1] - [lindex $gap 0] > $widest} {
    set widest [expr {[lindex $gap 1] - [lindex $gap 0]}]
    set spine_gap $gap
  }
}
lappend columns [list spine {*}$spine_gap]

proc region_of {x y} {
  global field_bottom field_left field_right columns macro_boxes
  if {$y < $field_bottom} { return lane_band }
  if {$x < $field_left} { return west }
  if {$x >= $field_right} { return east }
  foreach column $columns {
    lassign $column name x0 x1 top
    if {$x >= $x0 && $x < $x1 && $y < $top} { return $name }
  }
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y < [$box yMax]} { return macros }
  }
  return north_street
}
proc add_to {name key value} {
  upvar $name table
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}

# row area by region, each row cut at the macro edges
set cuts [lsort -integer -unique [concat {*}[lmap box $macro_boxes { list [$box xMin] [$box xMax] }]]]
set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set edges [list [$box xMin]]
  foreach x $cuts { if {$x > [$box xMin] && $x < [$box xMax]} { lappend edges $x } }
  lappend edges [$box xMax]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    add_to row_area [region_of [expr {($x0 + $x1) / 2}] $y] [expr {[um [expr {$x1 - $x0}]] * [um [$box dy]]}]
  }
}

# A cluster is full when it holds a master that small clusters lack.
set extra_masters [lmap master $spare_full { expr {$master in $spare_small ? [continue] : $master} }]
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} { dict lappend members $number $inst }
}
set spare_by_region {}
set full_by_region {}
set clusters_by_region {}
set full_clusters 0
dict for {number insts} $members {
  set full [expr {[llength [lmap inst $insts { expr {[[$inst getMaster] getName] in $extra_masters ? 1 : [continue]} }]] > 0}]
  incr full_clusters $full
  set cluster_area {}
  foreach inst $insts {
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    add_to spare_by_region $region $area
    if {$full} { add_to full_by_region $region $area }
    add_to cluster_area $region $area
  }
  # a cluster counts where most of its area stands
  set home [lindex [lsort -real -decreasing -stride 2 -index 1 $cluster_area] 0]
  add_to clusters_by_region $home 1
  if {$full} { add_to clusters_by_region $home,full 1 }
}

puts [format "     %-15s %11s %9s %9s %9s %11s %11s" region "rows (um2)" clusters full "spare um2" "spare/rows" "full/rows"]
set region_names [concat lane_band [lmap column $columns { lindex $column 0 }] north_street west east]
set share {}
set misplaced {}
foreach name [concat $region_names macros] {
  set rows [expr {[dict exists $row_area $name] ? [dict get $row_area $name] : 0.0}]
  set spare [expr {[dict exists $spare_by_region $name] ? [dict get $spare_by_region $name] : 0.0}]
  set full [expr {[dict exists $full_by_region $name] ? [dict get $full_by_region $name] : 0.0}]
  set count [expr {[dict exists $clusters_by_region $name] ? int([dict get $clusters_by_region $name]) : 0}]
  set full_count [expr {[dict exists $clusters_by_region $name,full] ? int([dict get $clusters_by_region $name,full]) : 0}]
  if {$name eq "macros"} {
    if {$spare > 0 || $rows > 0} { lappend misplaced [format "%.0f um2 of rows and %.0f um2 of spares beside no region" $rows $spare] }
    continue
  }
  if {$rows <= 0} {
    lappend misplaced "$name has no rows"
    continue
  }
  dict set share $name [expr {100.0 * $full / $rows}]
  puts [format "     %-15s %11.0f %9d %9d %9.0f %10.3f%% %10.3f%%" $name $rows $count $full_count $spare \
    [expr {100.0 * $spare / $rows}] [dict get $share $name]]
}
set denser {}
if {[dict exists $share lane_band]} {
  dict for {name value} $share {
    if {$name ne "lane_band" && $value >= [dict get $share lane_band]} { lappend denser [format "%s %.3f%%" $name $value] }
  }
}
# The spare rules of the specification hold on the routed layout, so a placed one only
# reports the density.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set density_ok [expr {[dict exists $share lane_band] && ![llength $denser] && ![llength $misplaced] && $full_clusters > 0}]
set density_detail [format "full clusters %.3f%% of the lane band's rows%s" \
  [expr {[dict exists $share lane_band] ? [dict get $share lane_band] : 0.0}] \
  [expr {[llength $denser] || [llength $misplaced] ? ", denser or faulty: [concat $denser $misplaced]" : ", densest of all regions"}]]
if {$routed} {
  verdict spare_density $density_ok $density_detail
} else {
  puts [format "%-4s %-22s %s" [expr {$density_ok ? "pass" : "miss"}] spare_density "$density_detail; judged on the routed layout only"]
}
} message]} {
  puts "FAIL check_floorplan: $message"
  incr failures
}

puts [expr {$failures ? "check_floorplan: $failures rule(s) failed on $def" : "check_floorplan: all rules pass on $def"}]
exit [expr {$failures ? 1 : 0}]
