# ------------------------------------------------------------------------------
# worst_paths.tcl
# Worst paths, port paths and clock arrivals
# ------------------------------------------------------------------------------

foreach name {DPU_DB DPU_SPEF DPU_WORST_OUT DPU_SDC RESULTS_DIR SLOW_LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "worst_paths.tcl: $name is not set"
    }
}
set db_path   [file join $::env(RESULTS_DIR) $::env(DPU_DB)]
set spef_path $::env(DPU_SPEF)
set out_path  $::env(DPU_WORST_OUT)
set mode      [expr {[info exists ::env(DPU_WORST_MODE)] ? $::env(DPU_WORST_MODE) : "func"}]
set script    [file normalize [info script]]
set rules_path [file join [file dirname $script] unit_names.tsv]
foreach {what path} [list database $db_path SPEF $spef_path "unit rules" $rules_path] {
    if {![file isfile $path]} {
        error "worst_paths.tcl: $what $path does not exist"
    }
}
if {![file isdirectory [file dirname $out_path]]} {
    error "worst_paths.tcl: directory of $out_path does not exist"
}
if {$mode ni {func flow}} {
    error "worst_paths.tcl: DPU_WORST_MODE is $mode, not func or flow"
}

# ==============================================================================
# One session for each corner
# ==============================================================================

# With both corners loaded in one session, the clock latencies and the port
# driver mix between them, and SS setup reads 2.4 ps above sign-off. Each
# corner is therefore timed in a session of its own, and this one only joins
# their reports.
if {![info exists ::env(DPU_WORST_CORNER)]} {
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    set failures {}
    foreach corner {slow fast} {
        file delete -force $out_path.$corner.tables $out_path.$corner.paths
        set ::env(DPU_WORST_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $threads $script \
                        >@ stdout 2>@ stderr} message]} {
            lappend failures "session at $corner: [lindex [split $message \n] end]"
        }
        unset ::env(DPU_WORST_CORNER)
    }

    set tables {}
    set paths {}
    foreach corner {slow fast} {
        foreach part {tables paths} {
            set name $out_path.$corner.$part
            if {![file isfile $name]} {
                lappend failures "session at $corner wrote no $part"
                continue
            }
            set file [open $name]
            set text [read $file]
            close $file
            if {![regexp "\nend of $corner $part\n\$" $text]} {
                lappend failures "$part of the session at $corner end early"
            }
            regsub "end of $corner $part\n\$" $text "" text
            lappend $part $text
            file delete $name
        }
    }

    set file [open $out_path w]
    puts $file "Worst paths, port paths and clock arrivals, extracted, one session per corner"
    puts $file "database  $db_path"
    puts $file "SPEF      $spef_path"
    puts $file "SDC       $::env(DPU_SDC)"
    puts $file "mode      $mode ([expr {$mode eq "func" ? "scan_en held at 0, as sign-off's func mode" : "scan_en free with the flow's whole-period budget"}])"
    puts $file "Slacks and delays in ps. Paths through an SRAM rest on its typical-only view and are estimates.\n"
    puts $file [join $tables ""]
    puts $file [join $paths ""]
    if {[llength $failures]} {
        puts $file "FAILED:\n  [join $failures "\n  "]"
    }
    close $file
    puts "worst_paths.tcl: wrote $out_path"
    if {[llength $failures]} {
        error "worst_paths.tcl: FAIL:\n  [join $failures "\n  "]"
    }
    exit
}

set corner $::env(DPU_WORST_CORNER)
if {$corner ni {slow fast}} {
    error "worst_paths.tcl: DPU_WORST_CORNER is $corner, not slow or fast"
}
set corner_name [dict get {slow SS fast FF} $corner]

# ==============================================================================
# Unit of an instance or port
# ==============================================================================

set unit_rules {}
set file [open $rules_path]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
        error "worst_paths.tcl: $rules_path: not 'pattern<TAB>unit': $line"
    }
    lappend unit_rules {*}$fields
}
close $file

proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[string first / $name] < 0} {
        foreach {pattern unit} {
            ^ld_ "operand load port" ^op_ "operation port" ^res_ "result port"
            ^cfg_ "register port" ^scan_ "scan port" rst_n$ "reset port"
        } {
            if {[regexp $pattern $name]} {
                return $unit
            }
        }
        return "port"
    }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[regexp {(u_[op]bank\d+)\.u_macro$} $inst match bank]} {
        return "SRAM $bank"
    }
    foreach {pattern unit} $::unit_rules {
        if {[regexp -- $pattern $inst match first]} {
            return [string map [list \\1 $first] $unit]
        }
    }
    return "other"
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# ==============================================================================
# Timing at one corner, extracted
# ==============================================================================

# The settings follow sign-off's timing sessions: one corner, the SPEF read
# again after the constraints (their set_load comes after the first reduction
# of every net), on-chip variation, and recovery and clock-gating checks.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $db_path
read_spef $spef_path
if {$mode eq "func"} {
    unset -nocomplain ::env(DPU_SCAN_EN_FREE)
}
set ::clock_tree_built 1
source $::env(DPU_SDC)
read_spef $spef_path
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps
# clk and cfg_clk are asynchronous, and every search would warn of it
suppress_message STA 1010

# ==============================================================================
# Groups
# ==============================================================================

proc registers_matching {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp -- $pattern [plain [get_full_name $cell]]]} {
            lappend found $cell
        }
    }
    return $found
}

proc cells_of_master {pattern} {
    return [get_cells -quiet -filter "ref_name =~ $pattern" *]
}

proc pins_named {cells name} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[string match $name [get_property $pin name]]} {
                lappend found $pin
            }
        }
    }
    return $found
}

proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            return {}
        }
        lappend found {*}$ports
    }
    return $found
}

# Each group: name, then a list of {key description objects} with key
# -from, -through or -to; an empty object list is a wrong pattern.
set groups {}

set loop [registers_matching {^u_dot_path\.u_accumulator\.acc_(value|flags)\W}]
lappend groups "accumulate loop" [list \
    -from "accumulator loop registers acc_value, acc_flags" $loop \
    -to   "accumulator loop registers acc_value, acc_flags" $loop]

set operand_b [registers_matching {^u_regfile\.g_lane\[\d+\]\.operand_q\W}]
lappend groups "regfile read" [list \
    -from "register-file read address and entries" \
          [registers_matching {^u_regfile\.(g_lane\[\d+\]\.addr_q|entries)\W}] \
    -to   "lane operand B registers" $operand_b]
lappend groups "regfile bypass" [list \
    -from "register-file write ports (load unit copy_*, result queue rf_wb_*)" \
          [concat [registers_matching {^u_load_unit\.copy_(valid|index|data)\W}] \
                  [registers_matching {^u_result_queue\.rf_wb_(valid|entry|value)\W}]] \
    -to   "lane operand B registers" $operand_b]

set srams [cells_of_master fakeram_256x128]
if {![llength $srams]} {
    lappend groups "SRAM read" [list -from "fakeram_256x128 rd_out pins" {}]
}
foreach sram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
    set bank [lindex [split [plain [get_full_name $sram]] .] end-1]
    lappend groups "SRAM read $bank" [list -from "$bank rd_out pins" [pins_named [list $sram] rd_out*]]
}

set scan_inputs {scan_in[*]}
if {$mode eq "flow"} {
    lappend scan_inputs scan_en
}
foreach {interface inputs outputs} [list \
    "operand load" {ld_valid ld_data[*]}                          {ld_ready} \
    "operation"    {op_valid op_data[*]}                          {op_ready} \
    "result"       {res_ready}                                    {res_valid res_data[*]} \
    "register port" {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}  {cfg_ack cfg_rdata[*]} \
    "scan"         $scan_inputs                                   {scan_out[*]}] {
    lappend groups "$interface in"  [list -from "inputs $inputs"  [ports_matching $inputs]]
    lappend groups "$interface out" [list -to   "outputs $outputs" [ports_matching $outputs]]
}

lappend groups "clock-gate enables" [list -to "ENA pins of ICGx* cells" \
    [pins_named [cells_of_master ICGx*] ENA]]

