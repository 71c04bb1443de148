# Repair on the routed database at both corners, then an incremental route
# The wires come extracted as sign-off takes them (flow/scripts/extract.tcl,
# nominal rules with the capacitance scaled by corner), and the SDC is read
# again on them. First, on each input path that misses setup, hold buffers
# come out, the slowest first, as long as the fast corner keeps its hold
# slack. Then slew, capacitance and fanout, setup at the slow corner, and hold
# with both corners loaded. Only the nets of new, resized or moved cells are
# routed again.
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
open_stage $stage_dir/5_3_route.odb
set reports $stage_dir/reports
file mkdir $reports
set setup_margin 0.05
set hold_margin 0.05

foreach corner $::corners {
  read_spef -corner $corner $stage_dir/5_3_route_$corner.spef
}
read_constraints
puts "route repair: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold buffers on a path, with the delay of each
proc path_buffers {path} {
  set buffers {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[regexp {^(.*hold[0-9]+)/X$} $name -> inst] && $previous ne ""} {
      dict set buffers $inst [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $buffers
}

# Failing input paths
# A later find_timing_paths frees the paths of an earlier one, so each path's
# figures are taken before the fast corner is asked.
set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 500 \
                -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set setup [get_property $path slack]
  if {[string first / $start] >= 0} {
    puts [format "route repair: %s to %s, %+.3f ns, not from a port, left alone" $start $end $setup]
    continue
  }
  lappend failing [list $start $end $setup [path_buffers $path]]
}

# Choice of buffers
set removals {}
set block [ord::get_db_block]
foreach record $failing {
  lassign $record start end setup slow_delays
  set hold_path [find_timing_paths -path_delay min -corner fast -to [get_pins $end]]
  set hold [get_property $hold_path slack]
  set fast_delays [path_buffers $hold_path]
  set gain 0.0
  set spent 0.0
  set chosen {}
  foreach {inst slow_delay} [lsort -stride 2 -index 1 -real -decreasing $slow_delays] {
    if {$gain >= $setup_margin - $setup} {
      break
    }
    if {![dict exists $fast_delays $inst] || [lsearch $removals $inst] >= 0} {
      continue
    }
    set fast_delay [dict get $fast_delays $inst]
    set output [[$block findInst $inst] findITerm X]
    if {[llength [[$output getNet] getITerms]] != 2 || $spent + $fast_delay > $hold - $hold_margin} {
      continue
    }
    lappend chosen $inst
    set gain [expr {$gain + $slow_delay}]
    set spent [expr {$spent + $fast_delay}]
  }
  puts [format "route repair: %s to %s, setup %+.3f ns, hold %+.3f ns: %d of %d hold buffers out, setup about %+.3f, hold about %+.3f" \
    $start $end $setup $hold [llength $chosen] [dict size $slow_delays] [expr {$setup + $gain}] [expr {$hold - $spent}]]
  lappend removals {*}$chosen
}
puts "route repair: [llength $removals] hold buffers to take out"

# Edits
# remove_buffers with an empty list would strip every buffer, the clock tree
# too, so it runs only with names. New nets are timed without their wires
# until the route below.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [cell_state $inst]
}
remove_fillers
if {[file exists flow/$level/route_layers.tcl]} {
  source flow/$level/route_layers.tcl
}
# Hold buffers go before the router's incremental pass. Taken out inside it,
# the router merges the routes of each buffer's two nets, and on the whole
# run's database of 9d769c3 it failed to for 18 of 36 buffers (GRT-0703, "No
# segment was found in the routing that connects to the pin position"). So
# the global route is made again after they go, and the merged nets, whose
# old wires end where the buffers were, are routed again below.
set merged_nets {}
if {[llength $removals] > 0} {
  foreach name $removals {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend merged_nets [get_full_name $net]
      }
    }
  }
  remove_buffers {*}$removals
  global_route -congestion_report_file $reports/congestion_route_repair_removals.rpt
}
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
set_dont_use [get_lib_cells {*/sg13g2_dlygate4sd1_1 */sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
hold_input_nets 1
repair_timing -hold -hold_margin $hold_margin -verbose
hold_input_nets 0
global_connect
move_off_blocks
detailed_placement
check_placement -verbose

# Route again
# The nets of every cell that is new, resized or moved lose their wires, and
# the router takes them from the incremental global route.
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
foreach name $merged_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route repair: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
filler_placement [fill_cells]
check_placement -verbose
set route_args [list -output_drc $reports/route_repair_drc.rpt -output_maze $reports/route_repair_maze.log -verbose 1]
detailed_route {*}$route_args
antenna_rounds 3 $route_args $reports/antennas_route_repair
check_antennas -report_file $reports/antennas_route_repair.log
if {![design_is_routed]} {
  error "nets are left unrouted"
}
global_connect
check_supplies 1
report_design_area
save_stage 5_4_repair
