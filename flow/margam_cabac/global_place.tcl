# Global placement of the top
# Two placements that timing-driven placement does not make by itself (see
# each script) stand behind a switch: each SRAM output's capture register at
# its pin (CAPTURE_AT_PINS), and the west-end logic in a box at the west edge
# (WEST_DENSITY). Those cells are then held (FIRM) while global placement
# places the rest again, so that the logic that they displace spreads by
# placement rather than by legalization. (Its incremental mode places only
# unplaced cells, so the second pass is a whole one.)
# The routability mode is left off at the top. Its estimate counts what the
# macros block as used tracks, so the tiles over the engines read as full
# before any wire is placed (63% of all tiles over capacity in every
# iteration on cdc5287), it never reaches its target and only reverts to
# its snapshot. The router's own estimate (-routability_use_grt) stopped the
# tool at the second timing-driven iteration (top run 25). The top's
# congestion is judged by its global route on the exact capacity.
source flow/scripts/stage.tcl
open_stage $stage_dir/2_3_pdn.odb

# The second timing-driven iteration buffers the long nets afresh (some 2,600
# buffers out and 1,800 in). At its default point, an overflow of 0.2 with the
# density penalty near its end, those cells land in full bins and the
# placement blew apart within 15 iterations (HPWL up 31% on cdc5287). At 0.35
# the placer takes them in (top run 25).
set timing_overflows {64 35}

# The density penalty grows by 3% an iteration, not the stock 5%. The band's
# west strip can't hold the west end and channel 0 at the target density, so
# some 30,000 um2 of channel 0 has to move several hundred microns east along
# a band that is full from end to end. At 5% the penalty was near its end
# before that move was done, and the last west-end cells over engine 0 were
# thrown into the spine's north end, where both passes diverged (top run 30).
# At 3% both passes converge, with the west end in the strip (top run 32).
set pace {-max_phi_coef 1.03}
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflows -density $::env(PLACE_DENSITY) \
  {*}$pace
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
  global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflows \
    -density $::env(PLACE_DENSITY) {*}$pace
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
