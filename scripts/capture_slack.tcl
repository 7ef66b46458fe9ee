# Setup slack of the SRAM read capture registers at the slow corner, on any stage's database

source [file join [file dirname [info script]] .. flow setup.tcl]
read_settings place
source $flow_dir/common.tcl
read_db $::env(CAPTURE_DB)
set clock_tree_built [expr {[file rootname [file tail $::env(CAPTURE_DB)]] ni {floorplan place}}]
load_timing
# a routed layout reads the sign-off's extraction (CAPTURE_SPEF), an earlier one estimates
if {[info exists ::env(CAPTURE_SPEF)] && $::env(CAPTURE_SPEF) ne ""} {
  read_spef -corner slow $::env(CAPTURE_SPEF)
} else {
  estimate_parasitics -placement
}

set worst ""
foreach bank [lsort -dictionary [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] {^gen_bank\\?\[[0-9]+\\?\]\.u_bank\.u_sram\.u_macro$}]] {
  regexp {gen_bank\\?\[([0-9]+)\\?\]} $bank -> index
  set ends [get_pins -quiet "gen_bank\\\[$index\\\].u_bank.read_data*/D"]
  if {![llength $ends]} { error "capture: no capture registers of bank $index" }
  set path [find_timing_paths -to $ends -path_delay max -sort_by_slack -group_path_count 1]
  set slack [get_property $path slack]
  set macro [[ord::get_db_block] findInst $bank]
  set farthest 0.0
  for {set bit 0} {$bit < 64} {incr bit} {
    set flop [lindex [get_cells -quiet "gen_bank\\\[$index\\\].u_bank.read_data\\\[$bit\\\]*"] 0]
    if {$flop eq ""} { error "capture: no capture register of bank $index bit $bit" }
    set box [[sta::sta_to_db_inst $flop] getBBox]
    set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    # from the pin shape to the nearest point of the register's outline
    set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
    set distance [expr {hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "capture: bank %s worst capture slack %.3f ns at %s, farthest register %.1f um from its DOUT pin" \
    $index $slack [get_full_name [get_property $path endpoint]] $farthest]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts [format "capture: worst %.3f ns" $worst]
