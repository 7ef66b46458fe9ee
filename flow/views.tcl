# Hand-off views of a routed database, one corner, mode or abstract a session

set view $::env(VIEW)
set views $::env(VIEWS)
set design psync
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set corners {slow typ fast}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/route.tcl
source $flow_dir/common.tcl

# Wire capacitance of each corner against the nominal extraction, as sign-off scales it
set capacitance [dict merge {typ 1.0} $corner_capacitance]

# Liberty of each corner: standard cells, then the SRAMs. The kit has its fast SRAM
# views at -55 C only.
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner {corner} {
  global platform sram macro_masters corner_libraries
  lassign [dict get $corner_libraries $corner] cells macros
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach master $macro_masters {
    read_liberty -corner $corner $sram/lib/${master}_$macros.lib
  }
}

proc read_mode {mode sdc} {
  set ::clock_tree_built 1
  set ::psync_mode $mode
  read_sdc $sdc
}

set failures 0
proc verdict {check ok detail} {
  global failures
  puts [format "views: %-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
  if {!$ok} { incr failures }
}

proc block {} { ord::get_db_block }

# SPEF names carry escapes that the database's names do not.
proc plain {name} { string map {\\ {}} $name }

# every signal net of the database has a D_NET in the SPEF
proc check_spef {spef} {
  set map {}
  set found {}
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [lindex $line 1]
      if {[dict exists $map $name]} { set name [dict get $map $name] }
      dict set found [plain $name] 1
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set map $index $name
    }
  }
  close $file
  set missing {}
  set nets 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    incr nets
    if {![dict exists $found [plain [$net getName]]]} { lappend missing [$net getName] }
  }
  verdict spef [expr {$nets > 0 && ![llength $missing]}] \
    "$nets signal nets, [dict size $found] in [file tail $spef], missing: [lrange $missing 0 9]"
}

