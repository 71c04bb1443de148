# margam_cabac global routing, with antenna diodes at the macros, and repairs on
# the routed estimate
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
source flow/margam_cabac/rows.tcl
open_stage $stage_dir/4_3_cts_hold.odb
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Antenna diodes at the engines and the SRAMs
# check_antennas sees the engines and SRAMs only as abstracts, so a net across
# a macro's edge can break the rule in the GDS while it passes. Each engine input
# gets a diode in the spine beside its pin, and each gate that an engine
# output drives gets one beside it. The engine guards the gates behind its
# inputs itself. Each SRAM input gets a diode outside the keep-out, facing its
# pin, since the SRAM's own wire takes up to 41% of the limit, unless its driver
# stands within 25 um of the pin and guards it as the diode would. The band is
# short of routing room for cells that add nothing.
set spine_left [[$block getCoreArea] xMin]
set spine_right [[$block getCoreArea] xMax]
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] eq "cabac_engine"} {
    set box [$inst getBBox]
    if {[$box xMax] < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2} {
      set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
      set spine_right [expr {min($spine_right, [$box xMin])}]
    }
  }
}
foreach engine [block_macros] {
  if {[[$engine getMaster] getName] ne "cabac_engine"} {
    continue
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {[$box xMin] < $spine_left + 1000 ? $spine_left + 12500 : $spine_right - 14000}]
      place_diode $net $x [$box yMin] engine_antenna
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y engine_antenna
        }
      }
    }
  }
}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] ne "cabac_engine"} {
    macro_input_diodes $inst 12.0 sram_antenna 25.0
  }
}
puts "antenna diodes: $diode_counts"
global_connect
detailed_placement
check_placement -verbose

# Global routing
# The route is kept with its overflow, so that the map can be read where it
# fails.
source flow/margam_cabac/route_layers.tcl
pin_access
set congestion $reports/congestion_global_route.rpt
file delete -force $congestion
global_route -congestion_iterations 100 -congestion_report_file $congestion -allow_congestion -verbose

# Overflow by area of the floorplan
# The band's west end holds the west-edge pins, and the staging gap passes
# the engine links between the inner staging SRAMs.
set core [$block getCoreArea]
set band_bottom [$core yMin]
set stage_boxes {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "cabac_engine"} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {[string match *u_stage_ram* [$inst getName]]} {
    lappend stage_boxes [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set stage_boxes [lsort -integer -index 0 $stage_boxes]
set gap_left [lindex $stage_boxes 1 1]
set gap_right [lindex $stage_boxes 2 0]
set stage_top [lindex $stage_boxes 0 2]
proc area_of {x y} {
  upvar core core band_bottom band_bottom gap_left gap_left gap_right gap_right stage_top stage_top \
    spine_left spine_left spine_right spine_right
  if {$y >= $band_bottom - 20000} {
    if {$x < [$core xMin] + 300000} {
      return band_west_end
    } elseif {$x >= $gap_left && $x <= $gap_right && $y <= $stage_top + 20000} {
      return staging_gap
    }
    return band
  }
  if {$x < $spine_left || $x > $spine_right} {
    return channels
  }
  if {$x < $spine_left + 20000 || $x > $spine_right - 20000} {
    return engine_edges
  }
  return spine
}
set overflow [dict create band_west_end {0 0} staging_gap {0 0} band {0 0} engine_edges {0 0} spine {0 0} channels {0 0}]
# The router writes the report only where it leaves overflow.
set text ""
if {[file exists $congestion]} {
  set handle [open $congestion]
  set text [read $handle]
  close $handle
}
foreach {all amount x1 y1 x2 y2} [regexp -all -inline \
  {overflow:([0-9]+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
  set area [area_of [expr {round(($x1 + $x2) * 500)}] [expr {round(($y1 + $y2) * 500)}]]
  lassign [dict get $overflow $area] cells total
  dict set overflow $area [list [incr cells] [expr {$total + $amount}]]
}
set total_overflow 0
dict for {area counts} $overflow {
  puts [format "congestion %s: %d gcell edges over capacity, overflow %d" $area {*}$counts]
  incr total_overflow [lindex $counts 1]
}
puts "congestion total overflow $total_overflow"
if {$total_overflow > 0} {
  write_db $stage_dir/5_1_grt_congested.odb
  error "global routing leaves $total_overflow of overflow: see $congestion"
}

# Clock detours
# A clock net that the router takes far round (run 18: 4.7 mm for a 0.5 mm
# net across the (m,n) table) breaks the balance by a nanosecond, which no
# later repair gets back. Its length is read from its guides, one gcell per
# guide less. Detours round the staging SRAMs of up to about 1 mm are listed
# and left to the balance on the global route; 2 mm beyond the span, about
# 0.25 ns behind a buf_8 at the slow corner, stops the stage.
proc check_clock_detours {name} {
  set worst {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    lappend worst [list [$net getName] [microns $span] [microns $length]]
  }
  set worst [lsort -real -decreasing -index 2 $worst]
  if {![llength $worst]} {
    error "no routed clock net found"
  }
  set detours 0
  foreach row $worst {
    lassign $row net span length
    if {$length > 2 * $span + 300} {
      puts [format "clock detour: %s, %.0f um routed for %.0f um of span" $net $length $span]
    }
    if {$length > $span + 2000} {
      incr detours
    }
  }
  lassign [lindex $worst 0] net span length
  puts [format "clock nets %s: longest %s, %.0f um routed for %.0f um of span" $name $net $length $span]
  return $detours
}
if {[check_clock_detours global_route]} {
  write_db $stage_dir/5_1_grt_detour.odb
  error "clock nets routed over 2 mm beyond their span: see the lines above"
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimate, only where it is short. The router's
# incremental pass opens before the edits, so that it knows every net that
# they make: with the edits ahead of it, the legalizer crashed the router on
# a new net (run 18, segfault in GlobalRouter::addDirtyNet).
global_route -start_incremental
estimate_wires global_routing
repair_design -verbose
set_dont_use [get_lib_cells {*/sg13g2_dlygate4sd1_1 */sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -verbose
global_connect
move_off_blocks
move_onto_rows
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Antennas that the abstract does show
repair_antennas_freed sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
check_antennas -report_file $reports/antennas_global_route.log
if {[check_clock_detours repair]} {
  error "clock nets routed over 2 mm beyond their span after the repairs: see the lines above"
}

estimate_wires global_routing
check_supplies 1
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_1_grt
