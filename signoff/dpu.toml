# ==========================================================================
# dpu.toml  Sign-off configuration of the dpu block
# ==========================================================================

include  = ["signoff/dpu.limits.toml", "signoff/dpu.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/dpu/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/dpu/base/6_final.odb"
gds   = "build/orfs/results/asap7/dpu/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dpu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpu_shift.sdc"]

# Test-port budgets in func, which the interface budgets do not cover
[[timing.port]]
name      = ["scan_in[15]", "scan_out[15]"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Memories
[[macro]]
name = "fakeram_256x128"

# Structure
[[allow]]
what   = "unread_input"
names  = ["op_data[30]", "op_data[29]", "op_data[28]", "op_data[27]", "op_data[26]",
          "op_data[25]", "op_data[24]", "op_data[23]", "op_data[22]", "op_data[21]",
          "op_data[20]", "op_data[19]", "op_data[18]", "op_data[17]", "op_data[16]",
          "op_data[15]", "op_data[14]", "op_data[13]", "op_data[12]", "op_data[11]",
          "op_data[10]", "op_data[9]", "op_data[8]", "op_data[7]", "op_data[6]",
          "op_data[5]", "op_data[4]", "op_data[3]", "op_data[2]", "op_data[1]", "op_data[0]"]
reason = "bits 30 to 0 of the operation word carry no field and are ignored (interface, section 2)"

# Synthesis maps the unpacked delay lines count_pipe[4:9] and
# exp_max_pipe[4:9] of the error bound as memories and packs two stages into
# each register word, so their registers reach the netlist under other names.
# Bits 1 and 0 of the normalizer's exp_bias_s11 always load 1 (16 x acc_exp
# minus 189 ends in binary 11), and synthesis replaces them by the constant.
[[retimed]]
registers = ["u_dot_path.u_error_bound.count_pipe", "u_dot_path.u_error_bound.exp_max_pipe",
             "u_dot_path.u_normalizer.exp_bias_s11[1]", "u_dot_path.u_normalizer.exp_bias_s11[0]"]
reason    = "synthesis packs the bound's two delay lines two stages to a register word, and replaces two normalizer bits that always load 1 by the constant"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their muxes and the 16 chains are added by the flow after synthesis"

# Power
[power]
workload = "test=workload"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each synchronized by reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge.req_q*", "u_cfg_bridge.ack_q*"]
reason = "four-phase request and acknowledge of the register port"

# The request fields' registers take the names of the bridge outputs that
# they drive (write, addr, wdata) in the netlist.
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.write", "u_cfg_bridge.addr", "u_cfg_bridge.wdata"]
reason = "held from the edge that raises the request until the acknowledge, and read under the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.rdata_q"]
reason = "held from the read until the next request, and taken under the clock gate that the synchronized acknowledge opens"

# ==========================================================================
# Own checks, each against a planted fault
# ==========================================================================

# check-floorplan
[[fault]]
name    = "sram_below_core_edge"
build   = "bash -c 'DPU_DB=build/orfs/results/asap7/dpu/base/3_3_place_gp.odb openroad -exit -no_init -threads 2 tests/faults/move_sram.tcl'"
command = "bash -c 'mkdir -p build/checks && DPU_DB=build/orfs/results/asap7/dpu/base/3_3_place_gp.odb openroad -exit -no_init -threads 2 -log build/checks/check_floorplan.log scripts/check_floorplan.tcl'"
says    = "FAIL u_obank2 top edge at"
needs   = ["build/orfs/results/asap7/dpu/base/3_3_place_gp.odb"]

[[fault]]
name    = "channel_blockage_removed"
build   = "bash -c 'DPU_DB=build/orfs/results/asap7/dpu/base/3_3_place_gp.odb openroad -exit -no_init -threads 2 tests/faults/drop_channel_blockage.tcl'"
command = "bash -c 'mkdir -p build/checks && DPU_DB=build/orfs/results/asap7/dpu/base/3_3_place_gp.odb openroad -exit -no_init -threads 2 -log build/checks/check_floorplan.log scripts/check_floorplan.tcl'"
says    = "has no partial placement blockage"
needs   = ["build/orfs/results/asap7/dpu/base/3_3_place_gp.odb"]

# vt-share
[[fault]]
name    = "slvt_logic_placed"
build   = "bash -c 'DPU_DB=build/orfs/results/asap7/dpu/base/3_3_place_gp.odb openroad -exit -no_init -threads 2 tests/faults/slvt_swap.tcl'"
command = "bash -c 'mkdir -p build/checks && DPU_DB=build/orfs/results/asap7/dpu/base/3_3_place_gp.odb openroad -exit -no_init -threads 2 -log build/checks/vt_share.log scripts/vt_share.tcl'"
says    = "is above 25%"
needs   = ["build/orfs/results/asap7/dpu/base/3_3_place_gp.odb"]

