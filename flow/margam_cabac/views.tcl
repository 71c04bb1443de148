# margam_cabac hand-off views at one corner (VIEW_CORNER), from the final
# database and its extracted parasitics. The SDC leaves out the input drivers
# (TIMING_VIEWS), which write_timing_model would count into every arc.
set ::clock_tree_built 1
source flow/scripts/stage.tcl
source flow/scripts/pin_antenna.tcl

open_stage $stage_dir/6_final.odb
set corner $::env(VIEW_CORNER)
read_spef $stage_dir/6_final_$corner.spef
read_constraints
set views $stage_dir/views
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
report_clock_min_period

# Clock tree paths through the engines
# The model writer takes the sink with the least or greatest latency, an
# engine's own tree included, but writes only the delay up to that sink's pin,
# so an engine found there loses its tree (0.6 ns at the fast corner). We find
# each clock's extremes again, without derates as the writer does, and write
# those.
proc clock_tree_paths {text pin} {
  set paths {}
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return $paths
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  foreach min_max {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);} $min_max]
    if {[regexp -start $start -indices $pattern $text -> rise fall] && [lindex $fall 1] < $end} {
      dict set paths $min_max rise $rise
      dict set paths $min_max fall $fall
    }
  }
  return $paths
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

foreach edge {-early -late} {
  set_timing_derate $edge -cell_delay 1.0
  set_timing_derate $edge -net_delay 1.0
}

set lib_file $views/${level}_$corner.lib
set lib_text [read_text $lib_file]
set internal_paths {}
foreach clock [all_clocks] {
  set port [get_name $clock]
  set written [clock_tree_paths $lib_text $port]
  if {[dict size $written] != 2} {
    error "views: no clock tree paths for $port in $lib_file"
  }
  set fall_edge [expr {[get_property $clock period] / 2.0}]
  set extremes {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {![dict exists $internal_paths $master $pin_name]} {
      set internal {min {rise 0 fall 0} max {rise 0 fall 0}}
      set db_master [[ord::get_db] findMaster $master]
      if {[$db_master isBlock]} {
        set block_text [read_text [block_liberty $master $corner]]
        dict for {min_max transitions} [clock_tree_paths $block_text $pin_name] {
          dict for {transition range} $transitions {
            dict set internal $min_max $transition [string range $block_text {*}$range]
          }
        }
      }
      dict set internal_paths $master $pin_name $internal
    }
    foreach min_max {min max} {
      foreach transition {rise fall} {
        set arrival [get_property $pin arrival_${min_max}_$transition]
        if {![string is double -strict $arrival]} {
          continue
        }
        set latency [expr {$arrival + [dict get $internal_paths $master $pin_name $min_max $transition]}]
        if {$transition eq "fall"} {
          set latency [expr {$latency - $fall_edge}]
        }
        set key $min_max,$transition
        if {![dict exists $extremes $key]
            || ($min_max eq "min" && $latency < [lindex [dict get $extremes $key] 0])
            || ($min_max eq "max" && $latency > [lindex [dict get $extremes $key] 0])} {
          dict set extremes $key [list $latency [get_full_name $pin]]
        }
      }
    }
  }

  # Values within 1 ps of the written ones stay as written. Edits go from the
  # end of the text, so that the earlier ranges stay valid.
  set edits {}
  foreach min_max {min max} {
    foreach transition {rise fall} {
      lassign [dict get $extremes $min_max,$transition] latency sink
      set range [dict get $written $min_max $transition]
      set old [string range $lib_text {*}$range]
      set new [format %.5f $latency]
      puts "clock tree path $port $min_max $transition: written $old, latency $new at $sink"
      if {abs($latency - $old) > 0.001} {
        lappend edits [list [lindex $range 0] [lindex $range 1] $new]
      }
    }
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last new
    set lib_text [string replace $lib_text $first $last $new]
  }
}
set handle [open $lib_file w]
puts -nonewline $handle $lib_text
close $handle

# Abstract with its pins' antenna figures, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  pin_antenna_figures $views/$level.lef
}
