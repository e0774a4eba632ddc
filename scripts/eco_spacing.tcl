# ------------------------------------------------------------------------------
# eco_spacing.tcl
# Spacing between the nets that the ECO routed and the wires that it held
# ------------------------------------------------------------------------------
#
# The ECO routes its changed nets with every other net held as a special
# wire, and the router does not keep the corner spacing from special wires.
# This check reads the ECO's result in a session of its own, where every net
# is regular again, and runs the router's own rule check over a window round
# each routed net (its wires' extent grown by 1 um). A marker counts when it
# lies between two nets and one of them is a routed net; markers of a single
# net are left out, since a window's edge cuts shapes and the router has
# already judged each routed net alone.
#
# Writes one line per marker (layer, box in um, nets) and fails when there is
# any, when a window's report is missing or when a marker line is not read.

foreach name {DPU_DB DPU_ECO_NETS DPU_MARKERS_OUT DPU_WINDOWS_DIR} {
    if {![info exists ::env($name)]} {
        error "eco_spacing.tcl: $name is not set"
    }
}
read_db $::env(DPU_DB)
set block [ord::get_db_block]

set channel [open $::env(DPU_ECO_NETS)]
set routed [dict create]
foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $channel

proc wire_box {wire} {
    set box {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {![llength $box]} {
                set box $edges
                continue
            }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                          [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
        }
    }
    return $box
}

file mkdir $::env(DPU_WINDOWS_DIR)
set margin  [$block getDbUnitsPerMicron]
set markers [dict create]
set checked 0
dict for {name present} $routed {
    set net [$block findNet $name]
    # A net that the ECO removed has no wires left to check.
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    lassign [wire_box [$net getWire]] x0 y0 x1 y1
    set report $::env(DPU_WINDOWS_DIR)/[string map {/ _ [ _ ] _} $name].rpt
    file delete $report
    drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                              [expr {$x1 + $margin}] [expr {$y1 + $margin}]] -output_file $report
    if {![file exists $report]} {
        error "eco_spacing.tcl: no rule-check report for $name"
    }
    incr checked
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {![regexp {^\s*violation type:\s*(.*)$} [lindex $lines $index] -> kind]} continue
        if {![regexp {^\s*srcs:\s*(.*)$} [lindex $lines [expr {$index + 1}]] -> sources]} {
            error "eco_spacing.tcl: $report: no sources after line [expr {$index + 1}]"
        }
        set where [string trim [lindex $lines [expr {$index + 2}]]]
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $where -> bx0 by0 bx1 by1 layer]} {
            error "eco_spacing.tcl: $report: marker box not read: $where"
        }
        set nets {}
        set touches 0
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> source_name]} {
                lappend nets $source_name
                if {[dict exists $routed $source_name]} {
                    set touches 1
                }
            }
        }
        if {[llength $nets] < 2 || !$touches} continue
        dict set markers [list $kind $layer $bx0 $by0 $bx1 $by1] [lsort $nets]
    }
}

set channel [open $::env(DPU_MARKERS_OUT) w]
dict for {marker nets} $markers {
    lassign $marker kind layer bx0 by0 bx1 by1
    puts $channel [format "%s\t%s\t%s %s %s %s\t%s" $kind $layer $bx0 $by0 $bx1 $by1 [join $nets " "]]
    puts "eco_spacing.tcl: $kind on $layer at ($bx0, $by0) - ($bx1, $by1): [join $nets { }]"
}
close $channel
puts "eco_spacing.tcl: [dict size $routed] nets listed by the ECO, $checked with wires checked, [dict size $markers] markers between them and other nets"
if {[dict size $markers]} {
    puts "eco_spacing.tcl: FAIL"
    exit 1
}
puts "eco_spacing.tcl: PASS"
