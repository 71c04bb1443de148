# margam_cabac floorplan: band, spine, engines 2x2, SRAMs, channels and pins
source flow/scripts/stage.tcl
open_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]

# Netlist clean-up
# Yosys buffers go before placement. Constants get one tie cell per load.
remove_buffers
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

proc site_floor {x} {
  return [expr {floor($x / 0.48) * 0.48}]
}
proc site_ceil {x} {
  return [expr {ceil($x / 0.48) * 0.48}]
}
proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}
proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}

# Outline
# The engines sit 2x2, flush with the core's west and east edges. Plain channels
# of 29.82 um lie between the north and south engines of a column and between the
# south engines and the die's south edge. The band runs along the north edge above
# the north engines, and the spine between the engine columns from the band to
# the south edge. The band grows a row at a time, and for each band the width
# is tried from the narrowest that keeps the outline within 0.3% of 3:2, so
# that the top's cells and SRAMs come within a row's worth of area under the
# utilization target over the band and the spine. A row of band moves the
# utilization by about a point, the width by a tenth of one at a time. The
# area comes from the synthesized netlist with scan flops and an allowance for
# placement repair.
set engine_master [[ord::get_db] findMaster cabac_engine]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
set margin_x 10.08
set margin_y 11.34
set channel 29.82
set engines_top [expr {2 * ($channel + $engine_height)}]
set column [expr {$engines_top - $margin_y}]
set target $::env(TOP_UTILIZATION)
set placed_area [placed_area]

proc outline {band width} {
  upvar margin_x margin_x margin_y margin_y engines_top engines_top engine_width engine_width column column
  set height [expr {round(($engines_top + $band + $margin_y) / 3.78) * 3.78}]
  set band [expr {$height - $margin_y - $engines_top}]
  set spine [expr {$width - 2 * $margin_x - 2 * $engine_width}]
  set area [expr {($width - 2 * $margin_x) * $band + $spine * $column}]
  return [list $width $height $band $spine $area]
}

