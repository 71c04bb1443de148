# margam_cabac constraints

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# closes both modes at once, with scan_en left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# clk_core
set core_period [expr {$mode eq "shift" ? 40.0 : 8.47}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fab
set fab_period [expr {$mode eq "shift" ? 40.0 : 13.33}]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 8 [current_design]

# test_mode is static. The flow holds it off with functional mode: left free, it
# would join the clock domains through the reset bypasses.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Functional mode holds the scan enable off. The flow leaves it free, so that the
# shift paths get hold repair along with the functional ones.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode opens the clock gates, bypasses the reset synchronizers and selects the scan path.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Ports by interface
set axi_inputs [get_ports -filter "direction == input" axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports rst_fab_n]]
set ahb_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports irq]]
set rc_outputs [get_ports rc_*]
set test_controls [get_ports {test_mode scan_en}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fab_scan_inputs [get_ports {scan_in[21]}]
set fab_scan_outputs [get_ports {scan_out[21]}]

# Drivers and loads
# Timing views are written without drivers, since write_timing_model would add the
# clock driver to every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_fab rst_core_n}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $axi_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_controls
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_scan_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $fab_scan_inputs
}
set_load 0.010 $axi_outputs
set_load 0.020 $ahb_outputs
set_load 0.020 $rc_outputs
set_load 0.010 $core_scan_outputs
set_load 0.010 $fab_scan_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# AXI4 masters
set_input_delay {*}$core -max 3.4 $axi_inputs
set_input_delay {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max 3.4 $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# Rate-control status
set_output_delay {*}$core -max 4.2 $rc_outputs
set_output_delay {*}$core -min 0.0 $rc_outputs

# AHB-Lite slave and interrupt
# rst_fab_n is HRESETn, deasserted synchronously to clk_fab, so it is timed as an AHB input.
set_input_delay {*}$fab -max 6.7 $ahb_inputs
set_input_delay {*}$fab -min 0.0 $ahb_inputs
set_output_delay {*}$fab -max 6.7 $ahb_outputs
set_output_delay {*}$fab -min 0.0 $ahb_outputs

# Scan and test
# The test controls are constant in both sign-off modes, so their budget binds only
# the flow, where scan_en is free and reaches the engines through the top's tree.
set_input_delay {*}$core -max 1.0 $test_controls
set_input_delay {*}$core -min 0.0 $test_controls
set_input_delay {*}$core -max [expr {$core_period / 2.0}] $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max [expr {$core_period / 2.0}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fab -max [expr {$fab_period / 2.0}] $fab_scan_inputs
set_input_delay {*}$fab -min 0.0 $fab_scan_inputs
set_output_delay {*}$fab -max [expr {$fab_period / 2.0}] $fab_scan_outputs
set_output_delay {*}$fab -min 0.0 $fab_scan_outputs

# rst_core_n is asynchronous: it is synchronized in the top and again in each engine.
# We bound its assertion to one clk_core period instead of timing it to a clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# The engine pins have no check of their own, since each engine synchronizes the
# reset again at its pin. The same bound makes them endpoints.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_engine*/rst_core_n] $core_period
# Its deassertion is synchronized at every destination, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_core_n]

# Crossing from clk_core to clk_fab
# Completion words are held stable and qualified by a synchronized request, and single bits
# go through two-flop synchronizers. We bound the paths to one clk_core period so that a held
# word settles before the request that qualifies it can be seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] $core_period
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Crossing from clk_fab to clk_core
# Descriptors and table words are held stable and qualified by a synchronized request, under
# the same bound as the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] $core_period
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# The flow times the free scan_en from clk_core, so its paths to the clk_fab registers fall
# under the one-period bound above. Both sign-off modes hold scan_en constant, and in shift
# mode both clocks run at 40 ns, so that bound has no meaning for it. The flow leaves those
# paths out rather than build a fast scan-enable tree across the band.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_fab]
}

# rst_fab_n reaches clk_core only through the two-flop copy u_fab_reset_copy. Its AHB input delay
# already spends most of a clk_fab period, so the port gets a bound of its own, one clk_fab period.
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] -to [get_clocks clk_core] $fab_period