# ==============================================================================
# Worst paths
# ==============================================================================

proc by_slack {a b} {
    set x [$a slack]
    set y [$b slack]
    return [expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}]
}

proc worst_paths {side selection count} {
    set ends [find_timing_paths {*}$selection -path_delay $side \
                  -group_path_count $count -sort_by_slack]
    return [lrange [lsort -command by_slack $ends] 0 [expr {$count - 1}]]
}

proc literal {name} {
    return "``[plain $name]``"
}

proc row {group path} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    return [list $group [$path check_role] [format "%+.1f" [sta::time_sta_ui [$path slack]]] \
                [literal $start] [literal $end] [unit_of $start] [unit_of $end]]
}

# The search frees its path ends at the next find_timing_paths, so each is
# reported before the next search.
proc full_report {title path} {
    sta::redirect_string_begin
    sta::report_path_ends [list $path]
    set report [sta::redirect_string_end]
    return [join [list [string repeat = 78] $title [string repeat = 78] $report] "\n"]
}

# reStructuredText simple table, with a sentence above it
proc table {title header rows} {
    set widths [lmap field $header {string length $field}]
    foreach fields $rows {
        set widths [lmap width $widths field $fields {expr {max($width, [string length $field])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $title "" $rule]
    foreach fields [concat [list $header] [list {}] $rows] {
        if {$fields eq {}} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap width $widths field $fields {format "%-${width}s" $field}] "  "]]
    }
    lappend lines $rule ""
    return [join $lines "\n"]
}

set args {-format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1}
sta::parse_report_path_options report_checks args full 0

set worst_count [expr {[info exists ::env(DPU_WORST_COUNT)] ? $::env(DPU_WORST_COUNT) : 10}]
if {![string is integer -strict $worst_count] || $worst_count < 1} {
    error "worst_paths.tcl: DPU_WORST_COUNT is $worst_count, not a count"
}
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set header {group check slack start end "start unit" "end unit"}
set tables {}
set reports {}
set failures {}
foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set rows {}
    foreach {group selection} $groups {
        set args {}
        set empty {}
        foreach {key description objects} $selection {
            if {![llength $objects]} {
                lappend empty $description
            }
            lappend args $key $objects
        }
        if {[llength $empty]} {
            lappend failures "$check $group: nothing matches [join [lsort -unique $empty] {; }]"
            lappend rows [list $group NONE "(no object matches)" "" "" "" ""]
            continue
        }
        set paths [worst_paths $side $args 1]
        if {![llength $paths]} {
            lappend failures "$check $group: no constrained path"
            lappend rows [list $group NONE "(no constrained path)" "" "" "" ""]
            continue
        }
        lappend rows [row $group [lindex $paths 0]]
        lappend reports [full_report "$check at $corner_name, $group" [lindex $paths 0]]
    }
    lappend tables [table "Worst $check path of each group at $corner_name:" $header $rows]

    set rows {}
    set overall [worst_paths $side {} $worst_count]
    if {[llength $overall] < $worst_count} {
        lappend failures "$check: [llength $overall] constrained paths, not $worst_count"
    }
    if {[llength $overall]} {
        lappend reports [full_report "$check at $corner_name, worst overall 1" [lindex $overall 0]]
    }
    set rank 0
    foreach path $overall {
        lappend rows [lreplace [row [incr rank] $path] 0 0 $rank]
    }
    lappend tables [table "The $worst_count worst $check paths at $corner_name:" [lreplace $header 0 0 rank] $rows]

    # Failing endpoints, each counted once, by the unit of its worst path's
    # start and end and by each group that it belongs to
    set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint]
    set total 0.0
    set by_end {}
    set by_pair {}
    foreach path $failing {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
        set start [unit_of [get_full_name [get_property $path startpoint]]]
        set end   [unit_of [get_full_name [get_property $path endpoint]]]
        dict incr by_end $end
        dict incr by_pair "$start|$end"
    }
    set rows [list [list "all endpoints" [llength $failing] [format "%+.1f" $total]]]
    foreach {group selection} $groups {
        set args {}
        foreach {key description objects} $selection {
            lappend args $key $objects
        }
        if {[catch {find_timing_paths {*}$args -path_delay $side -slack_max 0 -group_path_count 1000000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint} found]} {
            set found {}
        }
        set group_total 0.0
        foreach path $found {
            set group_total [expr {$group_total + [sta::time_sta_ui [$path slack]]}]
        }
        lappend rows [list $group [llength $found] [format "%+.1f" $group_total]]
    }
    lappend tables [table "Failing $check endpoints at $corner_name by group (an endpoint can lie in several groups):" \
                        {group endpoints "total slack"} $rows]
    set rows {}
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_end] {
        lappend rows [list $unit $count]
    }
    lappend tables [table "Failing $check endpoints at $corner_name by end unit:" {unit endpoints} $rows]
    set rows {}
    foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $by_pair] {
        lappend rows [list {*}[split $pair |] $count]
    }
    lappend tables [table "Failing $check endpoints at $corner_name by start and end unit:" \
                        {"start unit" "end unit" endpoints} $rows]
}

