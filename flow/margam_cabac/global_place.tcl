# Global placement of the top
# As flow/scripts/global_place.tcl, with two placements that timing-driven
# placement does not make by itself (see each script), each behind a switch:
# each SRAM output's capture register at its pin (CAPTURE_AT_PINS), and the
# west-end logic in a box at the west edge (WEST_DENSITY). Those cells are then held (FIRM) while
# global placement places the rest again, so that the logic that they
# displace spreads by placement rather than by legalization. (Its incremental
# mode places only unplaced cells, so the second pass is a whole one.)
source flow/scripts/stage.tcl
open_stage $stage_dir/2_3_pdn.odb
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect
estimate_parasitics -placement
puts "global placement: first pass"
report_worst_slack -max

set ::west_moved {}
if {[info exists ::env(WEST_DENSITY)]} {
  source flow/margam_cabac/west_edge.tcl
}
set ::capture_moved {}
if {[info exists ::env(CAPTURE_AT_PINS)]} {
  source flow/margam_cabac/capture_registers.tcl
}
set held [concat $::west_moved $::capture_moved]
if {[llength $held]} {
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Timing-driven placement adds buffers, which need their supplies.
global_connect

estimate_parasitics -placement
check_macros
check_supplies 0
report_design_area
report_worst_slack -max
report_worst_slack -min
save_stage 3_1_place
