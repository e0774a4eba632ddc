# ------------------------------------------------------------------------------
# dpu_func.sdc
# Functional mode constraints for dpu
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

proc ports {pattern} {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
        error "dpu_func.sdc: no port matches $pattern"
    }
    return $found
}

# ==============================================================================
# Clocks
# ==============================================================================

# 1.0 GHz grade, which also serves a 900 MHz chip
set clk_period 1000
set cfg_period 5000

create_clock -name clk     -period $clk_period [ports clk]
create_clock -name cfg_clk -period $cfg_period [ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode holds scan shift off. The flow leaves scan_en free
# (DPU_SCAN_EN_FREE), so that repair buffers its 8,600 loads and repairs hold
# on the shift paths.
if {![info exists ::env(DPU_SCAN_EN_FREE)]} {
    set_case_analysis 0 [ports scan_en]
}
# scan_mode is static in functional use, so it is held at 0, which lets the
# resets act
set_case_analysis 0 [ports scan_mode]

# ==============================================================================
# Environment
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries a 10% derate at every corner.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {![llength $sram]} {
    error "dpu_func.sdc: fakeram_256x128 is not loaded"
}
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# ==============================================================================
# Operand load (clk)
# ==============================================================================

set_input_delay  {*}$clk_arrival -max 450 [ports {ld_valid ld_data[*]}]
set_input_delay  {*}$clk_arrival -min   0 [ports {ld_valid ld_data[*]}]
set_output_delay {*}$clk_arrival -max 450 [ports ld_ready]
set_output_delay {*}$clk_arrival -min   0 [ports ld_ready]

# ==============================================================================
# Operation (clk)
# ==============================================================================

set_input_delay  {*}$clk_arrival -max 400 [ports {op_valid op_data[*]}]
set_input_delay  {*}$clk_arrival -min   0 [ports {op_valid op_data[*]}]
set_output_delay {*}$clk_arrival -max 400 [ports op_ready]
set_output_delay {*}$clk_arrival -min   0 [ports op_ready]

# ==============================================================================
# Result (clk)
# ==============================================================================

set_input_delay  {*}$clk_arrival -max 500 [ports res_ready]
set_input_delay  {*}$clk_arrival -min   0 [ports res_ready]
set_output_delay {*}$clk_arrival -max 500 [ports {res_valid res_data[*]}]
set_output_delay {*}$clk_arrival -min   0 [ports {res_valid res_data[*]}]

# ==============================================================================
# Register port (cfg_clk)
# ==============================================================================

set_input_delay  {*}$cfg_arrival -max 2000 [ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$cfg_arrival -min    0 [ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_arrival -max 2000 [ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_arrival -min    0 [ports {cfg_ack cfg_rdata[*]}]

# ==============================================================================
# Test (clk chains 0 to 14, cfg_clk chain 15)
# ==============================================================================

set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

# Scan data is idle here, but the chain ports keep a budget so that their hold is repaired.
set_input_delay  {*}$clk_arrival -max  500 [ports $clk_scan_in]
set_input_delay  {*}$clk_arrival -min    0 [ports $clk_scan_in]
set_output_delay {*}$clk_arrival -max  500 [ports $clk_scan_out]
set_output_delay {*}$clk_arrival -min    0 [ports $clk_scan_out]
set_input_delay  {*}$cfg_arrival -max 2000 [ports {scan_in[15]}]
set_input_delay  {*}$cfg_arrival -min    0 [ports {scan_in[15]}]
set_output_delay {*}$cfg_arrival -max 2000 [ports {scan_out[15]}]
set_output_delay {*}$cfg_arrival -min    0 [ports {scan_out[15]}]

# Scan enable in the flow only, with the whole clk period. Sign-off times
# scan_en in shift mode, against its 3.0 ns budget at the 10 ns shift clocks.
# A 500 ps budget here stalled repair on the 8,600-load net.
if {[info exists ::env(DPU_SCAN_EN_FREE)]} {
    set_input_delay {*}$clk_arrival -max   0 [ports scan_en]
    set_input_delay {*}$clk_arrival -min   0 [ports scan_en]
    # Timed from cfg_clk as well, so that hold is repaired into chain 15
    set_input_delay {*}$cfg_arrival -max   0 -add_delay [ports scan_en]
    set_input_delay {*}$cfg_arrival -min   0 -add_delay [ports scan_en]
}

# ==============================================================================
# Resets
# ==============================================================================

# rst_n is asynchronous and reaches only reset_sync, so it is bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [ports rst_n]
# rst_n may change at any clk edge, so it has no hold check
set_false_path -hold -from [ports rst_n]

# cfg_rst_n is asynchronous and reaches only reset_sync, so it is bounded to one cfg_clk period
set_max_delay $cfg_period -ignore_clock_latency -from [ports cfg_rst_n]
# cfg_rst_n may change at any cfg_clk edge, so it has no hold check
set_false_path -hold -from [ports cfg_rst_n]

# ==============================================================================
# Clock crossings
# ==============================================================================

# Request into clk passes sync_2ff, with address and data held stable, so one clk period bounds it
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so the crossing into clk has no hold check
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Acknowledge into cfg_clk passes sync_2ff, with read data held stable, so one cfg_clk period bounds it
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so the crossing into cfg_clk has no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
