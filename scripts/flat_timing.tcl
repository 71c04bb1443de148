# Flat timing of margam_cabac with the engine copies read as netlists

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  return $file
}

# One session per mode and corner. The top view reads the engine's Liberty
# instead of its netlist, for the comparison.
set mode [setting SIGNOFF_MODE func]
set ::env(SIGNOFF_MODE) $mode
set corner [setting FLAT_CORNER slow]
set view [setting FLAT_VIEW flat]
set out [setting FLAT_OUT build/checks/flat_timing]
set top_dir [setting TOP_DIR build/flow/margam_cabac_top]
set top_netlist [readable [setting TOP_NETLIST $top_dir/6_final.v]]
set top_spef [readable [setting TOP_SPEF $top_dir/6_final.spef]]
set engine_views [setting ENGINE_VIEWS $top_dir/views]

# The engine's netlist and parasitics are those of the views the top was built
# with, when its flow keeps them, and else the engine flow's latest.
set engine_dir build/flow/views
if {[file exists $engine_views/cabac_engine.v] && [file exists $engine_views/cabac_engine.spef]} {
  set engine_dir $engine_views
}
set engine_netlist [readable [setting ENGINE_NETLIST $engine_dir/cabac_engine.v]]
set engine_spef [readable [setting ENGINE_SPEF $engine_dir/cabac_engine.spef]]
set sdc_file [readable [setting FLAT_SDC flow/margam_cabac.sdc]]
set session $view-$mode-$corner
file mkdir $out

if {$corner ni {slow fast}} {
  error "FLAT_CORNER must be slow or fast, not $corner"
}
if {$view ni {flat top}} {
  error "FLAT_VIEW must be flat or top, not $view"
}

# Messages of a step, printed and returned
proc captured {script {echo 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $text
  }
  if {$failed} {
    error $result
  }
  return $text
}

# Any warning of a step stops the session, apart from those that match an allowed pattern.
proc without_warnings {step text {allowed {}}} {
  foreach line [split $text "\n"] {
    if {![regexp -nocase {warning|error} $line]} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      error "$step: $line"
    }
  }
}

# The timing view written with that netlist must be the one the top was built with.
set view_lib $engine_views/cabac_engine_$corner.lib
set engine_lib [file dirname $engine_netlist]/cabac_engine_$corner.lib
if {[file exists $engine_lib] && [file exists $view_lib] && [exec cat $engine_lib] ne [exec cat $view_lib]} {
  error "$view_lib differs from $engine_lib: the top was built against another engine"
}

# Liberty
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set netlists [list $top_netlist]
if {$view eq "flat"} {
  set netlists [list $engine_netlist $top_netlist]
}
set srams {}
foreach netlist $netlists {
  set handle [open $netlist]
  set srams [lsort -unique [concat $srams [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]]
  close $handle
}
set text [captured {
  read_liberty [readable $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
  foreach sram $srams {
    read_liberty [readable $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib]
  }
  if {$view eq "top"} {
    read_liberty [readable $view_lib]
  }
}]
without_warnings liberty $text

# Netlists
set text [captured {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design -no_black_boxes margam_cabac
}]
without_warnings link $text
set engines [get_cells -filter "ref_name == cabac_engine" *]
if {![llength $engines]} {
  error "no cabac_engine instance in $top_netlist"
}
set engine_names [lsort [lmap engine $engines {get_full_name $engine}]]
if {$view eq "flat"} {
  set leaf_engines [get_cells -quiet -filter "ref_name == cabac_engine && is_hierarchical == 0" *]
  if {[llength $leaf_engines]} {
    error "cabac_engine was linked as a leaf cell"
  }
}
puts "timing $session engines $engine_names"

# Parasitics
# The flow extracts at nominal. The RC corners scale every capacitance by 1.12
# (max, slow) or 0.88 (min, fast), as sign-off's extraction corners do, so each
# session reads scaled copies of its own.
proc read_corner_spef {spef corner copy args} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  file mkdir [file dirname $copy]
  set source [open $spef]
  set target [open $copy w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
    }
    puts $target $line
    if {[string match "\*PORTS*" $line] || [string match "\*NAME_MAP*" $line]} {
      break
    }
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "$spef has no C_UNIT line"
  }
  read_spef {*}$args $copy
  file delete $copy
}

set text [captured {
  read_corner_spef $top_spef $corner $out/spef/[pid]-top.spef
  if {$view eq "flat"} {
    foreach engine $engine_names {
      read_corner_spef $engine_spef $corner $out/spef/[pid]-$engine.spef -path $engine
    }
  }
}]
without_warnings parasitics $text

# Every driver with a load must be annotated.
source flow/scripts/annotation.tcl
set unannotated [unannotated_pins]
if {[llength $unannotated]} {
  error "[llength $unannotated] driven nets without parasitics, first [lrange $unannotated 0 4]"
}

