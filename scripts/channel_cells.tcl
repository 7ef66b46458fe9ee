# Cells and hold buffers in the channels between the SRAMs of each pair
#
# CHANNEL_DB names the database. A channel is a gap of 40 to 100 um between two
# neighbouring macros, over the height that both cover.

read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
if {[llength $macros] < 2} { error "channels: fewer than two macros in $::env(CHANNEL_DB)" }
set macros [lsort -integer -index 0 $macros]

set channels {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set gap [expr {([lindex $right 0] - [lindex $left 1]) / double($dbu)}]
  if {$gap > 40 && $gap < 100} {
    lappend channels [list [lindex $left 1] [lindex $right 0] \
      [expr {max([lindex $left 2], [lindex $right 2])}] [expr {min([lindex $left 3], [lindex $right 3])}] \
      "[lindex $left 4] [lindex $right 4]"]
  }
}
if {[llength $channels] == 0} { error "channels: no channel found" }

# count by channel
set total 0
set total_hold 0
foreach channel $channels {
  lassign $channel x0 x1 y0 y1 name
  set cells 0
  set hold 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr cells
      if {[string match hold* [$inst getName]]} { incr hold }
    }
  }
  puts [format "channel %-75s %6.1f um  %5d cells  %4d hold buffers" $name [expr {($x1 - $x0) / double($dbu)}] $cells $hold]
  incr total $cells
  incr total_hold $hold
}
puts "channels: [llength $channels], $total cells, $total_hold hold buffers"
