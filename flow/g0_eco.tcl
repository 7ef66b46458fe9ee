# G0: metal-only ECO on the routed F0 database

source [file join [file dirname [info script]] setup.tcl]
read_settings floorplan
read_settings route
source $flow_dir/common.tcl
source $flow_dir/b0_common.tcl
source $flow_dir/eco_edit.tcl

read_db $::env(F0_DB)
set clock_tree_built 1
load_timing
set_routing_layers -signal $signal_layers
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
if {[info exists macro_metal5_adjustment]} { hold_macro_metal5 $macro_metal5_adjustment }
set start_cells [cell_count]
set touched {}
set taken {}

proc plain_net {net} { string map {\\ {}} [$net getName] }

proc euclidean {inst x y} {
  lassign [centre $inst] cx cy
  expr {hypot($cx - $x, $cy - $y)}
}

# Nets the change must never free: each fft_* input up to its first register, through
# its buffers, and the start-of-symbol register's data input and output. Its scan data
# input hangs on beat_data[13], whose loads the change moves, so that net is left out.
set protected {}
foreach bterm [[block] getBTerms] {
  if {![string match fft_* [$bterm getName]]} continue
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $protected $net]} continue
    dict set protected $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
}
foreach pin {D Q} {
  dict set protected [pin_net [find_instance u_fft_rx.beat_sos] $pin] 1
}
set listing [open $build/reports/g0_protected_nets.txt w]
puts $listing [join [lsort [lmap net [dict keys $protected] { plain_net $net }]] \n]
close $listing
puts "g0: [dict size $protected] nets protected"

# The beat data register's loads, outside its scan path, move to the clears. Each must
# belong to the differential stage: its cells, or cells that repair added or renamed which
# feed only that stage, up to four levels deep. Hold repair also puts buffers on the scan
# path, and some carry functional loads as well. A buffer tree that ends only on scan data
# inputs stays on the register, and behind one that ends on both, the functional loads
# move one by one, so the scan path never passes a clear.
proc beat_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [scan_only $inst]} continue
    if {[is_buffer $inst] && [has_scan $inst]} {
      lappend loads {*}[beat_loads [pin_net $inst X]]
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc buffer_loads {inst} {
  set net [pin_net $inst X]
  if {$net eq "NULL"} { return {} }
  lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }
}

proc scan_only {inst} {
  foreach load [buffer_loads $inst] {
    if {[[$load getMTerm] getName] eq "SCD"} continue
    if {![is_buffer [$load getInst]] || ![scan_only [$load getInst]]} { return 0 }
  }
  return 1
}

proc has_scan {inst} {
  foreach load [buffer_loads $inst] {
    if {[[$load getMTerm] getName] eq "SCD"} { return 1 }
    if {[is_buffer [$load getInst]] && [has_scan [$load getInst]]} { return 1 }
  }
  return 0
}

proc feeds_diff_only {inst {depth 0}} {
  if {[string match u_diff.* [string map {\\ {}} [$inst getName]]]} { return 1 }
  if {$depth > 4 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      if {![feeds_diff_only [$load getInst] [expr {$depth + 1}]]} { return 0 }
    }
  }
  return 1
}

set beat_bits {}
for {set bit 0} {$bit < 24} {incr bit} { lappend beat_bits $bit }
set beat_flops [lmap bit $beat_bits { find_instance "u_fft_rx.beat_data\[$bit\]" }]
foreach flop $beat_flops {
  foreach iterm [beat_loads [pin_net $flop Q]] {
    set inst [$iterm getInst]
    if {![feeds_diff_only $inst]} {
      error "g0: [plain_name [$flop getName]] drives [plain_name [$inst getName]], outside the differential stage"
    }
  }
}

