# ------------------------------------------------------------------------------
# cts_post.tcl
# SRAM clocks on the register tree, then timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc is_buffer {inst} {
    set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
}

proc driver_location {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getInst] getLocation]
        }
    }
    return {}
}

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# Each SRAM joins the leaf net nearest to it among the nets that its original
# clock net now feeds through tree buffers and that clock registers directly.
dict for {name net_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    set leaves {}
    set pending [list [$block findNet $net_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set clocks_register 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[is_buffer $load_inst]} {
                set output [$load_inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[[$load getMTerm] getName] eq "CLK" &&
                      ![string match ICG* [[$load_inst getMaster] getName]]} {
                set clocks_register 1
            }
        }
        if {$clocks_register} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} {
        error "cts_post.tcl: no register leaf below $net_name for $name"
    }

    set best {}
    set best_distance {}
    foreach leaf $leaves {
        set location [driver_location $leaf]
        if {![llength $location]} continue
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best [lindex $leaves 0]
    }
    $pin connect $best
    puts "cts_post.tcl: $name/clk on [$best getName]"
}

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(DPU_SDC)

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
