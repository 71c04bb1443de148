# [power] sources of signoff/margam_cabac.toml: both ends of every TopMetal2 strap
# Usage: openroad -no_init -exit scripts/power_sources.tcl (SOURCES_DB selects the database)
if {[info exists ::env(SOURCES_DB)]} {
  set database $::env(SOURCES_DB)
} else {
  set database build/flow/margam_cabac_top/2_3_pdn.odb
}
read_db $database
set block [ord::get_db_block]

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "TopMetal2"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {[$box xMin] / 1000.0 + 2.0}] $y]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {[$box xMax] / 1000.0 - 2.0}] $y]
    }
  }
  if {[llength $points] == 0} {
    error "no TopMetal2 straps on $net_name in $database"
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
