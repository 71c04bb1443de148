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

# Diodes beside pins
# check_antennas sees the engine and the SRAMs only as abstracts, so it can't
# tell on which layer the wires behind their pins join a gate. A diode protects
# a gate only from the lowest metal that joins them, so each one stands right
# beside the pin or gate that it guards, where the router joins it on the
# lowest layers. Detailed placement then takes it to the nearest free site.
proc place_diode {net x y prefix} {
  global diode_counts
  dict incr diode_counts $prefix
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master ${prefix}_[dict get $diode_counts $prefix]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # odb refuses a new connection to a dont_touch net (ODB-0373)
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}

# Signal inputs on the net, other than diodes and tie-driven pins
proc guarded_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
      return {}
    }
    if {[$iterm isInputSignal] && [$master getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Each input port of the level: one diode beside its pin inside the core and
# one beside every gate on its net
proc port_input_diodes {prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]
  set height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [guarded_loads $net]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    place_diode $net $x $y $prefix
    foreach load $loads {
      if {![[[$load getInst] getMaster] isBlock]} {
        lassign [[$load getInst] getLocation] x y
        place_diode $net $x $y $prefix
      }
    }
  }
}

# Each signal input of a macro: one diode outside the macro's keep-out of GAP
# um, facing the pin. A pin whose driver stands within NEAR um of it gets none,
# since that driver's diffusion joins the pin's wire as low as a diode would.
proc macro_input_diodes {inst gap prefix {near 0}} {
  set gap [expr {round($gap * 1000)}]
  set near [expr {round($near * 1000)}]
  set width [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]
  set height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}
        || [guarded_loads $net] eq ""} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set driven_near 0
    foreach driver [$net getITerms] {
      set box [$driver getBBox]
      if {[$driver isOutputSignal] && abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2) < $near} {
        set driven_near 1
      }
    }
    if {$driven_near} {
      continue
    }
    set sides [list \
      [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $gap - $height}]] \
      [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $gap}]] \
      [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap - $width}] $y] \
      [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $gap}] $y]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
    place_diode $net {*}$nearest $prefix
  }
}
