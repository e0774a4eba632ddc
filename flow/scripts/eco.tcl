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
    close [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# ==============================================================================
# Repair with the placed cells locked
# ==============================================================================

# Fillers go first: locked ones would stay and leave no free site.
remove_fillers
proc cell_state {inst} {
    lassign [$inst getLocation] x y
    return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
set wired_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
        if {[$net getWire] ne "NULL"} {
            dict set wired_before [$net getName] 1
        }
    }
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
    if {[dict get $before $name] ne [cell_state $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# A net is routed again when its pins changed: a pin added or removed, or a
# pin whose cell moved or whose new master has other pin shapes. A resized
# cell's other nets keep their wires, unless the repair removed them, as it
# does for some nets of a resized driver.
proc pin_shapes {master_name pin_name} {
    set master [[ord::get_db] findMaster $master_name]
    set shapes {}
    foreach pin [[$master findMTerm $pin_name] getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        incr changed_cells
    }
}
set present [dict create]
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    dict set present $name 1
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
        continue
    }
    if {[dict exists $wired_before $name] && [$net getWire] eq "NULL"} {
        dict set changed_nets $name $net
        incr unwired
        continue
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set now [cell_state $inst]
        if {![dict exists $before [$inst getName]]} {
            dict set changed_nets $name $net
            break
        }
        set old [dict get $before [$inst getName]]
        if {$old eq $now} continue
        set pin [[$term getMTerm] getName]
        if {[lrange $old 1 end] ne [lrange $now 1 end]
            || [pin_shapes [lindex $old 0] $pin] ne [pin_shapes [lindex $now 0] $pin]} {
            dict set changed_nets $name $net
            break
        }
    }
}
set removed_nets {}
foreach name [dict keys $pins_before] {
    if {![dict exists $present $name]} {
        lappend removed_nets $name
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco.tcl: $changed_cells cells new, resized or moved; [dict size $changed_nets] nets to route ($unwired whose wires the repair removed), [llength $removed_nets] removed"
set listing [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
foreach name [lsort [concat [dict keys $changed_nets] $removed_nets]] {
    puts $listing $name
}
close $listing

# ==============================================================================
# Route the changed nets with every other wire held
# ==============================================================================

# The incremental global route removes the wires of every net that the repair
# touched, and the detailed router rips up and reroutes every regular net in
# its first pass, whatever its wires. Each other routed net therefore has its
# wire detached before the global route, is held as blockages for the
# detailed route (eco_hold.tcl) and gets its wire back after it.
source $::env(DPU_HOOKS)/eco_hold.tcl
set held [eco_detach $block $changed_nets]

# The other nets' detailed wires fill many routing cells, so the incremental
# global route reports congestion where the detailed router still finds room.
global_route -end_incremental -allow_congestion

set entries [eco_hold $block $held]

# The same router settings as the flow's detailed route
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
puts "eco.tcl: detailed route of the changed nets took [expr {[clock seconds] - $route_start}] s"

eco_release $entries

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
