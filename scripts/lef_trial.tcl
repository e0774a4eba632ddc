# ------------------------------------------------------------------------------
# lef_trial.tcl
# Chip-level routing trial on the block abstract
# ------------------------------------------------------------------------------

set failures 0

proc fail {message} {
    puts "lef_trial: FAIL $message"
    incr ::failures
}

proc give_up {message} {
    puts "lef_trial: FAIL $message"
    exit 1
}

foreach name {DPU_LEF DPU_TRIAL_DIR} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set block_lef $::env(DPU_LEF)
set work      $::env(DPU_TRIAL_DIR)
set pin_set   [expr {[info exists ::env(DPU_TRIAL_PINS)] ? $::env(DPU_TRIAL_PINS) : "all"}]
set crossings [expr {[info exists ::env(DPU_TRIAL_CROSSINGS)] ? $::env(DPU_TRIAL_CROSSINGS) : 12}]
if {$pin_set ni {all ends}} {
    give_up "DPU_TRIAL_PINS is $pin_set, not all or ends"
}
if {$crossings ne "all" && (![string is integer -strict $crossings] || $crossings < 2)} {
    give_up "DPU_TRIAL_CROSSINGS is $crossings, not all or a count of 2 or more"
}
file mkdir $work

# ==============================================================================
# Libraries
# ==============================================================================

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef \
               $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $block_lef]
foreach lef $lefs {
    if {![file readable $lef]} {
        give_up "cannot read $lef"
    }
    read_lef $lef
}

set db     [ord::get_db]
set tech   [$db getTech]
set dbu    [$tech getDbUnitsPerMicron]
set master [$db findMaster dpu]
if {$master eq "NULL"} {
    give_up "$block_lef has no macro dpu"
}

# ==============================================================================
# Top level
# ==============================================================================

# The margin is a whole number of every layer's track pitch in both axes
# (M2 0.270 um, M6 0.064 um), so the block's pins and reserved tracks fall on
# the top level's tracks.
set margin 8640
set block_width  [$master getWidth]
set block_height [$master getHeight]

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::new_Rect 0 0 \
    [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]]
set die_width  [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
source $platform_dir/openRoad/make_tracks.tcl

set dpu [odb::dbInst_create $block $master u_dpu]
$dpu setOrigin $margin $margin
$dpu setPlacementStatus FIRM
set outline [$dpu getBBox]
set block_x0 [$outline xMin]
set block_y0 [$outline yMin]
set block_x1 [$outline xMax]
set block_y1 [$outline yMax]

# ==============================================================================
# Pins of the block
# ==============================================================================

# Groups and edges as placed by the flow's pin constraints
set groups {
    ld      west   M4  {ld_valid ld_ready ld_data*}
    op      east   M4  {op_valid op_ready op_data*}
    res     east   M4  {res_valid res_ready res_data*}
    clk     south  M5  {clk rst_n}
    cfg     south  M5  {cfg_*}
    scan    south  M5  {scan_*}
}

proc pin_boxes {mterm} {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes $box
        }
    }
    return $boxes
}

set group_pins [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name  [$mterm getName]
    set boxes [pin_boxes $mterm]
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes, not one"
        continue
    }
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set edge  inside
    if {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == $block_width} {
        set edge east
    } elseif {[$box yMin] == 0} {
        set edge south
    } elseif {[$box yMax] == $block_height} {
        set edge north
    }

    set found ""
    foreach {group group_edge group_layer patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found $group
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        fail "pin $name belongs to no pin group"
        continue
    }
    if {$edge ne $group_edge || $layer ne $group_layer} {
        fail "pin $name of group $found is on $layer at the $edge edge, not $group_layer at the $group_edge edge"
    }
    if {$edge in {west east}} {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict lappend group_pins $found [list $along $name $edge $box]
}

