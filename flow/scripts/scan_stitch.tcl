# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chain stitching by placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 16
set clk_chains  15
set grid_order  10

proc scan_fail {message} {
    error "scan_stitch: $message"
}

# Source port and inversion count
proc scan_trace {net through_gates} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            return [list "" $inversions]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)[^_]*_ASAP7} $master]} {
            set pin A
        } elseif {[regexp {^(INV|CKINVDC)[^_]*_ASAP7} $master]} {
            set pin A
            incr inversions
        } elseif {$through_gates && [regexp {^ICGx[^_]*_ASAP7} $master]} {
            set pin CLK
        } else {
            return [list "[$inst getName] ($master)" $inversions]
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net == "NULL"} {
            scan_fail "pin $pin of [$inst getName] is open"
        }
    }
}

# Scan mux of a reset flop, past buffers that placement put on D
proc scan_mux {net} {
    while {$net != "NULL" && [set driver [$net getFirstOutput]] != "NULL"} {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^AO22x[0-9]+_ASAP7} $master]} {
            return $inst
        } elseif {![regexp {^(BUF|HB)[^_]*_ASAP7} $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_hilbert {order x y} {
    set side  [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx    [expr {($x & $step) > 0}]
        set ry    [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc scan_buffer {block master name input output near} {
    set buffer [odb::dbInst_create $block $master $name]
    if {$buffer == "NULL"} {
        scan_fail "$name exists already"
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
}

# ==============================================================================
# Scan cells
# ==============================================================================

# Cell entry: instance, scan input pin, output pin, clock, Hilbert index
set die   [$block getDieArea]
set scale [expr {double((1 << $grid_order) - 1) / max([$die dx], [$die dy])}]
set cells {}
set gates 0
array set domain_count {clk 0 cfg_clk 0}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    } elseif {[regexp {^SDFHx[1-4]_ASAP7_75t_[A-Z]+$} $master]} {
        set scan_term [$inst findITerm SI]
        set enable    [[$inst findITerm SE] getNet]
    } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_[A-Z]+$} $master]} {
        set mux [scan_mux [[$inst findITerm D] getNet]]
        if {$mux == "NULL"} {
            scan_fail "[$inst getName] has no scan mux on D"
        }
        set scan_term [$mux findITerm B1]
        set enable    [[$mux findITerm B2] getNet]
    } elseif {[regexp {^ICGx[^_]*_ASAP7} $master]} {
        set enable [[$inst findITerm SE] getNet]
        if {$enable == "NULL" || [scan_trace $enable 0] != {scan_en 0}} {
            scan_fail "clock gate [$inst getName] has its SE off scan_en"
        }
        incr gates
        continue
    } elseif {[[$inst getMaster] isSequential]} {
        scan_fail "[$inst getName] ($master) is not a scan cell"
    } else {
        continue
    }

    if {$enable == "NULL" || [scan_trace $enable 0] != {scan_en 0}} {
        scan_fail "scan enable of [$inst getName] is not driven from scan_en"
    }
    if {[$scan_term getNet] != "NULL"} {
        scan_fail "scan input of [$inst getName] is connected already"
    }
    if {![$inst isPlaced]} {
        scan_fail "[$inst getName] is not placed"
    }

    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net == "NULL"} {
        scan_fail "[$inst getName] has no clock"
    }
    lassign [scan_trace $clock_net 1] root inversions
    if {$root ni {clk cfg_clk} || $inversions % 2} {
        scan_fail "clock of [$inst getName] traces to '$root' through $inversions inversions"
    }

    lassign [scan_centre $inst] x y
    set x [expr {int(($x - [$die xMin]) * $scale)}]
    set y [expr {int(($y - [$die yMin]) * $scale)}]
    lappend cells [list $inst $scan_term QN $root [scan_hilbert $grid_order $x $y] [$clock_net getName]]
    incr domain_count($root)
}

if {$domain_count(clk) < $clk_chains || $domain_count(cfg_clk) == 0} {
    scan_fail "$domain_count(clk) cells on clk and $domain_count(cfg_clk) on cfg_clk"
}

# ==============================================================================
# Chain order
# ==============================================================================

# Cells that share a clock net, one clock gate's branch or the free clock,
# follow each other, so that neighbours in a chain sit on leaves of one
# subtree. Across gated branches the tree leaves up to 100 ps of skew, and a
# shift path from an early to a late branch then needs hold buffers. Within a
# branch the cells go along the Hilbert curve, and the branches are taken in
# the order of their mean position on it. The clk cells are then cut into
# equal runs.
array set branch_sum   {}
array set branch_count {}
foreach cell $cells {
    set branch [lindex $cell 5]
    if {![info exists branch_sum($branch)]} {
        set branch_sum($branch)   0
        set branch_count($branch) 0
    }
    incr branch_sum($branch) [lindex $cell 4]
    incr branch_count($branch)
}
set keyed {}
foreach cell $cells {
    set branch [lindex $cell 5]
    set mean   [expr {$branch_sum($branch) / $branch_count($branch)}]
    lappend keyed [linsert $cell end $mean]
}
set ordered [lsort -integer -index 6 [lsort -index 5 [lsort -integer -index 4 $keyed]]]
puts "scan_stitch: [array size branch_count] clock branches"

