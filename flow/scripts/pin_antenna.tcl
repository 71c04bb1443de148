source flow/scripts/wire_type.tcl

# Antenna figures of a level's pins in its abstract
# The abstract gets, for each signal pin, the gate and diffusion area that its
# net reaches inside (from the kit's cell abstracts) and the net's own metal
# area on each layer, so that the router of the level above sees the block's
# side of every net that it joins to a pin. Every port drives or is driven by a buffer or a
# tie cell, so a pin that reaches anything without figures stops the stage.
proc pin_antenna_figures {lef_file} {
  set cell_areas {}
  set handle [open $::platform_dir/lef/sg13g2_stdcell.lef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
      dict set cell_areas $macro $pin $kind $area
    }
  }
  close $handle

  set block [ord::get_db_block]
  set pin_lines {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set areas {GATE 0.0 DIFF 0.0}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set mterm [[$iterm getMTerm] getName]
      if {![dict exists $cell_areas $master $mterm]} {
        error "views: $master/$mterm on [$bterm getName] has no antenna figures"
      }
      dict for {kind area} [dict get $cell_areas $master $mterm] {
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
      }
    }

    # metal area of the net's wires, layer by layer
    set metal {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set previous {}
      foreach op [wire_paths $wire] {
        switch [lindex $op 0] {
          PATH {
            set layer [lindex $op 1]
            set previous {}
          }
          POINT - POINT_EXT {
            set point [lrange $op 1 2]
            if {$previous ne ""} {
              set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
              dict incr metal [$layer getName] [expr {$length * [$layer getWidth]}]
            }
            set previous $point
          }
          VIA - TECH_VIA {
            set via [lindex $op 1]
            set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
          }
        }
      }
    }

    set lines {}
    foreach layer [lsort -dictionary [dict keys $metal]] {
      lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [expr {[dict get $metal $layer] / 1e6}] $layer]
    }
    if {[dict get $areas DIFF] > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" [dict get $areas DIFF]]
    }
    if {[dict get $areas GATE] > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" [dict get $areas GATE]]
    }
    dict set pin_lines [$bterm getName] $lines
  }

  # The figures go after each pin's USE statement.
  set handle [open $lef_file]
  set lef [split [read $handle] "\n"]
  close $handle
  set output {}
  set pin ""
  foreach line $lef {
    lappend output $line
    if {[regexp {^  PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s+USE\s} $line] && [dict exists $pin_lines $pin]} {
      lappend output {*}[dict get $pin_lines $pin]
      dict unset pin_lines $pin
    }
  }
  if {[llength [dict keys $pin_lines]] > 0} {
    error "views: no LEF pin for [llength [dict keys $pin_lines]] ports, the first [lindex [dict keys $pin_lines] 0]"
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
}
