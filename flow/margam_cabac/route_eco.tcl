# Electrical ECO on the routed top
# Route repair times the nets of its new buffers with no wires (EST-0027, no
# estimate beside the SPEF), and run 19c signed off with pins over their
# capacitance and slew limits. Here every driver within 10% of a limit is
# sized up in place, and a staging SRAM output, which cannot be sized, gets a
# buffer at its pin. Registers that take engine outputs or input ports get
# hold margin at the fast corner. The clock trunk is held FIXED through the
# detailed route, which otherwise rips its wires up near new ones and leaves
# them open (run 19d).
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
source flow/scripts/wire_type.tcl
set eco_from $::env(ECO_FROM)
open_stage $stage_dir/$eco_from.odb
set reports $stage_dir/reports
file mkdir $reports
set margin 0.9
set buffer_cell sg13g2_buf_2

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
puts "route eco: within the margin with no larger cell: [lsort -unique $unsized]"

# Hold at the engines' boundary
# The engine's Liberty view reads hold at the fast corner up to 61 ps above
# its netlist (the flat check on run 21, 748 boundary pins), so the top's
# registers that take engine outputs, and the engine inputs, get a margin
# that covers it. A buffer goes before each such pin, a delay cell
# where the buffer is not enough.
set hold_margin 0.065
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
    set path [find_timing_paths -to $pin -path_delay min -corner fast]
    if {$path ne "" && [get_property $path slack] < $hold_margin} {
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
set port_hold_margin 0.1
foreach port [get_ports -filter "direction == input"] {
  foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 50 \
                  -endpoint_path_count 1 -slack_max $port_hold_margin] {
    set end [get_property $path endpoint]
    dict set hold_ends [get_full_name $end] [list $end $port_hold_margin]
  }
}
set held_count 0
dict for {name end} $hold_ends {
  lassign $end pin margin
  if {[get_cells -quiet -of_objects $pin] eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set before [get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -location [pin_location $inst $pin] \
    -buffer_name eco_hold_$held_count -net_name eco_hold_net_$held_count
  set buffer [[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput] getInst]
  set after [get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]
  if {$after < $margin} {
    replace_cell [get_cells [$buffer getName]] sg13g2_dlygate4sd1_1
    set after [get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]
  }
  puts [format "route eco: hold at %s, %+.3f to %+.3f ns with %s" $name $before $after [[$buffer getMaster] getName]]
  incr held_count
}
puts "route eco: $held_count pins at the engines and input ports below their hold margin at the fast corner"

global_connect
move_off_blocks
detailed_placement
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
global_route -end_incremental -congestion_report_file $reports/congestion_route_eco.rpt
filler_placement [fill_cells]
check_placement -verbose
set route_args [list -output_drc $reports/route_eco_drc.rpt -output_maze $reports/route_eco_maze.log -verbose 1]
detailed_route {*}$route_args

# Antenna rounds
# The antenna repair cannot read a FIXED wire (ANT-0016), so the trunk is
# ROUTED for the repair and held again for the router.
proc trunk_wires {type} {
  foreach net $::trunk {
    set_wire_type $net $type
  }
}
trunk_wires ROUTED
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/antennas_route_eco_$round.log]} {incr round} {
  remove_fillers
  repair_antennas_freed sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  filler_placement [fill_cells]
  check_placement -verbose
  trunk_wires FIXED
  detailed_route {*}$route_args
  trunk_wires ROUTED
}
check_antennas -report_file $reports/antennas_route_eco.log
if {![design_is_routed]} {
  error "nets are left unrouted"
}
dict for {inst status} $trunk_cells {
  $inst setPlacementStatus $status
}

global_connect
check_supplies 1
report_design_area
save_stage 5_6_eco
