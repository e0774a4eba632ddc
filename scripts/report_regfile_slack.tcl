# ------------------------------------------------------------------------------
# report_regfile_slack.tcl
# Worst slack of each register-file port at SS and FF
# ------------------------------------------------------------------------------

foreach name {DPU_DB DPU_SDC SLOW_LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($name)]} {
        error "report_regfile_slack.tcl: $name is not set"
    }
}
if {![file exists $::env(DPU_DB)]} {
    error "report_regfile_slack.tcl: $::env(DPU_DB) does not exist"
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(DPU_DB)

# A routed database comes with its SPEF and a built tree. A placed one is
# timed on estimated wires and ideal clocks.
if {[info exists ::env(DPU_SPEF)]} {
    if {![file exists $::env(DPU_SPEF)]} {
        error "report_regfile_slack.tcl: $::env(DPU_SPEF) does not exist"
    }
    read_spef -corner slow $::env(DPU_SPEF)
    read_spef -corner fast $::env(DPU_SPEF)
    set ::clock_tree_built 1
    source $::env(DPU_SDC)
    set parasitics "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(DPU_SDC)
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
}

# ==============================================================================
# Port registers
# ==============================================================================

proc registers_matching {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# Synthesis merges the lanes' equal address flops, so every read port starts
# at the address flops that remain and ends on its own lane's operand B flops.
set addresses [registers_matching {u_regfile\W(.*\W)?addr_q\W}]
set ports {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend ports "read lane $lane" $addresses \
        [registers_matching "u_regfile\\W(.*\\W)?g_lane\\W+$lane\\W+operand_q\\W"]
}

# Write ports start in the load unit (vector copy) and in the result queue
# (write-back), and end on the entries or, through the bypass, on operand B.
set written {}
foreach cell [registers_matching {u_regfile\W}] {
    if {![regexp {\Waddr_q\W} [get_full_name $cell]]} {
        lappend written $cell
    }
}
lappend ports \
    "vector write (128 bit)" [registers_matching {u_load_unit\W(.*\W)?copy_}]      $written \
    "write-back (32 bit)"    [registers_matching {u_result_queue\W(.*\W)?rf_wb_}] $written

# ==============================================================================
# Worst slack
# ==============================================================================

proc worst {from to delay scene} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene \
                   -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

puts "Register-file ports, $parasitics"
puts [format "%-24s %6s %6s %9s %9s %9s %9s  %s" port from to \
          "setup SS" "setup FF" "hold SS" "hold FF" "worst setup endpoint at SS"]
set failures 0
foreach {port from to} $ports {
    if {![llength $from] || ![llength $to]} {
        puts "report_regfile_slack.tcl: FAIL $port has [llength $from] start and [llength $to] end registers"
        incr failures
        continue
    }
    set setup_slow [worst $from $to max slow]
    set setup_fast [worst $from $to max fast]
    set hold_slow  [worst $from $to min slow]
    set hold_fast  [worst $from $to min fast]
    if {![llength $setup_slow] || ![llength $setup_fast] || ![llength $hold_slow] || ![llength $hold_fast]} {
        puts "report_regfile_slack.tcl: FAIL $port has no timed path"
        incr failures
        continue
    }
    puts [format "%-24s %6d %6d %9.1f %9.1f %9.1f %9.1f  %s" $port [llength $from] [llength $to] \
              [lindex $setup_slow 0] [lindex $setup_fast 0] [lindex $hold_slow 0] [lindex $hold_fast 0] \
              [lindex $setup_slow 1]]
    foreach {what result} [list "setup at SS" $setup_slow "setup at FF" $setup_fast \
                               "hold at SS" $hold_slow "hold at FF" $hold_fast] {
        if {[lindex $result 0] < 0} {
            puts "report_regfile_slack.tcl: FAIL $port misses $what"
            incr failures
        }
    }
}
if {$failures} {
    error "report_regfile_slack.tcl: $failures port checks failed"
}
