# ------------------------------------------------------------------------------
# drop_channel_blockage.tcl
# Placed database without the partial placement blockage over one SRAM channel
# ------------------------------------------------------------------------------

if {![info exists ::env(DPU_DB)]} {
    error "drop_channel_blockage.tcl: set DPU_DB to the database to damage"
}
read_db $::env(DPU_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The partial blockage with the smallest left edge covers the westmost channel.
set first "NULL"
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] > 50} continue
    if {$first eq "NULL" || [[$blockage getBBox] xMin] < [[$first getBBox] xMin]} {
        set first $blockage
    }
}
if {$first eq "NULL"} {
    error "drop_channel_blockage.tcl: no partial blockage in $::env(DPU_DB)"
}
set box [$first getBBox]
puts [format "drop_channel_blockage.tcl: removed the partial blockage at x %.3f to %.3f um" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
odb::dbBlockage_destroy $first

write_db $::env(DPU_DB)
