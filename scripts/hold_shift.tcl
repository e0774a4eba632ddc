# ------------------------------------------------------------------------------
# hold_shift.tcl
# Hold slack of every endpoint, with its path class, on one database
# ------------------------------------------------------------------------------
#
# Run through the flow's `run` target (RUN_SCRIPT), with
#   DPU_HS_DB    database in RESULTS_DIR (5_1_grt.odb or 6_final.odb)
#   DPU_HS_SPEF  SPEF to read for both corners; empty: wires estimated from
#                the global route, as the flow's last repair saw them
#   DPU_HS_OUT   CSV written: endpoint, class, startpoint, scene, slack_ps
# scripts/hold_shift.py compares two such files.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DPU_HS_DB) 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(DPU_SDC)
set_propagated_clock [all_clocks]

if {$::env(DPU_HS_SPEF) eq ""} {
    if {![grt::have_routes]} {
        error "hold_shift.tcl: $::env(DPU_HS_DB) holds no global routes"
    }
    estimate_parasitics -global_routing
    set source "global-route estimate"
} else {
    foreach scene {slow fast} {
        read_spef -corner $scene $::env(DPU_HS_SPEF)
    }
    set source "extracted ($::env(DPU_HS_SPEF))"
}

proc clock_net {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            return [get_full_name [get_nets -of_objects $pin]]
        }
    }
    error "hold_shift.tcl: no clock pin on [get_full_name $inst]"
}

# Names hold brackets, so pins and cells are taken as objects, never by name
proc path_class {start end} {
    if {[get_property $end is_port]} { return output }
    set end_inst [get_cells -of_objects $end]
    set end_ref  [get_property $end_inst ref_name]
    if {[string match fakeram* $end_ref]} { return sram_input }
    if {[string match ICG* $end_ref]} { return clock_gate_enable }
    if {[get_property $start is_port]} { return input }
    set start_inst [get_cells -of_objects $start]
    if {[string match fakeram* [get_property $start_inst ref_name]]} {
        return sram_output
    }
    if {[clock_net $start_inst] eq [clock_net $end_inst]} { return reg_same_leaf }
    return reg_other_leaf
}

set out [open $::env(DPU_HS_OUT) w]
puts $out "endpoint,class,startpoint,scene,slack_ps"
set rows 0
foreach scene {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene \
                   -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max 1000]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set slack [get_property $path slack]
        puts $out [format "%s,%s,%s,%s,%.3f" [get_full_name $end] \
                       [path_class $start $end] [get_full_name $start] $scene $slack]
        incr rows
    }
}
close $out
if {$rows < 10000} {
    error "hold_shift.tcl: only $rows hold paths found"
}
puts "hold_shift.tcl: $rows endpoint rows from $source written to $::env(DPU_HS_OUT)"
