# ------------------------------------------------------------------------------
# wire_signatures.tcl
# One digest of each signal net's routed shapes
# ------------------------------------------------------------------------------

package require sha1

foreach name {DPU_DB DPU_WIRES_OUT} {
    if {![info exists ::env($name)]} {
        error "wire_signatures.tcl: $name is not set"
    }
}
read_db $::env(DPU_DB)
set block [ord::get_db_block]

set out [open $::env(DPU_WIRES_OUT) w]
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend shapes "[$via getName] [$shape getViaXY]"
                } else {
                    lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
            }
        }
    }
    puts $out "[$net getName] [llength $shapes] [sha1::sha1 -hex [join $shapes \;]]"
    incr nets
}
close $out
puts "wire_signatures.tcl: $nets signal nets written to $::env(DPU_WIRES_OUT)"
