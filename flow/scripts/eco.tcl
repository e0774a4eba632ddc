# ------------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database, ahead of metal fill and the final report
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# Slew and capacitance are repaired to this share below their limits
# (percent). The flow repairs them on estimated wires; R08's extracted route
# then read up to 16% over the limit of 320 ps on a 109-load net that the
# estimate had placed under it, so the wires that this ECO rebuilds get the
# same allowance with some to spare.
set slew_margin 20

foreach name {DPU_SDC FILL_CELLS DPU_ECO_HOLD_MARGIN} {
    if {![info exists ::env($name)]} {
        error "eco.tcl: $name is not set"
    }
}
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(DPU_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Extracted timing
# ==============================================================================

# The parasitics come from eco_extract.tcl, run in a session of its own,
# because extraction rewrites the wires that this session routes and writes.
set spef $::env(RESULTS_DIR)/5_4_eco_pre.spef
if {![file exists $spef]} {
    error "eco.tcl: $spef does not exist"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc report_eco {stage} {
    set setup [sta::worst_slack -max -scene slow]
    set hold  [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    puts [format "eco.tcl: %s: worst setup %.2f ps at slow, worst hold %.2f ps, %d pins over their slew limit, %d over their capacitance limit" \
              $stage $setup $hold $slew $cap]
    report_tns -digits 2
    return [list $setup $hold $slew $cap]
}

lassign [report_eco "before"] setup_before hold_before slew_before cap_before
set hold_margin $::env(DPU_ECO_HOLD_MARGIN)
if {$setup_before >= 0 && $hold_before >= $hold_margin && $slew_before == 0 && $cap_before == 0} {
    puts "eco.tcl: nothing to repair, 5_route.odb is the routed database unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# ==============================================================================
# Repair with the placed cells locked
# ==============================================================================

# Fillers go first: locked ones would stay and leave no free site.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# The same layer derating as the flow's global route
source $::env(DPU_HOOKS)/global_route_pre.tcl
global_route -start_incremental

# Nets that the ECO buffers are timed on wire-load estimates until they are
# routed again (EST-0027); eco_extract.tcl reads them extracted afterwards.
if {$slew_before > 0 || $cap_before > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
}
# The buffers that repair_design adds delay the paths through them, so setup
# is read again after it.
if {[sta::worst_slack -max -scene slow] < 0} {
    repair_timing -setup -skip_pin_swap -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Cells that kept their master and place are locked while the new and resized
# ones are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [$inst getLocation] x y
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] $x $y]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of every new, resized or moved cell lose their wires
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed_cells
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco.tcl: $changed_cells cells new, resized or moved; [dict size $changed_nets] nets rerouted"
dict for {name net} $changed_nets {
    set pins [llength [$net getITerms]]
    if {$pins > 20} {
        puts "eco.tcl: rerouted $name with $pins pins"
    }
}

# The other nets' detailed wires fill many routing cells, so the incremental
# global route reports congestion where the detailed router still finds room.
global_route -end_incremental -allow_congestion

# The same router settings as the flow's detailed route
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    error "eco.tcl: nets are left unrouted after the ECO"
}

# ==============================================================================
# Result
# ==============================================================================

# eco_extract.tcl times the result in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
