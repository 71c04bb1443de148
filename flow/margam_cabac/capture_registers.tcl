# Capture registers at the staging SRAMs' pins
# The plan takes every SRAM read port straight into a register at the macro's
# pins, since an SRAM output may drive only 64 fF. Timing-driven placement
# pulls these registers toward the logic that they feed (a channel's engine
# link, up to 1.3 mm away on top run 19), so each output's net ran long and
# its SRAM pin drove a buffer tree over the limit. Each register whose D input
# an SRAM output drives, alone or through buffers and inverters that nothing
# else loads, moves to just outside the macro beside that pin; the buffers
# are left to the repair, which no longer needs them. The moved registers are
# left in ::capture_moved.
set block [ord::get_db_block]
set ::capture_moved {}
set skipped {}
proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
foreach macro [block_macros] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    # Sinks through repeaters
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
      set next [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach sink [$next getITerms] {
        if {[$sink isOutputSignal]} {
          continue
        }
        set inst [$sink getInst]
        if {[repeater $inst]} {
          lappend pending [[$inst findITerm X] getNet]
        } else {
          lappend sinks $sink
        }
      }
      if {[llength [$next getBTerms]]} {
        lappend sinks port
      }
    }
    set name "[$macro getName]/[[$iterm getMTerm] getName]"
    if {[llength $sinks] != 1 || [lindex $sinks 0] eq "port" ||
        [[[[lindex $sinks 0] getInst] getMaster] findMTerm CLK] eq "NULL" ||
        [[[lindex $sinks 0] getMTerm] getName] ne "D"} {
      lappend skipped $name
      continue
    }
    set register [[lindex $sinks 0] getInst]
    # Just outside the macro's edge nearest the pin, beyond its halo
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set edges [list [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north \
      [expr {$pin_x - [$box xMin]}] west [expr {[$box xMax] - $pin_x}] east]
    set halo 13000
    switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
      north { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $halo}] }
      south { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $halo - $height}] }
      west { set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$pin_y - $height / 2}] }
      east { set x [expr {[$box xMax] + $halo}]; set y [expr {$pin_y - $height / 2}] }
    }
    $register setLocation $x $y
    lappend ::capture_moved $register
  }
}
puts "capture registers: [llength $::capture_moved] moved to their SRAM pins, [llength $skipped] SRAM outputs\
  without a register of their own [lrange $skipped 0 3]"
