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

# Outside the strip
set table [[find_macro *u_mn_ram*] getBBox]
set strip_bottom [expr {[microns [$table yMin]] - 40.0}]
set strip_top [expr {[microns [$table yMax]] + 40.0}]
foreach {y1 y2} [list [microns [$core yMin]] $strip_bottom $strip_top [microns [$core yMax]]] {
  set region [list [microns [$core xMin]] $y1 [microns [$core xMax]] $y2]
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.31
  set_global_routing_region_adjustment $region -layer Metal4 -adjustment 0.1
}

# The SRAMs' Metal4 blockage leaves gaps only where their supply pins run, so
# no signal crosses an SRAM on Metal4.
foreach inst [block_macros] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]] -layer Metal4 -adjustment 1.0
  }
}

# The clock trunk runs up the spine from its foot to the root on TopMetal1:
# Metal4 is closed in a strip along that run.
set foot [$block findInst clk_core_foot]
set root [$block findInst clk_core_root]
if {$foot ne "NULL" && $root ne "NULL"} {
  set x [microns [expr {([[$foot getBBox] xMin] + [[$foot getBBox] xMax]) / 2}]]
  set_global_routing_region_adjustment [list [expr {$x - 10.0}] [microns [[$foot getBBox] yMin]] \
    [expr {$x + 10.0}] [microns [[$root getBBox] yMax]]] -layer Metal4 -adjustment 1.0
}
