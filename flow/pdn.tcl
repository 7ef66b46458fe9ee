# Power grid

proc build_power_grid {} {
  global rail_width topmetal1_width topmetal1_pitch topmetal1_offset macro_masters

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
  foreach offset [band_strap_offsets] {
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
      -offset $offset -number_of_straps 1 -nets VDD
  }
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # The macros' Metal4 supply pins run east-west in R90, under the TopMetal1 straps.
  define_pdn_grid -name macros -macro -cells [join $macro_masters |] -grid_over_boundary
  add_pdn_connect -grid macros -layers {Metal4 TopMetal1}

  if {[catch pdngen message]} {
    write_def $::build/grid_failed.def
    error $message
  }
  add_metal5_straps
}

# Metal5 straps are drawn after the grid: with them in the grid, pdngen finds rows beside
# every strap whose rail vias it cannot place (PDN-0179). Each strap lies centred on a rail
# of its own net, so it joins that rail's via stacks to TopMetal1 at every strap of its net.
# They run in the south band and the north street only, leaving Metal5 over the macros to
# signals.
proc add_metal5_straps {} {
  global metal5_width metal5_pitch metal5_margin macro_bottom macro_top
  set layer [[[ord::get_db] getTech] findLayer Metal5]
  set core [[block] getCoreArea]
  set core_bottom [microns [$core yMin]]
  set core_top [microns [$core yMax]]
  set half [expr {$metal5_width / 2.0}]
  set count 0
  foreach span [list [list $core_bottom $macro_bottom] [list $macro_top $core_top]] {
    lassign $span bottom top
    set y [first_rail VSS [expr {$bottom + $metal5_margin}]]
    set net VSS
    while {$y + $half <= $top - $metal5_margin} {
      set wire [odb::dbSWire_create [[block] findNet $net] ROUTED]
      odb::dbSBox_create $wire $layer [$core xMin] [dbu [expr {$y - $half}]] \
        [$core xMax] [dbu [expr {$y + $half}]] STRIPE
      incr count
      set y [expr {$y + $metal5_pitch / 2.0}]
      set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
    }
  }
  if {$count < 4} { error "pdn: only $count Metal5 straps fit in the band and the street" }
  puts "pdn: $count Metal5 straps"
}

# Lowest rail of the net at or above y; rows alternate, so rails of one net are two rows apart.
proc first_rail {net y} {
  set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [[block] getRows]]
  set row [lindex $rows 0]
  set row_height [microns [[$row getSite] getHeight]]
  set bottom [microns [lindex [$row getOrigin] 1]]
  set bottom_net [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
  if {$net ne $bottom_net} { set bottom [expr {$bottom + $row_height}] }
  expr {$bottom + 2 * $row_height * ceil(($y - $bottom) / (2 * $row_height))}
}

# The VDD! pins of a turned macro lie within 38.8 um of its pin edge; find that band on
# every macro and give it its own straps, clear of the regular pitch.
proc band_strap_offsets {} {
  global macro_masters band_straps topmetal1_width topmetal1_pitch topmetal1_offset
  set core [[block] getCoreArea]
  set core_left [microns [$core xMin]]
  set clearance [expr {$topmetal1_width + 2.0}]
  set offsets {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    lassign [supply_pin_span $inst VDD!] left right
    set step [expr {($right - $left) / ($band_straps + 1)}]
    for {set strap 1} {$strap <= $band_straps} {incr strap} {
      set x [expr {$left + $strap * $step}]
      set x [clear_of_pitch $x $left $right $clearance]
      lappend offsets [format %.2f [expr {$x - $topmetal1_width / 2.0 - $core_left}]]
    }
  }
  return $offsets
}

# x span of a macro's pin shapes of one name that reach less than halfway across it
proc supply_pin_span {inst pin_name} {
  set transform [$inst getTransform]
  set longest [microns [expr {[[$inst getBBox] dx] / 2}]]
  set left 1e9
  set right -1e9
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      if {[microns [$rect dx]] > $longest} continue
      set left [expr {min($left, [microns [$rect xMin]])}]
      set right [expr {max($right, [microns [$rect xMax]])}]
    }
  }
  if {$left > $right} { error "pdn: [$inst getName] has no short $pin_name shape" }
  return [list $left $right]
}

# Moves a band strap off the regular VDD and VSS straps, staying inside the band.
proc clear_of_pitch {x left right clearance} {
  global topmetal1_width topmetal1_pitch topmetal1_offset
  set core_left [microns [[[block] getCoreArea] xMin]]
  set half_pitch [expr {$topmetal1_pitch / 2.0}]
  foreach shift {0 3 -3 6 -6 9 -9 12 -12} {
    set candidate [expr {$x + $shift}]
    if {$candidate - $topmetal1_width < $left || $candidate + $topmetal1_width > $right} continue
    set phase [expr {fmod($candidate - $core_left - $topmetal1_offset - $topmetal1_width / 2.0, $half_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $half_pitch}] }
    if {$phase >= $clearance && $half_pitch - $phase >= $clearance} { return $candidate }
  }
  error "pdn: no room for a band strap near x $x"
}

# Counts the Metal4 to Metal5 cuts on every supply pin shape of every macro, and fails
# if any shape has none.
proc count_macro_supply_vias {report} {
  global macro_masters
  set tech [[ord::get_db] getTech]
  set metal4 [$tech findLayer Metal4]
  set cuts {}
  set bin_size [dbu 10]
  foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getBottomLayer] ne $metal4} continue
        set params [expr {[$box getBlockVia] ne "NULL" && [[$box getBlockVia] hasParams]
                          ? [[$box getBlockVia] getViaParams] : ""}]
        set count [expr {$params ne "" ? [$params getNumCutRows] * [$params getNumCutCols] : 1}]
        set bin [expr {([$box yMin] + [$box yMax]) / (2 * $bin_size)}]
        dict lappend cuts $bin [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $count]
      }
    }
  }
  set out [open $report w]
  puts $out [format "%-45s %-10s %6s %6s %7s %7s" instance pin shapes bare cuts fewest]
  set bare_total 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set transform [$inst getTransform]
    foreach pin_name {VDD! VDDARRAY! VSS!} {
      set net_name [[[$inst findITerm $pin_name] getNet] getName]
      set shapes 0
      set bare 0
      set total 0
      set fewest ""
      foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $metal4} continue
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          set count 0
          set near {}
          for {set bin [expr {[$rect yMin] / $bin_size - 1}]} {$bin <= [$rect yMax] / $bin_size + 1} {incr bin} {
            if {[dict exists $cuts $bin]} { lappend near {*}[dict get $cuts $bin] }
          }
          foreach cut $near {
            lassign $cut cut_net x0 y0 x1 y1 cut_count
            if {$cut_net eq $net_name && $x0 < [$rect xMax] && $x1 > [$rect xMin]
                && $y0 < [$rect yMax] && $y1 > [$rect yMin]} { incr count $cut_count }
          }
          incr shapes
          incr total $count
          if {$fewest eq "" || $count < $fewest} { set fewest $count }
          if {!$count} { incr bare }
        }
      }
      puts $out [format "%-45s %-10s %6d %6d %7d %7d" [$inst getName] $pin_name $shapes $bare $total $fewest]
      incr bare_total $bare
    }
  }
  close $out
  if {$bare_total} { error "pdn: $bare_total macro supply pin shapes have no via, see $report" }
}
