# Scan: flop swap and chain stitching by place

set scan_master_name sg13g2_sdfrbpq_1
set scan_swaps {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set register_pattern {^sg13g2_(s?df|dl)}
set clock_gate_name sg13g2_slgcp_1
set clock_gate_pattern {^sg13g2_s?lgcp_}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] getName] eq $::scan_master_name}
}

# Every register becomes a scan flop with the same name, nets and enable on scan_en.
proc swap_scan_flops {} {
  global scan_master_name scan_swaps register_pattern
  set scan_master [[ord::get_db] findMaster $scan_master_name]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $scan_master_name} {
      [$inst findITerm SCE] connect $scan_enable
      continue
    }
    if {![regexp $register_pattern $master]} continue
    if {$master ni $scan_swaps} { error "scan: register [$inst getName] is a $master, which has no scan twin here" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D RESET_B Q} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped registers swapped to $scan_master_name"
  connect_clock_gates
}

# Source of the net on a pin through the buffers and inverters before it: a port's name,
# "inverted" and the name after an odd number of inverters, or the instance and pin that
# drive it. Timing repair strings inverter pairs on scan_en too.
proc net_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  set hops 0
  while {$net ne "NULL" && [incr hops] < 100} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "undriven net [$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "no net"
}

# Shift must clock every register behind a clock gate, so each gate's test enable
# follows scan_en. The RTL's gates have it on scan_en already, and synthesis ties the
# test enables of the gates that it infers low. Those move to scan_en here, and their
# tie cells and buffers go if nothing else reads them.
proc connect_clock_gates {} {
  global clock_gate_name
  set scan_enable [port_net scan_en]
  set gates {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_name} { lappend gates $inst }
  }
  set moved 0
  foreach gate $gates {
    set test_enable [$gate findITerm SCE]
    if {[net_source $test_enable] eq "scan_en"} continue
    set old [$test_enable getNet]
    $test_enable disconnect
    if {$old ne "NULL"} { remove_dead_net $old }
    $test_enable connect $scan_enable
    incr moved
  }
  puts "scan: $moved clock gate test enables moved to scan_en"
  check_clock_gates
}

# Every clock gate must be the scan-enabled one, with its test enable on scan_en through
# buffers and inverter pairs at most. A plain gate would stop its registers' clock in shift.
proc check_clock_gates {} {
  global clock_gate_name clock_gate_pattern
  set count 0
  set faults {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $clock_gate_pattern $master]} continue
    incr count
    if {$master ne $clock_gate_name} {
      lappend faults "[$inst getName] is a $master"
      continue
    }
    set source [net_source [$inst findITerm SCE]]
    if {$source ne "scan_en"} { lappend faults "[$inst getName] has its test enable on $source" }
  }
  if {[llength $faults]} {
    error "scan: [llength $faults] of $count clock gates fail: [join [lrange $faults 0 9] {; }]"
  }
  puts "scan: $count clock gates, each a $clock_gate_name with its test enable on scan_en"
}

# Registers whose clock pin the port reaches through buffers, inverters and clock gates.
proc clock_domain {port} {
  set found {}
  set nets [list [port_net $port]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend found $inst }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# First stages of synchronizers: named first in psync_sync2 and psync_reset_sync, or fed
# straight from a tie cell, a port or a register of the other clock.
proc synchronizer_first_stages {core fe} {
  set domain {}
  foreach inst $core { dict set domain [$inst getName] core }
  foreach inst $fe { dict set domain [$inst getName] fe }
  set found {}
  foreach inst [concat $core $fe] {
    set name [$inst getName]
    set first [regexp {[./]first(\$|_reg|$)} $name]
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} { set first 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match *tie* [[$driver getMaster] getName]]} { set first 1 }
        set driver_name [$driver getName]
        if {[dict exists $domain $driver_name] && [dict get $domain $driver_name] ne [dict get $domain $name]} {
          set first 1
        }
      }
    }
    if {$first} { dict set found $name 1 }
  }
  return $found
}

# Splits registers sorted by y into equal runs, one horizontal band a chain.
proc bands {insts count} {
  set keyed [lmap inst $insts { list [lindex [$inst getLocation] 1] $inst }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set total [llength $sorted]
  set runs {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend runs [lrange $sorted $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

# The scan ports are on the east edge, so a chain runs west through the lower half of its
# band and back east through the upper half, and both of its ends lie near the ports.
proc round_trip {insts} {
  set keyed [lmap inst $insts { concat [$inst getLocation] [list $inst] }]
  set by_y [lsort -integer -index 1 $keyed]
  set half [expr {[llength $by_y] / 2}]
  set out [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -integer -index 0 [lrange $by_y $half end]]
  lmap item [concat $out $back] { lindex $item 2 }
}

# A chain never ends on a synchronizer's first stage: the last flop that is none moves to
# the tail.
proc safe_tail {chain first_stages} {
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    if {![dict exists $first_stages [[lindex $chain $position] getName]]} break
  }
  if {$position == 0 && [dict exists $first_stages [[lindex $chain 0] getName]]} {
    error "scan: a chain of synchronizer first stages only"
  }
  set tail [lindex $chain $position]
  set chain [lreplace $chain $position $position]
  lappend chain $tail
}

# Removes a net that nothing reads any more, and the constant logic behind it: tie cells,
# buffers and inverters that drive nothing else.
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  if {[llength [$net getBTerms]]} return
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} continue
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs { if {$input ne ""} { remove_dead_net $input } }
  }
}

