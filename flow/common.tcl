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

# Extracted wires for the timer, by way of a SPEF file. They are nominal at both corners,
# with the platform's low via resistance, and read slow-corner setup about 0.2 ns better
# than sign-off. The ECO stage still repairs on them, because the signed-off A0 layout
# was built that way; its reports use read_signoff_wires.
proc extract_wires {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# Routed wires as sign-off reads them: its extraction of the DEF, a SPEF for each corner.
# The constraints are read again on these wires, because the port budgets take their
# reference register from the clock arrivals, and a load set after the wires is timed
# wrongly until they are read again.
proc read_signoff_wires {def name} {
  global build flow_dir thread_count corner_capacitance
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set corners [dict keys $corner_capacitance]
  foreach corner $corners { file delete $build/${name}_$corner.spef }
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $build/$name
  file mkdir $build/logs
  exec $openroad -exit -no_splash -threads $thread_count $flow_dir/extract.tcl >& $build/logs/${name}_extract.log
  foreach corner $corners {
    if {![file exists $build/${name}_$corner.spef]} {
      error "extraction wrote no $build/${name}_$corner.spef, see $build/logs/${name}_extract.log"
    }
  }
  read_corner_wires $build/$name $corners
  load_timing
  read_corner_wires $build/$name $corners
  check_wires_read
}

proc read_corner_wires {prefix corners} {
  foreach corner $corners { read_spef -corner $corner ${prefix}_$corner.spef }
}

# Timing of each mode on the wires of read_signoff_wires, as a table of worst setup and
# hold slack by mode and corner. Each mode's constraints replace the clocks, case analysis
# and port delays of the one before, and the wires are read again after them. The session
# returns to the mode that it was in.
proc report_modes {name modes} {
  global build psync_mode corner_capacitance
  set corners [dict keys $corner_capacitance]
  set first $psync_mode
  set table [open $build/reports/$name.rpt w]
  puts $table [format "%-6s %-6s %9s %9s" mode corner setup hold]
  foreach mode $modes {
    set psync_mode $mode
    load_timing
    read_corner_wires $build/$name $corners
    report_stage ${name}_$mode
    foreach corner $corners {
      puts $table [format "%-6s %-6s %9s %9s" $mode $corner [corner_slack max $corner] [corner_slack min $corner]]
    }
  }
  close $table
  if {$psync_mode ne $first} {
    set psync_mode $first
    load_timing
    read_corner_wires $build/$name $corners
  }
}

# Every driver of a net has its wires; only open outputs (unused spares) have none.
proc check_wires_read {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "parasitics: unreadable annotation report: [string range $text 0 200]"
  }
  set bare {}
  set open 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set split [string last / $name]
    set inst [[block] findInst [string map {\\ {}} [string range $name 0 $split-1]]]
    if {$inst eq "NULL"} { error "parasitics: no cell for $name" }
    set iterm [$inst findITerm [string range $name $split+1 end]]
    if {$iterm eq "NULL"} { error "parasitics: no pin $name" }
    if {[$iterm getNet] eq "NULL"} { incr open } else { lappend bare $name }
  }
  if {[llength $bare] || $partial} {
    error "parasitics: [llength $bare] drivers without wires and $partial in part: [lrange $bare 0 9]"
  }
  puts "parasitics: every net has wires; $open open outputs have none"
}

# worst slack of a check at one corner, or "--" where nothing is timed
proc corner_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return -- }
  format %.3f [sta::time_sta_ui $worst]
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

# Holds back a share of Metal5 over every macro in global routing. Over the SRAMs the
# grid's via stacks to their Metal4 supply pins take Metal5 at every pin's height, so a
# signal can cross a macro only between those pins.
proc hold_macro_metal5 {share} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]] -layer Metal5 -adjustment $share
  }
}
