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
# Abstract and parasitics
# ==============================================================================

if {$corner eq "slow"} {
    # The reserved M7 tracks belong to the chip, so their obstructions are
    # dropped before the abstract is written, and the LEF leaves them open.
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $m7} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views/dpu.lef
    file copy -force $::env(RESULTS_DIR)/6_final.spef $views/dpu.spef
}
