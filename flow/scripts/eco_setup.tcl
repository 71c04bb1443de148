# Setup ECO on the routed database: hold buffers off failing input paths
# The hold repair times the fast corner alone, so on a link input whose capture
# register is clocked late it can pad the path past the slow corner's budget.
# Here both corners are loaded on extracted parasitics, and on each input path
# that misses setup we take out hold buffers, the slowest first, as long as the
# fast corner keeps its hold slack.
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/antenna.tcl
open_stage $stage_dir/5_3_route.odb
set reports $stage_dir/reports
file mkdir $reports

# Extracted parasitics at both corners, with sign-off's 5% OCV
# Sign-off also scales the nominal RC by 1.12 and 0.88 at the slow and fast
# corners, so setup is taken to a margin of 0.10 ns.
set setup_margin 0.10
set hold_margin 0.05
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_routed.spef
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds when it is read. Read before the parasitics, it found a
# register 0.4 ns early, so it is read again as sign-off reads it.
read_constraints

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
    puts [format "eco: %s to %s, %+.3f ns, not from a port, left alone" $start $end $setup]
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
  puts [format "eco: %s to %s, setup %+.3f ns, hold %+.3f ns: %d of %d hold buffers out, setup about %+.3f, hold about %+.3f" \
    $start $end $setup $hold [llength $chosen] [dict size $slow_delays] [expr {$setup + $gain}] [expr {$hold - $spent}]]
  lappend removals {*}$chosen
}
puts "eco: [llength $removals] hold buffers to take out"

# Edit and route again
# An incremental global route stops on this database (GRT-0703, a wire that
# misses its pin), so every signal net is routed again from a new global route.
# remove_buffers with an empty list would strip every buffer, the clock tree
# too, so it runs only with names.
if {[llength $removals] > 0} {
  remove_fillers
  remove_buffers {*}$removals
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement [fill_cells]
  check_placement -verbose
  global_route -congestion_iterations 50 -verbose
  set route_args [list -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log -verbose 1]
  detailed_route {*}$route_args
  antenna_rounds 3 $route_args $reports/antennas_eco
}
check_antennas -report_file $reports/antennas_eco.log
if {![design_is_routed]} {
  error "nets are left unrouted"
}
global_connect
check_supplies 1
report_design_area
save_stage 5_4_eco
