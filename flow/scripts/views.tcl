# ------------------------------------------------------------------------------
# views.tcl
# Liberty view for one corner, LEF and SPEF
# ------------------------------------------------------------------------------

foreach name {DPU_CORNER DPU_VIEWS DPU_SDC RESULTS_DIR} {
    if {![info exists ::env($name)]} {
        error "views.tcl: $name is not set"
    }
}
set corner $::env(DPU_CORNER)
set views  $::env(DPU_VIEWS)
set libs   [string toupper $corner]_LIB_FILES
if {![info exists ::env($libs)]} {
    error "views.tcl: no library list for corner $corner"
}

foreach lib $::env($libs) {
    read_liberty $lib
}
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# ==============================================================================
# Timing model
# ==============================================================================

# The model would count the port driver into every arc, so set_driving_cell
# does nothing while the constraints are read.
rename set_driving_cell set_driving_cell_in_flow
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(DPU_SDC)
rename set_driving_cell {}
rename set_driving_cell_in_flow set_driving_cell

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dpu_$corner -cell_name dpu $views/dpu_$corner.lib

# ==============================================================================
# Abstract
# ==============================================================================

if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set m7    [$tech findLayer M7]

    # The reserved M7 tracks belong to the chip. Their routing obstructions
    # are replaced by ones that leave each track open over the full height.
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $m7} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    # M1 to M6 closed over the die
    foreach name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }

    # M7 closed between the reserved tracks, which keep a minimum-width wire
    # and its spacing clear
    lassign [[$block findTrackGrid $m7] getGridPatternX 0] first_track track_count track_pitch
    set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set left [$die xMin]
    for {set index 0} {$index < $track_count} {incr index 3} {
        set x [expr {$first_track + $index * $track_pitch}]
        if {$x - $clearance > $left} {
            odb::dbObstruction_create $block $m7 $left [$die yMin] [expr {$x - $clearance}] [$die yMax]
        }
        set left [expr {$x + $clearance}]
    }
    if {$left < [$die xMax]} {
        odb::dbObstruction_create $block $m7 $left [$die yMin] [$die xMax] [$die yMax]
    }

    # Shapes are written unbloated. The default bloat merges shapes less
    # than 20 pitches apart, which closes reserved tracks between M7 wires.
    write_abstract_lef -bloat_factor 0 $views/dpu.lef
}

# ==============================================================================
# Parasitics
# ==============================================================================

if {$corner eq "slow"} {
    file copy -force $::env(RESULTS_DIR)/6_final.spef $views/dpu.spef
}
