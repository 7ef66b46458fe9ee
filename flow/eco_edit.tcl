# Netlist edits and wire holding of the metal-only ECO stages

proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getName] ni $touched} { lappend touched [$net getName] }
}

# Spares are dont_touch, which bars any change to their pins, so the mark comes off
# for the edit and goes back on.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $locked
}

proc new_net {name} {
  if {[[block] findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create [block] $name
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no cell driver"
}

# The router also rips up and reroutes neighbours of the new wires, and neither FIXED
# wires nor dont_touch stop it. A routed net that must stay is therefore made special for
# the detailed route, with its shapes copied as special wires, and gets its own wire back
# afterwards.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc release_held {held} {
  dict for {net wire} $held {
    odb::dbNet_destroySWires $net
    $net clearSpecial
    $wire attach $net
  }
}

proc wire_shapes {wire} {
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend found [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $found
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# signal pin boxes of cells, as {xMin yMin xMax yMax}
proc pin_boxes {insts} {
  set boxes {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
