# Procedures shared by the stages after the floorplan

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc iterm_place {iterm} { centre [$iterm getInst] }

# New cells join no group, and the legalizer would move them out of every region: a cell
# that stands in a region joins that region's group before each legalization.
proc adopt_into_regions {} {
  set boxes {}
  foreach region [[block] getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [centre $inst] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "regions: $adopted new cells joined the regions they stand in"
}

# The unit regions serve global placement. Afterwards they would keep the tree's and the
# repairs' cells, which join no group, out of every region: the leaves of the spine's
# tree stood on its edge, 400 um from their registers.
proc drop_regions {} {
  set count [llength [[block] getRegions]]
  foreach group [[block] getGroups] { odb::dbGroup_destroy $group }
  foreach region [[block] getRegions] { odb::dbRegion_destroy $region }
  puts "regions: $count dropped"
}

# Hold slack at every data, address and control input of the SRAMs, by macro and corner.
proc report_macro_hold {file} {
  set out [open $file w]
  puts $out [format "%-45s %-6s %-5s %9s %9s %6s" instance pins corner worst mean failing]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set groups {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getMTerm] getName]
      if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $name -> group]} continue
      dict lappend groups [expr {$group in {ADDR DIN} ? $group : "CTRL"}] $name
    }
    dict for {group pins} $groups {
      foreach corner {slow fast} {
        set slacks {}
        foreach pin $pins {
          set path [lindex [find_timing_paths -path_delay min -to [get_pins "[$inst getName]/$pin"] -scenes $corner] 0]
          if {$path ne ""} { lappend slacks [$path slack] }
        }
        if {![llength $slacks]} continue
        set worst [tcl::mathfunc::min {*}$slacks]
        set mean [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]
        set failing 0
        foreach slack $slacks { if {$slack < 0} { incr failing } }
        puts $out [format "%-45s %-6s %-5s %9.3f %9.3f %6d" [$inst getName] $group $corner \
          [sta::time_sta_ui $worst] [sta::time_sta_ui $mean] $failing]
      }
    }
  }
  close $out
}

# Extracted wires for the timer, by way of a SPEF file.
proc extract_wires {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# worst slack of a check at one corner, or "--" where nothing is timed
proc corner_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  expr {$worst eq "" ? "--" : [format %.3f [sta::time_sta_ui $worst]]}
}

proc cell_count {} {
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr count
  }
  return $count
}

# Figures and reports that every stage after placement writes.
proc report_stage {stage} {
  global build
  report_design_area
  report_tns
  report_tns -min
  set line "$stage:"
  foreach corner {slow fast} {
    append line " setup $corner [corner_slack max $corner], hold $corner [corner_slack min $corner];"
  }
  puts "$line [cell_count] cells"
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock > $build/reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock > $build/reports/${stage}_hold.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/reports/${stage}_limits.rpt
  report_clock_latency > $build/reports/${stage}_clock.rpt
  report_clock_skew >> $build/reports/${stage}_clock.rpt
  report_macro_hold $build/reports/${stage}_macro_hold.rpt
}