# Pins to reach, either all or the two ends of every group
set trial_pins {}
foreach {group group_edge group_layer patterns} $groups {
    if {![dict exists $group_pins $group]} {
        fail "pin group $group has no pin in the LEF"
        continue
    }
    set sorted [lsort -real -index 0 [dict get $group_pins $group]]
    if {$pin_set eq "ends"} {
        set sorted [lsort -unique [list [lindex $sorted 0] [lindex $sorted end]]]
    }
    foreach pin $sorted {
        lappend trial_pins [list $group {*}$pin]
    }
    puts [format "lef_trial: group %-5s %-5s %3d pins, %3d tried, %s to %s" $group $group_edge \
        [llength [dict get $group_pins $group]] [llength $sorted] \
        [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# ==============================================================================
# Top-level nets to the pins
# ==============================================================================

proc add_port {net name direction layer x0 y0 x1 y1} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    return $bterm
}

# Each port sits on the top's edge straight out from its pin, on the pin's
# layer, and as deep as the pin.
set pin_nets {}
foreach pin $trial_pins {
    lassign $pin group along name edge box
    set layer  [$box getTechLayer]
    set mterm  [$master findMTerm $name]
    set net    [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    [$dpu findITerm $name] connect $net
    set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
    set y0 [expr {$block_y0 + [$box yMin]}]
    set y1 [expr {$block_y0 + [$box yMax]}]
    set x0 [expr {$block_x0 + [$box xMin]}]
    set x1 [expr {$block_x0 + [$box xMax]}]
    switch $edge {
        west    { add_port $net $name $direction $layer 0 $y0 [$box getDX] $y1 }
        east    { add_port $net $name $direction $layer [expr {$die_width - [$box getDX]}] $y0 $die_width $y1 }
        south   { add_port $net $name $direction $layer $x0 0 $x1 [$box getDY] }
        north   { add_port $net $name $direction $layer $x0 [expr {$die_height - [$box getDY]}] $x1 $die_height }
        default {
            # A pin away from the edges is given a port on the nearest edge,
            # so the router shows whether it can be reached at all.
            add_port $net $name $direction $layer 0 $y0 [$box getDX] $y1
        }
    }
    lappend pin_nets $net
}

# ==============================================================================
# Nets across the block on reserved tracks
# ==============================================================================

# Reserved tracks lie every third M7 track from the block's first one at
# 0.016 um, each with a minimum-width wire and its spacing clear of the block.
set m7          [$tech findLayer M7]
set m7_half     [expr {[$m7 getWidth] / 2}]
set m7_clear    [expr {$m7_half + [$m7 getSpacing]}]
set m7_grid     [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] m7_first m7_count m7_pitch
set track_first 16
set track_step  [expr {3 * $m7_pitch}]
if {($block_x0 + $track_first - $m7_first) % $m7_pitch != 0} {
    give_up "reserved tracks of the block are off the top level's M7 grid"
}
set reserved {}
for {set x $track_first} {$x + $m7_clear <= $block_width} {incr x $track_step} {
    lappend reserved $x
}
if {$crossings eq "all" || $crossings > [llength $reserved]} {
    set chosen $reserved
} else {
    set chosen {}
    for {set index 0} {$index < $crossings} {incr index} {
        set pick [expr {round($index * ([llength $reserved] - 1) / double($crossings - 1))}]
        lappend chosen [lindex $reserved $pick]
    }
    set chosen [lsort -integer -unique $chosen]
}
puts "lef_trial: [llength $reserved] reserved M7 tracks, [llength $chosen] crossed"

# A track is closed where an M7 obstruction of the abstract stands nearer to a
# minimum-width wire on it than the spacing that the obstruction's width
# calls for. Wide obstructions need 0.072 um, and the router then keeps off.
set closed [dict create]
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $m7} continue
    set spacing [$m7 getSpacing [expr {min([$box getDX], [$box getDY])}] \
                     [expr {max([$box getDX], [$box getDY])}]]
    foreach x $reserved {
        if {[$box xMin] < $x + $m7_half + $spacing && [$box xMax] > $x - $m7_half - $spacing} {
            dict set closed $x [format "%.3f um wide obstruction at x %.3f to %.3f needs %.3f um" \
                [expr {[$box getDX] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {$spacing / double($dbu)}]]
        }
    }
}
foreach x [lrange [dict keys $closed] 0 9] {
    puts [format "lef_trial: reserved track at x %.3f um closed, %s" [expr {$x / double($dbu)}] [dict get $closed $x]]
}
if {[dict size $closed]} {
    give_up "[dict size $closed] of [llength $reserved] reserved M7 tracks closed in $block_lef"
}

set port_depth [expr {4 * $m7_pitch}]
set cross_nets {}
foreach x $chosen {
    set track_x [expr {$block_x0 + $x}]
    set net [odb::dbNet_create $block cross_[expr {($x - $track_first) / $track_step}]]
    $net setSigType SIGNAL
    add_port $net [$net getName]_in INPUT $m7 \
        [expr {$track_x - $m7_half}] 0 [expr {$track_x + $m7_half}] $port_depth
    add_port $net [$net getName]_out OUTPUT $m7 \
        [expr {$track_x - $m7_half}] [expr {$die_height - $port_depth}] \
        [expr {$track_x + $m7_half}] $die_height
    lappend cross_nets [list $net $track_x]
}

# ==============================================================================
# Routing
# ==============================================================================

set layers [expr {[info exists ::env(DPU_TRIAL_LAYERS)] ? $::env(DPU_TRIAL_LAYERS) : "M2-M7"}]
set_routing_layers -signal $layers
if {[catch {global_route -verbose -congestion_report_file $work/congestion.rpt} message]} {
    give_up "global_route: $message"
}
write_guides $work/route.guide

# The global router widens every macro obstruction by the largest M7 spacing
# (0.072 um), which closes the reserved tracks, so it sends the crossing nets
# around the block. Their guides are replaced by the straight GCell column of
# their track, as a chip would plan its buses, and the detailed router alone
# judges the abstract.
set channel [open $work/route.guide]
set guides  [split [read $channel] "\n"]
close $channel
set edited {}
set column {}
foreach line $guides {
    if {[string match "cross_*" $line]} {
        set net_name $line
        set column {}
        lappend edited $line
        continue
    }
    if {[info exists net_name] && [string match "cross_*" $net_name]} {
        if {$line eq ")"} {
            if {![llength $column]} {
                give_up "no M7 guide at the port of $net_name"
            }
            lappend edited "[lindex $column 0] 0 [lindex $column 1] $die_height M7" ")"
            unset net_name
        } elseif {$line eq "("} {
            lappend edited $line
        } elseif {![llength $column] && [lindex $line 1] == 0 && [lindex $line 4] eq "M7"} {
            set column [list [lindex $line 0] [lindex $line 2]]
        }
        continue
    }
    lappend edited $line
}
set channel [open $work/crossing.guide w]
puts $channel [join $edited "\n"]
close $channel
read_guides $work/crossing.guide

set drc_report $work/drc.rpt
file delete -force $drc_report
# A clean abstract routes clean in the first iteration. The cap stops a
# closed track from holding the router for its full 64 iterations.
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1} message]} {
    give_up "detailed_route: $message"
}
set violations [detailed_route_num_drvs]
if {![file readable $drc_report]} {
    give_up "router wrote no violation report $drc_report"
}
set reported 0
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr reported
    }
}
close $channel
puts "lef_trial: router reports $violations violations, $reported in $drc_report"
if {$violations != 0 || $reported != 0} {
    fail "detailed routing left $violations violations ($reported listed in $drc_report)"
}
write_db $work/lef_trial.odb

