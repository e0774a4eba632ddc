# ------------------------------------------------------------------------------
# scan_en_timing.tcl
# Scan enable slack and insertion delay in shift mode
# ------------------------------------------------------------------------------

foreach name {DPU_DB DPU_SPEF DPU_SHIFT_SDC DPU_SCAN_EN_OUT SLOW_LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan_en_timing.tcl: $name is not set"
    }
}
set out_path $::env(DPU_SCAN_EN_OUT)
set script   [file normalize [info script]]
foreach {what path} [list database $::env(DPU_DB) SPEF $::env(DPU_SPEF) constraints $::env(DPU_SHIFT_SDC)] {
    if {![file isfile $path]} {
        error "scan_en_timing.tcl: $what $path does not exist"
    }
}

# ==============================================================================
# One session for each corner
# ==============================================================================

if {![info exists ::env(DPU_SCAN_EN_CORNER)]} {
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    set failures {}
    set parts {}
    foreach corner {slow fast} {
        file delete -force $out_path.$corner
        set ::env(DPU_SCAN_EN_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $threads $script \
                        >@ stdout 2>@ stderr} message]} {
            lappend failures "session at $corner: [lindex [split $message \n] end]"
        }
        unset ::env(DPU_SCAN_EN_CORNER)
        if {![file isfile $out_path.$corner]} {
            lappend failures "session at $corner wrote no report"
            continue
        }
        set file [open $out_path.$corner]
        set text [read $file]
        close $file
        file delete $out_path.$corner
        if {![regexp "\nend of $corner\n\$" $text]} {
            lappend failures "report of the session at $corner ends early"
        }
        regsub "end of $corner\n\$" $text "" text
        foreach line [regexp -all -inline {(?n)^FAIL .*$} $text] {
            lappend failures "$corner: [string range $line 5 end]"
        }
        lappend parts $text
    }

    set file [open $out_path w]
    puts $file "scan_en in shift mode, extracted, one session per corner"
    puts $file "database  $::env(DPU_DB)"
    puts $file "SPEF      $::env(DPU_SPEF)"
    puts $file "SDC       $::env(DPU_SHIFT_SDC)"
    puts $file "Slacks and delays in ps. Delay counts from the edge at the port and includes its driving cell.\n"
    puts $file [join $parts ""]
    if {[llength $failures]} {
        puts $file "FAILED:\n  [join $failures "\n  "]"
    }
    close $file
    puts "scan_en_timing.tcl: wrote $out_path"
    if {[llength $failures]} {
        error "scan_en_timing.tcl: FAIL:\n  [join $failures "\n  "]"
    }
    puts "scan_en_timing.tcl: PASS"
    exit
}

set corner $::env(DPU_SCAN_EN_CORNER)
if {$corner ni {slow fast}} {
    error "scan_en_timing.tcl: DPU_SCAN_EN_CORNER is $corner, not slow or fast"
}
set corner_name [dict get {slow SS fast FF} $corner]

# ==============================================================================
# Timing at one corner
# ==============================================================================

# As in sign-off's sessions: one corner, the SPEF read again after the
# constraints, on-chip variation and clock-gating checks.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DPU_DB)
read_spef $::env(DPU_SPEF)
set ::clock_tree_built 1
source $::env(DPU_SHIFT_SDC)
read_spef $::env(DPU_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps
suppress_message STA 1010

# ==============================================================================
# Loads of the scan enable tree
# ==============================================================================

# The tree is followed through buffers and inverters from the port's net.
# Every other input pin on it is a load.
proc passes {pin} {
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc kind_of {pin} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    if {$port eq "SE" && [string match SDFH* $master]} {
        return "scan flop SE"
    } elseif {$port eq "SE" && [string match ICG* $master]} {
        return "clock gate SE"
    } elseif {$port in {A2 B2} && [regexp {(^|/)scan_mux_\d+$} $cell]} {
        return "scan mux select"
    }
    return "other"
}

set kinds {"scan flop SE" "clock gate SE" "scan mux select" "other"}
set loads {}
set tree_cells 0
set pending [list [get_nets scan_en]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[passes $pin]} {
            incr tree_cells
            set cell [get_cells -of_objects $pin]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pending [get_nets -of_objects $output]
            }
        } else {
            dict lappend loads [kind_of $pin] $pin
        }
    }
}

# ==============================================================================
# Slack and delay of each kind
# ==============================================================================

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# The delay from the port is read off the path through the load with the
# latest or earliest arrival, since a load's arrival also holds the port's.
proc port_delay {pin side} {
    set ends [find_timing_paths -from [get_ports scan_en] -through $pin -path_delay $side]
    if {![llength $ends]} {
        return ""
    }
    set points [get_property [lindex $ends 0] points]
    set start [get_property [lindex $points 0] arrival]
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            return [expr {[get_property $point arrival] - $start}]
        }
    }
    return ""
}

set report [open $out_path.$corner w]
puts $report "$corner_name: $tree_cells buffers and inverters in the tree"
puts $report [format "%-16s %6s %8s %10s %10s %10s %10s" \
                  kind loads untimed "setup" "hold" "min delay" "max delay"]
set failures {}
set total 0
foreach kind $kinds {
    if {![dict exists $loads $kind]} {
        if {$kind ne "other"} {
            lappend failures "no $kind load on the scan_en tree"
        }
        continue
    }
    set pins [dict get $loads $kind]
    incr total [llength $pins]
    set untimed {}
    set setup ""
    set hold ""
    set latest ""
    set earliest ""
    foreach pin $pins {
        set max_slack [get_property $pin slack_max]
        set min_slack [get_property $pin slack_min]
        if {![finite $max_slack] || ![finite $min_slack]} {
            lappend untimed [get_full_name $pin]
            continue
        }
        if {$setup eq "" || $max_slack < $setup} { set setup $max_slack }
        if {$hold eq "" || $min_slack < $hold} { set hold $min_slack }
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $pin] }
        if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $pin] }
    }
    if {[llength $untimed]} {
        lappend failures "[llength $untimed] of [llength $pins] $kind loads untimed, first [lindex $untimed 0]"
    }
    if {$latest eq ""} {
        puts $report [format "%-16s %6d %8d %10s %10s %10s %10s" $kind [llength $pins] [llength $untimed] - - - -]
        continue
    }
    set min_delay [port_delay [lindex $earliest 1] min]
    set max_delay [port_delay [lindex $latest 1] max]
    if {![finite $min_delay] || ![finite $max_delay]} {
        lappend failures "no path from scan_en through the extreme $kind loads"
        continue
    }
    puts $report [format "%-16s %6d %8d %10.1f %10.1f %10.1f %10.1f" $kind [llength $pins] [llength $untimed] \
                      $setup $hold $min_delay $max_delay]
}
if {$total == 0} {
    lappend failures "scan_en has no load"
}

foreach side {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        lappend failures "no [dict get {max setup min hold} $side] path from scan_en"
        continue
    }
    set worst [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0]
    puts $report "\nWorst [dict get {max setup min hold} $side] path from scan_en at $corner_name:"
    sta::redirect_string_begin
    sta::report_path_ends [list $worst]
    puts $report [string trimright [sta::redirect_string_end]]
}

foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report "end of $corner"
close $report
