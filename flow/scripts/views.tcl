# ------------------------------------------------------------------------------
# views.tcl
# Liberty views, hand-off constraints, LEF and SPEF
# ------------------------------------------------------------------------------

foreach name {DPU_CORNER DPU_VIEWS DPU_SDC RESULTS_DIR} {
    if {![info exists ::env($name)]} {
        error "views.tcl: $name is not set"
    }
}
set corner $::env(DPU_CORNER)
set views  $::env(DPU_VIEWS)
set mode   [expr {[info exists ::env(DPU_MODE)] ? $::env(DPU_MODE) : ""}]
set libs   [string toupper $corner]_LIB_FILES
if {![info exists ::env($libs)]} {
    error "views.tcl: no library list for corner $corner"
}

foreach lib $::env($libs) {
    read_liberty $lib
}
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Rising clock at a pin, early (min) or late (max)
proc clock_pin_arrival {pin side} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    if {[dict size $found] != 1} {
        error "views.tcl: [get_full_name $pin] has [dict size $found] clock arrivals"
    }
    return [ps [lindex [dict values $found] 0]]
}

if {$mode ne ""} {

# ==============================================================================
# Hand-off constraints
# ==============================================================================

# The hand-off constraints are sign-off's, without the flow's scan_en budget
unset -nocomplain ::env(DPU_SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(DPU_SDC)

set written $views/dpu_${mode}_$corner.sdc.timer
write_sdc -no_timestamp -digits 6 $written

# Arrivals are found by the first timing update
sta::worst_slack_cmd max

# A port delay counts from a register's clock pin, early for -min and late
# for -max, and an output's with the opposite sign. The delay is written as
# that number from the clock's edge, which holds at this corner only.
set reader [open $written]
set writer [open $views/dpu_${mode}_$corner.sdc w]
puts $writer "# dpu_${mode}_$corner.sdc"
puts $writer "# Written by flow/scripts/views.tcl from 6_final.odb with write_sdc."
puts $writer "# Port delays are resolved for the $corner corner."
set resolved 0
while {[gets $reader line] >= 0} {
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(.*?)\}\] (.*)$} $line -> command value middle pin rest]} {
        if {[regexp {(^| )-min( |$)} $middle]} {
            set side min
        } elseif {[regexp {(^| )-max( |$)} $middle]} {
            set side max
        } else {
            error "views.tcl: neither -min nor -max in: $line"
        }
        if {$command eq "set_input_delay"} {
            set value [expr {$value + [clock_pin_arrival [get_pins $pin] $side]}]
        } else {
            set value [expr {$value - [clock_pin_arrival [get_pins $pin] $side]}]
        }
        set line [format "%s %.6f %s %s" $command $value $middle $rest]
        incr resolved
    } elseif {[string match *-reference_pin* $line]} {
        error "views.tcl: reference pin not resolved in: $line"
    }
    puts $writer $line
}
close $reader
close $writer
file delete $written
if {!$resolved} {
    error "views.tcl: no port delay with a reference pin in $::env(DPU_SDC)"
}
puts "views.tcl: $resolved port delays resolved in dpu_${mode}_$corner.sdc"

} else {

# ==============================================================================
# Timing model
# ==============================================================================

# The model would count the port driver into every arc, so set_driving_cell
# does nothing while the constraints are read. Its calls, the port budgets,
# the load and the uncertainty are kept for the port timing below.
set driver_calls {}
set budgets      {}
set uncertainty  {}
set load         ""

proc record_delay {kind words} {
    set clock ""
    set side  ""
    set reference ""
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock         { set clock [lindex $words [incr index]] }
            -reference_pin { set reference [lindex $words [incr index]] }
            -max - -min    { set side [string range $word 1 end] }
            -add_delay     {}
            default        { lappend values $word }
        }
    }
    if {$side eq "" || [llength $values] != 2} {
        error "views.tcl: cannot read set_${kind}_delay $words"
    }
    lassign $values delay ports
    foreach port $ports {
        dict set ::budgets [get_full_name $port] $kind clock [get_name [get_clocks $clock]]
        dict set ::budgets [get_full_name $port] $kind $side $delay
        dict set ::budgets [get_full_name $port] $kind reference $reference
    }
}

