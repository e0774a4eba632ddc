# ==========================================================================
# dpu.toml  Sign-off configuration of the dpu block
# ==========================================================================

include  = "signoff/dpu.limits.toml"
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
