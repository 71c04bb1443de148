# Nets that route repair's detailed route left open, routed again
# In run 19 the incremental detailed route after the repairs broke three of
# the top's clock-trunk nets (non-default rule), though it reported no
# violation. An open shows in the extraction as pins outside the net's
# network. The nets lose their wires and are routed again from their guides.
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
source flow/scripts/annotation.tcl
source flow/scripts/wire_type.tcl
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
  # The other nets with a non-default rule (the clock trunk) are held FIXED
  # through each detailed route, as in the route ECO: rerouting three open
  # trunk nets with the rest free left a fourth, clk_core_up_net, open (top
  # run 53, found only by the final stage's extraction).
  set held {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && [$net getName] ni $open} {
      lappend held $net
    }
  }
  puts "trunk nets held while the open nets are routed: [llength $held]"
  set route_args [list -output_drc $reports/route_opens_drc.rpt -output_maze $reports/route_opens_maze.log -verbose 1]
  route_holding $route_args $held
  antenna_rounds 3 $route_args $reports/antennas_route_opens $held
  check_antennas -report_file $reports/antennas_route_opens.log
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}
save_stage 5_5_opens