# ==============================================================================
# Per-net results
# ==============================================================================

# Shapes of a routed net as {layer xlo ylo xhi yhi via}, where the boxes of
# one via share a via number and wires carry -1
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set vias 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last  {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set last  {}
            } \
            $odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set last  [lrange [$wire getCoord [$decoder getJunctionValue]] end-1 end]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set extension [expr {[$layer getWidth] / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                if {[llength $last] == 2 && $last ne [list $x $y]} {
                    lassign $last last_x last_y
                    set half [expr {[$layer getWidth] / 2}]
                    if {$last_y == $y} {
                        set low  [expr {min($x, $last_x)}]
                        set high [expr {max($x, $last_x)}]
                        lappend shapes [list $layer [expr {$low - $extension}] [expr {$y - $half}] \
                            [expr {$high + $extension}] [expr {$y + $half}] -1]
                    } else {
                        set low  [expr {min($y, $last_y)}]
                        set high [expr {max($y, $last_y)}]
                        lappend shapes [list $layer [expr {$x - $half}] [expr {$low - $extension}] \
                            [expr {$x + $half}] [expr {$high + $extension}] -1]
                    }
                }
                set last [list $x $y]
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                lassign $last x y
                incr vias
                foreach box [$via getBoxes] {
                    lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                        [expr {$y + [$box yMax]}] $vias]
                }
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            } \
            $odb::dbWireDecoder_RECT {
                # getRect returns through reference arguments, which the Tcl
                # binding cannot pass, so patches are counted but not drawn.
                incr ::patches
            }
    }
    return $shapes
}

