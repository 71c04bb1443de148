# Nets that route repair's detailed route left open, routed again
# In run 19 the incremental detailed route after the repairs broke three of
# the top's clock-trunk nets (non-default rule), though it reported no
# violation. An open shows in the extraction as pins outside the net's
# network. The nets lose their wires and are routed again from their guides.
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
source flow/scripts/annotation.tcl
open_stage $stage_dir/5_4_repair.odb
set reports $stage_dir/reports
file mkdir $reports
foreach corner $::corners {
  read_spef -corner $corner $stage_dir/5_4_repair_$corner.spef
}

set block [ord::get_db_block]
unannotated_pins open
puts "open nets: [llength $open] $open"

if {[llength $open]} {
  foreach name $open {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
      error "open net $name has no wire or no guides to route it again"
    }
    odb::dbWire_destroy [$net getWire]
  }
  set route_args [list -output_drc $reports/route_opens_drc.rpt -output_maze $reports/route_opens_maze.log -verbose 1]
  detailed_route {*}$route_args
  antenna_rounds 3 $route_args $reports/antennas_route_opens
  check_antennas -report_file $reports/antennas_route_opens.log
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}
save_stage 5_5_opens
