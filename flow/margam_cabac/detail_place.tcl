# margam_cabac detailed placement
# The shared stage (flow/scripts/detail_place.tcl), with the repair stage's
# cells that stand where no row is moved onto a row before legalization
# (flow/margam_cabac/rows.tcl). In top run 52 the legalizer moved such a cell
# 999 um. The shared script stays as it is, since the engine's flow runs it.
source flow/scripts/stage.tcl
source flow/margam_cabac/rows.tcl
open_stage $stage_dir/3_3_repair.odb

move_off_blocks
move_onto_rows
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
check_macros
check_supplies 1
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
save_stage 3_4_detail
