# margam_cabac: cells that a repair left where no row is
# The south channel under the southern engines and the channel between the
# engine rows have rows only in a few short pockets. A repair buffer on a net
# that runs along such a channel lands there, and the legalizer, which
# searches about 500 sites and 100 rows around a cell, finds no free site
# within reach: top run 52 stopped in the global-route stage's repair on one
# buffer of repair_design at (815, 26) um, on rst_core_n's branch to the west
# end (DPL-0036), and top run 32 moved a buffer of the same net 851 um.
# Each such cell moves to the nearest point of a row at least ROWS_MIN_WIDTH
# wide, where the legalizer then finds room. Called after move_off_blocks and
# before detailed_placement.
set ::rows_min_width 100.0

proc move_onto_rows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set y0 [$core yMin]
  set min_width [expr {round($::rows_min_width * 1000)}]
  set row_height 0
  set segments [dict create]
  set wide {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    if {[$box dx] >= $min_width} {
      lappend wide [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }
  if {$row_height == 0 || ![llength $wide]} {
    error "move_onto_rows: the block has no rows at least $::rows_min_width um wide"
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set row_y [expr {$y0 + (($y - $y0) / $row_height) * $row_height}]
    set on_row 0
    if {[dict exists $segments $row_y]} {
      foreach segment [dict get $segments $row_y] {
        lassign $segment x1 x2
        if {$x >= $x1 && $x + $width <= $x2} {
          set on_row 1
          break
        }
      }
    }
    if {$on_row} {
      continue
    }
    set best {}
    set best_distance {}
    foreach segment $wide {
      lassign $segment x1 sy x2
      set nx [expr {min(max($x, $x1), $x2 - $width)}]
      set distance [expr {abs($nx - $x) + abs($sy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best_distance $distance
        set best [list $nx $sy]
      }
    }
    puts [format "moved onto a row: %s (%s) from (%.2f, %.2f) by %.1f um" [$inst getName] [$master getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_distance / 1000.0}]]
    $inst setLocation {*}$best
    incr moved
  }
  puts "cells moved onto rows: $moved"
}
