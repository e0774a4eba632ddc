# ------------------------------------------------------------------------------
# Makefile
# Build, check and hand-off targets for dpu
# ------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS  := 8
# Detailed routing runs alone and takes most of the flow's time, so it gets
# all but one of the machine's 15 cores. Its result depends on the count.
ROUTE_THREADS := 14
# Rounds of the ECO's spacing repair, and how far each keep-out reaches past
# its marker (um)
ECO_SPACING_ROUNDS := 5
ECO_KEEPOUT_GROW := 0.005
ORFS_DIR := $(CURDIR)/build/orfs
RESULTS  := $(ORFS_DIR)/results/asap7/dpu/base
LOGS     := $(ORFS_DIR)/logs/asap7/dpu/base
STAMPS   := build/stamps
VIEWS    := build/views
CHECKS   := build/checks

# The stage goals given to the flow's make depend on their order, so that make
# never runs them in parallel, even under make -j.
ORFS     = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_DIR)
OPENROAD = openroad -exit -no_init -threads $(THREADS)

HOOKS    := flow/scripts
RTL      := $(sort $(wildcard rtl/*.sv))

.PHONY: all synth floorplan global-place place cts route eco final gds views \
        ci-flow early check-floorplan vt-share vt-share-final regfile-slack signoff clean FORCE \
        model-test views-test cases-check function reset-x latency lookahead scan-sim scan-sim-final own-checks ci \
        ci-layout ci-function eco-wires eco-spacing signoff-figures views-sdc-check lef-trial worst-paths scan-en-timing placement-picture hold-shift view-report throughput reports ir-by-macro

all: views

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage runs again when the sum over its inputs' content and the sum of the
# stage before it changes. File dates play no part.
define content_sum
	@mkdir -p $(STAMPS)
	@{ cat /dev/null $(1); sha256sum /dev/null $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build:
	mkdir -p build

$(STAMPS)/synth.sum: FORCE | build
	$(call content_sum,,$(RTL) constraints/dpu_func.sdc flow/config.mk)

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done FORCE
	$(call content_sum,$(STAMPS)/synth.sum,$(HOOKS)/floorplan.tcl $(HOOKS)/scan_replace.tcl $(HOOKS)/pdn.tcl $(HOOKS)/reserve_tracks.tcl)

$(STAMPS)/global-place.sum: $(STAMPS)/floorplan.done FORCE
	$(call content_sum,$(STAMPS)/floorplan.sum,$(HOOKS)/pins.tcl $(HOOKS)/global_place.tcl $(HOOKS)/scan_stitch.tcl)

$(STAMPS)/place.sum: $(STAMPS)/global-place.done FORCE
	$(call content_sum,$(STAMPS)/global-place.sum,$(HOOKS)/detail_place.tcl flow/margins.mk)

$(STAMPS)/cts.sum: $(STAMPS)/place.done FORCE
	$(call content_sum,$(STAMPS)/place.sum,$(HOOKS)/cts_pre.tcl $(HOOKS)/cts_post.tcl flow/margins.mk)

$(STAMPS)/route.sum: $(STAMPS)/cts.done FORCE
	$(call content_sum,$(STAMPS)/cts.sum,$(HOOKS)/global_route_pre.tcl)

$(STAMPS)/eco.sum: $(STAMPS)/route.done FORCE
	$(call content_sum,$(STAMPS)/route.sum,$(HOOKS)/eco.tcl $(HOOKS)/eco_hold.tcl $(HOOKS)/eco_reroute.tcl $(HOOKS)/eco_extract.tcl scripts/eco_spacing.tcl flow/margins.mk)

$(STAMPS)/final.sum: $(STAMPS)/eco.done FORCE
	$(call content_sum,$(STAMPS)/eco.sum,)

$(STAMPS)/gds.sum: $(STAMPS)/final.done FORCE
	$(call content_sum,$(STAMPS)/final.sum,)

$(STAMPS)/views.sum: $(STAMPS)/gds.done FORCE
	$(call content_sum,$(STAMPS)/gds.sum,$(HOOKS)/views.tcl constraints/dpu_func.sdc constraints/dpu_shift.sdc)

# ==============================================================================
# Flow stages
# ==============================================================================

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global-place.done: $(STAMPS)/global-place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-route
	touch $@

# Timing ECO on the routed database: 5_3_fillcell.odb in, 5_route.odb out,
# which the final stages read. With nothing to repair it writes the routed
# database unchanged. Extraction runs in sessions of its own, before and after.
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	DPU_ECO_DB=5_3_fillcell.odb DPU_ECO_SPEF=$(RESULTS)/5_4_eco_pre.spef DPU_ECO_STAGE=before \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	rm -f $(RESULTS)/5_4_eco_markers_*.txt $(RESULTS)/5_4_eco_neighbours.txt
	touch $(RESULTS)/5_4_eco_neighbours.txt
	@round=0; keepouts=; \
	while :; do \
	    markers=$(RESULTS)/5_4_eco_markers_$$round.txt; \
	    DPU_DB=$(RESULTS)/5_route.odb DPU_ECO_NETS=$(RESULTS)/5_4_eco_nets.txt \
	        DPU_MARKERS_OUT=$$markers DPU_WINDOWS_DIR=$(LOGS)/5_4_eco_windows_$$round \
	        $(OPENROAD) -log $(LOGS)/5_4_eco_spacing_$$round.log scripts/eco_spacing.tcl >/dev/null && break; \
	    if [ ! -s $$markers ]; then echo "eco: eco_spacing.tcl failed without markers, see $(LOGS)/5_4_eco_spacing_$$round.log"; exit 1; fi; \
	    grep "eco_spacing.tcl" $(LOGS)/5_4_eco_spacing_$$round.log; \
	    round=$$((round + 1)); \
	    if [ $$round -gt $(ECO_SPACING_ROUNDS) ]; then \
	        echo "eco: $$(wc -l < $$markers) markers remain after $(ECO_SPACING_ROUNDS) rounds of the spacing repair"; break; \
	    fi; \
	    DPU_ECO_MARKERS=$$markers DPU_ECO_KEEPOUTS="$$keepouts" DPU_ECO_KEEPOUT_GROW=$(ECO_KEEPOUT_GROW) DPU_ECO_ROUND=$$round \
	        $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_reroute.tcl \
	        RUN_LOG_NAME_STEM=5_4_eco_reroute_$$round || exit 1; \
	    keepouts=$$markers; \
	done; \
	grep "eco_spacing.tcl" $(LOGS)/5_4_eco_spacing_$$round.log
	DPU_ECO_DB=5_route.odb DPU_ECO_SPEF=$(RESULTS)/5_4_eco_after.spef DPU_ECO_STAGE=after \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after
	touch $@

# Every net that the ECO did not change keeps its routed wires exactly
ECO_WIRES := $(CHECKS)/eco_wires

eco-wires: $(STAMPS)/eco.done
	mkdir -p $(ECO_WIRES)
	DPU_DB=$(RESULTS)/5_3_fillcell.odb DPU_WIRES_OUT=$(ECO_WIRES)/routed.txt \
	    $(OPENROAD) -log $(ECO_WIRES)/routed.log scripts/wire_signatures.tcl
	DPU_DB=$(RESULTS)/5_route.odb DPU_WIRES_OUT=$(ECO_WIRES)/eco.txt \
	    $(OPENROAD) -log $(ECO_WIRES)/eco.log scripts/wire_signatures.tcl
	python3 scripts/eco_wire_diff.py --before $(ECO_WIRES)/routed.txt --after $(ECO_WIRES)/eco.txt \
	    --changed $(RESULTS)/5_4_eco_nets.txt --neighbours $(RESULTS)/5_4_eco_neighbours.txt \
	    | tee $(ECO_WIRES)/eco_wire_diff.txt

# The router's own rule check, in a session of its own, round each net that
# the ECO routed: it fails on any marker between such a net and another one.
ECO_SPACING := $(CHECKS)/eco_spacing

eco-spacing: $(STAMPS)/eco.done
	mkdir -p $(ECO_SPACING)
	DPU_DB=$(RESULTS)/5_route.odb DPU_ECO_NETS=$(RESULTS)/5_4_eco_nets.txt \
	    DPU_MARKERS_OUT=$(ECO_SPACING)/markers.txt DPU_WINDOWS_DIR=$(ECO_SPACING)/windows \
	    $(OPENROAD) -log $(ECO_SPACING)/eco_spacing.log scripts/eco_spacing.tcl

$(STAMPS)/final.done: $(STAMPS)/final.sum
	$(ORFS) do-finish
	touch $@

$(STAMPS)/gds.done: $(STAMPS)/gds.sum
	$(ORFS) do-gds
	touch $@

synth:        $(STAMPS)/synth.done
floorplan:    $(STAMPS)/floorplan.done
global-place: $(STAMPS)/global-place.done
place:        $(STAMPS)/place.done
cts:          $(STAMPS)/cts.done
route:        $(STAMPS)/route.done
eco:          $(STAMPS)/eco.done
final:        $(STAMPS)/final.done
gds:          $(STAMPS)/gds.done

# ==============================================================================
# Hand-off views
# ==============================================================================

# One session for each corner, so that each Liberty view holds only its own
# corner's clock-to-output.
$(STAMPS)/views.done: $(STAMPS)/views.sum
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/dpu.gds
	cp $(RESULTS)/6_final.v   $(VIEWS)/dpu.v
	DPU_CORNER=slow DPU_VIEWS=$(CURDIR)/$(VIEWS) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/views.tcl RUN_LOG_NAME_STEM=views_slow
	DPU_CORNER=fast DPU_VIEWS=$(CURDIR)/$(VIEWS) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(HOOKS)/views.tcl RUN_LOG_NAME_STEM=views_fast
	for corner in slow fast; do for mode in func shift; do \
	    DPU_CORNER=$$corner DPU_MODE=$$mode DPU_VIEWS=$(CURDIR)/$(VIEWS) \
	        $(ORFS) DPU_SDC=$(CURDIR)/constraints/dpu_$$mode.sdc run \
	        RUN_SCRIPT=$(CURDIR)/$(HOOKS)/views.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner || exit 1; \
	done; done
	touch $@

views: $(STAMPS)/views.done

# ==============================================================================
# Checks
# ==============================================================================

PLACED_DB := $(RESULTS)/3_3_place_gp.odb

check-floorplan: $(STAMPS)/global-place.done
	mkdir -p $(CHECKS)
	DPU_DB=$(PLACED_DB) $(OPENROAD) -log $(CHECKS)/check_floorplan.log scripts/check_floorplan.tcl

vt-share: $(STAMPS)/global-place.done
	mkdir -p $(CHECKS)
	DPU_DB=$(PLACED_DB) $(OPENROAD) -log $(CHECKS)/vt_share.log scripts/vt_share.tcl

regfile-slack: $(STAMPS)/final.done
	DPU_DB=$(RESULTS)/6_final.odb DPU_SPEF=$(RESULTS)/6_final.spef \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_regfile_slack.tcl RUN_LOG_NAME_STEM=regfile_slack

early: $(STAMPS)/global-place.done
	signoff run signoff/dpu.toml --early $(PLACED_DB) --out build/signoff/early -j $(THREADS)

ci-flow: check-floorplan vt-share

# ==============================================================================
# Function and the project's own simulations
# ==============================================================================

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

views-test:
	python3 -m pytest -q -p no:cacheprovider tests/views

cases-check:
	python3 model/gen_cases.py --check

function: | build
	signoff run signoff/dpu.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function -j $(THREADS)

reset-x: | build
	python3 scripts/reset_x_check.py

latency: | build
	python3 scripts/latency_probe.py

lookahead: | build
	python3 scripts/lookahead_bench.py

scan-sim: $(STAMPS)/global-place.done
	python3 scripts/scan_shift_sim.py --results $(RESULTS)

own-checks: reset-x latency lookahead scan-sim

# Landing checks, as .ci/run calls them. The flow to global placement and the
# simulations are independent, so they run side by side.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-layout ci-function

ci-layout: ci-flow scan-sim early

ci-function: model-test views-test cases-check function reset-x latency lookahead

# The own checks run whatever the sign-off verdict, and the target fails if
# any of them or the sign-off run failed.
# ==============================================================================
# Reports of the final database
# ==============================================================================

REPORTS := build/reports

worst-paths: $(STAMPS)/final.done
	mkdir -p $(REPORTS)
	DPU_DB=6_final.odb DPU_SPEF=$(RESULTS)/6_final.spef DPU_WORST_OUT=$(CURDIR)/$(REPORTS)/worst_paths.txt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths

# Scan enable in shift mode, from its port to every load of its tree
scan-en-timing: $(STAMPS)/final.done
	mkdir -p $(REPORTS)
	DPU_DB=$(RESULTS)/6_final.odb DPU_SPEF=$(RESULTS)/6_final.spef DPU_SHIFT_SDC=$(CURDIR)/constraints/dpu_shift.sdc \
	    DPU_SCAN_EN_OUT=$(CURDIR)/$(REPORTS)/scan_en_timing.txt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_en_timing.tcl RUN_LOG_NAME_STEM=scan_en_timing

placement-picture: $(STAMPS)/final.done
	mkdir -p $(REPORTS)
	python3 scripts/placement_picture.py --db $(RESULTS)/6_final.odb $(REPORTS)/placement_units.png

# Hold slack moved by routing, global-route estimate against extraction
hold-shift: $(STAMPS)/final.done
	mkdir -p $(REPORTS)
	DPU_HS_DB=5_1_grt.odb DPU_HS_SPEF= DPU_HS_OUT=$(CURDIR)/$(REPORTS)/hold_estimated.csv \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_shift.tcl RUN_LOG_NAME_STEM=hold_estimated
	DPU_HS_DB=6_final.odb DPU_HS_SPEF=$(RESULTS)/6_final.spef DPU_HS_OUT=$(CURDIR)/$(REPORTS)/hold_extracted.csv \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_shift.tcl RUN_LOG_NAME_STEM=hold_extracted
	python3 scripts/hold_shift.py $(REPORTS)/hold_estimated.csv $(REPORTS)/hold_extracted.csv \
	    | tee $(REPORTS)/hold_shift.txt

# The abstract routed as the chip will route it, with every pin group reached
# and M7 wires across the block on reserved tracks
lef-trial: $(STAMPS)/views.done
	mkdir -p build/lef_trial
	DPU_LEF=$(VIEWS)/dpu.lef DPU_TRIAL_DIR=build/lef_trial timeout 1800 \
	    openroad -exit -no_init -threads 4 -log build/lef_trial/lef_trial.log scripts/lef_trial.tcl

# Sign-off's figures are kept apart, since every sign-off run empties its own
# folder first and the checks below read them.
SIGNOFF_FIGURES := $(REPORTS)/signoff

signoff-figures:
	rm -rf $(SIGNOFF_FIGURES)
	mkdir -p $(SIGNOFF_FIGURES)
	cd build/signoff/dpu && cp --parents report.json timing/*/*/sta.tsv $(CURDIR)/$(SIGNOFF_FIGURES)/

view-report: $(STAMPS)/views.done
	mkdir -p $(REPORTS)
	python3 scripts/view_report.py --signoff-report $(SIGNOFF_FIGURES)/report.json --out $(REPORTS)/view_report.txt

# Hand-off constraints in a plain timer, against sign-off's worst slack
views-sdc-check: $(STAMPS)/views.done
	mkdir -p $(CHECKS)
	status=0; \
	for corner in slow fast; do \
	    libs="$$($(ORFS) -s print-$${corner^^}_LIB_FILES | sed 's/^[A-Z]*_LIB_FILES: //')"; \
	    for mode in func shift; do \
	        env $${corner^^}_LIB_FILES="$$libs" DPU_CORNER=$$corner DPU_MODE=$$mode DPU_VIEWS=$(VIEWS) \
	            DPU_SIGNOFF_REPORT=$(SIGNOFF_FIGURES)/report.json \
	            sta -no_init -exit -threads 4 scripts/views_sdc_check.tcl \
	            | tee $(CHECKS)/views_sdc_check_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

# Static drop at each SRAM, from the sign-off run's ir check
ir-by-macro:
	mkdir -p $(REPORTS)
	python3 scripts/ir_by_macro.py build/signoff/dpu/ir | tee $(REPORTS)/ir_by_macro.txt

throughput: | build
	python3 scripts/throughput.py

reports: worst-paths placement-picture hold-shift

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS :=

# The ECO's wire digests are made first, since a fault of the sign-off run
# reads them.
signoff: views
	@status=0; \
	$(MAKE) --no-print-directory eco-wires || status=1; \
	$(MAKE) --no-print-directory eco-spacing || status=1; \
	signoff run signoff/dpu.toml --out build/signoff/dpu -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-figures || status=1; \
	$(MAKE) --no-print-directory regfile-slack scan-en-timing || status=1; \
	$(MAKE) --no-print-directory vt-share-final || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory reset-x latency lookahead scan-sim scan-sim-final || status=1; \
	$(MAKE) --no-print-directory view-report views-sdc-check lef-trial || status=1; \
	$(MAKE) --no-print-directory throughput reports ir-by-macro || status=1; \
	exit $$status

vt-share-final: $(STAMPS)/final.done
	mkdir -p $(CHECKS)
	DPU_DB=$(RESULTS)/6_final.odb $(OPENROAD) -log $(CHECKS)/vt_share_final.log scripts/vt_share.tcl

scan-sim-final: $(STAMPS)/final.done
	python3 scripts/scan_shift_sim.py --results $(RESULTS) --netlist $(RESULTS)/6_final.v \
	    --work build/scan_sim_final

clean:
	rm -rf $(ORFS_DIR) $(STAMPS) $(VIEWS) $(CHECKS) build/signoff
