# margam_cabac clock trees
source flow/scripts/stage.tcl
source flow/margam_cabac/rows.tcl
open_stage $stage_dir/3_4_detail.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}
proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}

# Geometry from the engines
# The spine lies between the engine columns, and the band above the north
# engines. The tree's root sits in the spine at mid-height, level with the
# gap between the north and south engines.
set spine_left [$core xMin]
set spine_right [$core xMax]
set band_bottom [$core yMin]
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
  set box [[$block findInst $name] getBBox]
  if {$name in {u_engine0 u_engine2}} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  set band_bottom [expr {max($band_bottom, [$box yMax])}]
}
set spine_middle [microns [expr {($spine_left + $spine_right) / 2}]]
set height_middle [microns [expr {([$core yMin] + $band_bottom) / 2}]]
puts [format "spine %.2f to %.2f um, root at (%.2f, %.2f)" [microns $spine_left] [microns $spine_right] \
  $spine_middle $height_middle]

# A cell of the clock structure, fixed in the row nearest to (x, y). Movable
# cells that it covers are legalized away afterwards.
proc place_clock_cell {name master x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set width [$master getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set left [expr {min(max([dbu $x], [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($left - [dbu $x]) + abs([$box yMin] - [dbu $y]) +
      ([dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] ? -abs([$box yMin] - [dbu $y]) : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $left]
    }
  }
  lassign $best distance row left
  if {$distance > [dbu 100.0]} {
    error [format "no row near (%.2f, %.2f) takes %s" $x $y $name]
  }
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set left [expr {[$box xMin] + ($left - [$box xMin]) / $step * $step}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# Nets are named after their drivers with a suffix, since a netlist can't
# hold a wire and an instance of one name.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# clk_core sinks
# Every sink leaves the port's net: the engines' clock pins for their own
# branches, all others for the register tree.
set port_net [[$block findBTerm clk_core] getNet]
set engine_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "cabac_engine"} {
    dict set engine_pins [$inst getName] $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
puts "clk_core: [dict size $engine_pins] engine pins, [llength $register_pins] other sinks"

# Trunk
# The input buffer stands in the pocket at the southwest corner. The trunk runs
# east along the south channel, through a repeater in the channel's middle
# pocket, to the spine's foot, and up the spine to the root.
set pocket_box ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] <= [dbu 30.0]} {
    set pocket_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {$pocket_box eq ""} {
  error "the south channel has no trunk pocket"
}
lassign $pocket_box pocket_left pocket_bottom pocket_right pocket_top
set row_y [microns [$core yMin]]
set input_buffer [place_clock_cell clk_core_input sg13g2_buf_16 [expr {[microns [$core xMin]] + 12.0}] $row_y]
set channel_buffer [place_clock_cell clk_core_channel sg13g2_buf_16 \
  [expr {[microns [expr {($pocket_left + $pocket_right) / 2}]] - 6.0}] $row_y]
set foot_buffer [place_clock_cell clk_core_foot sg13g2_buf_16 [expr {$spine_middle - 6.0}] $row_y]
set root_buffer [place_clock_cell clk_core_root sg13g2_buf_16 [expr {$spine_middle - 6.0}] $height_middle]

# The pocket stays closed to other cells on both sides of the repeater.
set repeater_box [$channel_buffer getBBox]
foreach {x1 x2} [list $pocket_left [$repeater_box xMin] [$repeater_box xMax] $pocket_right] {
  if {$x2 > $x1} {
    odb::dbBlockage_create $block $x1 $pocket_bottom $x2 $pocket_top
  }
}

connect $input_buffer A $port_net
set trunk_nets {}
foreach {driver load name} [list $input_buffer $channel_buffer clk_core_south \
  $channel_buffer $foot_buffer clk_core_channel $foot_buffer $root_buffer clk_core_up] {
  set net [clock_net $name]
  connect $driver X $net
  connect $load A $net
  lappend trunk_nets $net
}
set root_net [clock_net clk_core_root]
connect $root_buffer X $root_net
lappend trunk_nets $root_net

# Engine branches
# The root feeds a buffer level with the north engines' pins and one level
# with the south engines' pins, and each of those a buffer beside each pin,
# clear of the engine's keep-out.
set engine_rows {}
dict for {name iterm} $engine_pins {
  set box [$iterm getBBox]
  dict lappend engine_rows [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $name $iterm
}
set engine_buffers {}
set branch_buffers {}
set branch 0
foreach pin_y [lsort -real [dict keys $engine_rows]] {
  incr branch
  set branch_buffer [place_clock_cell clk_core_engines_$branch sg13g2_buf_16 [expr {$spine_middle - 6.0}] $pin_y]
  connect $branch_buffer A $root_net
  set branch_net [clock_net clk_core_engines_$branch]
  connect $branch_buffer X $branch_net
  lappend branch_buffers $branch_buffer
  lappend trunk_nets $branch_net
  foreach {name iterm} [dict get $engine_rows $pin_y] {
    set box [$iterm getBBox]
    if {[$box xMin] < ($spine_left + $spine_right) / 2} {
      set x [expr {[microns $spine_left] + 12.5}]
    } else {
      set x [expr {[microns $spine_right] - 12.5 - 6.24}]
    }
    set buffer [place_clock_cell clk_core_${name} sg13g2_buf_8 $x $pin_y]
    connect $buffer A $branch_net
    set net [clock_net clk_core_${name}]
    connect $buffer X $net
    $iterm connect $net
    dict set engine_buffers $name $buffer
  }
}

# Register branches
# The top's own registers, clock gates and SRAMs sit in the band and along the
# spine. A buffer beside the root feeds a tap in the spine and a run up the
# spine to the band's middle, which splits west and east to a tap in the
# middle of each half of the band. Each tap is the root of a tree that the
# tree builder makes over its part. Taps are sg13g2_buf_2, since the tree
# builder leaves alone a net that holds one of its own buffer types.
set core_top [microns [$core yMax]]
set stage_top [microns $band_bottom]
foreach inst [block_macros] {
  if {[string match *u_stage_ram* [$inst getName]]} {
    set stage_top [expr {max($stage_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set band_y [expr {($stage_top + 12.0 + $core_top) / 2}]
# Registers below the band's edge join the spine's tree. In the band's trees
# they took subtrees across the staging row, whose crossings the links fill,
# and the global route sent such clock nets 3.5 mm round the outer SRAMs.
set band_split [microns $band_bottom]
set west_x [expr {([microns [$core xMin]] + $spine_middle) / 2}]
set east_x [expr {([microns [$core xMax]] + $spine_middle) / 2}]

set taps [dict create west {} east {} spine {}]
foreach iterm $register_pins {
  lassign [[$iterm getInst] getLocation] x y
  if {[microns $y] < $band_split} {
    dict lappend taps spine $iterm
  } elseif {[microns $x] < $spine_middle} {
    dict lappend taps west $iterm
  } else {
    dict lappend taps east $iterm
  }
}
set spine_x 0.0
set spine_y 0.0
foreach iterm [dict get $taps spine] {
  lassign [[$iterm getInst] getLocation] x y
  set spine_x [expr {$spine_x + [microns $x]}]
  set spine_y [expr {$spine_y + [microns $y]}]
}
set spine_count [llength [dict get $taps spine]]
set spine_x [expr {$spine_x / $spine_count}]
set spine_y [expr {$spine_y / $spine_count}]

set register_buffer [place_clock_cell clk_core_registers sg13g2_buf_16 [expr {$spine_middle - 20.0}] $height_middle]
connect $register_buffer A $root_net
set register_net [clock_net clk_core_registers]
connect $register_buffer X $register_net
lappend trunk_nets $register_net

# Run up the spine and along the band, a buffer about every 300 um
set step [expr {($band_y - $height_middle) / 3}]
set band_run {}
foreach {name x y} [list clk_core_band_1 [expr {$spine_middle - 6.0}] [expr {$height_middle + $step}] \
  clk_core_band_2 [expr {$spine_middle - 6.0}] [expr {$height_middle + 2 * $step}] \
  clk_core_band [expr {$spine_middle - 6.0}] $band_y] {
  lappend band_run [place_clock_cell $name sg13g2_buf_16 $x $y]
}
set previous_net $register_net
foreach buffer $band_run {
  connect $buffer A $previous_net
  set previous_net [clock_net [$buffer getName]]
  connect $buffer X $previous_net
  lappend trunk_nets $previous_net
}
set band_net $previous_net
set tap_buffers {}
set half_buffers {}
foreach {side tap_x} [list west $west_x east $east_x] {
  set half [place_clock_cell clk_core_${side}_1 sg13g2_buf_16 [expr {($spine_middle + $tap_x) / 2 - 6.0}] $band_y]
  connect $half A $band_net
  lappend half_buffers $half
  set half_net [clock_net clk_core_${side}_1]
  connect $half X $half_net
  lappend trunk_nets $half_net
  set tap [place_clock_cell clk_core_${side} sg13g2_buf_2 $tap_x $band_y]
  connect $tap A $half_net
  dict set tap_buffers $side $tap
}
set tap [place_clock_cell clk_core_spine sg13g2_buf_2 $spine_x $spine_y]
connect $tap A $register_net
dict set tap_buffers spine $tap

dict for {side tap} $tap_buffers {
  set net [clock_net [$tap getName]]
  connect $tap X $net
  foreach iterm [dict get $taps $side] {
    $iterm connect $net
  }
  puts [format "tap %s at (%.2f, %.2f): %d sinks" $side {*}[lmap v [$tap getLocation] {microns $v}] \
    [llength [dict get $taps $side]]]
}

# clk_fab
# Its input buffer stands beside the pin on the west edge, and the tree
# builder takes the fabric's registers from there.
set fab_net [[$block findBTerm clk_fab] getNet]
set fab_pins [$fab_net getITerms]
set fab_box [[$block findBTerm clk_fab] getBBox]
set fab_buffer [place_clock_cell clk_fab_input sg13g2_buf_16 [expr {[microns [$core xMin]] + 1.0}] \
  [microns [$fab_box yMin]]]
set fab_tree_net [clock_net clk_fab_input]
foreach iterm $fab_pins {
  $iterm disconnect
  $iterm connect $fab_tree_net
}
connect $fab_buffer A $fab_net
connect $fab_buffer X $fab_tree_net


global_connect
detailed_placement
estimate_parasitics -placement

# Trees of the taps and of clk_fab
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. The clock gates and SRAMs come with their own insertion, so
# the builder takes them on a tree of their own, clustered locally.
# The builder would buffer the structure's own nets as well. Marked special
# for the while, they are passed over, and the builder starts below them.
set structure_nets [concat [list $port_net $fab_net] $trunk_nets]
dict for {name buffer} $engine_buffers {
  lappend structure_nets [[$buffer findITerm X] getNet]
}
dict for {side tap} $tap_buffers {
  lappend structure_nets [[$tap findITerm A] getNet]
}
set structure_nets [lsort -unique $structure_nets]
foreach net $structure_nets {
  $net setSpecial
}
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -macro_clustering_size 4 -macro_clustering_max_diameter 150 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load
foreach net $structure_nets {
  $net clearSpecial
}

# The taps were sg13g2_buf_2 only to keep the builder off their nets. Each
# drives the root of its tree up to 150 um away, where a buf_2 gave 0.27 ns of
# slew after routing, so they take a buf_8 now.
foreach tap [dict values $tap_buffers] {
  $tap swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Clock fanout
# The builder's top buffer of a small gated tree can drive 16 leaf buffers,
# over the kit's limit of 8. Such loads are split by place into groups of 8
# at most, each behind a buffer of its own.
proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
      [string match sg13g2_slgcp* $master]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return ""
}

proc clock_nets_below {nets} {
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set output [clock_cell_output [$iterm getInst]]
        if {$output ne ""} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc split_by_place {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap p [lsort -integer -index $axis $points] {lindex $p 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]]] [split_by_place [lrange $sorted $half end]]]
}

set split 0
set tree_roots [list $fab_tree_net]
dict for {side tap} $tap_buffers {
  lappend tree_roots [[$tap findITerm X] getNet]
}
foreach net [clock_nets_below $tree_roots] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  foreach group [split_by_place $loads] {
    incr split
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [microns [expr {$x / [llength $group]}]] [microns [expr {$y / [llength $group]}]]] \
      -buffer_name clk_split_$split -net_name clk_split_net_$split
  }
  puts "clock net [$net getName]: [llength $loads] loads split"
}
puts "clock fanout: $split buffers"

# Tree buffers across an SRAM
# The builder puts a buffer at the middle of its sinks. A gated tree whose
# registers lie on both sides of the (m,n) table gets its middle inside the
# SRAM, and legalization pushes the buffer out at the near edge, often on the
# side with fewer sinks. Each wire back across the SRAM then competes for the
# few vertical tracks there, and in run 18 one leaf net went 4.7 mm round the
# east engine (0.65 pF, 1.0 ns late). Each such buffer, taken from the root
# down, moves to the far edge of the SRAM when most registers below it lie
# there.
proc tree_sinks {net} {
  if {[dict exists $::tree_sink_cache $net]} {
    return [dict get $::tree_sink_cache $net]
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [clock_cell_output [$iterm getInst]]
    if {$output ne ""} {
      lappend sinks {*}[tree_sinks $output]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y]
    }
  }
  dict set ::tree_sink_cache $net $sinks
  return $sinks
}

set sram_boxes {}
foreach inst [block_macros] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend sram_boxes [$inst getBBox]
  }
}
set tree_sink_cache {}
set crossed 0
foreach net [clock_nets_below $tree_roots] {
  set inst [[$net getFirstOutput] getInst]
  if {![string match clkbuf_* [$inst getName]] && ![string match clk_split_* [$inst getName]]} {
    continue
  }
  set sinks [tree_sinks $net]
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  foreach box $sram_boxes {
    if {$x < [$box xMin] - 100000 || $x > [$box xMax] + 100000} {
      continue
    }
    set above 0
    set below 0
    foreach sink $sinks {
      if {[lindex $sink 1] >= [$box yMax]} {
        incr above
      } elseif {[lindex $sink 1] <= [$box yMin]} {
        incr below
      }
    }
    if {$y + $height <= [$box yMin] && $above > $below} {
      $inst setLocation $x [expr {[$box yMax] + 2000}]
      incr crossed
    } elseif {$y >= [$box yMax] && $below > $above} {
      $inst setLocation $x [expr {[$box yMin] - 2000 - $height}]
      incr crossed
    }
  }
}
puts "clock buffers moved across an SRAM: $crossed"

# Gated trees' roots beside their gates
# The placer leaves a clock gate by its enable logic, and the builder puts the
# root of the gated tree in the middle of the registers. The gate's weak output
# (sg13g2_slgcp_1 is the kit's only size) then drove up to 600 um of wire to
# that root, with 1.2 ns of slew at the slow corner after routing, and the
# slice clocks of channels 2 and 3 came 0.6 ns late. A root that stands
# further off moves beside its gate, and drives the long wire itself.
set roots_moved 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set root [lindex $loads 0]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  if {abs($root_x - $gate_x) + abs($root_y - $gate_y) > [dbu 40.0]} {
    $root setLocation $gate_x $gate_y
    incr roots_moved
  }
}
puts "gated tree roots moved beside their gates: $roots_moved"

# test_mode
# Case analysis holds test_mode constant, so the port buffers and the design
# repair passed over its net, which reaches every clock gate. It is repaired
# here with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

global_connect
move_off_blocks
move_onto_rows
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Balance of both levels' registers (flow/margam_cabac/clock_balance.tcl)
source flow/margam_cabac/clock_balance.tcl
set tap_names {}
dict for {side tap} $tap_buffers {
  dict set tap_names [$tap getName] $side
}
report_balance

# Balance at the slow corner (flow/margam_cabac/clock_balance.tcl)
# The band's long branches route on Metal5, where the platform's clock wire
# estimate reads them three times too resistive. Balanced on that estimate,
# the spine's tap ran 0.35 ns behind the band after global routing, so the
# balance estimates clock wires as Metal5, at each corner's RC.
set_corner_rc Metal5
hold_cells [balance_tree placement clk_core_delay]
estimate_parasitics -placement
delay_gates [early_gates 0.15] clk_gate_delay
detailed_placement
set_corner_rc

# Repairs leave the structure alone.
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
foreach inst [concat $fab_buffer $input_buffer $channel_buffer $foot_buffer $root_buffer $register_buffer $band_run \
  $half_buffers $branch_buffers [dict values $engine_buffers] [dict values $tap_buffers]] {
  $inst setDoNotTouch 1
}

# Non-default rule
# The trunk from the input buffer to the root, and the engine branches, get
# twice the width and spacing (flow/margam_cabac/route_layers.tcl keeps the
# trunk on Metal5 and TopMetal1).
create_ndr -name clock_trunk \
  -width {Metal1 0.32 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40 TopMetal1 3.28 TopMetal2 4.0} \
  -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.28 TopMetal2 4.0}
foreach name {clk_core_south clk_core_channel clk_core_up clk_core_root clk_core_engines_1 clk_core_engines_2} {
  [$block findNet ${name}_net] setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_balance
report_clock_skew
report_design_area
save_stage 4_1_cts