# The spine is at least 555 um wide. At 550.56 um (run 17) the north-east
# engine's output link left 6 gcell edges of overflow where it turns north
# past the band's corner, and at 555.36 um (run 14) it routed.
set spine_min 555.0
set band 150.0
set found 0
while {!$found} {
  set height [expr {round(($engines_top + $band + $margin_y) / 3.78) * 3.78}]
  set width [expr {ceil(max($height * 1.497, 2 * ($margin_x + $engine_width) + $spine_min) / 0.48) * 0.48}]
  while {$width <= $height * 1.503} {
    if {[lindex [outline $band $width] 4] * $target >= $placed_area} {
      set found 1
      break
    }
    set width [expr {$width + 0.48}]
  }
  if {!$found} {
    set band [expr {$band + 3.78}]
  }
}
lassign [outline $band $width] width height band spine top_area
if {$spine < 460.0} {
  error [format "a %.2f um spine is narrower than the (m,n) table and its channels" $spine]
}
puts [format "top: %.0f um2 of cells and SRAMs, band %.2f um, spine %.2f um, die %.2f x %.2f um, %.1f%% estimated" \
  $placed_area $band $spine $width $height [expr {100.0 * $placed_area / $top_area}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source flow/scripts/tracks.tcl
source flow/scripts/route_layers.tcl

set core_left $margin_x
set core_right [expr {$width - $margin_x}]
set core_bottom $margin_y
set core_top [expr {$height - $margin_y}]
set spine_left [expr {$core_left + $engine_width}]
set spine_right [expr {$spine_left + $spine}]
set band_bottom $engines_top

# Engines
# Pins face the spine: the west copies are R0, the east copies MY. Rows of the
# engines lie on the 0.42 um track grid, so their Metal3 pins meet the top's tracks.
set south_row $channel
set north_row [expr {$channel + $engine_height + $channel}]
foreach {name orient x y} [list \
  u_engine0 R0 $core_left $north_row \
  u_engine1 MY $spine_right $north_row \
  u_engine2 R0 $core_left $south_row \
  u_engine3 MY $spine_right $south_row] {
  place_macro -macro_name [[find_macro $name] getName] -orientation $orient -exact -location [list $x $y]
  puts [format "engine %s %s at (%.2f, %.2f)" $name $orient $x $y]
}

# Staging SRAMs
# One row along the band's bottom, pins facing north (MX) into the AXI masters.
# The inner slots hold the channels of the southern engines, whose links are the
# longest. The outer SRAMs keep to the core's edges, 12 um from their neighbours,
# so that the gap between the inner two, over the spine, is as wide as we can make
# it: the engine links pass there on Metal2 and Metal4, and over the SRAMs on
# TopMetal1.
# The lowest west pins route up beside the west SRAM, between the core and the
# die's edge. A passage of 30 um beside it (up to top run 32) narrowed the gap
# by as much, and the global route overflowed at the gap's west side, where the
# wires from the spine's north end turn into the band's west half.
# The row stands two cell rows above the engines' top edge. The links of the
# north engines run under it towards the outer channels, in the engines' 10.7 um
# top margin, and with the SRAMs on that edge the margin's one gcell row at the
# spine overflowed (the whole run on b73960a). The lift gives that passage
# 25.8 um, and no cell row lies in it, inside the macros' halo. At 18 um the
# global route passed once and then overflowed at the passage's entrance with
# the tree stage's next change, since the macros' edges leave only two full
# gcell rows in it.
set stage_lift 15.12
set stage_master [[find_macro *u_channel0*u_stage_ram*] getMaster]
set stage_width [microns [$stage_master getWidth]]
set stage_height [microns [$stage_master getHeight]]
set stage_spacing 12.0
set slot_x [list \
  [site_ceil $core_left] \
  [site_ceil [expr {$core_left + $stage_width + $stage_spacing}]] \
  [site_floor [expr {$core_right - 2 * $stage_width - $stage_spacing}]] \
  [site_floor [expr {$core_right - $stage_width}]]]
foreach channel_index {0 2 3 1} x $slot_x {
  set macro [find_macro *u_channel${channel_index}*u_stage_ram*]
  set y [expr {$band_bottom + $stage_lift}]
  place_macro -macro_name [$macro getName] -orientation MX -exact -location [list $x $y]
  set stage_x($channel_index) $x
  puts [format "staging %d MX at (%.2f, %.2f)" $channel_index $x $y]
}
set gap_left [expr {$stage_x(2) + $stage_width}]
set gap_right $stage_x(3)
set stage_top [expr {$band_bottom + $stage_lift + $stage_height}]
puts [format "staging gap over the spine: %.2f um" [expr {$gap_right - $gap_left}]]

# (m,n) table
# In the spine, just above mid-height, pins facing south into the context
# initializer and the scheduler, which sit at mid-height, equally far from all
# four engines.
set mn_ram [find_macro *u_ctx_init*u_mn_ram*]
set mn_width [microns [[$mn_ram getMaster] getWidth]]
set mn_height [microns [[$mn_ram getMaster] getHeight]]
set middle [expr {($core_bottom + $band_bottom) / 2}]
set mn_x [expr {round(($spine_left + $spine_right - $mn_width) / 2 / 0.48) * 0.48}]
set mn_y [expr {round(($middle + 20.0) / 0.42) * 0.42}]
place_macro -macro_name [$mn_ram getName] -orientation R0 -exact -location [list $mn_x $mn_y]
puts [format "(m,n) table R0 at (%.2f, %.2f), side channels %.2f um" $mn_x $mn_y [expr {$mn_x - $spine_left}]]

foreach macro [block_macros] {
  $macro setPlacementStatus FIRM
}

# Keep-outs and channels
# Rows are cut 12 um around every macro, and taken out of the plain channels,
# apart from a pocket at the southwest corner for the clk_core and rst_core_n
# input buffers.
set halo 12.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows that meet the box lose the part inside it.
proc remove_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2] ||
        [$box xMax] <= [dbu $x1] || [$box xMin] >= [dbu $x2]} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {([dbu $x1] - $left) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site $left $y $orient HORIZONTAL $left_sites $step
    }
    set start [expr {$left + (([dbu $x2] - $left + $step - 1) / $step) * $step}]
    set right_sites [expr {($right - $start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_right $site $start $y $orient HORIZONTAL $right_sites $step
    }
  }
}

