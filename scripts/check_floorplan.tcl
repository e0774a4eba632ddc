# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed database against the floorplan targets
# ------------------------------------------------------------------------------

if {![info exists ::env(DPU_DB)]} {
    error "check_floorplan.tcl: set DPU_DB to a placed database"
}
if {![file exists $::env(DPU_DB)]} {
    error "check_floorplan.tcl: $::env(DPU_DB) does not exist"
}
read_db $::env(DPU_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc fail {message} {
    global failures
    puts "check_floorplan.tcl: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_floorplan.tcl: pass $message"
}

proc via_top_layer {wire} {
    set via [$wire getBlockVia]
    if {$via eq "NULL"} {
        set via [$wire getTechVia]
    }
    return [$via getTopLayer]
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc find_sram {bank} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        if {[regexp "(^|\\W)${bank}\\W" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "check_floorplan.tcl: [llength $found] SRAM instances match $bank, expected 1"
    }
    return [lindex $found 0]
}

# ==============================================================================
# Utilization and outline
# ==============================================================================

set cell_area  0.0
set macro_area 0.0
set placed     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed == 0 || $cell_area == 0.0} {
    error "check_floorplan.tcl: the database holds no placed standard cells"
}

# 50% at the first placement. Repair and scan may add up to ten points.
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization < 45.0 || $utilization > 60.0} {
    fail "utilization [format %.1f $utilization]%, outside 45 to 60%"
} else {
    pass "utilization [format %.1f $utilization]%"
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.6) > 0.02} {
    fail "core width to height [format %.3f $aspect], expected 1.6"
} else {
    pass "core [um [$core dx]] by [um [$core dy]] um, width to height [format %.3f $aspect]"
}

# ==============================================================================
# SRAM row
# ==============================================================================

set pairs {
    {u_obank0 u_obank1}
    {u_obank2 u_obank3}
    {u_pbank0 u_pbank1}
}

set previous_right [$core xMin]
set channels {}
foreach pair $pairs {
    lassign $pair west_bank east_bank
    set west [find_sram $west_bank]
    set east [find_sram $east_bank]

    foreach inst [list $west $east] orient {MY R0} bank [list $west_bank $east_bank] {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "$bank is [$inst getOrient], expected $orient"
        }
        if {[$box yMax] != [$core yMax]} {
            fail "$bank top edge at [um [$box yMax]] um, core top at [um [$core yMax]] um"
        }
        if {[$box xMin] < $previous_right} {
            fail "$bank is out of the west to east order or overlaps its neighbour"
        }
        set previous_right [$box xMax]
    }

    # Both pin edges must face the channel between the pair.
    lassign [[$west findITerm clk] getAvgXY] found west_pin_x west_pin_y
    lassign [[$east findITerm clk] getAvgXY] found east_pin_x east_pin_y
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {abs($west_pin_x - [$west_box xMax]) > $dbu} {
        fail "$west_bank pins do not face east"
    }
    if {abs($east_pin_x - [$east_box xMin]) > $dbu} {
        fail "$east_bank pins do not face west"
    }
    set channel_width [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$channel_width < 10 * $dbu} {
        fail "channel of $west_bank and $east_bank is [um $channel_width] um wide"
    }
    lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax] $west_bank]
}
if {!$failures} {
    pass "six SRAMs in one row on the north core edge, pairs mirrored about their channels"
}

# ==============================================================================
# Keep-outs
# ==============================================================================

# Rows keep the halo that tapcell cut around each SRAM.
set halo [expr {round(1.9 * $dbu)}]
set row_failures 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            incr row_failures
        }
    }
}
if {$row_failures} {
    fail "$row_failures rows reach into an SRAM halo"
} else {
    pass "no row within 1.9 um of an SRAM"
}

set uncovered 0
foreach channel $channels {
    lassign $channel left bottom right top bank
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $left && [$box xMax] >= $right &&
            [$box yMin] <= $bottom && [$box yMax] >= $top &&
            [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 50} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "channel beside $bank has no partial placement blockage"
        incr uncovered
    }
}
if {[llength $channels] != 3} {
    fail "[llength $channels] channels found, expected 3"
} elseif {!$uncovered} {
    pass "partial blockages over the three channels"
}

# ==============================================================================
# Pin sides
# ==============================================================================