# vt-share-final
[[fault]]
name    = "slvt_logic_final"
build   = "bash -c 'DPU_DB=build/orfs/results/asap7/dpu/base/6_final.odb openroad -exit -no_init -threads 2 tests/faults/slvt_swap.tcl'"
command = "bash -c 'mkdir -p build/checks && DPU_DB=build/orfs/results/asap7/dpu/base/6_final.odb openroad -exit -no_init -threads 2 -log build/checks/vt_share_final.log scripts/vt_share.tcl'"
says    = "is above 25%"
release = true
needs   = ["build/orfs/results/asap7/dpu/base/6_final.odb"]

# regfile-slack
[[fault]]
name    = "write_back_false_path"
patch   = "tests/faults/regfile_wb_false_path.patch"
command = "bash -c 'DPU_DB=$PWD/build/orfs/results/asap7/dpu/base/6_final.odb DPU_SPEF=$PWD/build/orfs/results/asap7/dpu/base/6_final.spef make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/orfs NUM_CORES=2 run RUN_SCRIPT=$PWD/scripts/report_regfile_slack.tcl RUN_LOG_NAME_STEM=regfile_slack'"
says    = "FAIL write-back (32 bit) has no timed path"
release = true
needs   = ["build/orfs/results/asap7/dpu/base/6_final.odb", "build/orfs/results/asap7/dpu/base/6_final.spef"]

# scan-en-timing
[[fault]]
name    = "scan_en_held"
patch   = "tests/faults/scan_en_held.patch"
command = "bash -c 'mkdir -p build/reports && DPU_DB=$PWD/build/orfs/results/asap7/dpu/base/6_final.odb DPU_SPEF=$PWD/build/orfs/results/asap7/dpu/base/6_final.spef DPU_SHIFT_SDC=$PWD/constraints/dpu_shift.sdc DPU_SCAN_EN_OUT=$PWD/build/reports/scan_en_timing.txt make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/orfs NUM_CORES=2 run RUN_SCRIPT=$PWD/scripts/scan_en_timing.tcl RUN_LOG_NAME_STEM=scan_en_timing'"
says    = "scan flop SE loads untimed"
release = true
needs   = ["build/orfs/results/asap7/dpu/base/6_final.odb", "build/orfs/results/asap7/dpu/base/6_final.spef"]

# scan-sim
[[fault]]
name    = "scan_in_on_data_placed"
build   = "python3 tests/faults/break_scan_link.py build/orfs/results/asap7/dpu/base/scan_stitched.v --chains build/orfs/results/asap7/dpu/base/scan_chains.txt"
command = "bash -c 'FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} python3 scripts/scan_shift_sim.py --results build/orfs/results/asap7/dpu/base'"
says    = "chains fail the flush or the order check"
needs   = ["build/orfs/results/asap7/dpu/base/scan_stitched.v"]

# scan-sim-final
[[fault]]
name    = "scan_in_on_data_final"
build   = "python3 tests/faults/break_scan_link.py build/orfs/results/asap7/dpu/base/6_final.v --chains build/orfs/results/asap7/dpu/base/scan_chains.txt"
command = "bash -c 'FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} python3 scripts/scan_shift_sim.py --results build/orfs/results/asap7/dpu/base --netlist build/orfs/results/asap7/dpu/base/6_final.v --work build/scan_sim_final'"
says    = "chains fail the flush or the order check"
release = true
needs   = ["build/orfs/results/asap7/dpu/base/6_final.v"]

# reset-x
[[fault]]
name    = "fifo_count_without_reset"
patch   = "tests/faults/reset_x_fifo_count.patch"
command = "python3 scripts/reset_x_check.py"
says    = "cycles with an unknown control output"

# latency
[[fault]]
name    = "result_retiming_stages"
patch   = "tests/faults/latency_result_stages.patch"
command = "python3 scripts/latency_probe.py"
says    = "is above the limit of 19"

[[fault]]
name    = "slot_wait_short"
patch   = "tests/faults/slot_wait_short.patch"
command = "python3 scripts/latency_probe.py"
says    = "FAIL restored value"

# lookahead
[[fault]]
name    = "lookahead_four_beats"
patch   = "tests/faults/lookahead_four.patch"
command = "python3 scripts/lookahead_bench.py"
says    = "does not end in BENCH PASS"

# eco-wires
[[fault]]
name    = "held_net_rerouted"
build   = "python3 tests/faults/reroute_held_net.py build/checks/eco_wires/eco.txt --changed build/orfs/results/asap7/dpu/base/5_4_eco_nets.txt"
command = "python3 scripts/eco_wire_diff.py --before build/checks/eco_wires/routed.txt --after build/checks/eco_wires/eco.txt --changed build/orfs/results/asap7/dpu/base/5_4_eco_nets.txt"
says    = "nets differ that the ECO did not change"
needs   = ["build/checks/eco_wires/routed.txt", "build/checks/eco_wires/eco.txt", "build/orfs/results/asap7/dpu/base/5_4_eco_nets.txt"]

