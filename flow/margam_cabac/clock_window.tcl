# clk_core skew over both levels on extracted wires
# Late arrivals at the slow corner with the constraints' derates, as the flat
# check reads them: each top register or SRAM clock pin, and each engine as
# the window from its pin's arrival plus the least and most insertion that
# its view gives, derated alike.

proc clock_output {inst} {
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

proc engine_window {inst} {
  if {![info exists ::engine_inner]} {
    set handle [open $::env(BLOCK_VIEWS)/cabac_engine_slow.lib]
    set text [read $handle]
    close $handle
    set ::engine_inner {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        error "the engine's slow view has no $kind"
      }
      lappend ::engine_inner [expr {$value * 1.05}]
    }
  }
  set pin [get_pins [$inst getName]/clk_core]
  set arrival [get_property $pin arrival_max_rise]
  return [list [expr {$arrival + [lindex $::engine_inner 0]}] [expr {$arrival + [lindex $::engine_inner 1]}]]
}

# Earliest and latest arrival of the sinks below a clock net
proc window_below {net} {
  if {[dict exists $::window_cache $net]} {
    return [dict get $::window_cache $net]
  }
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "cabac_engine"} {
      lassign [engine_window $inst] first last
    } elseif {[set output [clock_output $inst]] ne ""} {
      lassign [window_below $output] first last
    } else {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set first [get_property $pin arrival_max_rise]
      set last $first
    }
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
  }
  dict set ::window_cache $net [list $low $high]
  return [list $low $high]
}

# Delay cells at the slow corner with a light load
set window_cells {sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd3_1 0.58}

# Where a net's subtree can take a delay cell: ahead of its driver's clock
# input, where the cell drives one pin, or else ahead of the loads of a net
# that reaches no further than 50 um, as from an engine's clock buffer to its
# pin. Returns the pins and the place, or nothing.
proc window_edit_point {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
      set parent [$input getNet]
      if {[clock_output $inst] ne "" && $parent ne "NULL" && [$parent getFirstOutput] ne "NULL" &&
          ![$parent isDoNotTouch] && [$parent getNonDefaultRule] eq "NULL"} {
        lassign [$input getAvgXY] found x y
        return [list [list $input] $x $y]
      }
    }
  }
  if {[$net isDoNotTouch] || [$net getNonDefaultRule] ne "NULL"} {
    return ""
  }
  lassign [$driver getAvgXY] found x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > 50000} {
        return ""
      }
      lappend loads $iterm
    }
  }
  return [list $loads $x $y]
}

# Walking down from the port's net, a net whose sinks all come after the
# window's start is left alone. One whose earliest sink comes before it gets a
# delay cell (above) when its latest sink, so delayed, stays
# GUARD ns ahead of the latest of both levels: the shortest cell that brings
# the earliest into the window, or the longest that fits. Otherwise the walk
# goes down to the net's clock cells. Nets that are held (the structure) or
# carry the trunk's rule are never edited, and a delay cell never drives a
# long wire.
proc close_clock_window {width guard prefix} {
  set block [ord::get_db_block]
  set ::window_cache {}
  set root [[$block findBTerm clk_core] getNet]
  lassign [window_below $root] earliest latest
  set start [expr {$latest - $width}]
  puts [format "clock window: sinks from %.3f to %.3f ns, spread %.3f ns, window from %.3f ns" $earliest $latest \
    [expr {$latest - $earliest}] $start]
  set edits {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lassign [window_below $net] low high
    if {$low >= $start} {
      continue
    }
    set room [expr {$latest - $guard - $high}]
    set short [expr {$start - $low}]
    set chosen ""
    if {[window_edit_point $net] ne ""} {
      foreach {cell delay} $::window_cells {
        if {$delay <= $room} {
          set chosen $cell
          if {$delay >= $short} {
            break
          }
        }
      }
    }
    if {$chosen ne ""} {
      lappend edits $net $chosen $low $high
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [set output [clock_output [$iterm getInst]]] ne ""} {
        lappend nets $output
      }
    }
  }

  set added 0
  foreach {net cell low high} $edits {
    incr added
    lassign [window_edit_point $net] iterms x y
    set loads [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set name [$net getName]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    puts [format "clock window: %s ahead of %s for %s (sinks %.3f to %.3f ns)" $cell [get_full_name [lindex $loads 0]] \
      $name $low $high]
  }
  set ::window_cache {}
  lassign [window_below $root] earliest latest
  puts [format "clock window: %d delay cells, sinks now from %.3f to %.3f ns, spread %.3f ns" $added $earliest \
    $latest [expr {$latest - $earliest}]]
}

# Clock slew on extracted wires
# Sign-off holds every clock pin to 150 ps at the typical corner, about 0.22
# ns at the slow corner. A clock net whose loads see more than LIMIT ns here
# has its buffer sized up in its family. Where the largest size, or a driver
# that has no larger one, still leaves too much, the loads further than 200
# um from the driver are grouped by place, and each group gets a buffer at its
# middle (a single load, halfway to it).
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

proc far_groups {iterms span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= 8 && $width + $height <= $span * 1000)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points {}
  foreach iterm $iterms x $xs y $ys {
    lappend points [list $x $y $iterm]
  }
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [far_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [far_groups [lrange $sorted $half end] $span]]
}

proc repair_clock_slew {limit prefix} {
  set block [ord::get_db_block]
  set sized 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [load_slew $net] <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set before [[$inst getMaster] getName]
    set slew_before [load_slew $net]
    set cell [get_cells -of_objects [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
    while {[load_slew $net] > $limit && ![$inst isDoNotTouch] &&
           [regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] && $size < 16} {
      replace_cell $cell sg13g2_buf_[expr {$size * 2}]
    }
    if {[[$inst getMaster] getName] ne $before} {
      incr sized
    }
    set slew_sized [load_slew $net]
    set groups 0
    if {$slew_sized > $limit} {
      lassign [$driver getAvgXY] found driver_x driver_y
      set far {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          if {abs($x - $driver_x) + abs($y - $driver_y) > 200000} {
            lappend far $iterm
          }
        }
      }
      if {[llength $far]} {
        foreach group [far_groups $far 100.0] {
          set x 0
          set y 0
          foreach iterm $group {
            lassign [$iterm getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
          }
          set x [expr {$x / [llength $group]}]
          set y [expr {$y / [llength $group]}]
          if {[llength $group] == 1} {
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
          }
          incr added
          incr groups
          set loads [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
          insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {$x / 1000.0}] \
            [expr {$y / 1000.0}]] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
        }
      }
    }
    puts [format "clock slew: %s, %.3f ns, %s to %s (%.3f ns), %d far groups buffered" [$net getName] \
      $slew_before $before [[$inst getMaster] getName] $slew_sized $groups]
  }
  puts "clock slew: $sized drivers sized, $added buffers"
}
