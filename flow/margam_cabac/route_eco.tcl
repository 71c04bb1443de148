# ECO on the routed top
# Route repair times the nets of its new buffers with no wires (EST-0027, no
# estimate beside the SPEF), and run 19c signed off with pins over their
# capacitance and slew limits. Here every driver within 10% of a limit is
# sized up in place, a staging SRAM output, which cannot be sized, gets a
# buffer at its pin, and so does a driver with no larger cell. Endpoints
# below the setup margin at the slow corner have their paths sized up, which
# keeps every extracted wire. Registers on a clock leaf spread wide, which set
# the skew over both levels, move to their leaf buffer. Registers that take
# engine outputs or input ports get hold margin at the fast corner, and every
# other endpoint keeps 60 ps of hold there after these edits. The clock
# trunk is held FIXED through the detailed route, which otherwise rips its
# wires up near new ones and leaves them open (run 19d).
# The flow runs this stage twice, the second time on the extraction of the
# first: a net split here keeps its old wires in this session's SPEF until it
# is extracted again, so its paths are timed slower than they will be (on the
# release run's database the split of u_ctx_init/_0265_ left qp[5] 0.054 ns
# short of hold in the flat check after one pass).
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
source flow/scripts/wire_type.tcl
source flow/margam_cabac/rows.tcl
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
open_stage $stage_dir/$eco_from.odb
set reports $stage_dir/reports
file mkdir $reports
set margin 0.9
set buffer_cell sg13g2_buf_2
set split_cell sg13g2_buf_4

foreach corner $::corners {
  read_spef -corner $corner $stage_dir/${eco_from}_$corner.spef
}
read_constraints
puts "route eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Pins near a limit
# Each line of the checks gives pin, limit, value and slack, every pin in
# order of slack; a pin is taken once its value passes the margin.
proc check_lines {kind net count} {
  sta::redirect_string_begin
  if {$kind eq "capacitance"} {
    sta::report_capacitance_checks $net $count 0 0 [sta::scenes] max
  } else {
    sta::report_slew_checks $net $count 0 0 [sta::scenes] max
  }
  set text [sta::redirect_string_end]
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value]} {
      lappend lines [list $pin $limit $value]
    }
  }
  return $lines
}

proc over_margin {kind net count} {
  set pins {}
  foreach line [check_lines $kind $net $count] {
    lassign $line pin limit value
    if {$value > $::margin * $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# The next larger cell of the same family (sg13g2_buf_2 to sg13g2_buf_4)
proc larger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size && ![get_property $cell dont_use]
        && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

# Centre of an instance's pin in microns, where a new buffer for it is placed
proc pin_location {inst pin} {
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [cell_state $inst]
}

# Clock trunk held, the nets with a non-default rule
set trunk {}
set trunk_cells {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    set_wire_type $net FIXED
    lappend trunk $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![dict exists $trunk_cells $inst]} {
        dict set trunk_cells $inst [$inst getPlacementStatus]
        $inst setPlacementStatus FIRM
      }
    }
  }
}
puts "route eco: [llength $trunk] trunk nets held: [lmap net $trunk {$net getName}]"

remove_fillers
source flow/margam_cabac/route_layers.tcl
global_route -start_incremental

# Clock slew and skew over both levels (flow/margam_cabac/clock_window.tcl)
# The tree is built and balanced on estimated wires, and its long nets
# extract slower than their estimate. Clock nets whose loads see too much
# slew are sized up or buffered, and then early subtrees get a delay cell
# until every sink lies within 0.7 ns of the latest, which leaves 0.1 ns of
# the skew limit for the flat session's extraction of the engines.
source flow/margam_cabac/clock_window.tcl
repair_clock_slew 0.18 clk_slew_$eco_to
close_clock_window 0.70 0.02 clk_window_$eco_to

# Edits
# Up to three rounds, since a larger cell loads the net before it more.
set sized 0
set buffered {}
set unsized {}
for {set round 1} {$round <= 3} {incr round} {
  set nets {}
  foreach pin [concat [over_margin capacitance NULL 2000] [over_margin slew NULL 2000]] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  puts "route eco: round $round, [dict size $nets] nets near a limit"
  if {[dict size $nets] == 0} {
    break
  }
  dict for {name net} $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      puts "route eco: $name has no driver pin, left alone"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[lsearch -exact $buffered $name] >= 0} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [pin_location $inst $driver] \
        -buffer_name eco_buffer_[llength $buffered] -net_name eco_net_[llength $buffered]
      puts "route eco: $name, buffer at the pin of $master"
      lappend buffered $name
      continue
    }
    if {[$inst isDoNotTouch]} {
      puts "route eco: $name, driver [$inst getName] is dont_touch, left alone"
      continue
    }
    if {[larger_cell $master] eq ""} {
      lappend unsized $name
      continue
    }
    while {[set larger [larger_cell [[$inst getMaster] getName]]] ne ""} {
      replace_cell $cell $larger
      if {![llength [over_margin capacitance $net 20]] && ![llength [over_margin slew $net 20]]} {
        break
      }
    }
    puts "route eco: $name, [$inst getName] from $master to [[$inst getMaster] getName]"
    incr sized
  }
}
puts "route eco: $sized drivers sized up, [llength $buffered] macro outputs buffered"

