# ------------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings for dpu
# ------------------------------------------------------------------------------

export DPU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DPU_HOOKS = $(DPU_ROOT)/flow/scripts

export DESIGN_NAME = dpu
export PLATFORM    = asap7
export NUM_CORES   = 8

# ==============================================================================
# Libraries and corners
# ==============================================================================

# LVT is named first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT

export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# The platform assigns this list outright, so the block's additions need
# override. DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(sort $(wildcard $(DPU_ROOT)/rtl/*.sv))
export SDC_FILE               = $(DPU_ROOT)/constraints/dpu_func.sdc
export DPU_SDC                = $(SDC_FILE)

# scan_en stays free in every flow step. Sign-off holds it in func and times it in shift.
export DPU_SCAN_EN_FREE       = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map builds ripple adders from FAx1 and HAxp5, which are too
# slow for the accumulate loop at 1.0 GHz.
export ADDER_MAP_FILE =

# ABC_AREA selects the script that maps with the clock period as delay target.
export ABC_AREA   = 1
export SYNTH_ARGS = -noabc

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline frozen with the RTL. The frozen netlist's 6,025 um2 of cells and
# 8,427 um2 of SRAM fill 49.5% of this core, which is 1.602 times as wide as
# it is tall, on whole rows and sites.
export DIE_AREA  = 0 0 218.323 137.202
export CORE_AREA = 1.026 1.080 217.296 136.080

export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PLACEMENT_TCL = $(DPU_HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(DPU_HOOKS)/scan_replace.tcl
export PDN_TCL             = $(DPU_HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(DPU_HOOKS)/reserve_tracks.tcl

# ==============================================================================
# Placement
# ==============================================================================

# Repair and scan add 20 to 35% to the cell area after this point. At 0.60 the
# bins keep that room, and the datapath stays dense enough for 1.0 GHz.
export PLACE_DENSITY = 0.60

export PRE_IO_PLACEMENT_TCL  = $(DPU_HOOKS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DPU_HOOKS)/global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(DPU_HOOKS)/detail_place.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# Port budgets follow the built tree, so timing repair runs in POST_CTS_TCL
# after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DPU_HOOKS)/cts_pre.tcl
export POST_CTS_TCL           = $(DPU_HOOKS)/cts_post.tcl

# Repair margins: flow/margins.mk, read from placement on
include $(DPU_ROOT)/flow/margins.mk

# ==============================================================================
# Routing
# ==============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Set here rather than at floorplan, so that placement keeps the stock
# adjustment and only the router sees the derated M2 and M3.
export PRE_GLOBAL_ROUTE_TCL = $(DPU_HOOKS)/global_route_pre.tcl