proc touches {a b} {
    lassign $a - ax0 ay0 ax1 ay1
    lassign $b - bx0 by0 bx1 by1
    expr {[lindex $a 0] eq [lindex $b 0] && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc find_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}

# Terminal shapes of a net in top-level coordinates
proc terminal_shapes {net} {
    set terminals {}
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1]
            }
        }
        lappend terminals [list [$bterm getName] $boxes]
    }
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getOrigin] origin_x origin_y
        set boxes {}
        foreach box [pin_boxes [$iterm getMTerm]] {
            lappend boxes [list [$box getTechLayer] [expr {$origin_x + [$box xMin]}] \
                [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] \
                [expr {$origin_y + [$box yMax]}] -1]
        }
        lappend terminals [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $boxes]
    }
    return $terminals
}

# Returns the terminals that are not joined to the first one by the wire
proc open_terminals {shapes terminals} {
    set items $shapes
    set owners {}
    foreach terminal $terminals {
        foreach box [lindex $terminal 1] {
            lappend items $box
            lappend owners [lindex $terminal 0]
        }
    }
    set parents {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        lappend parents $index
    }
    for {set i 0} {$i < [llength $items]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
            set a [lindex $items $i]
            set b [lindex $items $j]
            set same_via [expr {[lindex $a 5] >= 0 && [lindex $a 5] == [lindex $b 5]}]
            if {$same_via || [touches $a $b]} {
                set root_i [find_root $parents $i]
                set root_j [find_root $parents $j]
                lset parents $root_i $root_j
            }
        }
    }
    set count  [llength $shapes]
    set roots  [dict create]
    for {set index 0} {$index < [llength $owners]} {incr index} {
        dict lappend roots [lindex $owners $index] [find_root $parents [expr {$count + $index}]]
    }
    set first [dict get $roots [lindex $terminals 0 0]]
    set open {}
    foreach {name terminal_roots} $roots {
        set joined 0
        foreach root $terminal_roots {
            if {$root in $first} {
                set joined 1
            }
        }
        if {!$joined} {
            lappend open $name
        }
    }
    return $open
}

proc wire_length {shapes} {
    set length 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 via
        if {$via < 0} {
            incr length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
    }
    return $length
}

