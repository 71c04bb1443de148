# West-end logic of the band
# Timing-driven placement pulls the AHB-Lite slave, the register file, the fab
# side of the mailboxes, the reset flags and the rate-control status into the
# spine, some 1.4 mm from their pins on the west edge. A placement region,
# fenced or only suggested, stops timing-driven placement (RSZ-2008), so their
# cells are moved to the band's west end after global placement instead,
# keeping their arrangement. Moved into all of the band above staging SRAM 0
# and legalized there, they displaced channel 0's logic, which cost 1.9 ns.
# So they take a box of their own near the west edge, sized to their area at
# WEST_DENSITY, and the caller holds them there while global placement places
# the rest again around them. The moved cells are left in ::west_moved.
# A box that filled the strip above staging SRAM 0 at the west edge stood in
# the way of every west-end wire and of the pins' escape, and the global route
# overflowed across it (top runs 39 to 42). So the box can start WEST_OFFSET
# microns in from the core's edge and take only the upper WEST_HEIGHT share of
# the strip, which leaves the lower part to the wires that pass.
set block [ord::get_db_block]
set core [$block getCoreArea]
set stage_box [[find_macro *u_channel0*u_stage_ram*] getBBox]
set engine_box [[find_macro u_engine0] getBBox]
if {[$stage_box yMin] < [$engine_box yMax]} {
  error "staging SRAM 0 is not in the band above u_engine0"
}

# Target box: from the first row over staging SRAM 0 (or the share of the
# strip's rows below the core's top) to the core's top, and from the core's
# west edge (or WEST_OFFSET east of it) as far east as the cells' area at
# WEST_DENSITY needs (computed below, once the cells are known).
set site 480
set row_height 3780
set west_x1 [$core xMin]
if {[info exists ::env(WEST_OFFSET)] && $::env(WEST_OFFSET) ne ""} {
  set west_x1 [expr {$west_x1 + round($::env(WEST_OFFSET) * 1000.0 / $site) * $site}]
}
set west_y1 [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$stage_box yMax] && [$box xMin] < [$stage_box xMax] && [$box xMax] > [$stage_box xMin]} {
    set west_y1 [expr {min($west_y1, [$box yMin])}]
  }
}
set west_y2 [$core yMax]
if {[info exists ::env(WEST_HEIGHT)] && $::env(WEST_HEIGHT) ne ""} {
  set strip_rows [expr {($west_y2 - $west_y1) / $row_height}]
  set west_y1 [expr {$west_y1 + int($strip_rows * (1.0 - $::env(WEST_HEIGHT))) * $row_height}]
}

# Cells to move
# Every cell of the instances named in WEST_MODULES (flow/top.mk), or every
# cell whose name matches one of them as a pattern.
set west_modules $::env(WEST_MODULES)
set west_cells {}
set west_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set member 0
  foreach module $west_modules {
    if {[string match "$module/*" $name] || [string match $module $name]} {
      set member 1
      break
    }
  }
  if {$member && [$inst getPlacementStatus] eq "PLACED"} {
    lappend west_cells $inst
    set master [$inst getMaster]
    set west_area [expr {$west_area + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  }
}
if {![llength $west_cells]} {
  error "no placed cell belongs to any of WEST_MODULES ($west_modules)"
}

set west_x2 [expr {$west_x1 + round($west_area / $::env(WEST_DENSITY) / (($west_y2 - $west_y1) / 1000.0) * 1000)}]
if {$west_x2 > [$stage_box xMax]} {
  error "the west-end cells need more than the band above staging SRAM 0"
}

# Top-level buffers and inverters that placement put on the nets of these
# cells go with them, a connected group of them at a time, when every other
# pin that the group reaches is on a moved cell or a west-edge port.
set moved [dict create]
foreach inst $west_cells {
  dict set moved $inst 1
}
set west_ports {^(ahb_|rc_|irq$|clk_fab$|rst_fab_n$)}
set repeaters [dict create]
foreach inst [$block getInsts] {
  if {[string first / [$inst getName]] < 0 && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    dict set repeaters $inst 1
  }
}
set seen [dict create]
set followers {}
foreach start [dict keys $repeaters] {
  if {[dict exists $seen $start]} {
    continue
  }
  dict set seen $start 1
  set group [list $start]
  set pending [list $start]
  set local 1
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[dict exists $repeaters $other_inst]} {
          if {![dict exists $seen $other_inst]} {
            dict set seen $other_inst 1
            lappend group $other_inst
            lappend pending $other_inst
          }
        } elseif {![dict exists $moved $other_inst]} {
          set local 0
        }
      }
      foreach bterm [$net getBTerms] {
        if {![regexp $west_ports [$bterm getName]]} {
          set local 0
        }
      }
    }
  }
  if {$local} {
    lappend followers {*}$group
  }
}

# Row fill
# The cells go into the box's rows in the order of their first-pass height,
# and along each row in the order of their first-pass x, spaced out to
# WEST_DENSITY. So they keep their arrangement and never overlap. Mapped
# straight into the box, clamped cells piled up at its edges, and the second
# pass could never empty those bins: it blew apart at an overflow of 0.30.
# A row ends where the running width passes its share of the total, so no
# row's shortfall piles up in the last one, and the widest row sets the
# spacing, so that no row runs past the box.
set row_count [expr {($west_y2 - $west_y1) / $row_height}]
set total_width 0
foreach inst $west_cells {
  incr total_width [[$inst getMaster] getWidth]
}
set row_capacity [expr {double($total_width) / $row_count}]
set items [lsort -integer -index 2 [lmap inst $west_cells {list $inst {*}[$inst getLocation]}]]
set rows {}
set current {}
set used 0
set placed 0
set widest 0
foreach item $items {
  set width [[[lindex $item 0] getMaster] getWidth]
  if {$placed + $width > ([llength $rows] + 1) * $row_capacity && [llength $current] && [llength $rows] < $row_count - 1} {
    lappend rows $current
    set widest [expr {max($widest, $used)}]
    set current {}
    set used 0
  }
  lappend current $item
  incr used $width
  incr placed $width
}
lappend rows $current
set widest [expr {max($widest, $used)}]
set spread [expr {double($west_x2 - $west_x1 - $site) / $widest}]
set row 0
foreach cells $rows {
  set y [expr {$west_y1 + $row * $row_height}]
  set offset 0
  foreach item [lsort -integer -index 1 [lmap item $cells {list [lindex $item 0] [lindex $item 1]}]] {
    set inst [lindex $item 0]
    set x [expr {$west_x1 + int($offset * $spread / $site) * $site}]
    $inst setLocation $x $y
    incr offset [[$inst getMaster] getWidth]
  }
  incr row
}

# Each follower goes to the middle of the pins that it connects, twice over,
# so that a chain of them spreads along its wire.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $followers {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      set x [expr {min(max($sum_x / $count, $west_x1), $west_x2)}]
      set y [expr {min(max($sum_y / $count, $west_y1), $west_y2)}]
      $inst setLocation $x $y
    }
  }
}
puts [format "west end: %d cells (%.0f um2) and %d buffers moved into (%.2f %.2f) (%.2f %.2f)" \
  [llength $west_cells] $west_area [llength $followers] \
  [expr {$west_x1 / 1000.0}] [expr {$west_y1 / 1000.0}] [expr {$west_x2 / 1000.0}] [expr {$west_y2 / 1000.0}]]

set ::west_moved [concat $west_cells $followers]
