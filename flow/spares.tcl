# Spare clusters

proc row_boxes {} {
  lmap row [[block] getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# rows by their lower edge in database units, for point queries
proc row_index {boxes} {
  set index {}
  foreach box $boxes { dict lappend index [lindex $box 1] $box }
  return $index
}

proc on_rows {index x y} {
  if {![dict exists $index $y]} { return 0 }
  foreach box [dict get $index $y] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} { return 1 }
  }
  return 0
}

# Bounding box of the placed cells of each pattern, widened by the margin.
proc anchor_boxes {patterns margin} {
  set boxes {}
  foreach pattern $patterns {
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    foreach inst [[block] getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set x0 [expr {min($x0, [microns $x])}]
      set y0 [expr {min($y0, [microns $y])}]
      set x1 [expr {max($x1, [microns $x])}]
      set y1 [expr {max($y1, [microns $y])}]
    }
    if {$x0 > $x1} { error "spares: no cell matches $pattern" }
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  return $boxes
}

proc inside_any {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc add_cluster {number kind x y} {
  global spare_small spare_full core_clock_port
  set cells [expr {$kind eq "full" ? $spare_full : $spare_small}]
  set db [ord::get_db]
  set low [odb::dbInst_create [block] [$db findMaster sg13g2_tielo] spare_${number}_tie_low]
  set low_net [odb::dbNet_create [block] spare_${number}_low]
  [$low findITerm L_LO] connect $low_net
  set placed [list $low]
  foreach master_name $cells {
    set name spare_${number}_[regsub {^sg13g2_} $master_name {}]
    set inst [odb::dbInst_create [block] [$db findMaster $master_name] $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect [port_net $core_clock_port] }
        RESET_B {
          set high [odb::dbInst_create [block] [$db findMaster sg13g2_tiehi] spare_${number}_tie_high]
          set high_net [odb::dbNet_create [block] spare_${number}_high]
          [$high findITerm L_HI] connect $high_net
          $iterm connect $high_net
          lappend placed $high
        }
        SCE { $iterm connect [port_net scan_en] }
        SCD {}
        default { $iterm connect $low_net }
      }
    }
    lappend placed $inst
  }
  # side by side along the row, centred on the point
  set width 0
  foreach inst $placed { incr width [[$inst getMaster] getWidth] }
  set left [expr {$x - $width / 2}]
  foreach inst $placed {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    if {![is_scan_flop $inst]} { $inst setDoNotTouch 1 }
    incr left [[$inst getMaster] getWidth]
  }
  set area 0
  foreach inst $placed { set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}] }
  return $area
}

# Clusters go on a grid over all rows, channels and street included, with full clusters
# on every few points among the lanes and near the anchors. Every row point is
# then held to the reach and a small cluster fills each gap.
proc insert_spares {} {
  global spare_pitch spare_lane_every spare_reach spare_anchors spare_anchor_margin macro_bottom
  set rows [row_boxes]
  set index [row_index $rows]
  set core [[block] getCoreArea]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set pitch [dbu $spare_pitch]
  set lane_every $spare_lane_every
  set reach [dbu $spare_reach]
  set band_top [dbu $macro_bottom]
  set anchors [lmap box [anchor_boxes $spare_anchors $spare_anchor_margin] { lmap value $box { dbu $value } }]

  set cell_area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }

  # staggered rows of points, so that each point covers a hexagon
  set points {}
  set row_pitch [expr {int($pitch * 0.866)}]
  set row 0
  for {set y [expr {[$core yMin] + $row_pitch / 2}]} {$y < [$core yMax]} {incr y $row_pitch} {
    set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set column 0
    for {set x [expr {[$core xMin] + ($row % 2 + 1) * $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {[on_rows $index $x $row_y]} {
        set lane_grid [expr {$y < $band_top && $row % 2 == 0 && $column % $lane_every == 0}]
        set kind [expr {$lane_grid || [inside_any $anchors $x $y] ? "full" : "small"}]
        lappend points [list $x $row_y $kind]
      }
      incr column
    }
    incr row
  }

  # fill the gaps that the grid leaves in narrow channels and at row ends
  set bins {}
  foreach point $points {
    lassign $point x y
    dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] [list $x $y]
  }
  set step [dbu 10]
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    for {set x $x0} {$x <= $x1} {incr x $step} {
      set covered 0
      set bin_x [expr {$x / $reach}]
      set bin_y [expr {$y0 / $reach}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
          if {![dict exists $bins $key]} continue
          foreach near [dict get $bins $key] {
            lassign $near px py
            if {hypot($px - $x, $py - $y0) <= $reach} { set covered 1; break }
          }
          if {$covered} break
        }
        if {$covered} break
      }
      if {!$covered} {
        set fill_x [expr {min($x + $reach / 2, $x1 - [dbu 8])}]
        lappend points [list $fill_x $y0 small]
        dict lappend bins [expr {$fill_x / $reach}],[expr {$y0 / $reach}] [list $fill_x $y0]
      }
    }
  }

  set area 0
  set counts {full 0 small 0}
  set number 0
  foreach point $points {
    lassign $point x y kind
    set area [expr {$area + [add_cluster $number $kind $x $y]}]
    dict incr counts $kind
    incr number
  }
  set share [expr {100.0 * $area / $cell_area}]
  set report [open $::build/reports/spares.rpt w]
  puts $report [format "clusters %d (full %d, small %d), spare area %.0f um2, %.2f%% of standard-cell area" \
    $number [dict get $counts full] [dict get $counts small] [expr {$area / 1e6}] $share]
  close $report
  puts "spares: $number clusters, full [dict get $counts full], small [dict get $counts small], [format %.2f $share]% of cell area"
}