# Part of a shape over the block outline, or {} where it does not overlap
proc over_block {shape} {
    lassign $shape layer x0 y0 x1 y1
    set x0 [expr {max($x0, $::block_x0)}]
    set y0 [expr {max($y0, $::block_y0)}]
    set x1 [expr {min($x1, $::block_x1)}]
    set y1 [expr {min($y1, $::block_y1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $layer $x0 $y0 $x1 $y1]
}

set total_length 0
set patches 0

# Pin nets may enter the outline only on their pin's layer and within the
# pin shape, widened by one wire width for the wire's end.
foreach net $pin_nets {
    set name   [$net getName]
    set shapes [wire_shapes $net]
    set iterm  [lindex [$net getITerms] 0]
    set pin    [lindex [terminal_shapes $net] end 1 0]
    lassign $pin pin_layer pin_x0 pin_y0 pin_x1 pin_y1
    set grow   [$pin_layer getWidth]
    set result pass
    if {![llength $shapes]} {
        set result "FAIL not routed"
    } elseif {[llength [set open [open_terminals $shapes [terminal_shapes $net]]]]} {
        set result "FAIL open at [join $open {, }]"
    } else {
        foreach shape $shapes {
            set part [over_block $shape]
            if {![llength $part]} {
                continue
            }
            lassign $part layer x0 y0 x1 y1
            if {$layer ne $pin_layer || $x0 < $pin_x0 - $grow || $x1 > $pin_x1 + $grow \
                    || $y0 < $pin_y0 - $grow || $y1 > $pin_y1 + $grow} {
                set result [format "FAIL wire on %s at (%.3f %.3f %.3f %.3f) over the block" \
                    [$layer getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
                break
            }
        }
    }
    set length [wire_length $shapes]
    incr total_length $length
    puts [format "lef_trial: net %-14s %s %6.2f um %s" $name [$pin_layer getName] \
        [expr {$length / double($dbu)}] $result]
    if {$result ne "pass"} {
        fail "net $name [string range $result 5 end]"
    }
}

# Crossing nets must run over the whole block height on M7 at their own
# track and on nothing else.
foreach item $cross_nets {
    lassign $item net track_x
    set name   [$net getName]
    set shapes [wire_shapes $net]
    set result pass
    set spans  {}
    if {![llength $shapes]} {
        set result "FAIL not routed"
    } elseif {[llength [set open [open_terminals $shapes [terminal_shapes $net]]]]} {
        set result "FAIL open at [join $open {, }]"
    } else {
        foreach shape $shapes {
            set part [over_block $shape]
            if {![llength $part]} {
                continue
            }
            lassign $part layer x0 y0 x1 y1
            if {$layer ne $m7 || $x0 != $track_x - $m7_half || $x1 != $track_x + $m7_half} {
                set result [format "FAIL wire on %s at x %.3f to %.3f over the block, off its track" \
                    [$layer getName] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
                break
            }
            lappend spans [list $y0 $y1]
        }
        if {$result eq "pass"} {
            set covered $block_y0
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span y0 y1
                if {$y0 <= $covered} {
                    set covered [expr {max($covered, $y1)}]
                }
            }
            if {$covered < $block_y1} {
                set result [format "FAIL M7 wire over the block stops at y %.3f" \
                    [expr {($covered - $block_y0) / double($dbu)}]]
            }
        }
    }
    set length [wire_length $shapes]
    incr total_length $length
    puts [format "lef_trial: net %-14s M7 x %8.3f %6.2f um %s" $name \
        [expr {($track_x - $block_x0) / double($dbu)}] [expr {$length / double($dbu)}] $result]
    if {$result ne "pass"} {
        fail "net $name [string range $result 5 end]"
    }
}

# ==============================================================================
# Result
# ==============================================================================

set net_count [expr {[llength $pin_nets] + [llength $cross_nets]}]
puts [format "lef_trial: %d pin nets, %d crossing nets, %.1f um of wire, %d patches, %d violations" \
    [llength $pin_nets] [llength $cross_nets] [expr {$total_length / double($dbu)}] $patches $violations]
if {$failures} {
    puts "lef_trial: FAIL $failures problems on $block_lef"
    exit 1
}
puts "lef_trial: pass, $net_count nets routed to the abstract $block_lef"