# ==============================================================================
# Port paths
# ==============================================================================

# Delay inside the block from an input pin to the first register, or from the
# last register's clock pin to an output pin, on each port's worst path. Cells
# other than buffers and inverters count as logic levels. Inverters are left
# out because the ASAP7 flops have only a QN output, so every output has one.
proc inside {path side} {
    set points [get_property $path points]
    set levels 0
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        set view [[$pin instance] liberty_cell]
        if {$view ne "NULL" && ![$view is_buffer] && ![$view is_inverter]} {
            incr levels
        }
    }
    set first [get_property [lindex $points 0] pin]
    set start [get_property [lindex $points 0] arrival]
    if {![$first is_top_level_port]} {
        # an output path starts at QN, so it counts from the clock pin
        set clock [get_full_name [get_property $path startpoint_clock]]
        set start ""
        dict for {key time} [::clock_arrival::edges [lindex [[dict get $::clock_pins [$first instance]] vertices] 0] rise $side] {
            if {[lindex $key 0] eq $clock} {
                set start [sta::time_sta_ui $time]
            }
        }
        if {$start eq ""} {
            error "worst_paths.tcl: no $clock arrival at the clock pin of [get_full_name [$first instance]]"
        }
    }
    return [list [expr {[get_property [lindex $points end] arrival] - $start}] $levels]
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [$pin instance] $pin
}

proc port_group {name} {
    return [regsub {\[\d+\]$} [plain $name] {[*]}]
}

set port_sides [expr {$corner eq "slow" ? {max} : {max min}}]
set ports_done {}
set port_rows {}
set port_registers {}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [plain [get_full_name $port]]
    set direction [get_property $port direction]
    if {$direction ni {input output} || [sta::is_clock [sta::get_port_pin $port]]} continue
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set group [port_group $name]
    foreach side $port_sides {
        set paths [find_timing_paths $key $port -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            dict lappend port_rows [list $group $direction $side] [list $name none]
            continue
        }
        set path [lindex $paths 0]
        lassign [inside $path $side] delay levels
        set register [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        if {![$register is_top_level_port]} {
            dict set port_registers [plain [get_full_name [$register instance]]] 1
        }
        dict lappend port_rows [list $group $direction $side] \
            [list $name $delay $levels [plain [get_full_name $register]]]
    }
}

set rows {}
dict for {key entries} $port_rows {
    lassign $key group direction side
    set timed [lsearch -all -inline -not -index 1 $entries none]
    set untimed [expr {[llength $entries] - [llength $timed]}]
    if {![llength $timed]} {
        lappend rows [list $group [string range $direction 0 end-3] [dict get {max late min early} $side] \
                          0+[llength $entries] "" "" "" "(no constrained path)" ""]
        continue
    }
    set through [llength [lsearch -all -inline -not -index 2 $timed 0]]
    set sorted [lsort -real -index 1 [expr {$side eq "max" ? "-decreasing" : "-increasing"}] $timed]
    lassign [lindex $sorted 0] worst delay levels register
    set most [lindex [lsort -integer -index 2 -decreasing $timed] 0 2]
    lappend rows [list $group [string range $direction 0 end-3] [dict get {max late min early} $side] \
                      [expr {$untimed ? "[llength $timed]+$untimed" : [llength $timed]}] $through $most \
                      [format "%.1f" $delay] [literal $worst] [literal $register]]
}
lappend tables [table "Port paths at $corner_name, inside the block (late: longest, early: shortest of the group; through: ports with logic between pin and register; +N ports untimed):" \
                    {ports dir delay timed through levels ps "worst port" register} $rows]

