# ------------------------------------------------------------------------------
# eco_reroute.tcl
# One round of the ECO's spacing repair: the nets of eco_spacing.tcl's markers
# routed again, every other wire held
# ------------------------------------------------------------------------------
#
# The router does not see every spacing rule against held wires: it reported
# 0 violations, and eco_spacing.tcl, in a session of its own, still finds
# markers, each at a pin access next to a held net's via. Each round routes
# again both nets of each marker of the last check, with every other wire
# held, so that the router finds the two accesses together, as the flow's
# full route did. Routing only the ECO's net moved it one track and left the
# same marker, and a keep-out over the spot then left the router no access
# (R10 run record, section 10). A marker that a round leaves where the round
# before left it gets a keep-out on its layer (its box grown by
# DPU_ECO_KEEPOUT_GROW um), since the same nets would be routed the same way
# again. A net routed again whose pins the ECO did not change is added to
# 5_4_eco_nets.txt, and eco_wire_diff.py counts it with the changed nets;
# 5_4_eco_neighbours.txt lists such nets alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc

foreach name {DPU_ECO_MARKERS DPU_ECO_KEEPOUTS DPU_ECO_KEEPOUT_GROW DPU_ECO_ROUND} {
    if {![info exists ::env($name)]} {
        error "eco_reroute.tcl: $name is not set"
    }
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set round $::env(DPU_ECO_ROUND)
set unit  [$block getDbUnitsPerMicron]
set nets_file $::env(RESULTS_DIR)/5_4_eco_nets.txt

set channel [open $nets_file]
set eco_nets [dict create]
foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
        dict set eco_nets $name 1
    }
}
close $channel

# A marker line of eco_spacing.tcl: kind, layer, box in um, nets
proc read_markers {file} {
    set markers {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {$line eq ""} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 4 || [llength [lindex $fields 2]] != 4} {
            error "eco_reroute.tcl: $file: line not read: $line"
        }
        lappend markers $fields
    }
    close $channel
    return $markers
}

set routed [dict create]
set partners {}
foreach marker [read_markers $::env(DPU_ECO_MARKERS)] {
    lassign $marker kind layer box nets
    foreach name $nets {
        set own [dict exists $eco_nets $name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "eco_reroute.tcl: $name is not a signal net"
        }
        if {!$own && ![dict exists $routed $name]} {
            lappend partners $name
        }
        dict set routed $name $net
    }
}
if {![dict size $routed]} {
    error "eco_reroute.tcl: round $round: no net to route"
}

# DPU_ECO_KEEPOUTS names the markers of the round before, if any.
set before [dict create]
foreach file $::env(DPU_ECO_KEEPOUTS) {
    foreach marker [read_markers $file] {
        dict set before $marker 1
    }
}
set keepouts {}
set grow [expr {$::env(DPU_ECO_KEEPOUT_GROW) * $unit}]
foreach marker [read_markers $::env(DPU_ECO_MARKERS)] {
    if {![dict exists $before $marker]} continue
    lassign $marker kind layer box nets
    lassign $box x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($x0 * $unit - $grow)}] [expr {round($y0 * $unit - $grow)}] \
        [expr {round($x1 * $unit + $grow)}] [expr {round($y1 * $unit + $grow)}]]
}

# A net to route keeps its guides (the ECO's global route wrote them), or
# takes them from the routed database that the ECO started from.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set routed_block [[$routed_db getChip] getBlock]
dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getGuides]]} continue
    set source [$routed_block findNet $name]
    if {$source eq "NULL" || ![llength [$source getGuides]]} {
        error "eco_reroute.tcl: no guides for $name"
    }
    foreach guide [$source getGuides] {
        set box [$guide getBox]
        odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
            [$tech findLayer [[$guide getViaLayer] getName]] \
            [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]
    }
}


source $::env(DPU_HOOKS)/eco_hold.tcl
set entries [eco_hold $block [eco_detach $block $routed]]
puts "eco_reroute.tcl: round $round: [dict size $routed] nets routed again ([llength $partners] not changed by the ECO: $partners), [llength $keepouts] keep-outs"

set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_reroute_$round.rpt -verbose 1 {*}$route_args
puts "eco_reroute.tcl: round $round: detailed route took [expr {[clock seconds] - $start}] s"

eco_release $entries
foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}
if {![design_is_routed]} {
    error "eco_reroute.tcl: nets are left unrouted"
}

set channel [open $nets_file a]
foreach name $partners {
    puts $channel $name
}
close $channel
set channel [open $::env(RESULTS_DIR)/5_4_eco_neighbours.txt a]
foreach name $partners {
    puts $channel $name
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
