# ------------------------------------------------------------------------------
# move_sram.tcl
# Placed database with one SRAM 2 um below the core edge
# ------------------------------------------------------------------------------

if {![info exists ::env(DPU_DB)]} {
    error "move_sram.tcl: set DPU_DB to the database to damage"
}
read_db $::env(DPU_DB)

set block [ord::get_db_block]
set sram  [$block findInst {u_operand_banks.u_obank2.u_macro}]
if {$sram eq "NULL"} {
    error "move_sram.tcl: no u_obank2 SRAM in $::env(DPU_DB)"
}

# Placement status is lifted for the move and then restored.
set status [$sram getPlacementStatus]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y - 2 * [$block getDbUnitsPerMicron]}]
$sram setPlacementStatus $status
puts "move_sram.tcl: [$sram getName] moved from y [expr {double($y) / [$block getDbUnitsPerMicron]}] um down by 2 um"

write_db $::env(DPU_DB)
