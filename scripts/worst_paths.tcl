# ------------------------------------------------------------------------------
# worst_paths.tcl
# Worst setup path of each path group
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
set rules_path [file join [file dirname [file normalize [info script]]] unit_names.tsv]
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
        # a port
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
# Timing at SS, extracted
# ==============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $db_path
read_spef -corner slow $spef_path
read_spef -corner fast $spef_path
if {$mode eq "func"} {
    # the constraints then hold scan_en at 0 as sign-off's func mode does
    unset -nocomplain ::env(DPU_SCAN_EN_FREE)
}
set ::clock_tree_built 1
source $::env(DPU_SDC)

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

# Worst setup paths at SS, most critical first
proc worst_paths {selection count} {
    set ends [find_timing_paths {*}$selection -path_delay max -scenes slow \
                  -group_path_count $count -sort_by_slack]
    return [lrange [lsort -command by_slack $ends] 0 [expr {$count - 1}]]
}

proc row {group path} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    return [list $group [format "%.1f" [sta::time_sta_ui [$path slack]]] \
                [plain $start] [plain $end] [unit_of $start] [unit_of $end]]
}

# Full report of one path. The search frees its path ends at the next
# find_timing_paths, so each is reported before the next search.
proc full_report {group path} {
    sta::redirect_string_begin
    sta::report_path_ends [list $path]
    set report [sta::redirect_string_end]
    return [join [list [string repeat = 78] $group [string repeat = 78] $report] "\n"]
}

set args {-format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1}
sta::parse_report_path_options report_checks args full 0

set rows {}
set reports {}
set failures {}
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
        lappend failures "$group: nothing matches [join [lsort -unique $empty] {; }]"
        lappend rows [list $group NONE "(no object matches)" "" "" ""]
        continue
    }
    set paths [worst_paths $args 1]
    if {![llength $paths]} {
        lappend failures "$group: no constrained path"
        lappend rows [list $group NONE "(no constrained path)" "" "" ""]
        continue
    }
    lappend rows [row $group [lindex $paths 0]]
    lappend reports [full_report $group [lindex $paths 0]]
}

set overall [worst_paths {} 10]
if {![llength $overall]} {
    lappend failures "ten worst: no constrained path"
    lappend rows [list "worst overall" NONE "(no constrained path)" "" "" ""]
} else {
    lappend reports [full_report "worst overall 1" [lindex $overall 0]]
}
set rank 0
foreach path $overall {
    lappend rows [row "worst overall [incr rank]" $path]
}

# ==============================================================================
# Report
# ==============================================================================

set widths {0 0 0 0 0 0}
set header {group "slack ps" startpoint endpoint "start unit" "end unit"}
foreach r [concat [list $header] $rows] {
    set new {}
    foreach width $widths field $r {
        lappend new [expr {max($width, [string length $field])}]
    }
    set widths $new
}
proc table_line {widths fields} {
    set line ""
    foreach width $widths field $fields align {- "" - - - -} {
        append line [format "%${align}${width}s  " $field]
    }
    return [string trimright $line]
}

set text {}
lappend text "Worst setup paths at SS (scene slow, path_delay max), extracted"
lappend text "database  $db_path"
lappend text "SPEF      $spef_path"
lappend text "SDC       $::env(DPU_SDC)"
lappend text "mode      $mode ([expr {$mode eq "func" ? "scan_en held at 0, as sign-off's func mode" : "scan_en free with the flow's 500 ps budget"}])"
lappend text ""
lappend text [table_line $widths $header]
lappend text [table_line $widths [lmap w $widths {string repeat - $w}]]
foreach r $rows {
    lappend text [table_line $widths $r]
}
lappend text ""
set summary [join $text "\n"]
# line by line: one long puts comes out garbled in the log
foreach line $text {
    puts $line
}

set file [open $out_path w]
puts $file $summary
puts $file [join $reports "\n"]
if {[llength $failures]} {
    puts $file "FAILED:\n  [join $failures "\n  "]"
}
close $file
puts "worst_paths.tcl: wrote $out_path"

if {[llength $failures]} {
    error "worst_paths.tcl: FAIL [llength $failures] groups:\n  [join $failures "\n  "]"
}
