# psync constraints, modes func and shift (set psync_mode before reading)

if {![info exists ::psync_mode]} {
    set ::psync_mode func
}
if {$::psync_mode ni {func shift}} {
    error "psync_mode must be func or shift, not $::psync_mode"
}
set shift [expr {$::psync_mode eq "shift"}]

# Each level's mode table gives the functional core period, which also bounds the
# crossings and the reset ports. The layout flow and synthesis pass D0's. Without it
# the period is that of the 120 MHz revisions.
if {![info exists ::psync_core_period]} {
    set ::psync_core_period 8.333
}
if {![string is double -strict $::psync_core_period] || $::psync_core_period <= 0} {
    error "psync_core_period must be a period in ns, not $::psync_core_period"
}
set function_period $::psync_core_period

# clocks
if {$shift} {
    set core_period 40.0
    set fe_period 40.0
} else {
    set core_period $function_period
    set fe_period 18.084
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
if {$shift} {
    # Shift: scan_en is left free, so that its change from shift to capture and back is
    # timed at every scan flop and clock gate. Its budget is set with the scan pins below.
    # Shift: the reset ports bypass the synchronizers, whose flops are shifted like the rest.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Function: the scan enable is low, so the flops load D and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Function: test_mode is tied low, so the resets come from their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [get_ports -filter "direction == output" cfg_*]
set_load 0.020 [get_ports -filter "direction == output" {fft_* res_* fe_* scan_*}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fe [at_mean_arrival clk_fe]

proc port_budget {direction launch delay ports} {
    set_${direction}_delay {*}$launch -max $delay $ports
    set_${direction}_delay {*}$launch -min 0.0 $ports
}

if {$shift} {
    # The tester drives and strobes every data pin at the scan budget.
    set north 10.0
    set south 10.0
    set east 10.0
    set west 10.0
    set scan 10.0
} else {
    # In function the scan pins take the budget of the configuration pins beside them.
    set north 3.3
    set south 3.3
    set east 4.6
    set west 8.1
    set scan 4.6
}

# carriers and bootstrap, north
port_budget input $core $north [get_ports -filter "direction == input" {fft_* bs_*}]
port_budget output $core $north [get_ports -filter "direction == output" fft_*]

# results, south
port_budget output $core $south [get_ports res_*]

# configuration, east
port_budget input $core $east [get_ports -filter "direction == input" cfg_*]
port_budget output $core $east [get_ports -filter "direction == output" cfg_*]

# front-end corrections, west
port_budget output $fe $west [get_ports fe_*]

# scan chains, east: chain 15 holds the clk_fe flops
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget input $core $scan [get_ports -filter "direction == input" $core_chains]
port_budget output $core $scan [get_ports -filter "direction == output" $core_chains]
port_budget input $fe $scan [get_ports {scan_in[15]}]
port_budget output $fe $scan [get_ports {scan_out[15]}]

# Scan enable, shift only. The tester drives it against the same edge as both clocks,
# so one budget against the core clock's registers times it at the flops and chain
# outputs of both clocks, each through its own tree.
if {$shift} {
    port_budget input $core $scan [get_ports scan_en]
}

# correction handshake
# The request and the held words cross to clk_fe and the acknowledge crosses back, each
# into a two-flop synchronizer or behind one, so the receiving side has two of its own
# cycles. The wire and logic of each crossing are bounded instead of timed.
# Synthesis keeps the units as levels of hierarchy and the layout is flat, so the
# names match on full_name with ? for the level separator. Only the data pins are
# named, to keep scan paths into these flops timed.
set to_fe [get_pins -filter "name == D" -of_objects [concat \
    [get_cells -hierarchical * -filter {full_name =~ u_cdc?u_request_sync?first*}] \
    [get_cells -hierarchical * -filter {full_name =~ u_cdc?fe_*_corr*}]]]
set to_core [get_pins -filter "name == D" -of_objects \
    [get_cells -hierarchical * -filter {full_name =~ u_cdc?u_acknowledge_sync?first*}]]
# Request and held words to clk_fe: at most one core period of wire and logic.
set_max_delay $function_period -ignore_clock_latency -from [get_clocks clk_core] -to $to_fe
# Request and held words to clk_fe: no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to $to_fe
# Acknowledge to clk_core: at most one core period of wire and logic.
set_max_delay $function_period -ignore_clock_latency -from [get_clocks clk_fe] -to $to_core
# Acknowledge to clk_core: no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_fe] -to $to_core

# resets
# The reset ports are asserted asynchronously. In function they reach only the
# synchronizers, and in shift every flop, while the tester holds them high.
set resets [get_ports {rst_core_n rst_fe_n}]
# Reset ports: at most one core period of wire to every reset pin they reach.
set_max_delay $function_period -ignore_clock_latency -from $resets
# Reset ports: an asynchronous assert has no removal check.
set_false_path -hold -from $resets