set clk_cells {}
set cfg_cells {}
foreach cell $ordered {
    if {[lindex $cell 3] == "clk"} {
        lappend clk_cells $cell
    } else {
        lappend cfg_cells $cell
    }
}

set chains {}
set start  0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set length [expr {$domain_count(clk) / $clk_chains + ($chain < $domain_count(clk) % $clk_chains)}]
    lappend chains [lrange $clk_cells $start [expr {$start + $length - 1}]]
    incr start $length
}
lappend chains $cfg_cells

# A synchronizer's first stage must not drive a scan output, so one at the end
# of a chain changes places with the last cell that is not a first stage.
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set index   [expr {[llength $members] - 1}]
    if {![string match *stage1_q* [[lindex $members $index 0] getName]]} {
        continue
    }
    while {$index >= 0 && [string match *stage1_q* [[lindex $members $index 0] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        scan_fail "chain $chain holds only synchronizer first stages"
    }
    set cell [lindex $members $index]
    lset chains $chain [linsert [lreplace $members $index $index] end $cell]
    incr moved
}

# ==============================================================================
# Stitching
# ==============================================================================

# Port buffer master
regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $cells 0 0] getMaster] getName] -> vt
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
if {$buffer_master == "NULL"} {
    scan_fail "master BUFx2_ASAP7_75t_$vt not loaded"
}

set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    lassign [lindex $members 0] first first_term
    lassign [lindex $members end] last - last_pin

    # scan_in, through a port buffer
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term == "NULL"} {
        scan_fail "no port scan_in\[$chain\]"
    }
    set net [$in_term getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $in_term connect $net
    }
    set buffered 0
    while {[llength [$net getITerms]]} {
        set loads [$net getITerms]
        set load  [lindex $loads 0]
        if {[llength $loads] != 1 || ![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
            scan_fail "scan_in\[$chain\] has loads already"
        }
        set net      [scan_output_net $block [$load getInst] Y]
        set buffered 1
    }
    if {!$buffered} {
        set input $net
        set net   [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        scan_buffer $block $buffer_master scan_in_buf_$chain $input $net $first
    }
    $first_term connect $net

    # cell to cell
    set wire 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [lindex $members [expr {$index - 1}]] previous - pin
        set current [lindex $members $index 0]
        [lindex $members $index 1] connect [scan_output_net $block $previous $pin]
        lassign [scan_centre $previous] from_x from_y
        lassign [scan_centre $current] to_x to_y
        set wire [expr {$wire + abs($from_x - $to_x) + abs($from_y - $to_y)}]
    }

    # scan_out, with the RTL's tie cell removed, through a port buffer
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$out_term == "NULL"} {
        scan_fail "no port scan_out\[$chain\]"
    }
    set load $out_term
    set net  [$out_term getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_out_$chain"]
        $out_term connect $net
    }
    while {[set driver [$net getFirstOutput]] != "NULL"} {
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set load [$source findITerm A]
            set net  [$load getNet]
        } elseif {[regexp {^TIE(LO|HI)} $master] && [$net getITermCount] + [$net getBTermCount] == 2} {
            odb::dbInst_destroy $source
        } elseif {[regexp {^TIE(LO|HI)} $master]} {
            $load disconnect
            set net [odb::dbNet_create $block "scan_out_${chain}_cut"]
            $load connect $net
        } else {
            scan_fail "scan_out\[$chain\] is driven by [$source getName] ($master)"
        }
    }
    set last_net [scan_output_net $block $last $last_pin]
    if {$load == $out_term} {
        scan_buffer $block $buffer_master scan_out_buf_$chain $last_net $net $last
    } else {
        $load disconnect
        $load connect $last_net
        odb::dbNet_destroy $net
    }

    lappend report [format "  %5d  %-8s %6d %9.1f" $chain [lindex $members 0 3] \
        [llength $members] [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}

# ==============================================================================
# Chain file and netlist
# ==============================================================================

set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $chain_file w]
puts $stream "# scan_chains.txt, written by scan_stitch.tcl"
puts $stream "# chain position instance inverting"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach cell [lindex $chains $chain] {
        puts $stream "$chain $position [[lindex $cell 0] getName] [expr {[lindex $cell 2] == "QN"}]"
        incr position
    }
}
close $stream
write_verilog $::env(RESULTS_DIR)/scan_stitched.v

puts "scan_stitch: [llength $cells] scan cells on $chain_count chains, $gates clock gates on scan_en"
puts "scan_stitch: $moved chain ends moved off a synchronizer first stage"
puts "  chain  clock     cells  wire (um)"
foreach line $report {
    puts $line
}
puts "scan_stitch: wrote $chain_file"
