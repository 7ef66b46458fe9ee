# Netlist edits and wire holding of the metal-only ECO stages

proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getName] ni $touched} { lappend touched [$net getName] }
}

# Spares are dont_touch, which bars any change to their pins, so the mark comes off
# for the edit and goes back on. Each pin that leaves a net is kept in ::departed under
# that net's name, so that the net's old wire can be cut back from it.
set departed {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    dict lappend ::departed [[$iterm getNet] getName] $iterm
    $iterm disconnect
  }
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

# A routed net's wire as elements: {seg LAYER x0 y0 x1 y1}, {via LAYER x y VIA} with the
# via's bottom layer, and {rect LAYER x y dx0 dy0 dx1 dy1}, a patch at a point. Anything
# else in the wire (junctions, virtual wires, extensions, rules) stops the stage.
proc wire_elements {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$last ne ""} { lappend elements [list seg $layer {*}$last {*}$point] }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend elements [list via [$via getBottomLayer] {*}$last $via]
      set layer [$via getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend elements [list rect $layer {*}$last {*}[$decoder getRect]]
    } else {
      error "eco: wire of [[$wire getNet] getName] holds a step ($op) that the stage does not copy"
    }
  }
  return $elements
}

proc write_elements {net elements} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    set rest [lassign $element kind layer x y]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    switch -- $kind {
      seg { $encoder addPoint {*}$rest }
      via { $encoder addTechVia [lindex $rest 0] }
      rect { $encoder addRect {*}$rest }
    }
  }
  $encoder end
}

# Is the point on the layer inside one of the pin's shapes?
proc pin_holds {iterm layer x y} {
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} { return 1 }
    }
  }
  return 0
}

# The part of a touched net's old wire that stays: every branch that led into a pin which
# has left the net goes, back to the first point where it met another branch or one of
# the net's own pins; what then no longer reaches one of its pins goes too.
proc kept_elements {net old_iterms} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set elements [wire_elements $wire]
  # points of each layer, to split segments where another element meets them
  set points {}
  foreach element $elements {
    lassign $element kind layer x y
    dict lappend points [$layer getName] [list $x $y]
    if {$kind eq "seg"} { dict lappend points [$layer getName] [lrange $element 4 5] }
    if {$kind eq "via"} { dict lappend points [[[lindex $element 4] getTopLayer] getName] [list $x $y] }
  }
  set edges {}
  set rects {}
  foreach element $elements {
    lassign $element kind layer x0 y0 x1 y1
    set name [$layer getName]
    if {$kind eq "via"} {
      lappend edges [list $element "$name,$x0,$y0" "[[[lindex $element 4] getTopLayer] getName],$x0,$y0"]
    } elseif {$kind eq "rect"} {
      lappend rects [list $element "$name,$x0,$y0"]
    } else {
      if {$x0 != $x1 && $y0 != $y1} { error "eco: [$net getName] has a diagonal wire" }
      set cuts [list [list $x0 $y0] [list $x1 $y1]]
      foreach point [lsort -unique [dict get $points $name]] {
        lassign $point px py
        if {$x0 == $x1 && $px == $x0 && $py > min($y0, $y1) && $py < max($y0, $y1)} { lappend cuts $point }
        if {$y0 == $y1 && $py == $y0 && $px > min($x0, $x1) && $px < max($x0, $x1)} { lappend cuts $point }
      }
      set cuts [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] -unique $cuts]
      for {set i 1} {$i < [llength $cuts]} {incr i} {
        lassign [lindex $cuts [expr {$i - 1}]] ax ay
        lassign [lindex $cuts $i] bx by
        lappend edges [list [list seg $layer $ax $ay $bx $by] "$name,$ax,$ay" "$name,$bx,$by"]
      }
    }
  }
  set incident {}
  for {set i 0} {$i < [llength $edges]} {incr i} {
    foreach node [lrange [lindex $edges $i] 1 2] { dict lappend incident $node $i }
  }
  # contacts: Metal1 ends of vias, each inside a pin of the net now or of one that left
  set own {}
  set gone {}
  foreach edge $edges {
    lassign $edge element bottom
    if {[lindex $element 0] ne "via" || [[lindex $element 1] getName] ne "Metal1"} continue
    lassign [split $bottom ,] - x y
    set owner ""
    foreach iterm [concat [$net getITerms] $old_iterms] {
      if {[pin_holds $iterm [lindex $element 1] $x $y]} { set owner $iterm; break }
    }
    if {$owner eq ""} { error "eco: a via of [$net getName] at $x $y meets no pin of the net" }
    if {[$owner getNet] eq $net} { dict set own $bottom 1 } else { dict set gone $bottom 1 }
  }
  set removed {}
  set stack [dict keys $gone]
  while {[llength $stack]} {
    set stack [lassign $stack node]
    foreach i [dict get $incident $node] {
      if {[dict exists $removed $i]} continue
      dict set removed $i 1
      lassign [lindex $edges $i] - a b
      set other [expr {$a eq $node ? $b : $a}]
      if {[dict exists $own $other] || [llength [dict get $incident $other]] >= 3} continue
      lappend stack $other
    }
  }
  # keep what still reaches one of the net's own pins
  set reached {}
  set stack [dict keys $own]
  foreach node $stack { dict set reached $node 1 }
  while {[llength $stack]} {
    set stack [lassign $stack node]
    foreach i [dict get $incident $node] {
      if {[dict exists $removed $i]} continue
      lassign [lindex $edges $i] - a b
      foreach next [list $a $b] {
        if {![dict exists $reached $next]} { dict set reached $next 1; lappend stack $next }
      }
    }
  }
  foreach node [dict keys $gone] {
    if {[dict exists $reached $node]} { error "eco: the kept wire of [$net getName] still meets a pin that left it" }
  }
  set kept {}
  for {set i 0} {$i < [llength $edges]} {incr i} {
    lassign [lindex $edges $i] element a
    if {![dict exists $removed $i] && [dict exists $reached $a]} { lappend kept $element }
  }
  foreach entry $rects {
    lassign $entry element node
    if {[dict exists $reached $node]} { lappend kept $element }
  }
  return $kept
}
