# One ECO round on the final database. ECO_EDITS names a script of netlist
# edits; only the nets that it touches are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

remove_fillers
global_route -start_incremental

source $::env(ECO_EDITS)
detailed_placement
check_placement -verbose
global_connect

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_eco.odb
