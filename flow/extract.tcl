source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_DB) 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(CEQ_SDC)
set_propagated_clock [all_clocks]

# The database is never written in this session, since extract_parasitics
# drops the detailed router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
}

puts "extracted, corners $::env(CORNERS):"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
