# ------------------------------------------------------------------------------
# detail_place.tcl
# Channel limits off before legalization
# ------------------------------------------------------------------------------

# The legalizer stalls on partial blockages, so the channel limits serve
# global placement and repair only and are removed here.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "detail_place.tcl: $removed channel blockages removed"