# The netlist ties scan_out low. The port now takes the chain's last flop through an AND
# with the scan enable, so it stays 0 in functional mode, as the RTL and the benches have it.
proc connect_scan_out {port data flop} {
  global scan_out_gate
  set bterm [[block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} { remove_dead_net $old }
  set net [odb::dbNet_create [block] $port]
  $bterm connect $net
  set name "scan_out_gate_[regsub -all {[^0-9]} $port {}]"
  set gate [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_out_gate] $name]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm X] connect $net
  $gate setLocation {*}[$flop getLocation]
  $gate setPlacementStatus PLACED
}

# Scan ports move along the east edge to the heights of the flops at their chains' ends,
# in order of height and at least pin_gap apart, clear of the other pins on that edge.
# Two ports at the heads of neighbouring chains can want the same height, which stops
# global routing (GRT-0080).
proc clear_of {y taken gap} {
  foreach other $taken { if {abs($other - $y) < $gap} { return 0 } }
  return 1
}

proc place_scan_ports {wanted} {
  global pin_layer_horizontal
  if {$::pin_reference ne ""} {
    puts "scan: [place_reference_pins [lmap item $wanted {lindex $item 0}]] ports placed as in $::pin_reference"
    return
  }
  set pin_gap 1.68
  set track 0.42
  set die [[block] getDieArea]
  set taken {}
  foreach bterm [[block] getBTerms] {
    if {[string match scan_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMax] == [$die xMax]} { lappend taken [microns [expr {([$box yMin] + [$box yMax]) / 2}]] }
    }
  }
  set last -1e9
  foreach item [lsort -real -index 1 $wanted] {
    lassign $item port y
    set y [expr {max($track * ceil($y / $track), $last + $pin_gap)}]
    while {![clear_of $y $taken $pin_gap]} { set y [expr {$y + $pin_gap}] }
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list [microns [$die xMax]] $y] -force_to_die_boundary
    set last $y
  }
}

proc stitch_scan_chains {} {
  global core_chains core_clock_port fe_clock_port
  set core [clock_domain $core_clock_port]
  set fe [clock_domain $fe_clock_port]
  set all [lsearch -all -inline -not -exact [lmap inst [[block] getInsts] {
    expr {[is_scan_flop $inst] ? $inst : ""}
  }] ""]
  if {[llength $core] + [llength $fe] != [llength $all]} {
    error "scan: [llength $all] flops, of which [llength $core] on $core_clock_port and [llength $fe] on $fe_clock_port"
  }
  set first_stages [synchronizer_first_stages $core $fe]

  set chains {}
  foreach run [bands $core $core_chains] { lappend chains [round_trip $run] }
  lappend chains [round_trip $fe]

  set report [open $::build/reports/scan_chains.rpt w]
  set index 0
  set wanted {}
  foreach chain $chains {
    set chain [safe_tail $chain $first_stages]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [pin_net $flop Q]
    }
    connect_scan_out "scan_out\[$index\]" $previous [lindex $chain end]
    lappend wanted [list "scan_in\[$index\]" [microns [lindex [[lindex $chain 0] getLocation] 1]]]
    lappend wanted [list "scan_out\[$index\]" [microns [lindex [[lindex $chain end] getLocation] 1]]]
    set domain [expr {$index < $core_chains ? $core_clock_port : $fe_clock_port}]
    puts $report [format "chain %2d  %-9s %5d flops  head %s  tail %s" $index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  close $report
  place_scan_ports $wanted
  puts "scan: $index chains stitched, [llength $core] core and [llength $fe] $fe_clock_port flops"
}

# On its own, with SCAN_CHECK_DB naming a database, the script checks that database's
# clock gates and writes nothing. A probe first plants a fault that the check must find:
# SCAN_CHECK_MOVE names a gate whose test enable goes to test_mode, and SCAN_CHECK_PLAIN
# adds a plain gate of that master.
if {[info exists ::env(SCAN_CHECK_DB)]} {
  source [file join [file dirname [info script]] setup.tcl]
  read_db $::env(SCAN_CHECK_DB)
  if {[info exists ::env(SCAN_CHECK_MOVE)]} {
    set gate [[block] findInst $::env(SCAN_CHECK_MOVE)]
    if {$gate eq "NULL"} { error "scan: no instance $::env(SCAN_CHECK_MOVE)" }
    set test_enable [$gate findITerm SCE]
    $test_enable disconnect
    $test_enable connect [port_net test_mode]
    puts "scan: probe moved the test enable of [$gate getName] to test_mode"
  }
  if {[info exists ::env(SCAN_CHECK_PLAIN)]} {
    set master [[ord::get_db] findMaster $::env(SCAN_CHECK_PLAIN)]
    if {$master eq "NULL"} { error "scan: no master $::env(SCAN_CHECK_PLAIN)" }
    odb::dbInst_create [block] $master scan_probe_gate
    puts "scan: probe added scan_probe_gate, a $::env(SCAN_CHECK_PLAIN)"
  }
  check_clock_gates
}
