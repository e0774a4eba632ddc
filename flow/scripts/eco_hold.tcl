# ------------------------------------------------------------------------------
# eco_hold.tcl
# Routed wires held as blockages while the ECO's nets are routed
# ------------------------------------------------------------------------------
#
# The detailed router rips up and reroutes every regular net in its first
# pass, whatever its wires, and keeps the corner spacing (LEF58_CORNERSPACING)
# from regular wires only; in R10, with the held nets made special, each of
# sign-off's five corner-spacing markers lay between a routed net and a held
# one. A held net therefore has its wire detached and each of its shapes (wire
# rectangles and every layer of its vias) put in its place as an obstruction,
# which the router keeps and spaces from. Its cell pins are disconnected
# while it is held, so that the router finds nothing to route on it, and its
# guides are set aside, since the router stops on guides of a net that has
# nothing to route (DRT-0218). eco_release puts back the wire, the pins and
# the guides, and removes the obstructions; the wire is the same object and
# keeps its shapes exactly.

# Detach the wire of each routed signal net not in the dict skip.
proc eco_detach {block skip} {
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $wire detach
        lappend held [list $net $wire]
    }
    return $held
}

# Put each detached net's shapes in as obstructions; returns what
# eco_release needs.
proc eco_hold {block held} {
    set entries {}
    set count 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach entry $held {
        lassign $entry net wire
        set obstructions {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {![$shape isVia]} {
                    lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    continue
                }
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} continue
                    lappend obstructions [odb::dbObstruction_create $block $layer \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
        incr count [llength $obstructions]
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
        }
        $net clearGuides
        set terms [$net getITerms]
        foreach term $terms {
            $term disconnect
        }
        lappend entries [list $net $wire $obstructions $terms $guides]
    }
    puts "eco_hold.tcl: [llength $entries] routed nets held as $count obstructions"
    return $entries
}

proc eco_release {entries} {
    foreach entry $entries {
        lassign $entry net wire obstructions terms guides
        foreach obstruction $obstructions {
            odb::dbObstruction_destroy $obstruction
        }
        foreach term $terms {
            $term connect $net
        }
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer box congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested
        }
    }
}