# A driver with no larger cell in its family gets a buffer at its pin that
# takes every load, so that the long wire hangs on the buffer.
set split 0
foreach name [lsort -unique $unsized] {
  set net [get_nets $name]
  if {![llength [over_margin capacitance $net 20]] && ![llength [over_margin slew $net 20]]} {
    continue
  }
  set driver [net_driver $net]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell $split_cell -load_pins $loads -location [pin_location $inst $driver] \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  puts "route eco: $name, [$inst getName] ([[$inst getMaster] getName]) has no larger cell, $split_cell at its pin"
  incr split
}
puts "route eco: $split drivers with no larger cell buffered"

# Setup by sizing
# Every endpoint below the setup margin at the slow corner has the cells of
# its worst path sized up in family, the slowest stage first. replace_cell
# keeps each net's extracted wires, so the session times the edit as sign-off
# will, but for the new pin capacitance. A size is kept only when the
# endpoint gains, no path through the cell's input nets falls below the
# margin (or further, if it was already below), and the fast corner's hold
# through the cell stays above the hold floor.
# A search returns one path for each path group that it meets.
proc worst_slack_of {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_slack_through {object kind corner} {
  return [worst_slack_of [find_timing_paths -through $object -path_delay $kind -corner $corner]]
}

proc endpoint_slack {pin} {
  return [worst_slack_of [find_timing_paths -to $pin -path_delay max -corner slow]]
}

# Cells of a path that may be sized, each with the delay of its stage (the
# cell and the wire after it), the slowest first
proc path_stages {path} {
  set points [get_property $path points]
  set arrivals [lmap point $points {get_property $point arrival}]
  set pins [lmap point $points {get_property $point pin}]
  set stages {}
  for {set i 1} {$i + 1 < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set delay [expr {[lindex $arrivals [expr {$i + 1}]] - [lindex $arrivals [expr {$i - 1}]]}]
    lappend stages [list [get_full_name $cell] $delay]
  }
  return [lsort -real -decreasing -index 1 $stages]
}

proc size_for_setup {margin hold_floor rounds} {
  set kept 0
  set tried 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 \
                    -endpoint_path_count 1] {
      lappend ends [list [get_full_name [get_property $path endpoint]] [path_stages $path]]
    }
    puts "route eco: setup round $round, [llength $ends] endpoints below $margin ns at the slow corner"
    if {![llength $ends]} {
      break
    }
    set round_kept 0
    foreach end $ends {
      lassign $end end_name stages
      # An output port ends its path as a port, not a pin (the AHB read data from the west end's FIFO)
      set end_pin [get_pins -quiet $end_name]
      if {![llength $end_pin]} {
        set end_pin [get_ports $end_name]
      }
      set start_slack [endpoint_slack $end_pin]
      foreach stage $stages {
        lassign $stage cell_name delay
        set slack [endpoint_slack $end_pin]
        if {$slack >= $margin} {
          break
        }
        set cell [get_cells $cell_name]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set larger [larger_cell $master]
        if {$larger eq ""} {
          continue
        }
        set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {get_nets -quiet -of_objects $pin}]
        set inputs [lsearch -all -inline -not $inputs ""]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set before_side [lmap net $inputs {worst_slack_through $net max slow}]
        set before_hold [worst_slack_through $output min fast]
        replace_cell $cell $larger
        incr tried
        set after [endpoint_slack $end_pin]
        set ok [expr {$after > $slack + 0.002}]
        if {$ok} {
          foreach net $inputs before $before_side {
            if {[worst_slack_through $net max slow] < min($before, $margin) - 0.0005} {
              set ok 0
              break
            }
          }
        }
        if {$ok && [worst_slack_through $output min fast] < min($before_hold, $hold_floor)} {
          set ok 0
        }
        if {$ok} {
          incr kept
          incr round_kept
        } else {
          replace_cell $cell $master
        }
      }
      puts [format "route eco: setup at %s, %+.3f to %+.3f ns" $end_name $start_slack [endpoint_slack $end_pin]]
    }
    if {!$round_kept} {
      break
    }
  }
  puts "route eco: setup sizing kept $kept of $tried sizes"
}
set setup_margin 0.3
set hold_floor 0.03
size_for_setup $setup_margin $hold_floor 3

