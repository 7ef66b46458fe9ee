# Floorplan: outline, macro columns, keep-outs, pins, scan flops and power grid

source [file join [file dirname [info script]] setup.tcl]
read_settings floorplan
source $flow_dir/scan.tcl
source $flow_dir/pdn.tcl

open_netlist $::env(NETLIST)

# outline
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# Tracks on the cells' grid (site width and a ninth of the row) on the signal layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# macros by master and index
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      error "floorplan: $master instance [$inst getName] has no index"
    }
    dict set found $index $inst
  }
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $found $index]} { error "floorplan: no $master instance $index" }
  }
  if {[dict size $found] != $count} {
    error "floorplan: found [dict size $found] $master instances, expected $count"
  }
  return $found
}
set banks [find_macros $bank_master $bank_pattern $bank_count]
set tables [find_macros $table_master $table_pattern 2]

set site [[lindex [[block] getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
proc snap {value grid origin} { expr {$origin + round(($value - $origin) / $grid) * $grid} }

set macro_width [microns [[[dict get $banks 0] getMaster] getHeight]]
set bank_height [microns [[[dict get $banks 0] getMaster] getWidth]]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set pair_count [expr {$west_pairs + $east_pairs + 1}]
set spine_width [expr {$core_right - $core_margin_x - $west_region_width - $east_region_width
                       - $pair_count * $pair_width - ($pair_count - 2) * $pair_gap}]
set macro_bottom [snap [expr {$core_top - $street_height - $bank_height}] $row_height $core_margin_y]

# Each pair faces its pins into the shared channel: west R90 has them on its east edge,
# east MXR90 on its west edge, and bit i of both lies at the same height.
proc place_pair {west east x y} {
  global west_orientation east_orientation macro_width pair_channel site_width core_margin_x
  set west_x [snap $x $site_width $core_margin_x]
  set east_x [snap [expr {$x + $macro_width + $pair_channel}] $site_width $core_margin_x]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation $west_orientation -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation $east_orientation -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# A level can set every column by the west edge of its channel (macro_columns), each on one
# of the channel offsets against the supply strap pitch that routed before (channel_offsets).
# The spine and the side regions are then what the columns leave.
proc place_column {west east channel_left} {
  global west_orientation east_orientation pair_channel
  set west_width [microns [[$west getMaster] getHeight]]
  set west_x [expr {$channel_left - $west_width}]
  place_macro -macro_name [$west getName] -location [list $west_x $::macro_bottom] -orientation $west_orientation -exact
  $west setPlacementStatus FIRM
  set right $channel_left
  if {$east ne ""} {
    set right [expr {$channel_left + $pair_channel}]
    place_macro -macro_name [$east getName] -location [list $right $::macro_bottom] -orientation $east_orientation -exact
    $east setPlacementStatus FIRM
    set right [expr {$right + [microns [[$east getMaster] getHeight]]}]
  } else {
    set right [expr {$right + $pair_channel}]
  }
  return [list $west_x $right]
}

proc check_channel_offset {name channel_left} {
  global channel_offsets topmetal1_pitch
  set phase [expr {fmod($channel_left, $topmetal1_pitch)}]
  foreach offset $channel_offsets {
    if {abs($phase - $offset) < 0.001} { return }
  }
  error "floorplan: the channel of $name starts at $channel_left, [format %.2f $phase] um into the strap pitch, not at one of $channel_offsets"
}

if {[info exists macro_columns]} {
  set spans {}
  foreach column $macro_columns {
    if {$column eq "spine"} {
      lappend spans spine
      continue
    }
    lassign $column kind indices channel_left
    set group [expr {$kind eq "bank" ? $banks : $tables}]
    set west [dict get $group [lindex $indices 0]]
    set east [expr {[llength $indices] > 1 ? [dict get $group [lindex $indices 1]] : ""}]
    check_channel_offset "$kind $indices" $channel_left
    lappend spans [place_column $west $east $channel_left]
  }
  set spine_index [lsearch -exact $spans spine]
  set spine [list [lindex $spans $spine_index-1 1] [lindex $spans $spine_index+1 0]]
  set west_region_width [expr {[lindex $spans 0 0] - $core_margin_x}]
  set east_region_width [expr {$core_right - [lindex $spans end 1]}]
  set x [lindex $spans end 1]
  puts "floorplan: west region [format %.2f $west_region_width] um, spine [format {%.2f to %.2f} {*}$spine],\
    east region [format %.2f $east_region_width] um"
} else {
  set x [expr {$core_margin_x + $west_region_width}]
  for {set pair 0} {$pair < $west_pairs + $east_pairs} {incr pair} {
    if {$pair == $west_pairs} {
      set spine [list $x [expr {$x + $spine_width}]]
      set x [expr {$x + $spine_width}]
    } elseif {$pair > 0} {
      set x [expr {$x + $pair_gap}]
    }
    place_pair [dict get $banks [expr {2 * $pair}]] [dict get $banks [expr {2 * $pair + 1}]] $x $macro_bottom
    set x [expr {$x + $pair_width}]
  }
  set x [expr {$x + $pair_gap}]
  place_pair [dict get $tables 0] [dict get $tables 1] $x $macro_bottom
  set x [expr {$x + $pair_width}]
}
puts "floorplan: spine [format {%.2f to %.2f} {*}$spine], macros from y $macro_bottom, east region from x [format %.2f $x]"

# back-to-back pairs under hard blockages, with no rows between them
proc cut_rows_across {left right bottom top} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [dbu $left] || [$box xMin] >= [dbu $right]} continue
    if {[$box yMax] <= [dbu $bottom] || [$box yMin] >= [dbu $top]} continue
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $left] - $x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create [block] ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$x + int(ceil(double([dbu $right] - $x) / $spacing)) * $spacing}]
    set east_sites [expr {$sites - ($east_x - $x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create [block] ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set macro_top [expr {$macro_bottom + $bank_height}]
set edges [lsort -real -index 0 [lmap inst [concat [dict values $banks] [dict values $tables]] {
  list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}]]
set gaps {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set width [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$width < 2 * $pair_gap} { lappend gaps [list [lindex $left 1] [lindex $right 0]] }
}
foreach gap $gaps {
  lassign $gap left right
  create_blockage -region [list $left $macro_bottom $right $macro_top]
  cut_rows_across $left $right $macro_bottom $macro_top
}

# Scan flops go in before the constraints are read, since the exceptions name registers
# and would be dropped with the instances they name. Swapping masters fails once the grid
# is built.
swap_scan_flops
load_timing

# pins
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary
set spine_region "[format %.2f [lindex $spine 0]]-[format %.2f [lindex $spine 1]]"
foreach {side patterns} $pin_sides {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ne "clk_core"} { lappend ports $name }
    }
  }
  set region [expr {$side in {top bottom} ? "$side:$spine_region" : "$side:*"}]
  set_io_pin_constraint -pin_names $ports -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
if {$pin_reference ne ""} {
  set names [lmap bterm [[block] getBTerms] {
    expr {[$bterm getSigType] eq "SIGNAL" && ![regexp {^scan_(in|out)\[} [$bterm getName]] ? [$bterm getName] : [continue]}
  }]
  puts "floorplan: [place_reference_pins $names] pins placed as in $pin_reference"
}

# Macros stand inside the core, on the placement grid, apart, and turned as the pair rule says.
proc check_macros {} {
  global banks tables west_orientation east_orientation
  set core [[block] getCoreArea]
  set grid [dbu 0.005]
  set boxes {}
  foreach group [list $banks $tables] {
    dict for {index inst} $group {
      set name [$inst getName]
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
          [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: $name lies outside the core"
      }
      lassign [$inst getLocation] x y
      if {$x % $grid || $y % $grid} { error "floorplan: $name is off the manufacturing grid" }
      set expected [expr {$index % 2 ? $east_orientation : $west_orientation}]
      if {[$inst getOrient] ne $expected} { error "floorplan: $name is [$inst getOrient], not $expected" }
      foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          error "floorplan: $name overlaps $other_name"
        }
      }
      lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Placement regions follow the data flow: lanes LANES-1 to 0 from west to east in the south
# band, frame control and the product path in the spine, the crossing west, registers
# east. The loop stands east beside the registers, not west: its gains and its read-back
# pass through the register file within one cycle, and west that took 4.8 mm of wire.
# Regions are made after the scan swap, which renews the flops.
proc unit_region {name boxes insts} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr count
  }
  return $count
}

proc matching {patterns} {
  lsearch -all -inline -not -exact [lmap inst [[block] getInsts] {
    set name [$inst getName]
    set found ""
    foreach pattern $patterns { if {[string match $pattern $name]} { set found $inst; break } }
    set found
  }] ""
}

set lanes {}
foreach inst [[block] getInsts] {
  if {[regexp $lane_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
    regexp $lane_pattern [$inst getName] -> lane
    dict lappend lanes $lane $inst
  }
}
set lane_count [dict size $lanes]
if {$lane_count == 0} { error "floorplan: no lane instances match $lane_pattern" }
foreach {glob pattern lane_expression} $lane_followers {
  set found 0
  foreach inst [matching [list $glob]] {
    if {![regexp $pattern [$inst getName] -> index]} continue
    set lane [expr [string map [list {$index} $index] $lane_expression]]
    set lane [expr {max(0, min($lane_count - 1, $lane))}]
    dict lappend lanes $lane $inst
    incr found
  }
  if {!$found} { error "floorplan: no cell follows the lanes by $pattern" }
}
set band_bottom $core_margin_y
set band_top [expr {$band_bottom + $lane_region_share * ($macro_bottom - $macro_halo - $band_bottom)}]
set lane_width [expr {($core_right - $core_margin_x) / $lane_count}]
dict for {lane insts} $lanes {
  set right [expr {$core_right - $lane * $lane_width}]
  unit_region lane_$lane [list [list [expr {$right - $lane_width}] $band_bottom $right $band_top]] $insts
}
set side_bottom [expr {$macro_bottom - $macro_halo}]
set east_left [expr {$core_right - $east_region_width}]
set spine_box [list [lindex $spine 0] $side_bottom [lindex $spine 1] $core_top]
foreach {name box} [list west [list $core_margin_x $side_bottom [expr {$core_margin_x + $west_region_width}] $core_top] \
                         spine $spine_box \
                         east [list $east_left $side_bottom $core_right $core_top]] {
  set count [unit_region $name [list $box] [matching [dict get $unit_regions $name]]]
  puts "floorplan: region $name holds $count cells"
}
puts "floorplan: $lane_count lane regions of [format %.1f $lane_width] um"

# power grid, then its checks
build_power_grid
count_macro_supply_vias $build/reports/floorplan_macro_vias.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_macros

write_stage floorplan