set sides {
    west  {ld_*}
    east  {op_* res_*}
    south {cfg_* scan_* clk rst_n}
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        fail "port $name belongs to no side"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            switch $side {
                west  { set at_edge [expr {[$box xMin] == [$die xMin]}] }
                east  { set at_edge [expr {[$box xMax] == [$die xMax]}] }
                south { set at_edge [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$at_edge} {
                fail "port $name is not on the $side edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "port $name is on [[$box getTechLayer] getName]"
            }
            if {$name in {clk rst_n} && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 5 * $dbu} {
                fail "port $name is more than 5 um from the middle of the south edge"
            }
        }
    }
    incr checked
}
# The interface has 359 signal pins.
if {$checked != 359} {
    fail "$checked signal ports found, expected 359"
} else {
    pass "$checked signal ports on their sides"
}

# ==============================================================================
# Routing layers
# ==============================================================================

set top_layer [$tech findLayer M7]
if {[$block getMaxRoutingLayer] != [$top_layer getRoutingLevel]} {
    fail "top routing layer is level [$block getMaxRoutingLayer], expected M7"
}
if {[$block getMinRoutingLayer] < 1} {
    fail "no routing layers set in the database"
}

set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [expr {[$wire isVia] ? [via_top_layer $wire] : [$wire getTechLayer]}]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                incr high_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                incr high_shapes
            }
        }
    }
}
if {$high_shapes} {
    fail "$high_shapes wires above M7"
} else {
    pass "routing layers M1 to M7, nothing above"
}

# ==============================================================================
# Reserved M7 tracks
# ==============================================================================

set tracks [$block findTrackGrid $top_layer]
if {$tracks eq "NULL" || [$tracks getNumGridPatternsX] != 1} {
    error "check_floorplan.tcl: expected one vertical M7 track pattern"
}
lassign [$tracks getGridPatternX 0] first_track track_count track_pitch
set half_width [expr {[$top_layer getWidth] / 2}]

# Reserved tracks are the first one of the die and every third after it.
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $top_layer} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre - $first_track) % (3 * $track_pitch) == 0 && [$box getDX] >= 2 * $half_width} {
        dict set obstructed $centre 1
    }
}
set expected [expr {($track_count + 2) / 3}]
if {[dict size $obstructed] != $expected} {
    fail "[dict size $obstructed] of $expected reserved M7 tracks carry a full-height obstruction"
} else {
    pass "$expected reserved M7 tracks obstructed, [um [expr {3 * $track_pitch}]] um apart"
}

set supply_shapes 0
set on_reserved 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set touches [expr {[via_top_layer $wire] eq $top_layer}]
            } else {
                set touches [expr {[$wire getTechLayer] eq $top_layer}]
            }
            if {!$touches} continue
            incr supply_shapes
            set first [expr {int(floor(double([$wire xMin] + $half_width - $first_track) / $track_pitch))}]
            set last  [expr {int(ceil(double([$wire xMax] - $half_width - $first_track) / $track_pitch))}]
            for {set index $first} {$index <= $last} {incr index} {
                if {$index % 3} continue
                set track_x [expr {$first_track + $index * $track_pitch}]
                if {[$wire xMin] < $track_x + $half_width && [$wire xMax] > $track_x - $half_width} {
                    incr on_reserved
                }
            }
        }
    }
}
if {!$supply_shapes} {
    fail "no supply shape on M7"
} elseif {$on_reserved} {
    fail "$on_reserved M7 supply shapes cover a reserved track"
} else {
    pass "$supply_shapes M7 supply shapes, none on a reserved track"
}

# ==============================================================================
# Supply lines over the SRAMs
# ==============================================================================

# Each SRAM's grid reaches M7 through M6-to-M7 vias. Three VDD and three VSS
# lines cross each SRAM when it sits at the planned phase of the 5.76 um
# supply pitch; with two, its drop rises by about half (R06).
set min_lines 3
set line_count 0
set failures_before $failures
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set lines [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] || [via_top_layer $wire] ne $top_layer} continue
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                dict set lines $x 1
            }
        }
        incr line_count
        if {[dict size $lines] < $min_lines} {
            fail "[dict size $lines] $net_name lines on M7 reach [$inst getName], expected $min_lines"
        }
    }
}
if {$line_count != 12} {
    fail "supply lines counted over [expr {$line_count / 2}] SRAMs, expected 6"
} elseif {$failures == $failures_before} {
    pass "every SRAM has at least $min_lines VDD and $min_lines VSS lines on M7 joined to its grid"
}

if {$failures} {
    error "check_floorplan.tcl: $failures checks failed"
}
puts "check_floorplan.tcl: all checks pass"