# Candidate spares: unused, and no other net's wire on Metal2 or below over a pin. A net
# freed around such a pin would count as touched in another unit.
lassign [midpoint $beat_flops] beat_x beat_y
lassign [centre [find_instance "u_fft_rx.beat_count\[13\]"]] count_x count_y
set region_x [expr {($beat_x + $count_x) / 2}]
set region_y [expr {($beat_y + $count_y) / 2}]
set region_reach [dbu 700]
set candidates {}
foreach master_name {sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1} {
  foreach inst [spares_of $master_name] {
    if {[euclidean $inst $region_x $region_y] > $region_reach || ![spare_unused $inst]} continue
    dict set candidates $inst [pin_boxes [list $inst]]
  }
}
set reach_box [list [expr {$region_x - $region_reach}] [expr {$region_y - $region_reach}] \
  [expr {$region_x + $region_reach}] [expr {$region_y + $region_reach}]]
set outlines {}
dict for {inst boxes} $candidates {
  set box [$inst getBBox]
  dict set outlines $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstructed {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set bounds [[$net getWire] getBBox]
  set bounds [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  if {![overlaps $reach_box $bounds]} continue
  set near {}
  dict for {inst outline} $outlines {
    if {![dict exists $obstructed $inst] && [overlaps $outline $bounds]} { lappend near $inst }
  }
  if {![llength $near]} continue
  set low_shapes {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] in {Metal1 Via1 Metal2}} { lappend low_shapes [lrange $shape 1 end] }
  }
  foreach inst $near {
    set own 0
    foreach iterm [$inst getITerms] { if {[$iterm getNet] eq $net} { set own 1 } }
    if {$own} continue
    foreach shape $low_shapes {
      foreach box [dict get $candidates $inst] {
        if {[overlaps $shape $box]} { dict set obstructed $inst [plain_net $net] }
      }
    }
  }
}
puts "g0: [dict size $candidates] unused spares in reach, [dict size $obstructed] of them with a pin under another net"

proc take_spare {master_name x y} {
  global taken candidates obstructed
  set best ""
  dict for {inst boxes} $candidates {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[$inst getName] in $taken || [dict exists $obstructed $inst]} continue
    set length [euclidean $inst $x $y]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} { error "g0: no free $master_name spare in reach, [llength $taken] spares taken" }
  lappend taken [$best getName]
  puts [format "g0: %s at %.1f um" [$best getName] [microns $best_length]]
  return $best
}

global_route -start_incremental

# clears: a mux a bit, A0 the register, A1 on its tie-low net, so a high select gives zero
set clears {}
foreach flop $beat_flops bit $beat_bits {
  set data_net [pin_net $flop Q]
  set loads [beat_loads $data_net]
  set mux [take_spare sg13g2_mux2_1 {*}[midpoint [concat [list $flop] [lmap iterm $loads { $iterm getInst }]]]]
  set out [new_net g0_beat_data_$bit]
  attach $mux A0 $data_net
  attach $mux X $out
  foreach iterm $loads { attach [$iterm getInst] [[$iterm getMTerm] getName] $out }
  lappend clears $mux
}

# beat 8,192 decode of the beat counter: 10_0000_0000_0000
set signals {}
for {set bit 0} {$bit < 14} {incr bit} {
  dict set signals count$bit [pin_net [find_instance "u_fft_rx.beat_count\[$bit\]"] Q]
}
set decode {
  0  sg13g2_nor2_1  {A count0 B count1}
  1  sg13g2_nor2_1  {A count2 B count3}
  2  sg13g2_nor2_1  {A count4 B count5}
  3  sg13g2_nor2_1  {A count6 B count7}
  4  sg13g2_nor2_1  {A count8 B count9}
  5  sg13g2_nor2_1  {A count10 B count11}
  6  sg13g2_nand2_1 {A term0 B term1}
  7  sg13g2_nand2_1 {A term2 B term3}
  8  sg13g2_nand2_1 {A term4 B term5}
  9  sg13g2_mux2_1  {A0 count13 S count12}
  10 sg13g2_nor2_1  {A term6 B term7}
  11 sg13g2_mux2_1  {A0 term9 S term8}
  12 sg13g2_nand2_1 {A term10 B term11}
}
foreach {term master_name pins} $decode {
  set inputs [lmap {pin signal} $pins { driver [dict get $signals $signal] }]
  set gate [take_spare $master_name {*}[midpoint $inputs]]
  set out [new_net g0_dc_term_$term]
  dict for {pin signal} $pins { attach $gate $pin [dict get $signals $signal] }
  attach $gate [expr {$master_name eq "sg13g2_mux2_1" ? "X" : "Y"}] $out
  dict set signals term$term $out
}

