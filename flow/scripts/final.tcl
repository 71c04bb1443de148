# Final database, DEF, netlist and parasitics of a routed level
set ::clock_tree_built 1
source flow/scripts/stage.tcl
if {[info exists ::env(FINAL_FROM)]} {
  open_stage $stage_dir/$::env(FINAL_FROM).odb
} else {
  open_stage $stage_dir/5_3_route.odb
}

# The DEF and the database are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
write_sdc $stage_dir/6_final.sdc

extract_corners $stage_dir/6_final

# Opens
# Route repair's detailed route left three of the top's clock-trunk nets open
# (run 19), and nothing before extraction saw it.
source flow/scripts/annotation.tcl
set unannotated [unannotated_pins]
if {[llength $unannotated]} {
  error "[llength $unannotated] driven pins outside their net's extracted network (an open wire), first [lrange $unannotated 0 4]"
}
report_worst_slack -max
report_worst_slack -min