# Constraints
# clk_core and clk_fab are asynchronous and have no common period. Their
# crossings are bounded by set_max_delay, so sta's warning about it stands.
# The SDC bounds the reset at the engines' rst_core_n pins, which are leaf pins of
# the top but hierarchical ones here: sta skips them, and the paths go on to the
# engines' reset synchronizers, which the same bound from rst_core_n covers.
#
# Port budgets stand against the mean clock arrival of the top's own registers,
# the register nearest it being the reference (the sign-off tool's
# at_mean_arrival, which the SDC calls). That is what the top's timing views
# and the integration notes give the chip. With the engines flat, their 7,500
# registers would count into the mean too and move the reference, so each
# flat session takes the reference registers that the top view's session of
# its mode and corner chose, by name, and stops if it finds none or they are
# not used. The clock check, which reads only the clocks, leaves the SDC as
# it is.
set ::clock_tree_built 1
set reference_file $out/top-$mode-$corner.reference
set take_references [expr {$view eq "flat" && ![info exists ::flat_session_only]}]
if {$take_references} {
  set ::flat_references {}
  set handle [open [readable $reference_file]]
  while {[gets $handle line] >= 0} {
    lassign $line clock pin
    dict set ::flat_references $clock $pin
  }
  close $handle
  if {![dict size $::flat_references]} {
    error "$reference_file names no reference register"
  }
  set ::flat_references_used 0
  proc flat_reference {clock} {
    if {![dict exists $::flat_references $clock]} {
      error "the top view chose no reference register for $clock"
    }
    set pin [sta::find_pin [dict get $::flat_references $clock]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin [dict get $::flat_references $clock] in the flat netlist"
    }
    incr ::flat_references_used
    return [list -clock $clock -reference_pin $pin]
  }
  # After the SDC sources the sign-off tool's SDC procedures, at_mean_arrival answers with the
  # top view's register.
  proc flat_reference_hook {command code result op} {
    if {[string match "*/signoff/sdc.tcl" [lindex $command end]]} {
      rename ::at_mean_arrival {}
      proc ::at_mean_arrival {clock} {
        return [flat_reference $clock]
      }
    }
  }
  trace add execution source leave flat_reference_hook
}
set text [captured {read_sdc $sdc_file}]
if {$take_references} {
  trace remove execution source leave flat_reference_hook
  if {!$::flat_references_used} {
    error "the SDC took no port budget reference from the top view"
  }
  puts "timing $session port budget references: [dict get $::flat_references]"
} elseif {$view eq "top"} {
  set handle [open $reference_file w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts $handle [list [lindex [split $key ,] 0] [get_full_name $::clock_arrival::chosen($key)]]
  }
  close $handle
  puts "timing $session port budget references: [exec cat $reference_file]"
}
without_warnings constraints $text {
  {'u_engine[0-9]+/rst_core_n' is not a valid endpoint}
  {No common period was found between clocks clk_core and clk_fab}
}
set_propagated_clock [all_clocks]

if {[info exists ::flat_session_only]} {
  return
}

# Figures
proc slack_text {value} {
  if {$value > 1e20} {
    return "-"
  }
  return [format %.3f $value]
}

set figures {}
foreach {side name} {max setup min hold} {
  dict set figures $name wns [sta::worst_slack -$side]
  dict set figures $name tns [sta::total_negative_slack -$side]
}

# Endpoints by where their paths run: inside one engine, across an engine's
# boundary, or in the top alone
proc region {pin_name} {
  if {[regexp {^(u_engine[0-9]+)/} $pin_name -> engine]} {
    return $engine
  }
  return top
}

# The path ends of one search are freed by the next, so the worst ones across a
# boundary are reported before it.
set classes {}
set across_report $out/$session.across.rpt
file delete $across_report
foreach {side name} {max setup min hold} {
  set crossing {}
  foreach class {inside across top} {
    dict set classes $name $class [dict create count 0 failing 0 wns 1e30 tns 0.0]
  }
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set start_name [get_full_name [get_property $end startpoint]]
    set end_name [get_full_name [get_property $end endpoint]]
    set start_region [region $start_name]
    set end_region [region $end_name]
    if {$start_region ne $end_region} {
      set class across
      lappend crossing [list $end [get_property $end slack]]
    } elseif {$start_region eq "top"} {
      set class top
    } else {
      set class inside
    }
    set slack [get_property $end slack]
    dict with classes $name $class {
      incr count
      set wns [expr {min($wns, $slack)}]
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
    }
  }
  set worst [lrange [lsort -real -index 1 $crossing] 0 9]
  set handle [open $across_report a]
  puts $handle "$name: the [llength $worst] worst paths across an engine boundary\n"
  close $handle
  sta::redirect_file_append_begin $across_report
  foreach entry $worst {
    sta::report_path_end [lindex $entry 0]
  }
  sta::redirect_file_end
}

