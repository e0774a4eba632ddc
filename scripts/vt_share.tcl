# ------------------------------------------------------------------------------
# vt_share.tcl
# SLVT share of the standard cells
# ------------------------------------------------------------------------------

if {![info exists ::env(DPU_DB)]} {
    error "vt_share.tcl: set DPU_DB to a database"
}
if {![file exists $::env(DPU_DB)]} {
    error "vt_share.tcl: $::env(DPU_DB) does not exist"
}
read_db $::env(DPU_DB)

# Taps, fillers and decaps are left out, because they carry no logic.
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        error "vt_share.tcl: $name has no ASAP7 threshold suffix"
    }
    dict incr counts $flavour
    incr total
}
if {!$total} {
    error "vt_share.tcl: no standard cells in $::env(DPU_DB)"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%-8s %8s %7s" flavour cells share]
foreach flavour {L SL R} {
    set count [dict get $counts $flavour]
    puts [format "%-8s %8d %6.1f%%" ${flavour}VT $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]

if {$share > 25.0} {
    error "vt_share.tcl: SLVT share [format %.1f $share]% is above 25%"
}
puts "vt_share.tcl: SLVT share [format %.1f $share]%, within 25%"
