# ------------------------------------------------------------------------------
# eco_extract.tcl
# Extracted timing of a routed database
# ------------------------------------------------------------------------------

foreach name {DPU_ECO_DB DPU_ECO_SPEF DPU_ECO_STAGE DPU_SDC RCX_RULES} {
    if {![info exists ::env($name)]} {
        error "eco_extract.tcl: $name is not set"
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DPU_ECO_DB) 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(DPU_SDC)
set_propagated_clock [all_clocks]

# Extraction rewrites the wires that it reads, and the rewrite is not
# geometry-preserving (a second route of R06 found half a million shorts).
# This session therefore never writes the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DPU_ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(DPU_ECO_SPEF)
}

set setup     [sta::worst_slack -max -scene slow]
set hold_slow [sta::worst_slack -min -scene slow]
set hold_fast [sta::worst_slack -min -scene fast]
puts [format "eco_extract.tcl: %s: worst setup %.2f ps at slow, worst hold %.2f ps at slow, %.2f ps at fast" \
          $::env(DPU_ECO_STAGE) $setup $hold_slow $hold_fast]
puts [format "eco_extract.tcl: %s: %d pins over their slew limit, %d over their capacitance limit" \
          $::env(DPU_ECO_STAGE) [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators -digits 4
report_tns -digits 2