# ports of the netlist's top module, one bit a line: name direction
proc netlist_ports {netlist top} {
  set file [open $netlist]
  set inside 0
  set ports {}
  while {[gets $file line] >= 0} {
    if {[string match "module $top *" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line \
                -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  close $file
  return $ports
}

# first value of the first cell_rise table of every clock-to-output arc, in ns
proc clock_to_output {lib} {
  set file [open $lib]
  set delays {}
  set state none
  while {[gets $file line] >= 0} {
    if {[string match {*timing() \{*} $line]} {
      set state none
    } elseif {[string match {*timing_type : rising_edge;*} $line]} {
      set state arc
    } elseif {$state eq "arc" && [string match {*cell_rise(*} $line]} {
      set state table
    } elseif {$state eq "table" && [regexp {values\("([0-9.eE+-]+)} $line -> value]} {
      lappend delays $value
      set state none
    }
  }
  close $file
  return $delays
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set started [clock seconds]
proc elapsed {step} {
  puts "views: $step after [expr {[clock seconds] - $::started}] s"
}

switch -- $view {
  extract {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters { read_lef $sram/lef/$master.lef }
    read_def $::env(VIEW_DEF)
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/work/nominal.spef
    elapsed "extraction"

    # each corner is the nominal file with its capacitance unit scaled
    set file [open $views/work/nominal.spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT (\S+) (\S+)$} $text -> unit unit_name]} {
      error "views: no capacitance unit in $views/work/nominal.spef"
    }
    foreach corner $corners {
      set spef $views/${design}_$corner.spef
      set file [open $spef w]
      puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $text \
        "*C_UNIT [expr {$unit * [dict get $capacitance $corner]}] $unit_name"]
      close $file
      check_spef $spef
    }
    file delete $views/work/nominal.spef
    elapsed "corner files"
  }

  slow - typ - fast {
    define_corners $view
    read_corner $view
    read_db $::env(VIEW_DATABASE)

    # The model is written without the constraints' input drivers, so that the chip's own
    # drivers time its input arcs. The wires are read again after the constraints,
    # because a load set after them is timed wrongly until then.
    set spef $views/${design}_$view.spef
    read_spef $spef
    read_mode func $::env(VIEW_SDC)
    read_spef $spef
    check_wires_read
    write_timing_model -corner $view -library_name ${design}_$view $views/${design}_$view.lib
    elapsed "timing model"
  }

  func - shift {
    # both corners of sign-off, as the flow reads the constraints
    define_corners slow fast
    read_corner slow
    read_corner fast
    read_db $::env(VIEW_DATABASE)
    read_corner_wires $views/$design {slow fast}
    read_mode $view $::env(SDC)
    read_corner_wires $views/$design {slow fast}
    check_wires_read
    write_sdc -digits 4 $views/${design}_$view.sdc
    elapsed "constraints"
  }

  abstract {
    read_db $::env(VIEW_DATABASE)
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells {sg13g2_fill_*} $views/$design.v
    elapsed "abstract and netlist"
  }

  check {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $views/$design.lef
    set ports [netlist_ports $views/$design.v $design]
    verdict netlist [expr {[dict size $ports] > 0}] "[dict size $ports] ports in $design.v"

    # abstract: every port on the outline, supplies on TopMetal1
    set master [[ord::get_db] findMaster $design]
    set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($microns)}]
    set height [expr {[$master getHeight] / double($microns)}]
    set sides {}
    set missing {}
    set wrong {}
    set lef_directions {INPUT input OUTPUT output INOUT inout}
    dict for {name direction} $ports {
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        lappend missing $name
        continue
      }
      if {[dict get $lef_directions [$mterm getIoType]] ne $direction} { lappend wrong $name }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set side [expr {[$box xMin] == 0 ? "left" : [$box xMax] == [$master getWidth] ? "right" :
                          [$box yMin] == 0 ? "bottom" : [$box yMax] == [$master getHeight] ? "top" : "inside"}]
          dict lappend sides "$side $layer" $name
        }
      }
    }
    verdict lef_ports [expr {![llength $missing] && ![llength $wrong]}] \
      "[dict size $ports] ports, missing: [lrange $missing 0 9], wrong direction: [lrange $wrong 0 9]"
    set extra [lmap mterm [$master getMTerms] {
      set name [$mterm getName]
      expr {[dict exists $ports $name] || $name in {VDD VSS} ? [continue] : $name}
    }]
    verdict lef_extra [expr {![llength $extra]}] "pins that are no port: [lrange $extra 0 9]"
    verdict lef_sides [expr {![dict exists $sides inside]}] \
      "outline $width x $height um; [join [lmap {key names} $sides {format "%s %d" $key [llength [lsort -unique $names]]}] {, }]"
    foreach {supply use} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $supply]
      set layers {}
      set shapes 0
      if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            incr shapes
          }
        }
      }
      set layers [lsort -unique $layers]
      verdict lef_$supply [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && $layers eq "TopMetal1"}] \
        "$shapes shapes on $layers"
    }

    # timing models: every port, and slower at the slower corner
    set delays {}
    foreach corner $corners {
      set lib $views/${design}_$corner.lib
      read_liberty $lib
      set lib_ports {}
      foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        if {![$pin is_bus]} { dict set lib_ports [get_name $pin] [get_property $pin direction] }
      }
      set missing {}
      set wrong {}
      dict for {name direction} $ports {
        if {![dict exists $lib_ports $name]} {
          lappend missing $name
        } elseif {[dict get $lib_ports $name] ne $direction} {
          lappend wrong $name
        }
      }
      verdict liberty_$corner [expr {![llength $missing] && ![llength $wrong] && [dict size $lib_ports] == [dict size $ports]}] \
        "[dict size $lib_ports] pins, missing: [lrange $missing 0 9], wrong direction: [lrange $wrong 0 9]"
      dict set delays $corner [clock_to_output $lib]
    }
    set means [lmap corner $corners { mean [dict get $delays $corner] }]
    set counts [lmap corner $corners { llength [dict get $delays $corner] }]
    lassign $means slow typ fast
    verdict liberty_corners [expr {$slow > $typ && $typ > $fast && [llength [lsort -unique $counts]] == 1}] \
      "mean clock to output [join [lmap corner $corners value $means count $counts {format "%s %.3f ns (%d arcs)" $corner $value $count}] {, }]"

    # constraints of each mode
    foreach {mode core_period scan_enable} {func 8.333 0 shift 40 1} {
      set file [open $views/${design}_$mode.sdc]
      set clock 0
      set case 0
      set drivers 0
      while {[gets $file line] >= 0} {
        if {[regexp {^create_clock -name clk_core -period ([0-9.]+) } $line -> period]} {
          set clock [expr {$period == $core_period}]
        }
        if {[regexp {^set_case_analysis ([01]) \[get_ports \{?scan_en\}?\]} $line -> value]} {
          set case [expr {$value == $scan_enable}]
        }
        if {[string match {set_driving_cell *} $line]} { incr drivers }
      }
      close $file
      verdict sdc_$mode [expr {$clock && $case && $drivers}] \
        "clk_core period $core_period: $clock, scan_en at $scan_enable: $case, drivers: $drivers"
    }
  }

  default {
    error "views: unknown view $view"
  }
}

if {$failures} { error "views: $failures checks failed" }