# Clock leaves spread wide
# The tree can give one leaf buffer sinks half a millimetre away on either
# side (u_channel2's slice_clk leaf on the release run, 80 ps of wire before
# slice_qp[3]), and such sinks set the skew over both levels. A leaf net that
# reaches a top register later than the skew budget allows, and whose sinks
# span more than leaf_span um, has its far registers moved next to its buffer,
# where their data paths have the slack for the longer wires.
proc dbu_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spread_leaf_moves {late_after leaf_span near setup_floor hold_floor} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
    set name [get_full_name $pin]
    if {[string match u_engine* $name] || "clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]
        || [get_property $pin arrival_max_rise] <= $late_after} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set leaves [get_full_name $net] $net
  }
  set moves {}
  dict for {net_name net} $leaves {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [dbu_point $driver_inst] dx dy
    set sinks {}
    set xs {}
    set ys {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      lassign [dbu_point $inst] x y
      lappend xs $x
      lappend ys $y
      lappend sinks [list $inst $load [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                      - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= $leaf_span} {
      continue
    }
    foreach sink $sinks {
      lassign $sink inst load distance
      if {$distance <= $near || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        continue
      }
      set cell [get_cells -of_objects $load]
      set setup [worst_slack_through $cell max slow]
      set hold [worst_slack_through [get_pins -of_objects $cell -filter "direction == output"] min fast]
      if {$setup < $setup_floor || $hold < $hold_floor} {
        puts [format "route eco: %s, %.0f um from its leaf %s, left in place (setup %+.3f, hold %+.3f ns)" \
          [$inst getName] $distance $net_name $setup $hold]
        continue
      }
      lappend moves [list $inst $driver_inst $distance $net_name]
    }
  }
  foreach move $moves {
    lassign $move inst driver_inst distance net_name
    lassign [dbu_point $driver_inst] dx dy
    $inst setLocation [expr {$dx - [[$inst getMaster] getWidth] / 2}] [expr {$dy - [[$inst getMaster] getHeight] / 2}]
    puts [format "route eco: %s moved %.0f um to its leaf buffer %s on %s" [$inst getName] $distance \
      [$driver_inst getName] $net_name]
  }
  return [llength $moves]
}
# The latest a top register may see clk_core: the earliest top register plus
# the skew limit, less a margin for the engines' insides and the flat
# session's extraction.
set skew_limit 0.8
set skew_margin 0.15
set earliest 1e9
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  if {![string match u_engine* [get_full_name $pin]] && "clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
}
set late_after [expr {$earliest + $skew_limit - $skew_margin}]
puts [format "route eco: earliest top clk_core register %.3f ns, late after %.3f ns" $earliest $late_after]
set moved [spread_leaf_moves $late_after 400 60 2.0 0.15]
puts "route eco: $moved registers moved to their leaf buffers"

# Hold at the engines' boundary
# The engine's Liberty view reads hold at the fast corner up to 61 ps above
# its netlist (the flat check on run 21, 748 boundary pins), and this session
# reads another 33 ps above the flat check's own session with that view
# (u_engine0/start_first_mb[4] on 6e47cee's layout with the clock window:
# +0.077 here, +0.044 with the view and -0.001 flat). So the top's registers
# that take engine outputs, and the engine inputs, get a margin that covers
# both. A buffer goes before each such pin, and the smallest delay cell that
# reaches the margin where the buffer is not enough (on the release run's
# database sd1 left qp[5] at +0.042 ns, under its 0.06 ns, in the second pass).
set hold_margin 0.11
set port_hold_margin 0.1
set other_hold_margin 0.06
proc hold_ends_below {} {
  global hold_margin port_hold_margin other_hold_margin
  set hold_ends {}
  foreach engine [block_macros] {
    if {[[$engine getMaster] getName] ne "cabac_engine"} {
      continue
    }
    set cell [get_cells [$engine getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach path [find_timing_paths -from $pin -path_delay min -corner fast -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
        set end [get_property $path endpoint]
        dict set hold_ends [get_full_name $end] [list $end $hold_margin]
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[worst_slack_of [find_timing_paths -to $pin -path_delay min -corner fast]] < $hold_margin} {
        dict set hold_ends [get_full_name $pin] [list $pin $hold_margin]
      }
    }
  }

  # The registers behind the input ports get a larger margin: their budgets
  # count from a reference register nearest the mean clock arrival, and the
  # register chosen moves between sessions by up to about 70 ps of fast-corner
  # latency (sign-off read axi2_rdata[28] 55 ps above the flat check on run 21,
  # and run 22 moved a miss to axi2_rdata[27], which this session read at
  # +0.067 ns).
  foreach port [get_ports -filter "direction == input"] {
    foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 50 \
                    -endpoint_path_count 1 -slack_max $port_hold_margin] {
      set end [get_property $path endpoint]
      dict set hold_ends [get_full_name $end] [list $end $port_hold_margin]
    }
  }

  # Every other endpoint below the hold floor at the fast corner, after the
  # edits above: a sized or split path is faster (on the release run's
  # database, the split buffer of u_ctx_init/_0265_ left qp[5] at -0.054 ns in
  # the flat check, -0.016 ns in the final session).
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $other_hold_margin] {
    set end [get_property $path endpoint]
    if {![dict exists $hold_ends [get_full_name $end]]} {
      dict set hold_ends [get_full_name $end] [list $end $other_hold_margin]
    }
  }
  return $hold_ends
}