rename set_driving_cell      set_driving_cell_in_flow
rename set_input_delay       set_input_delay_in_flow
rename set_output_delay      set_output_delay_in_flow
rename set_clock_uncertainty set_clock_uncertainty_in_flow
rename set_load              set_load_in_flow
proc set_driving_cell {args} {
    lappend ::driver_calls $args
}
proc set_input_delay {args} {
    record_delay input $args
    uplevel 1 [list set_input_delay_in_flow {*}$args]
}
proc set_output_delay {args} {
    record_delay output $args
    uplevel 1 [list set_output_delay_in_flow {*}$args]
}
proc set_clock_uncertainty {args} {
    dict set ::uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
    uplevel 1 [list set_clock_uncertainty_in_flow {*}$args]
}
proc set_load {args} {
    set ::load [lindex $args 0]
    uplevel 1 [list set_load_in_flow {*}$args]
}

# The model is timed in the functional mode as sign-off times it, with scan_en
# held by case analysis.
unset -nocomplain ::env(DPU_SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(DPU_SDC)

foreach command {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty set_load} {
    rename $command {}
    rename ${command}_in_flow $command
}
if {$load eq "" || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
    error "views.tcl: $::env(DPU_SDC) sets no output load or no setup and hold uncertainty"
}

set_clock_latency -source 0 [all_clocks]
set nominal $views/dpu_$corner.lib.nominal
write_timing_model -library_name dpu_$corner -cell_name dpu $nominal

# ==============================================================================
# Port arcs from derated timing
# ==============================================================================

# write_timing_model leaves set_timing_derate out, so its arcs are nominal
# and its hold arcs take the capturing clock short of its late arrival. Every
# port arc is set instead from the derated path with the drivers in place,
# counted from the mean clock arrival, so that a budget timed from the mean
# arrival leaves exactly the margin that the block's own timing finds.
foreach call $driver_calls {
    set_driving_cell {*}$call
}

# The constraints chose their reference register without the drivers.
# Sign-off chooses it with them, and the slack is moved to that register.
set mean {}
set reference {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set mean $name [mean_clock_arrival $name]
    dict set reference $name [lindex [at_mean_arrival $name] 3]
}

proc port_slack {side from to} {
    set ends [find_timing_paths -path_delay $side {*}$from {*}$to -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [ps [[lindex $ends 0] slack]]
}

# {port clock timing_type table} to value, by the port's transition
set targets {}
set late    {}
set early   {}
set setup   [dict get $uncertainty setup]
set hold    [dict get $uncertainty hold]
dict for {port kinds} $budgets {
    dict for {kind budget} $kinds {
        if {![dict exists $budget max] || ![dict exists $budget min]} {
            error "views.tcl: $port has no -max or no -min $kind delay"
        }
        set clock   [dict get $budget clock]
        set period  [ps [[sta::find_clock $clock] period]]
        set used    [dict get $budget reference]
        set chosen  [dict get $reference $clock]
        if {$used eq ""} {
            error "views.tcl: the $kind delay of $port has no reference pin"
        }
        set late_shift  [expr {[clock_pin_arrival $chosen max] - [clock_pin_arrival $used max]}]
        set early_shift [expr {[clock_pin_arrival $chosen min] - [clock_pin_arrival $used min]}]
        set arrival [dict get $mean $clock]
        foreach rf {rise fall} {
            if {$kind eq "input"} {
                set from [list -${rf}_from [get_ports $port]]
                set to   [list -to [get_clocks $clock]]
            } else {
                set from [list -from [get_clocks $clock]]
                set to   [list -${rf}_to [get_ports $port]]
            }
            set max_slack [port_slack max $from $to]
            set min_slack [port_slack min $from $to]
            if {$kind eq "input"} {
                set max_shift [expr {-$late_shift}]
                set min_shift $early_shift
            } else {
                set max_shift $late_shift
                set min_shift [expr {-$early_shift}]
            }
            if {$max_slack ne ""} {
                set max_slack [expr {$max_slack + $max_shift}]
            }
            if {$min_slack ne ""} {
                set min_slack [expr {$min_slack + $min_shift}]
            }
            if {$kind eq "input"} {
                if {$max_slack ne ""} {
                    dict set targets [list $port $clock setup_rising ${rf}_constraint] \
                        [expr {$period - [dict get $budget max] - $arrival - $setup - $max_slack}]
                }
                if {$min_slack ne ""} {
                    dict set targets [list $port $clock hold_rising ${rf}_constraint] \
                        [expr {$arrival + [dict get $budget min] - $hold - $min_slack}]
                }
            } else {
                if {$max_slack ne ""} {
                    dict set late [list $port $clock rising_edge cell_$rf] \
                        [expr {$period - [dict get $budget max] + $arrival - $setup - $max_slack}]
                }
                if {$min_slack ne ""} {
                    dict set early [list $port $clock rising_edge cell_$rf] \
                        [expr {$min_slack + $arrival + [dict get $budget min] + $hold}]
                }
            }
        }
    }
}
puts "views.tcl: mean clock arrival $mean ps, [dict size $targets] constraint arcs,\
      [dict size $late] late and [dict size $early] early clock-to-output arcs"

# Scalars are replaced. A clock-to-output table is moved by its difference at
# the hand-off load, so that its slope over load stays nominal.
proc interpolate {axis values load} {
    set index [expr {max(0, min([llength $axis] - 2, [lsearch -bisect -real $axis $load]))}]
    lassign [lrange $axis $index $index+1] x0 x1
    lassign [lrange $values $index $index+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc write_model {from to library targets load} {
    set reader [open $from]
    set writer [open $to w]
    set pin   ""
    set related ""
    set type    ""
    set table   ""
    set axis    {}
    set changed {}
    while {[gets $reader line] >= 0} {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
            set axis {}
        } elseif {[regexp {^\s*index_1\("(.*)"\);} $line -> numbers]} {
            set axis [lmap word [split $numbers ,] { string trim $word }]
        } elseif {[regexp {^(\s*)values\("(.*)"\);} $line -> indent numbers]
                  && [dict exists $targets [list $pin $related $type $table]]} {
            set values [lmap word [split $numbers ,] { string trim $word }]
            set model  [expr {[llength $values] == 1 ? [lindex $values 0] : [interpolate $axis $values $load]}]
            set shift  [expr {[dict get $targets [list $pin $related $type $table]] - $model}]
            set values [lmap value $values { format %.5f [expr {$value + $shift}] }]
            set line "${indent}values(\"[join $values ,]\");"
            dict incr changed [list $pin $related $type $table]
        }
        puts $writer $line
    }
    close $reader
    close $writer
    set repeated [dict filter $changed value {[2-9]*}]
    if {[dict size $changed] != [dict size $targets] || [dict size $repeated]} {
        error "views.tcl: [dict size $changed] of [dict size $targets] arcs found in $from,\
               [dict size $repeated] more than once ([lrange [dict keys $repeated] 0 3])"
    }
}

# A Liberty cell has one clock-to-output arc, so the early arcs go into a
# model of their own, which a timer reads with read_liberty -min.
write_model $nominal $views/dpu_$corner.lib     dpu_$corner     [dict merge $targets $late]  $load
write_model $nominal $views/dpu_${corner}_min.lib dpu_${corner}_min [dict merge $targets $early] $load
file delete $nominal

# ==============================================================================
# Abstract
# ==============================================================================

if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set m7    [$tech findLayer M7]

    # The reserved M7 tracks belong to the chip. Their routing obstructions
    # are replaced by ones that leave each track open over the full height.
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $m7} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    # M1 to M6 closed over the die
    foreach name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }

    # Each M7 track between the reserved ones is closed by a minimum-width
    # obstruction of its own. One obstruction over the whole gap would be a
    # wide shape, which needs 0.072 um of spacing, and a router then keeps
    # off the reserved track beside it.
    lassign [[$block findTrackGrid $m7] getGridPatternX 0] first_track track_count track_pitch
    set half_width [expr {[$m7 getWidth] / 2}]
    for {set index 0} {$index < $track_count} {incr index} {
        if {$index % 3 == 0} {
            continue
        }
        set x [expr {$first_track + $index * $track_pitch}]
        odb::dbObstruction_create $block $m7 [expr {max($x - $half_width, [$die xMin])}] [$die yMin] \
            [expr {min($x + $half_width, [$die xMax])}] [$die yMax]
    }
    set edge [expr {$first_track + ($track_count - 1) * $track_pitch + $half_width}]
    if {$edge < [$die xMax]} {
        odb::dbObstruction_create $block $m7 $edge [$die yMin] [$die xMax] [$die yMax]
    }

    # Shapes are written unbloated. The default bloat merges shapes less
    # than 20 pitches apart, which closes reserved tracks between M7 wires.
    write_abstract_lef -bloat_factor 0 $views/dpu.lef
}

# ==============================================================================
# Parasitics
# ==============================================================================

if {$corner eq "slow"} {
    file copy -force $::env(RESULTS_DIR)/6_final.spef $views/dpu.spef
}
}