# Boundary pins
# In the flat session a pin's slack is read at the leaf pins of the net inside
# the engine (its loads for an input, its driver for an output), so it covers
# the same paths as the view's pin. Clock pins are left out: their slack is that
# of every path they clock.
proc boundary_slacks {view engine} {
  set slacks {}
  foreach pin [get_pins $engine/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$view eq "top"} {
      set leaves [list $pin]
    } else {
      set net [get_nets -quiet $name]
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf is_hierarchical]} {
          continue
        }
        if {($direction eq "input") == ([get_property $leaf direction] eq "input")} {
          lappend leaves $leaf
        }
      }
    }
    set setup 1e30
    set hold 1e30
    if {[llength [concat {*}[lmap leaf $leaves {get_property $leaf clocks}]]]} {
      continue
    }
    foreach leaf $leaves {
      set setup [expr {min($setup, [get_property $leaf slack_max])}]
      set hold [expr {min($hold, [get_property $leaf slack_min])}]
    }
    if {$setup < 1e20 || $hold < 1e20} {
      dict set slacks $name [list $direction $setup $hold]
    }
  }
  return $slacks
}

set boundary {}
foreach engine $engine_names {
  set boundary [dict merge $boundary [boundary_slacks $view $engine]]
}

# Reports
set report_args {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_checks -path_delay max -group_path_count 10 {*}$report_args > $out/$session.setup.rpt
report_checks -path_delay min -group_path_count 10 {*}$report_args > $out/$session.hold.rpt
set handle [open $out/$session.boundary.tsv w]
dict for {name values} $boundary {
  puts $handle [join [list $name {*}$values] \t]
}
close $handle

# Summary
set rows {}
foreach name {setup hold} {
  lappend rows [format "timing %s %s WNS %s TNS %.3f" $session $name \
    [slack_text [dict get $figures $name wns]] [dict get $figures $name tns]]
  foreach class {inside across top} {
    dict with classes $name $class {
      lappend rows [format "timing %s %s %-6s endpoints %6d failing %5d WNS %8s TNS %.3f" \
        $session $name $class $count $failing [slack_text $wns] $tns]
    }
  }
}
puts [join $rows "\n"]

# Comparison with the top's own timing
# The flat session reads the top session's figures, when that has run, and
# lists the boundary pins whose slack moved most.
if {$view eq "flat"} {
  set top_summary $out/top-$mode-$corner.summary
  set top_boundary $out/top-$mode-$corner.boundary.tsv
  if {[file exists $top_summary] && [file exists $top_boundary]} {
    set handle [open $top_summary]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^timing \S+ (setup|hold) WNS (\S+) TNS (\S+)} $line -> name wns tns]} {
        lappend rows [format "compare %s-%s %s WNS flat %s top %s TNS flat %.3f top %s" $mode $corner $name \
          [slack_text [dict get $figures $name wns]] $wns [dict get $figures $name tns] $tns]
      }
    }
    close $handle
    set handle [open $top_boundary]
    set moved {}
    foreach line [split [read $handle] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line \t] name direction top_setup top_hold
      if {![dict exists $boundary $name]} {
        continue
      }
      lassign [dict get $boundary $name] - flat_setup flat_hold
      foreach {kind flat top} [list setup $flat_setup $top_setup hold $flat_hold $top_hold] {
        if {$flat < 1e20 && $top < 1e20} {
          lappend moved [list $name $direction $kind $flat $top [expr {$flat - $top}]]
        }
      }
    }
    close $handle
    foreach kind {setup hold} {
      set entries [lmap entry $moved {expr {[lindex $entry 2] eq $kind ? $entry : [continue]}}]
      if {![llength $entries]} {
        continue
      }
      set differences [lmap entry $entries {lindex $entry 5}]
      set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
      lappend rows [format "compare %s-%s %s boundary pins %d flat minus top: mean %.3f min %.3f max %.3f" \
        $mode $corner $kind [llength $entries] $mean [tcl::mathfunc::min {*}$differences] \
        [tcl::mathfunc::max {*}$differences]]
      foreach entry [lrange [lsort -real -index 3 $entries] 0 4] {
        lassign $entry name direction - flat top difference
        lappend rows [format "compare %s-%s %s worst %-40s %-6s flat %7.3f top %7.3f" \
          $mode $corner $kind $name $direction $flat $top]
      }
      foreach entry [lrange [lsort -real -index 5 $entries] 0 2] {
        lassign $entry name direction - flat top difference
        lappend rows [format "compare %s-%s %s moved %-40s %-6s flat %7.3f top %7.3f" \
          $mode $corner $kind $name $direction $flat $top]
      }
    }
  } else {
    lappend rows "compare $mode-$corner: no top session figures in $out"
  }
}

set handle [open $out/$session.summary w]
puts $handle [join $rows "\n"]
close $handle
puts [join [lrange $rows 8 end] "\n"]

# Verdict
# The top session only gives the comparison; its own slack is judged by sign-off.
if {$view eq "flat"} {
  set failed {}
  foreach name {setup hold} {
    if {[dict get $figures $name wns] < 0} {
      lappend failed "$name WNS [slack_text [dict get $figures $name wns]]"
    }
  }
  if {[llength $failed]} {
    puts "flat_timing $session FAIL: [join $failed {, }]"
    exit 1
  }
  puts "flat_timing $session PASS"
}
