# Timing view of a routed level at one corner, from its extracted parasitics, and its abstract
# The SDC is read without drivers (TIMING_VIEWS), since write_timing_model
# would count the clock pin's driver into every arc, and with one corner
# loaded, since with several every view takes the slow clock-to-output.
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/pin_antenna.tcl
open_stage $stage_dir/$::env(VIEW_STAGE).odb
set corner $::env(VIEW_CORNER)
read_spef $stage_dir/$::env(VIEW_STAGE)_$corner.spef
read_constraints
file mkdir $::env(BLOCK_VIEWS)
write_timing_model -library_name ${level}_$corner $::env(BLOCK_VIEWS)/${level}_$corner.lib
report_clock_min_period

# Abstract
# The block is obstructed on every layer that it uses. On Metal3 the top
# reaches each pin from outside along the pin's own track: the strip between
# the core and the east edge is obstructed except for a lane around each pin,
# in which only the block's wires of other nets are obstructed. On TopMetal1
# only the supply straps are, so that the top can route over the engine
# between them. The abstract states no symmetry, which would forbid the
# mirrored copies (MY) at the top. The block has no orientation-dependent
# content, so we add it.
if {$corner eq "slow"} {
  set lef $::env(BLOCK_VIEWS)/$level.lef
  set exact_lef $stage_dir/$::env(VIEW_STAGE)_exact.lef
  write_abstract_lef -bloat_occupied_layers $lef
  write_abstract_lef -bloat_factor 0 $exact_lef

  # Pin lanes, 0.42 um (two spacings) beyond each pin's edges
  set die [[ord::get_db_block] getDieArea]
  set die_right [expr {[$die xMax] / 1000.0}]
  set die_top [expr {[$die yMax] / 1000.0}]
  set pin_left $die_right
  set lanes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "Metal3"} {
          set pin_left [expr {min($pin_left, [$box xMin] / 1000.0)}]
          lappend lanes [list [expr {[$box yMin] / 1000.0 - 0.42}] [expr {[$box yMax] / 1000.0 + 0.42}] \
            [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
      }
    }
  }
  set lanes [lsort -real -index 0 $lanes]

  # Metal3 east of the pins' inner edge, outside the lanes
  set strip_obs {}
  set bottom 0.0
  foreach lane $lanes {
    lassign $lane lane_bottom lane_top
    if {$lane_bottom > $bottom} {
      lappend strip_obs [format "     RECT  %.3f %.3f %.3f %.3f ;" $pin_left $bottom $die_right $lane_bottom]
    }
    set bottom [expr {max($bottom, $lane_top)}]
  }
  lappend strip_obs [format "     RECT  %.3f %.3f %.3f %.3f ;" $pin_left $bottom $die_right $die_top]

  # In the lanes, the block's wires that do not touch the lane's pin
  set exact_obs {Metal3 {} TopMetal1 {}}
  set handle [open $exact_lef]
  set in_obs 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      if {$layer eq "TopMetal1"} {
        dict lappend exact_obs $layer "     RECT  $x1 $y1 $x2 $y2 ;"
      } elseif {$layer eq "Metal3" && $x2 > $pin_left} {
        foreach lane $lanes {
          lassign $lane lane_bottom lane_top pin_bottom pin_top
          if {$y2 > $lane_bottom && $y1 < $lane_top && ($y2 < $pin_bottom || $y1 > $pin_top)} {
            dict lappend exact_obs $layer "     RECT  [expr {max($x1, $pin_left)}] $y1 $x2 $y2 ;"
          }
        }
      }
    }
  }
  close $handle
  file delete $exact_lef

  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set text {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend text $line
      if {$layer eq "TopMetal1"} {
        lappend text {*}[dict get $exact_obs TopMetal1]
      } elseif {$layer eq "Metal3"} {
        lappend text {*}$strip_obs {*}[dict get $exact_obs Metal3]
      }
      continue
    } elseif {$in_obs && $layer eq "TopMetal1" && [regexp {^\s*RECT} $line]} {
      continue
    } elseif {$in_obs && $layer eq "Metal3" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      set line "     RECT  $x1 $y1 [expr {min($x2, $pin_left)}] $y2 ;"
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    lappend text $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} [join $text "\n"]]
  close $handle
  pin_antenna_figures $lef
}
