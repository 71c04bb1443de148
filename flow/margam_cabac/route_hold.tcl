# margam_cabac clock balance and hold repair on the global route, both
# corners loaded, with the top's own routing capacity
# (flow/margam_cabac/route_layers.tcl)
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/margam_cabac/clock_balance.tcl
source flow/margam_cabac/rows.tcl
open_stage $stage_dir/5_1_grt.odb
source flow/margam_cabac/route_layers.tcl
estimate_wires global_routing
report_worst_slack -min

# The placer's grid is set up first: inserting a cell at an SRAM's edge in a
# routed session crashes without it.
detailed_placement
global_route -start_incremental

# Clock balance on the routed estimate
# Balanced on placement estimates, the tree reached the engine pins about
# 0.2 ns early once routed (run 14), so the balance is measured again here and
# restored where it moved, ahead of hold repair. The router allows one
# incremental pass a session without EST-0104, and inside it global_connect
# may come only after the last estimate, so the balance's cells are held and
# connected once the pass has ended. The early clock gates, delayed at the
# tree, are not balanced again.
set tap_names {clk_core_west west clk_core_east east clk_core_spine spine}
estimate_wires global_routing
report_balance
set balance_cells [balance_tree global_routing clk_core_route_delay]

# SRAM inputs keep 0.2 ns of hold, other paths 0.05 ns, as in the engine. The
# nets from the input pins to their buffers are held, so the repair puts its
# buffers in front of the registers alone.
foreach round {1 2} {
  delay_sram_inputs sg13g2_dlygate4sd1_1 0.2 sram_hold_5_2_grt_hold_$round
  estimate_wires global_routing
}
set_dont_use [get_lib_cells {*/sg13g2_dlygate4sd1_1 */sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
hold_input_nets 1
repair_timing -hold -hold_margin 0.05 -verbose
hold_input_nets 0
global_connect
move_off_blocks
move_onto_rows
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_hold.rpt
hold_cells $balance_cells
estimate_wires global_routing
report_balance

report_design_area
report_worst_slack -max
report_worst_slack -min
save_stage 5_2_grt_hold
