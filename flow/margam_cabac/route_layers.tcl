# margam_cabac global-route capacity
# Everything that joins the south half of the top to the north half passes
# the (m,n) table at mid-height, which blocks Metal1 to Metal4 over 417 of the
# spine's 548 um: the southern engines' links alone are about 360 nets. Across
# that strip the top keeps no reserve on Metal4 and little on Metal2, and
# elsewhere region adjustments take them back toward the usual reserves,
# which keep detailed routing fast. TopMetal1's tracks lie 2.28 um apart but
# its wires need 3.28 um, so 30% stay free.
# Metal5 is the only horizontal layer over the staging SRAMs, where the
# west-edge nets from the spine pass the north engines' corners.
# A region adjustment must not reach a gcell edge that has no capacity, as
# over the engines and SRAMs on the layers that they obstruct: the router then
# sets that edge's capacity to the reduction's wrapped value, 65,534 tracks
# (GRT-0114, "Underflow in reduce"), and routes freely across the macro.
# Until top run 26 every top run was routed so, with 44.8 million tracks of
# Metal2 and 45.0 million of Metal4 after adjustment against 0.48 million.
# The adjustments here cover only the parts of their region outside the
# macros, less a gcell, and Metal4 over the SRAMs is closed by an obstruction,
# which the detailed router obeys as well.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.3

set block [ord::get_db_block]
set core [$block getCoreArea]
proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# The macros' boxes, a gcell (7.2 um) larger on every side
set macro_boxes {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[microns [$box xMin]] - 7.2}] [expr {[microns [$box yMin]] - 7.2}] \
    [expr {[microns [$box xMax]] + 7.2}] [expr {[microns [$box yMax]] + 7.2}]]
}

# The rectangles of a region (x1 y1 x2 y2, um) outside the given boxes, by
# vertical slabs between the boxes' edges
proc free_rectangles {region boxes} {
  lassign $region x1 y1 x2 y2
  set xs [list $x1 $x2]
  foreach box $boxes {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
      if {$x > $x1 && $x < $x2} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set rectangles {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set covered {}
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $left && $bx2 >= $right && $by2 > $y1 && $by1 < $y2} {
        lappend covered [list [expr {max($by1, $y1)}] [expr {min($by2, $y2)}]]
      }
    }
    set bottom $y1
    foreach span [lsort -real -index 0 $covered] {
      lassign $span low high
      if {$low > $bottom} {
        lappend rectangles [list $left $bottom $right $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y2} {
      lappend rectangles [list $left $bottom $right $y2]
    }
  }
  return $rectangles
}

proc adjust_outside_macros {region layer adjustment} {
  foreach rectangle [free_rectangles $region $::macro_boxes] {
    set_global_routing_region_adjustment $rectangle -layer $layer -adjustment $adjustment
  }
}

# An obstruction on a layer, made once: the stages that source this file
# after global routing find it in the database.
proc close_layer {layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set box [list [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] [expr {round($x2 * 1000)}] \
    [expr {round($y2 * 1000)}]]
  foreach obstruction [$block getObstructions] {
    set existing [$obstruction getBBox]
    if {[$existing getTechLayer] eq $tech_layer && [list [$existing xMin] [$existing yMin] [$existing xMax] \
        [$existing yMax]] eq $box} {
      return
    }
  }
  odb::dbObstruction_create $block $tech_layer {*}$box
}

# Outside the strip
set table [[find_macro *u_mn_ram*] getBBox]
set strip_bottom [expr {[microns [$table yMin]] - 40.0}]
set strip_top [expr {[microns [$table yMax]] + 40.0}]
foreach {y1 y2} [list [microns [$core yMin]] $strip_bottom $strip_top [microns [$core yMax]]] {
  set region [list [microns [$core xMin]] $y1 [microns [$core xMax]] $y2]
  adjust_outside_macros $region Metal2 0.31
  adjust_outside_macros $region Metal4 0.1
}

# The SRAMs' Metal4 blockage leaves gaps only where their supply pins run, so
# no signal crosses an SRAM on Metal4.
foreach inst [block_macros] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    close_layer Metal4 [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }
}

# The clock trunk runs up the spine from its foot to the root on TopMetal1:
# Metal4 is closed in a strip along that run.
set foot [$block findInst clk_core_foot]
set root [$block findInst clk_core_root]
if {$foot ne "NULL" && $root ne "NULL"} {
  set x [microns [expr {([[$foot getBBox] xMin] + [[$foot getBBox] xMax]) / 2}]]
  adjust_outside_macros [list [expr {$x - 10.0}] [microns [[$foot getBBox] yMin]] \
    [expr {$x + 10.0}] [microns [[$root getBBox] yMax]]] Metal4 1.0
}

# The engines' abstract obstructs Metal1 to Metal5 up to the pin edge, which
# faces the spine, and leaves the 10 um margin on its other three sides open
# to the top's wires. On the die-edge side of the engines such
# a margin leads nowhere but round an engine: on run 20 the global router took
# three of engine 2's link nets from the band west along Metal5 and 1.6 mm
# down the margin along the die's west edge, 3 mm round where 2 mm through the
# spine would do, and left an overflow there. Those margins, and the strip
# between the core and the die's edge beside them, are closed from the south
# channel's top to the band, on every routing layer: with the strip open, top
# run 26 sent a channel 2 net from the spine 7.5 mm round by the south channel
# and the die's west edge to the band (-6.9 ns). The margins
# that face the spine, the channel between the engines and the south channel
# stay open. An obstruction closes them, since most of their gcells lie over
# the engines, where an adjustment would wrap.
set engine_boxes {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] eq "cabac_engine"} {
    lappend engine_boxes [$inst getBBox]
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {west east} {
  set y1 [microns [$core yMax]]
  set y2 [microns [$core yMin]]
  foreach box $engine_boxes {
    if {($side eq "west") == ([$box xMax] < $middle)} {
      set y1 [expr {min($y1, [microns [$box yMin]])}]
      set y2 [expr {max($y2, [microns [$box yMax]])}]
    }
  }
  set die [$block getDieArea]
  if {$side eq "west"} {
    set region [list [microns [$die xMin]] $y1 [expr {[microns [$core xMin]] + 11.52}] $y2]
  } else {
    set region [list [expr {[microns [$core xMax]] - 11.52}] $y1 [microns [$die xMax]] $y2]
  }
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    close_layer $layer {*}$region
  }
  puts "die-edge margin closed to routing: $side $region"
}
