# Global routing, repairs on its parasitics at both corners, and antenna repair
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
open_stage $stage_dir/4_3_cts_hold.odb
set reports $stage_dir/reports
file mkdir $reports

# Antenna diodes at the level's inputs and at its SRAMs' inputs
# The top's wires reach the gates behind our input pins, and the SRAMs' own
# wires take up to 41% of the limit, neither of which check_antennas sees.
port_input_diodes input_antenna
foreach macro [block_macros] {
  macro_input_diodes $macro 12.0 sram_antenna
}
puts "antenna diodes: $diode_counts"
global_connect
detailed_placement
check_placement -verbose

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_wires global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimate, only where it is short. Moved cells are
# routed again incrementally.
repair_design -verbose
set_dont_use [get_lib_cells {*/sg13g2_dlygate4sd1_1 */sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -verbose
hold_input_nets 1
repair_timing -hold -hold_margin 0.05 -verbose
hold_input_nets 0
global_route -start_incremental
global_connect
move_off_blocks
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Antennas
# Diodes go in before the fill, which would leave them no room.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
check_antennas -report_file $reports/antennas_global_route.log

estimate_wires global_routing
check_supplies 1
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_1_grt
