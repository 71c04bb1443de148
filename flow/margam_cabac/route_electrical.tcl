# Electrical repair of the routed top, with margins
# Route repair runs one round of repair_design on the extracted wires and
# then routes its edits again, and on the top some nets stay over a limit:
# top run 19 signed off with 13 pins up to 22% over their capacitance limit
# and 2 over the slew limit (place10602/X read 0.70 pF before route repair
# and 0.74 pF after it). This stage repairs once more on the extraction of
# route repair's database, the nets over a limit only, each with a margin on
# both limits, and routes again only the nets of new, resized or moved cells.
# It is not in the flow's chain (runs/top_detail_route.rst, run 19d). The
# engine's route repair has met its limits without it.
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
open_stage $stage_dir/5_4_repair.odb
set reports $stage_dir/reports
file mkdir $reports
set margin 20
foreach corner $::corners {
  read_spef -corner $corner $stage_dir/5_4_repair_$corner.spef
}
read_constraints
puts "electrical repair: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [cell_state $inst]
}
remove_fillers
source flow/margam_cabac/route_layers.tcl
global_route -start_incremental
# Only the nets that miss a limit on the extraction are repaired, with the
# margins: a repair_design of the whole design at those margins touched 309
# nets, whose incremental global route stopped with GRT-0232 (run 19d).
set report [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators; \
  sta::redirect_string_end]
set repair_nets {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "electrical repair: no pin $pin_name"
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      dict set repair_nets [get_full_name $net] $net
    }
  }
}
puts "electrical repair: [dict size $repair_nets] nets over a limit: [dict keys $repair_nets]"
dict for {name net} $repair_nets {
  rsz::repair_net_cmd $net 0 $margin $margin
}
global_connect
move_off_blocks
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "electrical repair: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_route_electrical.rpt
filler_placement [fill_cells]
check_placement -verbose
set route_args [list -output_drc $reports/route_electrical_drc.rpt -output_maze $reports/route_electrical_maze.log \
  -verbose 1]
detailed_route {*}$route_args
antenna_rounds 3 $route_args $reports/antennas_route_electrical
check_antennas -report_file $reports/antennas_route_electrical.log
if {![design_is_routed]} {
  error "nets are left unrouted"
}
global_connect
check_supplies 1
report_design_area
save_stage 5_5_electrical
