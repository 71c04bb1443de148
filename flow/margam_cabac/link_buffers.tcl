# Link buffers below the staging row
# Timing-driven placement buffers the long links from the channels to the
# engines along their straight lines, and the buffers that land on a staging
# SRAM are legalized onto the band's side of the row. Their nets to the engine
# pins then start in the band, cross the row on TopMetal1 and run down the
# engine's inner edge, where the global router of the whole run on b73960a
# took them over the engine's corner and left 16 of overflow. Each buffer in
# the band that drives only engine pins moves to the spine, just below the
# staging row and beside the engine edge of its load, so its output net stays
# in the spine and only its input net crosses the row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set band_bottom [$core yMin]
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] eq "cabac_engine"} {
    set box [$inst getBBox]
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    if {[$box xMax] < $middle} {
      set spine_left [$box xMax]
    } else {
      set spine_right [$box xMin]
    }
  }
}

set link_moved 0
set offset 15000
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set output [[$inst findITerm X] getNet]
  if {$y < $band_bottom || $output eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "cabac_engine"} {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] ok pin_x pin_y
  if {$pin_x < $middle} {
    set x [expr {$spine_left + $offset}]
  } else {
    set x [expr {$spine_right - $offset - [[$inst getMaster] getWidth]}]
  }
  $inst setLocation $x [expr {$band_bottom - $offset}]
  incr link_moved
}
puts "link buffers: $link_moved moved below the staging row"