# A delay cell stays only where the slow corner keeps its setup floor. A
# buffer before one load of a net takes that load off the net and speeds the
# other paths through it (a buffer before u_engine0/start_first_mb[0] took
# 46 ps from the scan path into u_channel0/done_bytes_q[4], which fell to
# -0.012 ns in the flat check). So the endpoints are taken again after each
# round, and each new one below its floor gets a buffer, for up to three
# rounds.
set setup_floor 0.1
set held_count 0
set handled {}
for {set round 1} {$round <= 3} {incr round} {
  set new 0
  dict for {name end} [hold_ends_below] {
    if {[dict exists $handled $name]} {
      continue
    }
    dict set handled $name 1
    incr new
    lassign $end pin margin
    # An output port ends its path as a port, not a pin, and takes no buffer
    # here. Its hold is reported, and sign-off judges it.
    if {![llength [get_pins -quiet $name]]} {
      puts [format "route eco: hold at port %s, %+.3f ns, left to the port budget" $name \
        [worst_slack_of [find_timing_paths -to $pin -path_delay min -corner fast]]]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set before [worst_slack_of [find_timing_paths -to $pin -path_delay min -corner fast]]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -location [pin_location $inst $pin] \
      -buffer_name eco_hold_$held_count -net_name eco_hold_net_$held_count
    set buffer [[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput] getInst]
    set after [worst_slack_of [find_timing_paths -to $pin -path_delay min -corner fast]]
    set kept sg13g2_buf_1
    foreach delay_cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      if {$after >= $margin} {
        break
      }
      replace_cell [get_cells [$buffer getName]] $delay_cell
      if {[endpoint_slack $pin] < $setup_floor} {
        break
      }
      set kept $delay_cell
      set after [worst_slack_of [find_timing_paths -to $pin -path_delay min -corner fast]]
    }
    if {[[$buffer getMaster] getName] ne $kept} {
      replace_cell [get_cells [$buffer getName]] $kept
    }
    set after [worst_slack_of [find_timing_paths -to $pin -path_delay min -corner fast]]
    puts [format "route eco: hold at %s, %+.3f to %+.3f ns with %s, setup %+.3f ns" $name $before $after \
      [[$buffer getMaster] getName] [endpoint_slack $pin]]
    incr held_count
  }
  puts "route eco: hold round $round, $new new endpoints below their floor"
  if {!$new} {
    break
  }
}
puts "route eco: $held_count pins below their hold margin at the fast corner"

global_connect
move_off_blocks
move_onto_rows
# Only the stage's own cells move in legalization: every cell that it left as
# it was is held for the legalizer, so that its routed nets stay as they are.
# With every cell free, the legalizer shifted neighbours of the new hold
# buffers, 2,442 nets were routed again, and two of them, moved beside the
# west end, could no longer reach the band from over staging SRAM 0 without
# shorting its Metal5 supply (top run 53: GRT-0232 in the incremental global
# route, and two Metal5 shorts left after the detailed route).
set held_for_legalizer {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
      [dict get $placed $name] eq [cell_state $inst]} {
    $inst setPlacementStatus FIRM
    lappend held_for_legalizer $inst
  }
}
puts "route eco: [llength $held_for_legalizer] unchanged cells held while the stage's cells are legalized"
detailed_placement
foreach inst $held_for_legalizer {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[lsearch -exact $trunk $net] >= 0} {
    error "route eco: trunk net $name would be routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_$eco_to.rpt
filler_placement [fill_cells]
check_placement -verbose
set route_args [list -output_drc $reports/${eco_to}_drc.rpt -output_maze $reports/${eco_to}_maze.log -verbose 1]
detailed_route {*}$route_args

# Antenna rounds, with the trunk held through each route
foreach net $trunk {
  set_wire_type $net ROUTED
}
antenna_rounds 3 $route_args $reports/antennas_$eco_to $trunk
check_antennas -report_file $reports/antennas_$eco_to.log
if {![design_is_routed]} {
  error "nets are left unrouted"
}
dict for {inst status} $trunk_cells {
  $inst setPlacementStatus $status
}

global_connect
check_supplies 1
report_design_area
save_stage $eco_to
