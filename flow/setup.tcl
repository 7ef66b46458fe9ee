# Libraries, design and constraints of every stage

set design psync
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# the level's functional core period for the constraints, 8.333 ns when unset
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set psync_core_period $::env(CORE_PERIOD)
}

set thread_count 8
set_thread_count $thread_count

# the SRAM masters, the product store's first; a level with other memories names its own
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} {
  set macro_masters $::env(MACRO_MASTERS)
}

# corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${master}_fast_1p32V_m55C.lib
}

# Every register is sg13g2_sdfrbpq_1, so the other flops stay out of repair.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_dll* sg13g2_dlh*
}

proc read_lefs {} {
  global platform sram macro_masters
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $macro_masters { read_lef $sram/lef/$master.lef }
}

proc open_netlist {netlist} {
  global design
  read_lefs
  read_verilog $netlist
  link_design $design
}

proc open_stage {stage} {
  global build
  read_db $build/$stage.odb
}

# A get_* query in the SDC that finds nothing stops the run. The SDC runs at global scope
# and sets variables of its own (core, fe, core_chains), so the flow's are put back after it.
proc read_constraints {sdc} {
  set saved {}
  foreach name [info globals] {
    if {![array exists ::$name] && [info exists ::$name]} { dict set saved $name [set ::$name] }
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::sta::$query ::sta::${query}_unchecked
    set body [string map [list QUERY ::sta::${query}_unchecked NAME $query] {
      set found [QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: NAME $args matches nothing"
      }
      return $found
    }]
    proc ::sta::$query {args} $body
    if {[llength [info commands ::$query]]} { rename ::$query "" }
    proc ::$query {args} $body
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::sta::$query ""
    rename ::$query ""
    rename ::sta::${query}_unchecked ::sta::$query
    namespace eval :: [list namespace import ::sta::$query]
  }
  dict for {name value} $saved { set ::$name $value }
  if {$failed} { error $message }
}

proc load_timing {} {
  global platform dont_use_cells
  read_constraints $::env(SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

proc check_constrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  if {[file size $report]} { error "unconstrained endpoints, see $report" }
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# Signal pins of another layout's DEF, as {name {layer x y}} with the centre in um. A
# level that must fit another's slot (PIN_REFERENCE) places its pins where that one has them.
set pin_reference [expr {[info exists ::env(PIN_REFERENCE)] ? $::env(PIN_REFERENCE) : ""}]
proc reference_pins {def} {
  set file [open $def]
  set units 0
  set inside 0
  set name ""
  set layer ""
  set pins {}
  while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
    if {[string match "PINS *" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[string match "END PINS*" $line]} break
    if {[regexp {^\s*- (\S+) \+ NET \S+( \+ SPECIAL)?} $line -> name special]} {
      set layer ""
      if {$special ne ""} { set name "" }
      continue
    }
    regexp {\+ LAYER (\S+) \(} $line -> layer
    if {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
      if {$layer eq "" || !$units} { error "pins: cannot read pin $name in $def" }
      dict set pins $name [list $layer [expr {$x / double($units)}] [expr {$y / double($units)}]]
      set name ""
    }
  }
  close $file
  if {!$inside || ![dict size $pins]} { error "pins: no placed signal pin in $def" }
  return $pins
}

proc place_reference_pins {names} {
  set pins [reference_pins $::pin_reference]
  foreach name $names {
    if {![dict exists $pins $name]} { error "pins: $name is not in $::pin_reference" }
    lassign [dict get $pins $name] layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  return [llength $names]
}

proc block {} { ord::get_db_block }
proc microns {value} { expr {$value / double([[block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[block] getDbUnitsPerMicron])} }
