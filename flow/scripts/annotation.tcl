# Driven pins that the loaded parasitics leave out, with their nets in NETS_VAR
# when given
# An open in a routed wire splits the extracted network, so the pins beyond it
# are reported unannotated. Unread ports and unused SRAM outputs drive nothing
# and are left out. Works in openroad and sta.
proc unannotated_pins {{nets_var ""}} {
  if {$nets_var ne ""} {
    upvar 1 $nets_var nets
    set nets {}
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      lappend found $name
      continue
    }
    # A pin on no net gives NULL in openroad.
    if {[llength $net] && $net ne "NULL" &&
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend found $name
      if {$nets_var ne "" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return $found
}
