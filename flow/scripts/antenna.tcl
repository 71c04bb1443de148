# Fill and antenna repair of routed stages

# Fill cells of the level's ORFS configuration. Decap cells are left out, since
# they break Metal1 spacing (M1.b) on this kit.
proc fill_cells {} {
  if {![regexp -line {^export FILL_CELLS\s*=\s*(.+)$} $::config_text -> cells]} {
    error "flow/$::level/config.mk sets no FILL_CELLS"
  }
  return $cells
}

# Antenna repair with every dont_touch net freed for the step: the top's clock
# structure is held from other repairs, and a diode on it would stop this one
# (ODB-0373).
proc repair_antennas_freed {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas {*}$args
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# A detailed route with the wires of the HELD nets FIXED, so that the router
# keeps them, and ROUTED again after it, since the antenna repair cannot read a
# FIXED wire (ANT-0016). A caller that holds nets sources
# flow/scripts/wire_type.tcl.
proc route_holding {route_args {held {}}} {
  foreach net $held {
    set_wire_type $net FIXED
  }
  detailed_route {*}$route_args
  foreach net $held {
    set_wire_type $net ROUTED
  }
}

# Rounds of antenna repair on a routed design, each reported to LOG_round.log.
# Diodes need room, so the fill makes way for them and comes back before the
# router runs again, with the HELD nets kept.
proc antenna_rounds {rounds route_args log {held {}}} {
  for {set round 1} {$round <= $rounds && [check_antennas -report_file ${log}_$round.log]} {incr round} {
    remove_fillers
    repair_antennas_freed sg13g2_antennanp -iterations 1 -ratio_margin 10
    global_connect
    filler_placement [fill_cells]
    check_placement -verbose
    route_holding $route_args $held
  }
}
