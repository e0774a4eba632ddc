# ------------------------------------------------------------------------------
# dpu_shift.sdc
# Scan shift mode constraints for dpu
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

proc ports {pattern} {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
        error "dpu_shift.sdc: no port matches $pattern"
    }
    return $found
}

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk     -period 10000 [ports clk]
create_clock -name cfg_clk -period 10000 [ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# scan_en is not held here. It is timed from its port to every scan mux,
# scan flop and clock gate test enable, and the capture paths are timed at
# the shift clocks too.

# scan_mode is static through test, so it is held at 1, which keeps every
# asynchronous reset inactive
set_case_analysis 1 [ports scan_mode]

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
    error "dpu_shift.sdc: fakeram_256x128 is not loaded"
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

set_input_delay  {*}$clk_arrival -max 3000 [ports {ld_valid ld_data[*]}]
set_input_delay  {*}$clk_arrival -min    0 [ports {ld_valid ld_data[*]}]
set_output_delay {*}$clk_arrival -max 3000 [ports ld_ready]
set_output_delay {*}$clk_arrival -min    0 [ports ld_ready]

# ==============================================================================
# Operation (clk)
# ==============================================================================

set_input_delay  {*}$clk_arrival -max 3000 [ports {op_valid op_data[*]}]
set_input_delay  {*}$clk_arrival -min    0 [ports {op_valid op_data[*]}]
set_output_delay {*}$clk_arrival -max 3000 [ports op_ready]
set_output_delay {*}$clk_arrival -min    0 [ports op_ready]

# ==============================================================================
# Result (clk)
# ==============================================================================

set_input_delay  {*}$clk_arrival -max 3000 [ports res_ready]
set_input_delay  {*}$clk_arrival -min    0 [ports res_ready]
set_output_delay {*}$clk_arrival -max 3000 [ports {res_valid res_data[*]}]
set_output_delay {*}$clk_arrival -min    0 [ports {res_valid res_data[*]}]

# ==============================================================================
# Register port (cfg_clk)
# ==============================================================================

set_input_delay  {*}$cfg_arrival -max 3000 [ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$cfg_arrival -min    0 [ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_arrival -max 3000 [ports {cfg_ack cfg_rdata[*]}]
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

set_input_delay  {*}$clk_arrival -max 3000 [ports $clk_scan_in]
set_input_delay  {*}$clk_arrival -min    0 [ports $clk_scan_in]
set_output_delay {*}$clk_arrival -max 3000 [ports $clk_scan_out]
set_output_delay {*}$clk_arrival -min    0 [ports $clk_scan_out]
set_input_delay  {*}$cfg_arrival -max 3000 [ports {scan_in[15]}]
set_input_delay  {*}$cfg_arrival -min    0 [ports {scan_in[15]}]
set_output_delay {*}$cfg_arrival -max 3000 [ports {scan_out[15]}]
set_output_delay {*}$cfg_arrival -min    0 [ports {scan_out[15]}]

set_input_delay  {*}$clk_arrival -max 3000 [ports {scan_en scan_mode}]
set_input_delay  {*}$clk_arrival -min    0 [ports {scan_en scan_mode}]

# scan_en also reaches chain 15, so it is timed from cfg_clk as well. From clk
# alone its paths into cfg_clk flops would fall under the crossing bound below
# and lose their hold check.
set_input_delay  {*}$cfg_arrival -max 3000 -add_delay [ports scan_en]
set_input_delay  {*}$cfg_arrival -min    0 -add_delay [ports scan_en]

# ==============================================================================
# Resets
# ==============================================================================

# rst_n is asynchronous and reaches only reset_sync, so it is bounded to one clk period
set_max_delay 10000 -ignore_clock_latency -from [ports rst_n]
# rst_n may change at any clk edge, so it has no hold check
set_false_path -hold -from [ports rst_n]

# cfg_rst_n is asynchronous and reaches only reset_sync, so it is bounded to one cfg_clk period
set_max_delay 10000 -ignore_clock_latency -from [ports cfg_rst_n]
# cfg_rst_n may change at any cfg_clk edge, so it has no hold check
set_false_path -hold -from [ports cfg_rst_n]

# ==============================================================================
# Clock crossings
# ==============================================================================

# Request into clk passes sync_2ff, with address and data held stable, so one clk period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so the crossing into clk has no hold check
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Acknowledge into cfg_clk passes sync_2ff, with read data held stable, so one cfg_clk period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so the crossing into cfg_clk has no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
