# B0: metal-only ECO on the routed A0 database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/common.tcl
source $flow_dir/b0_common.tcl
source $flow_dir/eco_edit.tcl

read_db $::env(A0_DB)
set clock_tree_built 1
load_timing
set_routing_layers -signal $signal_layers
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set start_cells [cell_count]

# spare selection
set taken {}
set touched {}

proc take_spare {master_name x y} {
  global taken
  set best ""
  foreach inst [spares_of $master_name] {
    if {[$inst getName] in $taken} continue
    set length [distance $inst $x $y]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} { error "b0: no $master_name spare left" }
  if {![spare_unused $best]} { error "b0: the nearest $master_name spare, [$best getName], is in use" }
  lappend taken [$best getName]
  puts [format "b0: %s at %.1f um" [$best getName] [microns $best_length]]
  return $best
}

global_route -start_incremental

# change two: loop_step = loop_gate_enable & result_lock, into the clock gate and corr_update
set loop [loop_cells]
set enable_net [pin_net [dict get $loop enable] Q]
set lock_net [pin_net [dict get $loop lock] Q]
set step_gate [take_spare sg13g2_and2_1 {*}[midpoint [dict values $loop]]]
set step_net [new_net b0_loop_step]
attach $step_gate A $enable_net
attach $step_gate B $lock_net
attach $step_gate X $step_net
attach [dict get $loop gate] GATE $step_net
attach [dict get $loop update] D $step_net

# change one: a mux per bit between the write data and bus_data[15:0]; its A1 stays tied
# low, so a high select clears the bit
set clears {}
foreach flop [store_flops] bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set data_net [pin_net $flop D]
  set mux [take_spare sg13g2_mux2_1 {*}[midpoint [list $flop [driver $data_net]]]]
  set out [new_net b0_store_data_$bit]
  attach $mux A0 $data_net
  attach $mux X $out
  attach $flop D $out
  lappend clears $mux
}

# word 3,584 decode: wr_index = 0_1110_0000_0000
set index_nets [lmap flop [index_flops] { pin_net $flop Q }]
set decode {
  0  sg13g2_nor2_1  {A index0 B index1}
  1  sg13g2_nor2_1  {A index2 B index3}
  2  sg13g2_nor2_1  {A index4 B index5}
  3  sg13g2_nor2_1  {A index6 B index7}
  4  sg13g2_nor2_1  {A index8 B index12}
  5  sg13g2_nand2_1 {A term0 B term1}
  6  sg13g2_nand2_1 {A term2 B term3}
  7  sg13g2_nand2_1 {A term4 B index11}
  8  sg13g2_nand2_1 {A index10 B index9}
  9  sg13g2_nor2_1  {A term5 B term6}
  10 sg13g2_nor2_1  {A term7 B term8}
}
set signals {}
foreach net $index_nets bit {0 1 2 3 4 5 6 7 8 9 10 11 12} { dict set signals index$bit $net }
foreach {term master_name pins} $decode {
  set inputs [lmap {pin signal} $pins { driver [dict get $signals $signal] }]
  set gate [take_spare $master_name {*}[midpoint $inputs]]
  set out [new_net b0_dc_term_$term]
  dict for {pin signal} $pins { attach $gate $pin [dict get $signals $signal] }
  attach $gate Y $out
  dict set signals term$term $out
}

# The match drives all 16 selects, twice the fanout limit, so two AND gates each take
# the eight clears nearest to them (west and east half).
set ranked [lsort -integer -index 1 [lmap mux $clears { list $mux [lindex [centre $mux] 0] }]]
foreach half {0 1} {
  set group [lmap entry [lrange $ranked [expr {$half * 8}] [expr {$half * 8 + 7}]] { lindex $entry 0 }]
  set gate [take_spare sg13g2_and2_1 {*}[midpoint $group]]
  set out [new_net b0_dc_word_$half]
  attach $gate A [dict get $signals term9]
  attach $gate B [dict get $signals term10]
  attach $gate X $out
  foreach mux $group { attach $mux S $out }
}

# Route the touched nets only. Their old wires go; every other wire stays as in A0.
set touched_nets [lmap name $touched { [block] findNet $name }]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# A wire of A0 that crosses a pin of a used spare on Metal2 or below can shut the pin in,
# as one did at spare_195_and2_1/X. Such nets stay free to move and count as touched if
# they do.
set spare_boxes {}
foreach name $taken {
  foreach iterm [[[block] findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set released {}
set held {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $touched} continue
  set wire [$net getWire]
  set bounds [$wire getBBox]
  set near 0
  foreach box $spare_boxes {
    if {[overlaps [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $box]} { set near 1; break }
  }
  if {$near} {
    set shapes [wire_shapes $wire]
    set crossing 0
    foreach shape $shapes {
      if {[lindex $shape 0] ni {Metal1 Via1 Metal2}} continue
      foreach box $spare_boxes {
        if {[overlaps [lrange $shape 1 end] $box]} { set crossing 1; break }
      }
      if {$crossing} break
    }
    if {$crossing} {
      dict set released $net $shapes
      continue
    }
  }
  dict set held $net [hold_wire $net]
}
puts "b0: [dict size $held] nets held, [dict size $released] free over the spares' pins"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/b0_drc.rpt -verbose 1

release_held $held
dict for {net shapes} $released {
  if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
    puts "b0: [$net getName] moved to make way"
    touch $net
  }
}
check_antennas -report_file $build/reports/b0_antennas.rpt

if {[cell_count] != $start_cells} { error "b0: cell count changed from $start_cells to [cell_count]" }
set listing [open $build/reports/b0_touched_nets.txt w]
puts $listing [join [lsort $touched] \n]
close $listing
puts "b0: [llength $taken] spares, [llength $touched] nets touched"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/final.v

read_signoff_wires $build/final.def b0
report_stage b0
