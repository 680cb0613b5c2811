source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_placed.odb 5_4_placed.sdc

set block [ord::get_db_block]

# Nets without wires are routed. Every other wire stays as the detailed router
# left it, patches included, since no session of this stage that writes a
# database extracts.
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# DRT-1231 names a pin with no access point on a net that kept its wires.
# That net loses its wires too, and the router runs again.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
    set log_start [file size $log_file]
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                     -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1 {*}$drt_args} message]} {
        break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
        error "eco: detailed_route failed: $message"
    }
    after 2000
    set file [open $log_file r]
    seek $file $log_start
    set text [read $file]
    close $file
    set freed 0
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
            puts "eco: [$net getName] loses its wires for $pin"
        }
    }
    if {$freed == 0} {
        error "eco: detailed_route failed with DRT-1231 and no net to free"
    }
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_repaired.sdc
