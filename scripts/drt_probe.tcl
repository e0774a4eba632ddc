# ------------------------------------------------------------------------------
# drt_probe.tcl
# Detailed routing of an already routed database, first pass only
# ------------------------------------------------------------------------------

# DPU_PROBE_DESTROY = all destroys every signal wire first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
if {[info exists ::env(DPU_PROBE_DESTROY)] && $::env(DPU_PROBE_DESTROY) eq "all"} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "drt_probe.tcl: destroyed the wires of $count nets"
}

set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/drt_probe_drc.rpt \
    -droute_end_iter 1 -verbose 1 {*}$route_args
