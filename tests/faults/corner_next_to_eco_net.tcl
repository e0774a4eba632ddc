# ------------------------------------------------------------------------------
# corner_next_to_eco_net.tcl
# ECO result with a wire of another net at a corner of an ECO net's M2 shape
# ------------------------------------------------------------------------------
#
# A new special net gets one M2 wire (18 by 40 nm) beyond the upper right corner of
# the first M2 shape of the first net that the ECO lists, 10 nm off it in x
# and y. The corner spacing on M2 is 20 nm, so the router's rule check sees
# a marker between the two nets.

foreach name {DPU_DB DPU_ECO_NETS} {
    if {![info exists ::env($name)]} {
        error "corner_next_to_eco_net.tcl: $name is not set"
    }
}
read_db $::env(DPU_DB)
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]

set channel [open $::env(DPU_ECO_NETS)]
set names [split [read $channel] "\n"]
close $channel

set target {}
foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {![llength $target] && [$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
                set target [list $name [$shape xMax] [$shape yMax]]
                break
            }
        }
    }
    if {[llength $target]} break
}
if {![llength $target]} {
    error "corner_next_to_eco_net.tcl: no ECO net with an M2 shape"
}
lassign $target name x y
set fault [odb::dbNet_create $block fault_corner]
$fault setSpecial
set swire [odb::dbSWire_create $fault ROUTED]
odb::dbSBox_create $swire $m2 [expr {$x + 10}] [expr {$y + 10}] [expr {$x + 28}] [expr {$y + 50}] NONE
puts "corner_next_to_eco_net.tcl: M2 wire of fault_corner 10 nm beyond ($x, $y) of $name"
write_db $::env(DPU_DB)
