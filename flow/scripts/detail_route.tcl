# Fill cells and detailed routing
set ::clock_tree_built 1
source flow/scripts/stage.tcl
open_stage $stage_dir/5_2_grt_hold.odb
set reports $stage_dir/reports
file mkdir $reports

# Fill goes in before routing, where it routes clean. Decap cells are left out,
# since they break Metal1 spacing (M1.b) on this kit.
if {![regexp -line {^export FILL_CELLS\s*=\s*(.+)$} $config_text -> fill_cells]} {
  error "flow/$level/config.mk sets no FILL_CELLS"
}
filler_placement $fill_cells
check_placement -verbose

# The signal layers come from route_layers.tcl (Metal2 to MAX_ROUTING_LAYER).
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Antennas left by the router get diodes, which need room: the fill makes
# way for them and comes back. Three rounds left 2 nets on the top (run 14),
# so up to five are run.
# The top's clock trunk nets are dont_touch, and a diode on one of them would
# stop the repair (ODB-0373), so they are freed for that step.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend held $net
  }
}
for {set round 1} {$round <= 5 && [check_antennas -report_file $reports/antennas_route_$round.log]} {incr round} {
  remove_fillers
  foreach net $held {
    $net setDoNotTouch 0
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  foreach net $held {
    $net setDoNotTouch 1
  }
  global_connect
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/antennas_route.log

if {![design_is_routed]} {
  error "nets are left unrouted"
}
global_connect
check_supplies 1
report_design_area
save_stage 5_3_route
