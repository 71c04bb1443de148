# Fill cells and detailed routing
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
open_stage $stage_dir/5_2_grt_hold.odb
set reports $stage_dir/reports
file mkdir $reports

# Fill goes in before routing, where it routes clean.
filler_placement [fill_cells]
check_placement -verbose

# The signal layers come from route_layers.tcl (Metal2 to MAX_ROUTING_LAYER).
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Antennas left by the router. Three rounds left 2 nets on the top (run 14), so
# up to five are run.
antenna_rounds 5 $route_args $reports/antennas_route
check_antennas -report_file $reports/antennas_route.log

if {![design_is_routed]} {
  error "nets are left unrouted"
}
global_connect
check_supplies 1
report_design_area
save_stage 5_3_route
