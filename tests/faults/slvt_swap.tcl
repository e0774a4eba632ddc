# ------------------------------------------------------------------------------
# slvt_swap.tcl
# Logic cells swapped to their SLVT masters
# ------------------------------------------------------------------------------

if {![info exists ::env(DPU_DB)]} {
    error "slvt_swap.tcl: set DPU_DB to the database to damage"
}
read_db $::env(DPU_DB)

set db      [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} slvt_name]} continue
    set slvt [$db findMaster $slvt_name]
    if {$slvt eq "NULL"} continue
    $inst swapMaster $slvt
    incr swapped
}
puts "slvt_swap.tcl: $swapped logic cells swapped to SLVT"

write_db $::env(DPU_DB)
