# Revision D0 floorplan: what differs from C0

# Each group's peak registers stand at the group's centre, in its two middle lanes, so
# that none is more than a lane and a half from the lanes it compares. C0 spread them
# over all four, which put group_magnitude[76] 440 um from its source lane.
set group_centre {
  u_peak?group_magn* {4 * ($index / 25) + 1 + ($index % 25) * 2 / 25}
  u_peak?group_i*    {4 * ($index / 24) + 1 + ($index % 24) / 12}
  u_peak?group_q*    {4 * ($index / 24) + 1 + ($index % 24) / 12}
}
set followers {}
foreach {glob pattern expression} $lane_followers {
  if {[dict exists $group_centre $glob]} { set expression [dict get $group_centre $glob] }
  lappend followers $glob $pattern $expression
}
set lane_followers $followers

# The strip maximum compares the six group registers across the whole strip, so its
# registers stand at the strip's centre, in the two lanes that meet there.
lappend lane_followers u_peak?strip_* {strip_[a-z]+\\?\[([0-9]+)\\?\]} {11 + $index % 2}
