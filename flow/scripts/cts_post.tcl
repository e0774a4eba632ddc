# ------------------------------------------------------------------------------
# cts_post.tcl
# SRAM clocks on an early tap, then timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc is_buffer {inst} {
    set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
}

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The macro needs 50 ps of hold on every input. Each SRAM is therefore hung on
# the tree net whose arrival lies about 60 ps ahead of the median register,
# so that the skew pays for the hold time instead of five buffers on each of
# its 138 inputs. Among such nets the one whose driver is nearest wins.
set sram_lead_ps     60.0
set ps_per_um        0.5

estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(DPU_SDC)

set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend register_arrivals $arrival
}
if {[llength $register_arrivals] < 1000} {
    error "cts_post.tcl: only [llength $register_arrivals] register clock arrivals found"
}
set register_arrivals [lsort -real $register_arrivals]
set median_ps [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set target_ps [expr {$median_ps - $sram_lead_ps}]
puts [format "cts_post.tcl: median register clock arrival %.1f ps, SRAM target %.1f ps" $median_ps $target_ps]

dict for {name net_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    # Tree nets below the SRAM's own clock net, through buffers only
    set candidates {}
    set pending [list [$block findNet $net_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend candidates $net
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[is_buffer $load_inst]} {
                set output [$load_inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }

    set best {}
    set best_cost {}
    foreach net $candidates {
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} continue
        set sta_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {![llength $sta_pin]} continue
        set arrival [get_property $sta_pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance_um [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        set cost [expr {abs($arrival - $target_ps) + $ps_per_um * $distance_um}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
            set best_distance $distance_um
        }
    }
    if {$best eq ""} {
        error "cts_post.tcl: no clock tree net found for $name"
    }
    $pin connect $best
    puts [format "cts_post.tcl: %s/clk on %s (driver at %.1f ps, %.0f um away)" \
              $name [$best getName] $best_arrival $best_distance]
}

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(DPU_SDC)

# Scan chain heads get extra hold margin up to the ECO, because the wire from
# the port is slower estimated than extracted. The stage's SDC keeps it.
set scan_in_margin $::env(DPU_SCAN_IN_HOLD_MARGIN)
set_input_delay {*}$clk_arrival -min -$scan_in_margin [get_ports $clk_scan_in]
set_input_delay {*}$cfg_arrival -min -$scan_in_margin [get_ports {scan_in[15]}]

# ==============================================================================
# Timing repair
# ==============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