# A second pocket halfway along the south channel takes a clk_core trunk
# buffer. Its row gets supplies only where it meets a VDD and a VSS strap of
# TopMetal1 (flow/margam_cabac/pdn.tcl: 13.6 um offset, 37.8 um apart), so it
# spans two of them. A hard blockage keeps it empty until the tree stage.
set pocket 60.0
set strap_step 37.8
set strap_first [expr {$core_left + 13.6}]
set channel_middle [expr {($core_left + $pocket + $spine_left) / 2}]
set strap [expr {$strap_first + floor(($channel_middle - $strap_first) / $strap_step) * $strap_step}]
set trunk_left [site_floor [expr {$strap - 6.0}]]
set trunk_right [site_ceil [expr {$strap + $strap_step + 6.0}]]
foreach {x1 y1 x2 y2} [list \
  [expr {$core_left + $pocket}] $core_bottom $trunk_left $south_row \
  $trunk_right $core_bottom $spine_left $south_row \
  $spine_right $core_bottom $core_right $south_row \
  $core_left [expr {$south_row + $engine_height}] $spine_left $north_row \
  $spine_right [expr {$south_row + $engine_height}] $core_right $north_row] {
  remove_rows $x1 $y1 $x2 $y2
}

set trunk_pocket [odb::dbBlockage_create $block [dbu $trunk_left] [dbu $core_bottom] [dbu $trunk_right] \
  [dbu [expr {$south_row - $halo}]]]
puts [format "trunk pocket in the south channel: x %.2f to %.2f" $trunk_left $trunk_right]

# The placer would fill the staging gap with logic, and global routing then
# overflows at its mouths. A soft blockage keeps global placement out of it,
# 20 um beyond each mouth; repair may still put buffers there.
# The channels beside the (m,n) table stay open to global placement, which
# reads any blockage as a full one. Closed too, they and the table cut the
# spine in two, and the northern half with the band filled up to the target
# density while the southern half stayed nearly empty: global placement then
# diverged in every top run up to 24 (runs/top_placement.rst). Placement leaves
# those channels nearly empty on its own (top run 25).
set mouth 20.0
set blockage [odb::dbBlockage_create $block [dbu $gap_left] [dbu [expr {$band_bottom - $mouth}]] \
  [dbu $gap_right] [dbu [expr {$stage_top + $mouth}]]]
$blockage setSoft

# Pins
# AXI master i runs along the north edge above its staging SRAM, channel by channel.
set axi_order {arid araddr arlen arsize arburst arlock arcache arprot arqos arvalid arready
  rid rdata rresp rlast rvalid rready awid awaddr awlen awsize awburst awlock awcache awprot awqos
  awvalid awready wdata wstrb wlast wvalid wready bid bresp bvalid bready}
foreach channel_index {0 1 2 3} {
  set names {}
  foreach suffix $axi_order {
    lappend names axi${channel_index}_$suffix
  }
  set x [site_ceil [expr {$stage_x($channel_index) + 10.0}]]
  set place [place_pin_run Metal2 $x $height 2.4 0 $names]
  if {[lindex $place 0] > $stage_x($channel_index) + $stage_width} {
    error "AXI master $channel_index pins run past its staging SRAM"
  }
}

# AHB-Lite, interrupt, rate control and the fabric clock on the west edge of the band
set west_names {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_haddr ahb_hwdata
  ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp irq clk_fab rst_fab_n rc_valid rc_engine rc_slice_index}
set top_y [expr {floor(($core_top - 10.0) / 0.42) * 0.42}]
set place [place_pin_run Metal3 0 $top_y 0 -1.68 $west_names]
if {[lindex $place 1] < $band_bottom + $halo} {
  error "west pins run below the band"
}

# clk_core and rst_core_n at the southwest corner, beside the chip's clock pad
place_pin_run Metal2 [expr {$core_left + 10.08}] 0 10.08 0 {clk_core rst_core_n}

# Scan at the south edge, at the spine's foot
set scan_count [expr {[llength [bterms_matching scan_in]] + [llength [bterms_matching scan_out]] + 2}]
set x [site_floor [expr {($spine_left + $spine_right) / 2 - $scan_count * 2.4 / 2}]]
place_pin_run Metal2 $x 0 2.4 0 {scan_en test_mode scan_in scan_out}
check_pins_placed

# Pins per edge
array set edge_pins {north 0 west 0 south 0 east 0}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list [expr {$height - $y}] north $x west $y south [expr {$width - $x}] east]
  incr edge_pins([lindex [lsort -real -stride 2 -index 0 $distances] 1])
}
foreach edge {north west south east} {
  puts "pins $edge $edge_pins($edge)"
}

report_design_area
save_stage 2_1_floorplan