# ==============================================================================
# Clock arrivals
# ==============================================================================

# The registers that sign-off's mean arrival counts, the clock gates it leaves
# out, and the registers on port paths. The midway latency of each pin is
# sign-off's own (the SDC's helper), early and late are the timer's.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    if {![dict exists $latencies $clock]} {
        lappend failures "clock $clock: no register latency"
        continue
    }
    set sets [dict create "registers (mean)" {} "port registers" {} "clock gates" {}]
    dict for {pin corners} [dict get $latencies $clock] {
        dict lappend sets "registers (mean)" $pin
        if {[dict exists $port_registers [plain [get_full_name [$pin instance]]]]} {
            dict lappend sets "port registers" $pin
        }
    }
    foreach pin [pins_named [cells_of_master ICGx*] CLK] {
        if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
            dict lappend sets "clock gates" $pin
        }
    }
    dict for {label pins} $sets {
        if {![llength $pins]} {
            lappend rows [list $clock $label 0 "" "" "" "" ""]
            continue
        }
        set early {}
        set late {}
        set midway {}
        foreach pin $pins {
            # a clock gate has no active edge of its own, and its rise opens it
            set vertex [lindex [$pin vertices] 0]
            set edge [::clock_arrival::active_edge $vertex]
            if {$edge eq ""} {
                set edge rise
            }
            foreach {side values} {min early max late} {
                set found {}
                dict for {tag time} [::clock_arrival::edges $vertex $edge $side] {
                    if {[lindex $tag 0] eq $clock} {
                        lappend found $time
                    }
                }
                if {[llength $found]} {
                    lappend $values [tcl::mathfunc::$side {*}$found]
                }
            }
            set found [::clock_arrival::at_vertex $vertex $edge]
            if {[dict exists $found $clock]} {
                lappend midway [lindex [dict get $found $clock] 1]
            }
        }
        set ps {apply {{seconds} {format %.1f [sta::time_sta_ui $seconds]}}}
        lappend rows [list $clock $label [llength $pins] \
                          [{*}$ps [tcl::mathfunc::min {*}$early]] [{*}$ps [tcl::mathfunc::max {*}$late]] \
                          [expr {[llength $midway] ? [{*}$ps [tcl::mathfunc::min {*}$midway]] : ""}] \
                          [expr {[llength $midway] ? [{*}$ps [tcl::mathfunc::max {*}$midway]] : ""}] \
                          [expr {[llength $midway] ? [{*}$ps [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]] : ""}]]
    }
    set mean [mean_clock_arrival $clock]
    lappend rows [list $clock "mean_clock_arrival" "" "" "" "" "" [format %.1f $mean]]
}
lappend tables [table "Clock arrivals at $corner_name, with the chip's driver on the clock pin (midway: between early and late):" \
                    {clock pins count "early min" "late max" "midway min" "midway max" "midway mean"} $rows]

# ==============================================================================
# Report
# ==============================================================================

set text [join $tables "\n"]
foreach line [split $text "\n"] {
    puts $line
}
if {[llength $failures]} {
    append text "\nFAILED at $corner_name:\n  [join $failures "\n  "]\n"
}
set file [open $out_path.$corner.tables w]
puts -nonewline $file "$text\n"
puts $file "end of $corner tables"
close $file
set file [open $out_path.$corner.paths w]
puts $file [join $reports "\n"]
puts $file "end of $corner paths"
close $file

if {[llength $failures]} {
    error "worst_paths.tcl: FAIL at $corner_name, [llength $failures] items:\n  [join $failures "\n  "]"
}
