# clk_core arrival at the registers of both levels: the top's own, grouped by
# the tap that clocks them, and the engines', which is the arrival at the
# engine's clock pin plus the insertion that the engine's timing view gives

# Engine insertion from its view, min and max
proc engine_insertion {corner} {
  set handle [open $::env(BLOCK_VIEWS)/cabac_engine_$corner.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "the engine's $corner view has no $kind"
    }
    lappend values $value
  }
  return $values
}

proc pin_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $arrivals clk_core $corner] * 1e9}]
}

# Registers' arrivals by the tap that clocks them
proc tap_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::tap_names [$inst getName]]} {
      return [dict get $::tap_names [$inst getName]]
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc register_arrivals {corner} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [tap_of $iterm] [expr {[dict get $corners $corner] * 1e9}]
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set timing_corners {slow fast}
if {[info exists ::env(TIMING_CORNER)]} {
  set timing_corners $::env(TIMING_CORNER)
}
proc report_balance {} {
  foreach corner $::timing_corners {
    set groups [register_arrivals $corner]
    set times [lsort -real [concat {*}[dict values $groups]]]
    lassign [engine_insertion $corner] inner_min inner_max
    set low [lindex $times 0]
    set high [lindex $times end]
    foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
      set pin [pin_arrival $name/clk_core $corner]
      set low [expr {min($low, $pin + $inner_min)}]
      set high [expr {max($high, $pin + $inner_max)}]
      puts [format "clock %s %s: pin %.3f ns, registers %.3f to %.3f ns" $corner $name $pin \
        [expr {$pin + $inner_min}] [expr {$pin + $inner_max}]]
    }
    dict for {tap values} $groups {
      set values [lsort -real $values]
      puts [format "clock %s tap %s: %d registers, %.3f to %.3f ns, mean %.3f ns" $corner $tap [llength $values] \
        [lindex $values 0] [lindex $values end] [mean $values]]
    }
    puts [format "clock %s top registers: %d, %.3f to %.3f ns, mean %.3f ns" $corner [llength $times] \
      [lindex $times 0] [lindex $times end] [mean $times]]
    puts [format "clock %s all clk_core registers: %.3f to %.3f ns, skew %.3f ns" $corner $low $high \
      [expr {$high - $low}]]
  }
}

# Balance at the slow corner
# Delay cells go in ahead of whichever part comes early, one place a round:
# the spine's tap against the band's, the two band taps against each other,
# then the registers against the engines' pins less the engine's own
# insertion. Wires are estimated by ESTIMATE (placement or global_routing),
# and the cells are named PREFIX_N, which it returns. The structure's nets and
# cells are held from repairs, so they are freed while cells go in, and held
# again after.
proc balance_tree {estimate prefix} {
  set block [ord::get_db_block]
  set taps {}
  foreach side {west east spine} {
    dict set taps $side [$block findInst clk_core_$side]
  }
  set band_start [$block findInst clk_core_band_1]
  set branches [list [$block findInst clk_core_engines_1] [$block findInst clk_core_engines_2]]
  set registers [$block findInst clk_core_registers]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  lassign [engine_insertion slow] inner_min inner_max
  set inner [expr {($inner_min + $inner_max) / 2}]
  set added 0
  set new_cells {}
  for {set round 0} {$round < 20} {incr round} {
    estimate_wires $estimate
    set groups [register_arrivals slow]
    set west [mean [dict get $groups west]]
    set east [mean [dict get $groups east]]
    set spine [mean [dict get $groups spine]]
    set band [expr {($west + $east) / 2}]
    set pins {}
    foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
      lappend pins [pin_arrival $name/clk_core slow]
    }
    set all [mean [concat {*}[dict values $groups]]]
    set engines [expr {$all - $inner - [mean $pins]}]
    puts [format "balance round %d: spine %+.3f ns from the band, west %+.3f ns from east, engine pins %+.3f ns from their target" \
      $round [expr {$spine - $band}] [expr {$west - $east}] [expr {-$engines}]]
    set ahead {}
    if {abs($spine - $band) >= 0.06} {
      if {$spine < $band} {
        set ahead [list [dict get $taps spine] [expr {$band - $spine}]]
      } else {
        set ahead [list $band_start [expr {$spine - $band}]]
      }
    } elseif {abs($west - $east) >= 0.06} {
      if {$west < $east} {
        set ahead [list [dict get $taps west] [expr {$east - $west}]]
      } else {
        set ahead [list [dict get $taps east] [expr {$west - $east}]]
      }
    } elseif {abs($engines) >= 0.06} {
      if {$engines > 0} {
        foreach buffer $branches {
          lappend ahead $buffer $engines
        }
      } else {
        set ahead [list $registers [expr {-$engines}]]
      }
    } else {
      break
    }
    foreach {inst gap} $ahead {
      incr added
      set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
      lassign [$inst getLocation] x y
      set inst_held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${prefix}_$added \
        -net_name ${prefix}_net_$added
      $inst setDoNotTouch $inst_held
      # insert_buffer may add a number to the names given, so the new cell is
      # found from the pin that it now drives.
      set new_net [[$inst findITerm A] getNet]
      lappend held $new_net
      lappend new_cells [[$new_net getFirstOutput] getInst]
      puts [format "balance: %s ahead of %s for %.3f ns" $cell [$inst getName] $gap]
    }
    detailed_placement
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "balance: $added delay cells"
  return $new_cells
}

# The balance's cells are held from repairs once they have their supplies,
# since global_connect passes over dont_touch cells. It runs outside the
# global router's incremental pass, which it would leave inconsistent
# (EST-0104).
proc hold_cells {cells} {
  global_connect
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
}

# Early clock gates
# The tree builder balances gated branches against free ones coarsely, so a
# gate with few registers can come 0.3 ns ahead of the rest (u_channel1's
# writer in run 14). Each top gate whose registers' mean arrival at the slow
# corner is more than LIMIT ns ahead of the mean over the top's registers gets
# a delay cell ahead of its clock pin. The delay also gives the gate's enable
# more setup time.
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found [$inst getName]/CLK
      }
    }
  }
  return $found
}

proc early_gates {limit} {
  set block [ord::get_db_block]
  set top_times [concat {*}[dict values [register_arrivals slow]]]
  set top_mean [mean $top_times]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" ||
        "clk_core" ni [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]} {
      continue
    }
    set pins [gate_registers $inst]
    if {![llength $pins]} {
      continue
    }
    set times [lmap pin $pins {pin_arrival $pin slow}]
    set gap [expr {$top_mean - [mean $times]}]
    if {$gap > $limit} {
      lappend found $inst $gap [llength $pins]
    }
  }
  return $found
}

# The gates are found first and the cells go in after, so that every gate is
# judged against the same mean. Each gets the longest cell that does not put
# it behind: at the slow corner with a light load a buf_2 takes about 0.12 ns,
# dlygate4sd1 0.24, dlygate4sd2 0.32 and dlygate4sd3 0.58 ns.
proc delay_gates {gates prefix} {
  set added 0
  foreach {inst gap count} $gates {
    incr added
    set cell sg13g2_buf_2
    foreach {least choice} {0.25 sg13g2_dlygate4sd1_1 0.35 sg13g2_dlygate4sd2_1 0.58 sg13g2_dlygate4sd3_1} {
      if {$gap >= $least} {
        set cell $choice
      }
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${prefix}_$added \
      -net_name ${prefix}_net_$added
    puts [format "early gate %s: %d registers %.3f ns ahead, %s" [$inst getName] $count $gap $cell]
  }
  puts "early gates: $added delay cells"
}
