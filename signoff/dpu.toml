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
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "scan_mode holds every asynchronous reset inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge.req_q*", "u_cfg_bridge.ack_q*"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.write_q*", "u_cfg_bridge.addr_q*", "u_cfg_bridge.wdata_q*", "u_cfg_bridge.rdata_q*"]
reason = "held stable from the request to the acknowledge and taken under the synchronized request or acknowledge"
