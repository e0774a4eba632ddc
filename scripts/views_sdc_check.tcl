# ------------------------------------------------------------------------------
# views_sdc_check.tcl
# Hand-off constraints timed against sign-off's slack
# ------------------------------------------------------------------------------

proc check {} {
    foreach name {DPU_CORNER DPU_MODE DPU_VIEWS DPU_SIGNOFF_REPORT} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set corner $::env(DPU_CORNER)
    set mode   $::env(DPU_MODE)
    set views  $::env(DPU_VIEWS)
    set label  [dict get {slow SS fast FF} $corner]
    set libs   [string toupper $corner]_LIB_FILES
    if {![info exists ::env($libs)]} {
        error "no library list for corner $corner"
    }

    # The hand-off constraints must read without the sign-off installation.
    set sdc $views/dpu_${mode}_$corner.sdc
    foreach path [list $sdc $views/dpu.v $views/dpu.spef $::env(DPU_SIGNOFF_REPORT)] {
        if {![file isfile $path]} {
            error "$path not found"
        }
    }
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    foreach word {source read_sdc include /opt/signoff at_mean_arrival mean_clock_arrival -reference_pin} {
        if {[string first $word $text] >= 0} {
            error "$sdc contains $word"
        }
    }

    # ==============================================================================
    # Views
    # ==============================================================================

    foreach lib $::env($libs) {
        read_liberty $lib
    }
    read_verilog $views/dpu.v
    link_design dpu
    read_spef $views/dpu.spef
    read_sdc -echo $sdc

    # Sign-off times these checks too
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # ==============================================================================
    # Clocked registers
    # ==============================================================================

    # A register that the constants leave without its clock edge has no
    # check, so its paths would be missing from the slack compared below.
    set unclocked 0
    foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
        puts "views_sdc_check: [lindex $error 0]"
        foreach object [lrange $error 1 10] {
            puts "views_sdc_check:   $object"
        }
        incr unclocked [expr {[llength $error] - 1}]
    }
    if {$unclocked} {
        error "$unclocked pins without a clock or a check"
    }
    puts "views_sdc_check: every register clocked and every endpoint checked"

    # ==============================================================================
    # Comparison
    # ==============================================================================

    set handle [open $::env(DPU_SIGNOFF_REPORT)]
    set report [read $handle]
    close $handle

    set failed 0
    foreach {side kind} {max setup min hold} {
        set key ${kind}_slack_${mode}_${label}_ns
        if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $report -> signoff]} {
            error "$key not in $::env(DPU_SIGNOFF_REPORT)"
        }
        set signoff [expr {$signoff * 1000}]
        set own [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set difference [expr {$own - $signoff}]
        set verdict [expr {abs($difference) <= 1.0 ? "pass" : "FAIL"}]
        if {$verdict ne "pass"} {
            incr failed
        }
        puts [format "views_sdc_check: %-5s %-2s %-5s hand-off %9.3f ps  sign-off %9.3f ps  difference %+7.3f ps  %s" \
                  $mode $label $kind $own $signoff $difference $verdict]
    }
    if {$failed} {
        error "$failed of 2 figures differ from sign-off by more than 1 ps"
    }
    puts "views_sdc_check: PASS $mode $label"
}

# A command that errors ends the check with a failure
if {[catch check message]} {
    puts "views_sdc_check: FAIL $message"
    exit 1
}
exit 0
