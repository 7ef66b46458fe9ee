# Cells of the A0 layout that the B0 changes touch, and the spare query

proc plain_name {name} { string map {\\ {}} $name }

# Synthesis appends the flop type to register names (u_diff.wr_index[3]$_DFF_PP0_), so
# cells are matched on the register's name up to the '$'.
proc index_instances {} {
  global instance_index
  set instance_index {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set instance_index [lindex [split [plain_name [$inst getName]] \$] 0] $inst
  }
}

proc find_instance {name} {
  global instance_index
  if {![info exists instance_index]} { index_instances }
  if {![dict exists $instance_index $name]} { error "b0: no cell $name" }
  dict get $instance_index $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "b0: [plain_name [$inst getName]] has no pin $pin" }
  $iterm getNet
}

# change one: write register, word index and write data
proc store_flops {} { lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { find_instance "u_store.bus_data\[$bit\]" } }
proc index_flops {} { lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12} { find_instance "u_diff.wr_index\[$bit\]" } }

# change two: gate enable, lock flag and their sinks
proc loop_cells {} {
  dict create \
    enable [find_instance u_loop.loop_gate_enable] \
    lock [find_instance u_peak.result_lock] \
    gate [find_instance u_loop.u_state_gate.u_cell] \
    update [find_instance u_loop.corr_update]
}

proc spare_cluster {inst} {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} { return "" }
  return $number
}

# A spare is unused while its output is open and every input is on its cluster's tie
# nets (the flop's clock, scan enable and scan input aside).
proc spare_unused {inst} {
  set number [spare_cluster $inst]
  set ties [list spare_${number}_low spare_${number}_high]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$pin ni {CLK SCE SCD}} {
      if {$net eq "NULL" || [$net getName] ni $ties} { return 0 }
    }
  }
  return 1
}

proc spares_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[spare_cluster $inst] eq "" || [[$inst getMaster] getName] ne $master_name} continue
    lappend found $inst
  }
  return $found
}

proc midpoint {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {inst x y} {
  lassign [centre $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}