# eco-spacing
[[fault]]
name    = "corner_next_to_eco_net"
build   = "bash -c 'DPU_DB=build/orfs/results/asap7/dpu/base/5_route.odb DPU_ECO_NETS=build/orfs/results/asap7/dpu/base/5_4_eco_nets.txt openroad -exit -no_init -threads 2 tests/faults/corner_next_to_eco_net.tcl'"
command = "bash -c 'mkdir -p build/checks/eco_spacing && DPU_DB=build/orfs/results/asap7/dpu/base/5_route.odb DPU_ECO_NETS=build/orfs/results/asap7/dpu/base/5_4_eco_nets.txt DPU_MARKERS_OUT=build/checks/eco_spacing/fault_markers.txt DPU_WINDOWS_DIR=build/checks/eco_spacing/fault_windows openroad -exit -no_init -threads 8 scripts/eco_spacing.tcl'"
says    = "eco_spacing.tcl: FAIL"
needs   = ["build/orfs/results/asap7/dpu/base/5_route.odb", "build/orfs/results/asap7/dpu/base/5_4_eco_nets.txt"]

# view-report
[[fault]]
name    = "hold_model_optimistic"
build   = "python3 tests/faults/optimistic_hold_model.py build/views/dpu_fast.lib 20"
command = "bash -c 'mkdir -p build/reports && python3 scripts/view_report.py --signoff-report build/reports/signoff/report.json --out build/reports/view_report.txt'"
says    = "where the model leaves more margin than sign-off"
release = true
needs   = ["build/views/dpu_fast.lib", "build/views/dpu_fast_min.lib", "build/views/dpu_slow.lib", "build/views/dpu_slow_min.lib", "build/views/dpu.lef", "build/reports/signoff/report.json", "build/reports/signoff/timing/func/SS/sta.tsv", "build/reports/signoff/timing/func/FF/sta.tsv"]

[[fault]]
name    = "lef_pin_moved"
build   = "python3 tests/faults/move_lef_pin.py build/views/dpu.lef --pin clk --distance 0.192"
command = "bash -c 'mkdir -p build/reports && python3 scripts/view_report.py --signoff-report build/reports/signoff/report.json --out build/reports/view_report.txt'"
says    = "differ from release 1.2 (pin clk:"
release = true
needs   = ["build/views/dpu_fast.lib", "build/views/dpu_fast_min.lib", "build/views/dpu_slow.lib", "build/views/dpu_slow_min.lib", "build/views/dpu.lef", "build/reports/signoff/report.json", "build/reports/signoff/timing/func/SS/sta.tsv", "build/reports/signoff/timing/func/FF/sta.tsv"]

# The arrival moves by more than twice the 8 ps aim, so that it leaves the
# aim from any arrival inside it. A 9 ps move of R18's arrival, which lies
# 1.0 ps before release 1.2's at FF, stayed inside.
[[fault]]
name    = "clk_arrival_moved"
build   = "python3 tests/faults/shift_clock_arrival.py build/reports/signoff/report.json --corner FF --ps 20"
command = "bash -c 'mkdir -p build/reports && python3 scripts/view_report.py --signoff-report build/reports/signoff/report.json --out build/reports/view_report.txt'"
says    = "FAIL  FF clk mean arrival"
release = true
needs   = ["build/views/dpu_fast.lib", "build/views/dpu_fast_min.lib", "build/views/dpu_slow.lib", "build/views/dpu_slow_min.lib", "build/views/dpu.lef", "build/reports/signoff/report.json", "build/reports/signoff/timing/func/SS/sta.tsv", "build/reports/signoff/timing/func/FF/sta.tsv"]

# views-sdc-check
[[fault]]
name    = "handoff_sdc_sources_helper"
build   = "bash -c 'echo source /opt/signoff/sdc.tcl >> build/views/dpu_func_slow.sdc'"
command = "bash -c 'SLOW_LIB_FILES=\"$(make -s --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk print-SLOW_LIB_FILES | sed s/^SLOW_LIB_FILES:.//)\" DPU_CORNER=slow DPU_MODE=func DPU_VIEWS=build/views DPU_SIGNOFF_REPORT=build/reports/signoff/report.json sta -no_init -exit -threads 2 scripts/views_sdc_check.tcl'"
says    = "contains source"
release = true
needs   = ["build/views/dpu_func_slow.sdc", "build/views/dpu.v", "build/views/dpu.spef", "build/reports/signoff/report.json"]

# lef-trial
[[fault]]
name    = "reserved_track_closed"
build   = "python3 tests/faults/close_reserved_track.py build/views/dpu.lef build/views/dpu.lef"
command = "bash -c 'mkdir -p build/lef_trial/fault && DPU_LEF=build/views/dpu.lef DPU_TRIAL_DIR=build/lef_trial/fault timeout 1800 openroad -exit -no_init -threads 4 scripts/lef_trial.tcl'"
says    = "reserved M7 tracks closed in"
needs   = ["build/views/dpu.lef"]
