# Synthesis of psync at the slow corner
# gatesyn tools/synth.tcl OUT_DIR LANES|default THREADS SOURCES..

lassign $argv out lanes threads
set sources [lrange $argv 3 end]
set pdk $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries, standard cells first for the units
# The SRAMs are those that the level's design.json names (SYNTH_MACROS), the product
# store's first and the sign tables' second.
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
if {[info exists env(SYNTH_MACROS)] && $env(SYNTH_MACROS) ne ""} {
    set macros $env(SYNTH_MACROS)
}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# Every flop becomes sg13g2_sdfrbpq_1 in layout, so synthesis maps to its plain twin only.
# The design has no latches, clock gates come from the RTL (and for E0 from the clock gating
# below) and hold delay cells from layout.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Registers keep their names, values and polarity, so that sign-off and the
# equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart by name only, for the cell report; logic is optimized across them.
set_keep_hierarchy -all -across
set_thread_count $threads

if {$lanes eq "default"} {
    read_rtl -top psync {*}$sources
} else {
    read_rtl -top psync -parameter LANES=$lanes {*}$sources
}
link_design

# An always-enabled clock gate would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

set psync_mode func
if {[info exists env(CORE_PERIOD)] && $env(CORE_PERIOD) ne ""} {
    set psync_core_period $env(CORE_PERIOD)
}
read_sdc -read_dir /opt/signoff constraints/psync.sdc

# E0 (CLOCK_GATING=1): the enables of the registers that the RTL's gates leave get the same
# scan-enabled gate, chosen by cost and timing alone, since no activity is read. Their test
# enables are tied low here and move to scan_en in layout. The hints let the equivalence
# check pair each new gate with the enable that it replaces.
set clock_gating [expr {[info exists env(CLOCK_GATING)] && $env(CLOCK_GATING) eq "1"}]
if {$clock_gating} {
    set_clock_gating -cells sg13g2_slgcp_1 -not_behind_gates
}

synthesize -stages $out/stages
if {$clock_gating} {
    write_hints $out/stages
}

write_netlist -flat -paths $out/psync.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt

# cells by unit
set kinds {cells logic buffer tie macro}
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^([^./]+)[./]} $name -> instance]} {
        regsub -all {\[[0-9]+\]} $instance {[*]} unit
    } else {
        set instance psync
        set unit psync
    }
    set kind logic
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macro
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        set kind tie
    }
    if {![info exists count($unit,area)]} {
        foreach key $kinds {
            set count($unit,$key) 0
        }
        set count($unit,area) 0.0
    }
    lappend members($unit) $instance
    incr count($unit,cells)
    incr count($unit,$kind)
    set area [get_property $cell area]
    set count($unit,area) [expr {$count($unit,area) + $area}]
    if {$kind eq "macro"} {
        set macro_area [expr {$macro_area + $area}]
    }
}

set units [lsort -unique [lmap key [array names count *,area] {lindex [split $key ,] 0}]]
set row "%-16s %9s %8s %8s %8s %6s %6s %12s"
set report [open $out/units.txt w]
if {$lanes eq "default"} {
    set lanes [llength [lsort -unique $members(gen_lane\[*\])]]
}
puts $report "LANES $lanes"
puts $report [format $row unit instances cells logic buffers ties macros "area (um2)"]
foreach key [concat $kinds area] {
    set total($key) 0
}
foreach unit $units {
    set values {}
    foreach key [concat $kinds area] {
        lappend values $count($unit,$key)
        set total($key) [expr {$total($key) + $count($unit,$key)}]
    }
    set instances [llength [lsort -unique $members($unit)]]
    puts $report [format $row $unit $instances {*}[lrange $values 0 end-1] [format %.1f [lindex $values end]]]
}
set values [lmap key $kinds {set total($key)}]
puts $report [format $row total "" {*}$values [format %.1f $total(area)]]
puts $report [format "%-16s %54s" "standard cells" [format %.1f [expr {$total(area) - $macro_area}]]]
close $report