# Term 12 is low on beat 8,192 and runs about 500 um to the clears, so two inverters
# split the run. The select drivers (fanout limit 8) take eight clears each, west to east.
lassign [centre [driver [dict get $signals term12]]] from_x from_y
lassign [midpoint $clears] to_x to_y
set chain [dict get $signals term12]
foreach stage {1 2} {
  set x [expr {$from_x + ($to_x - $from_x) * $stage / 3}]
  set y [expr {$from_y + ($to_y - $from_y) * $stage / 3}]
  set repeater [take_spare sg13g2_inv_1 $x $y]
  set out [new_net g0_dc_repeat_$stage]
  attach $repeater A $chain
  attach $repeater Y $out
  set chain $out
}
set ranked [lsort -integer -index 1 [lmap mux $clears { list $mux [lindex [centre $mux] 0] }]]
foreach group {0 1 2} {
  set members [lmap entry [lrange $ranked [expr {$group * 8}] [expr {$group * 8 + 7}]] { lindex $entry 0 }]
  set gate [take_spare sg13g2_inv_1 {*}[midpoint $members]]
  set out [new_net g0_dc_select_$group]
  attach $gate A $chain
  attach $gate Y $out
  foreach mux $members { attach $mux S $out }
}

# Route the touched nets only; every other wire stays as in F0. A touched net that F0
# had keeps its F0 wire but for the branches into the pins that left it, and the router
# adds only its new connections. With each whole wire routed anew, the beat data outputs
# left the fft_* input nets that they had run beside, and fft_data[12] lost 4.4 fF of
# coupling and 27 ps of hold at the slow corner. New wires keep three times the minimum
# spacing: at the minimum, their coupling added up to 10 fF to the clock branches of the
# fft_* input registers and took up to 10 ps off those registers' hold.
create_ndr -name g0_apart -spacing {Metal2:Metal5 *3} -width {Metal2:Metal5 *1}
set kept {}
foreach name $touched {
  set net [[block] findNet $name]
  if {[dict exists $protected $net]} { error "g0: the change touches protected net $name" }
  if {[$net getWire] ne "NULL"} {
    set old_iterms [expr {[dict exists $::departed $name] ? [dict get $::departed $name] : {}}]
    dict set kept $name [kept_elements $net $old_iterms]
    odb::dbWire_destroy [$net getWire]
  }
  assign_ndr -ndr g0_apart -net $name
}
global_route -end_incremental
set kept_count 0
dict for {name elements} $kept {
  if {![llength $elements]} continue
  write_elements [[block] findNet $name] $elements
  incr kept_count [llength $elements]
}
puts "g0: [dict size $kept] old nets, $kept_count of their wire elements kept"

set held {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $touched} continue
  dict set held $net [hold_wire $net]
}
puts "g0: [dict size $held] nets held"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/g0_drc.rpt -verbose 1
release_held $held
check_antennas -report_file $build/reports/g0_antennas.rpt

if {[cell_count] != $start_cells} { error "g0: cell count changed from $start_cells to [cell_count]" }

# touched nets with their drivers, for the check of the change's reach. A net behind
# buffers and delay cells is listed with the driver at the head of the chain.
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} { return [net_source [pin_net $inst A]] }
    return [lindex [split [plain_name [$inst getName]] \$] 0]
  }
  return -
}
set listing [open $build/reports/g0_touched_nets.txt w]
foreach name [lsort $touched] {
  set net [[block] findNet $name]
  puts $listing "[plain_net $net] [net_source $net]"
}
close $listing
puts "g0: [llength $taken] spares, [llength $touched] nets touched"
exec python3 $flow_dir/../scripts/check_touched.py $build/reports/g0_touched_nets.txt \
  $build/reports/g0_protected_nets.txt {*}$::env(TOUCHED_RULES) >@ stdout 2>@ stderr

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/final.v

read_signoff_wires $build/final.def g0
report_stage g0
