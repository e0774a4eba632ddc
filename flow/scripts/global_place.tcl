# ------------------------------------------------------------------------------
# global_place.tcl
# Constraint, macro and supply checks after global placement
# ------------------------------------------------------------------------------

source $::env(DPU_HOOKS)/scan_stitch.tcl

set block    [ord::get_db_block]
set failures 0

# ==============================================================================
# Constraints
# ==============================================================================

# Names that match nothing already stop the flow where the constraints are read.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    puts "global_place.tcl: FAIL check_setup"
    incr failures
}

# ==============================================================================
# Macros
# ==============================================================================

set core    [$block getCoreArea]
set grid    [[ord::get_db_tech] getManufacturingGrid]
set macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    puts "global_place.tcl: FAIL no macro in the design"
    incr failures
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "global_place.tcl: FAIL $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "global_place.tcl: FAIL $name lies outside the core"
        incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "global_place.tcl: FAIL $name is off the manufacturing grid"
        incr failures
    }
}

foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "global_place.tcl: FAIL [$first getName] overlaps [$second getName]"
            incr failures
        }
    }
}

# ==============================================================================
# Supplies
# ==============================================================================

# Buffers from timing-driven placement join the supplies here.
global_connect

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 10} {
                puts "global_place.tcl: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$floating} {
    puts "global_place.tcl: FAIL $floating supply pins unconnected"
    incr failures
}

foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -floorplanning} message]} {
        puts "global_place.tcl: FAIL $supply grid: $message"
        incr failures
    }
}

if {$failures} {
    error "global_place.tcl: $failures checks failed"
}
puts "global_place.tcl: constraints, macros and supplies pass"
