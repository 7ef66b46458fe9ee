# Hand-off views of a routed database, one corner, mode or abstract a session

set view $::env(VIEW)
set views $::env(VIEWS)
set design psync
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# the SRAM masters, the product store's first; a level with other memories names its own
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} {
  set macro_masters $::env(MACRO_MASTERS)
}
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

# the level's functional core period, 8.333 ns when unset
proc core_period {} {
  expr {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne "" ? $::env(CORE_PERIOD) : 8.333}
}

proc read_mode {mode sdc} {
  set ::clock_tree_built 1
  set ::psync_mode $mode
  set ::psync_core_period [core_period]
  read_sdc $sdc
}

set failures 0
proc verdict {check ok detail} {
  global failures
  puts [format "views: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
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

# Timing arcs of a model as a list of {pin type delay}. The delay, in ns, is the first
# value of the first cell_rise table of a clock-to-output arc. It is empty for other
# arcs, and for a clock-to-output arc without that table.
proc liberty_arcs {lib} {
  set file [open $lib]
  set arcs {}
  set pin ""
  set open 0
  set table 0
  while {[gets $file line] >= 0} {
    set starts_pin [regexp {^\s*pin\("([^"]+)"\)} $line -> name]
    if {$starts_pin || [string match {*timing() \{*} $line]} {
      if {$open} { lappend arcs [list $pin rising_edge {}] }
      set open 0
      set table 0
      if {$starts_pin} { set pin $name }
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      if {$type eq "rising_edge"} { set open 1 } else { lappend arcs [list $pin $type {}] }
    } elseif {$open && [string match {*cell_rise(*} $line]} {
      set table 1
    } elseif {$open && $table && [regexp {values\("([0-9.eE+-]+)} $line -> value]} {
      lappend arcs [list $pin rising_edge $value]
      set open 0
    }
  }
  if {$open} { lappend arcs [list $pin rising_edge {}] }
  close $file
  return $arcs
}

# clock-to-output delays of a model by pin
proc clock_to_output {arcs} {
  set delays {}
  foreach arc $arcs {
    lassign $arc pin type delay
    if {$type eq "rising_edge"} { dict lappend delays $pin $delay }
  }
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
    set mode $::env(VIEW_MODE)
    set library [dict get {func {} shift shift_} $mode]${view}
    define_corners $view
    read_corner $view
    read_db $::env(VIEW_DATABASE)

    # The model is written without the constraints' input drivers, so that the chip's own
    # drivers time its input arcs. The wires are read again after the constraints,
    # because a load set after them is timed wrongly until then.
    set spef $views/${design}_$view.spef
    read_spef $spef
    read_mode $mode $::env(VIEW_SDC)
    read_spef $spef
    check_wires_read
    puts "views: $mode $view setup [corner_slack max $view] ns, hold [corner_slack min $view] ns"
    write_timing_model -corner $view -library_name ${design}_$library $views/${design}_$library.lib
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

    # Timing models of each mode: every port, and slower at the slower corner. The means
    # can stay in order with one model at the wrong corner, so each shift model is also
    # compared, arc by arc, with the functional model of its corner.
    set tolerance 0.02
    set delays {}
    set shift_arcs {}
    foreach {mode prefix} {func {} shift shift_} {
      foreach corner $corners {
        set library ${design}_$prefix$corner
        set lib $views/$library.lib
        if {![file exists $lib]} {
          verdict liberty_$prefix$corner 0 "$library.lib is missing"
          continue
        }
        read_liberty $lib
        set lib_ports {}
        foreach pin [get_lib_pins $library/$design/*] {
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
        set arcs [liberty_arcs $lib]
        set outputs [clock_to_output $arcs]
        set bare [dict keys [dict filter $outputs script {pin values} {expr {"" in $values}}]]
        verdict liberty_$prefix$corner [expr {![llength $missing] && ![llength $wrong] && ![llength $bare] &&
                                              [dict size $lib_ports] == [dict size $ports]}] \
          "[dict size $lib_ports] pins, missing: [lrange $missing 0 9], wrong direction: [lrange $wrong 0 9], arcs without delay: [lrange $bare 0 9]"
        dict set delays $mode $corner $outputs
        if {$mode eq "shift"} { dict set shift_arcs $corner $arcs }
      }
      set present [expr {[dict exists $delays $mode] ? [dict keys [dict get $delays $mode]] : {}}]
      if {$present ne $corners} {
        verdict liberty_${prefix}corners 0 "models of [join $present {, }] only"
        continue
      }
      set means {}
      set counts {}
      foreach corner $corners {
        set values [concat {*}[dict values [dict get $delays $mode $corner]]]
        lappend means [mean $values]
        lappend counts [llength $values]
      }
      lassign $means slow typ fast
      verdict liberty_${prefix}corners [expr {$slow > $typ && $typ > $fast && [llength [lsort -unique $counts]] == 1}] \
        "mean clock to output [join [lmap corner $corners value $means count $counts {format "%s %.3f ns (%d arcs)" $corner $value $count}] {, }]"
    }

    foreach corner $corners {
      if {![dict exists $delays func $corner] || ![dict exists $delays shift $corner]} {
        verdict shift_delays_$corner 0 "no functional or no shift model to compare"
        continue
      }
      set func [dict get $delays func $corner]
      set shift [dict get $delays shift $corner]
      set compared 0
      set worst 0.0
      set worst_pin ""
      set unmatched {}
      dict for {pin values} $func {
        if {![dict exists $shift $pin] || [llength [dict get $shift $pin]] != [llength $values]} {
          lappend unmatched $pin
          continue
        }
        foreach value $values other [dict get $shift $pin] {
          if {![string is double -strict $value] || ![string is double -strict $other]} {
            lappend unmatched $pin
            break
          }
          set difference [expr {abs($other - $value) / $value}]
          if {$difference > $worst} {
            set worst $difference
            set worst_pin $pin
          }
          incr compared
        }
      }
      verdict shift_delays_$corner [expr {$compared > 0 && $worst <= $tolerance && ![llength $unmatched]}] \
        [format "%d arcs against %s.lib, worst %.2f%% (%s), limit %.0f%%, not in shift: %s" \
          $compared ${design}_$corner [expr {100 * $worst}] $worst_pin [expr {100 * $tolerance}] [lrange $unmatched 0 9]]
    }

    # Shift models: every chain input and the scan enable have setup and hold arcs,
    # every chain output a clock-to-output arc.
    foreach corner $corners {
      if {![dict exists $shift_arcs $corner]} continue
      set types {}
      foreach arc [dict get $shift_arcs $corner] {
        lassign $arc pin type
        dict set types $pin $type 1
      }
      set untimed {}
      dict for {name direction} $ports {
        if {![string match scan_in* $name] && ![string match scan_out* $name] && $name ne "scan_en"} continue
        set needed [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
        foreach type $needed {
          if {![dict exists $types $name $type]} { lappend untimed "$name $type" }
        }
      }
      verdict shift_scan_$corner [expr {![llength $untimed]}] "untimed: [lrange $untimed 0 9]"
    }

    # Constraints of each mode. In shift the scan enable is free and has input delays.
    foreach {mode clock_period scan_enable} [list func [core_period] 0 shift 40 free] {
      set file [open $views/${design}_$mode.sdc]
      set clock 0
      set case [expr {$scan_enable eq "free"}]
      set enable_delays 0
      set drivers 0
      while {[gets $file line] >= 0} {
        if {[regexp {^create_clock -name clk_core -period ([0-9.]+) } $line -> period]} {
          set clock [expr {$period == $clock_period}]
        }
        if {[regexp {^set_case_analysis ([01]) \[get_ports \{?scan_en\}?\]} $line -> value]} {
          set case [expr {$value eq $scan_enable}]
        }
        if {[regexp {^set_input_delay .*\[get_ports \{?scan_en\}?\]} $line]} { incr enable_delays }
        if {[string match {set_driving_cell *} $line]} { incr drivers }
      }
      close $file
      set delays_ok [expr {$scan_enable eq "free" ? $enable_delays > 0 : $enable_delays == 0}]
      verdict sdc_$mode [expr {$clock && $case && $delays_ok && $drivers}] \
        "clk_core period $clock_period: $clock, scan_en $scan_enable: $case, scan_en input delays $enable_delays, drivers: $drivers"
    }
  }

  default {
    error "views: unknown view $view"
  }
}

if {$failures} { error "views: $failures checks failed" }
