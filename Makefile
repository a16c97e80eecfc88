# Rivanna-SWP build: flow stages, checks and the formal models

FLOW_HOME ?= /opt/orfs/flow
PROJECT   := $(CURDIR)
BUILD     := $(PROJECT)/build
NUM_CORES ?= 8

# ASAP7 maps flops to DFFHQx4 and DFFLQx4, which have no scan twin. The platform
# overwrites DONT_USE_CELLS, so the full list goes on the command line.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_VARIANT ?= base
ORFS_ANY = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	WORK_HOME=$(BUILD)/flow \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"
ORFS = $(ORFS_ANY) FLOW_VARIANT=$(FLOW_VARIANT)

RESULTS  = $(BUILD)/flow/results/asap7/swp_port/$(FLOW_VARIANT)
SIGNOFF  = signoff/swp_port.toml

.PHONY: layout layout-flow layout-eco layout-vt eco-vt eco-repair eco-route report-routed clock-tt pin-contacts pin-contacts-case synth floorplan place report-place layout-image congestion-map routed-image cts global-route route route-steps route-repair final eco signoff path-excerpts check-targets ir-check gatesim scan-shift scan-shift-case fourstate fourstate-netlist fourstate-netlist-case targets-cases ci-targets early check-floorplan check-rails check-rails-case ci-rails ci trial-synth model bench clean-flow

# run-time copy of the table macro's abstract (flow/scripts/macro_views.py)
VIEWS = $(BUILD)/views/fakeram7_2048x39.lef
$(VIEWS): flow/scripts/macro_views.py
	mkdir -p $(dir $@)
	python3 flow/scripts/macro_views.py $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $@

# flow stages
synth: $(VIEWS)
	$(ORFS) synth

floorplan: $(VIEWS)
	$(ORFS) floorplan

place: $(VIEWS)
	$(ORFS) place

# placed timing at both corners and the worst setup paths
report-place:
	$(ORFS) SWP_DB=$(RESULTS)/3_place.odb SWP_SDC=$(RESULTS)/3_place.sdc \
		RUN_LOG_NAME_STEM=3_report_paths run RUN_SCRIPT=$(PROJECT)/flow/scripts/report_paths.tcl

# routed timing at both corners on the flow's own extraction (6_final.spef), a report
report-routed:
	$(ORFS) SWP_DB=$(RESULTS)/6_final.odb SWP_SDC=$(RESULTS)/6_final.sdc SWP_SPEF=$(RESULTS)/6_final.spef \
		RUN_LOG_NAME_STEM=6_report_paths run RUN_SCRIPT=$(PROJECT)/flow/scripts/report_paths.tcl

# picture of the placed design for the run records
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach m,fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64,$(PLATFORM_LEF)/$(m).lef)
layout-image:
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(RESULTS)/3_place.def' > $(RESULTS)/write_def.tcl
	openroad -no_init -no_splash -exit $(RESULTS)/write_def.tcl
	SWP_LEFS="$(IMAGE_LEFS)" SWP_DEF=$(RESULTS)/3_place.def SWP_IMAGE=$(PROJECT)/runs/swp_port_place.png \
		klayout -zz -r $(PROJECT)/flow/scripts/layout_image.py

# global-route congestion map and routed layout pictures for the run records
congestion-map:
	openroad -python -no_splash -exit flow/scripts/congestion_map.py $(RESULTS)/5_1_grt.odb \
		$(RESULTS)/route.guide $(RESULTS)/congestion_map.csv 5 | tee $(RESULTS)/congestion_map.log
	SWP_CONGESTION=$(RESULTS)/congestion_map.csv SWP_CONGESTION_IMAGE=$(PROJECT)/runs/swp_port_congestion.png \
		SWP_DIE="$$(sed -n 's/^congestion_map: die //p' $(RESULTS)/congestion_map.log)" \
		klayout -zz -r $(PROJECT)/flow/scripts/route_images.py

routed-image:
	SWP_GDS=$(RESULTS)/6_final.gds SWP_ROUTED_IMAGE=$(PROJECT)/runs/swp_port_routed.png \
		klayout -zz -r $(PROJECT)/flow/scripts/route_images.py

# Later stages start from the stage before them as it stands, without remaking
# earlier ones when a file's date moves; redo a stage when its inputs change.
cts: $(VIEWS)
	$(ORFS) do-cts

# global routing alone, to judge a run before the router
global-route: $(VIEWS)
	$(ORFS) do-5_1_grt

route: $(VIEWS)
	$(ORFS) do-route

# detailed routing in steps from the global route, with a time budget and a checkpoint
# (flow/route_repair.tcl); make route-repair SWP_REPAIR_FROM=5_2_route_repair.odb resumes
route-steps: $(VIEWS)
	$(ORFS) RUN_LOG_NAME_STEM=5_2_route_steps SWP_REPAIR_FROM=5_1_grt.odb SWP_ROUTE_FROM_GUIDES=1 \
		run RUN_SCRIPT=$(PROJECT)/flow/route_repair.tcl
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The route stage ends after the router's first pass (flow/config.mk); the repair
# passes continue from its database, which is kept as 5_2_route_first.odb.
route-repair: $(VIEWS)
	test -f $(RESULTS)/5_2_route_first.odb || cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_first.odb
	$(ORFS) RUN_LOG_NAME_STEM=5_2_route_repair run RUN_SCRIPT=$(PROJECT)/flow/route_repair.tcl
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

final: $(VIEWS)
	$(ORFS) do-finish do-gds

# ECO on the routed database, into a variant of its own, then the final report and GDS
ECO_VARIANT  = $(FLOW_VARIANT)_eco
# the start SDC: the flow's 6_final.sdc, or 6_1_fill.sdc where an ECO variant's final report wrote none
START_SDC    = $(firstword $(wildcard $(RESULTS)/6_final.sdc) $(RESULTS)/6_1_fill.sdc)
ECO_RESULTS  = $(BUILD)/flow/results/asap7/swp_port/$(ECO_VARIANT)
# SWP_ECO_FUNCTIONAL names functional ECOs (flow/scripts/eco_NAME.tcl) for RTL changed after the
# layout's synthesis. The RTL is then synthesized anew into variant $(ECO_VARIANT)_synth, and
# sign-off compares the layout with that netlist.
ECO_SYNTH    = $(if $(SWP_ECO_FUNCTIONAL),$(BUILD)/flow/results/asap7/swp_port/$(ECO_VARIANT)_synth,$(RESULTS))
ECO_RESYNTH  = $(if $(SWP_ECO_FUNCTIONAL),$(ORFS_ANY) FLOW_VARIANT=$(ECO_VARIANT)_synth synth)
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(START_SDC) $(ECO_RESULTS)/6_eco_start.sdc
	$(ECO_RESYNTH)
	cp $(ECO_SYNTH)/1_2_yosys.v $(ECO_RESULTS)/
	cp $(RESULTS)/bumps.csv $(RESULTS)/scan_chains.tsv $(ECO_RESULTS)/
	$(if $(SWP_ECO_SPEF_DIR),,$(ORFS_ANY) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_eco_extract \
		SWP_ECO_STEP=extract run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl)
	$(ORFS_ANY) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_eco \
		$(if $(SWP_ECO_SPEF_DIR),SWP_ECO_SPEF_DIR=$(abspath $(SWP_ECO_SPEF_DIR))) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl
	$(ORFS_ANY) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# The same stage in two sessions: the repairs up to 6_eco_placed.odb (beside other work),
# then the router on its own, with the final report and GDS
# The start database is copied only when its content differs, and extracted only when it is
# newer than its parasitics.
eco-repair:
	mkdir -p $(ECO_RESULTS)
	cmp -s $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb || cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(START_SDC) $(ECO_RESULTS)/6_eco_start.sdc
	$(ECO_RESYNTH)
	cp $(ECO_SYNTH)/1_2_yosys.v $(ECO_RESULTS)/
	cp $(RESULTS)/bumps.csv $(RESULTS)/scan_chains.tsv $(ECO_RESULTS)/
	$(if $(SWP_ECO_SPEF_DIR),,test $(ECO_RESULTS)/6_eco_before.spef -nt $(ECO_RESULTS)/6_eco_start.odb || \
		$(ORFS_ANY) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_eco_extract \
		SWP_ECO_STEP=extract run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl)
	$(ORFS_ANY) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_eco_repair SWP_ECO_STEP=repair \
		$(if $(SWP_ECO_SPEF_DIR),SWP_ECO_SPEF_DIR=$(abspath $(SWP_ECO_SPEF_DIR))) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl

# SWP_ECO_ROUTE_FROM=NAME.odb (in the ECO variant's results) resumes from an earlier route session
eco-route:
	test -f $(ECO_RESULTS)/6_eco_placed.odb
	$(ORFS_ANY) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_eco_route$(if $(SWP_ECO_ROUTE_FROM),_resume) \
		SWP_ECO_STEP=route run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl
	$(ORFS_ANY) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Threshold-voltage swaps on a routed database (flow/eco_vt.tcl), into variant
# $(FLOW_VARIANT)_vt, then the final report and GDS; no cell moves and no wire changes.
VT_VARIANT = $(FLOW_VARIANT)_vt
VT_RESULTS = $(BUILD)/flow/results/asap7/swp_port/$(VT_VARIANT)
eco-vt:
	mkdir -p $(VT_RESULTS)
	cmp -s $(RESULTS)/6_final.odb $(VT_RESULTS)/6_vt_start.odb || cp $(RESULTS)/6_final.odb $(VT_RESULTS)/6_vt_start.odb
	cp $(RESULTS)/6_final.spef $(VT_RESULTS)/6_vt_start.spef
	cp $(RESULTS)/6_1_fill.sdc $(VT_RESULTS)/6_vt_start.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/bumps.csv $(RESULTS)/scan_chains.tsv $(VT_RESULTS)/
	$(ORFS_ANY) FLOW_VARIANT=$(VT_VARIANT) RUN_LOG_NAME_STEM=6_eco_vt run RUN_SCRIPT=$(PROJECT)/flow/eco_vt.tcl
	$(ORFS_ANY) FLOW_VARIANT=$(VT_VARIANT) do-6_report do-gds

# The layout chain. A variant's name says how it is made: NAME_vt is the threshold-voltage
# ECO of NAME (eco-vt), NAME_eco the ECO stage of NAME (eco-repair, then eco-route), and any
# other name the flow from the RTL (synthesis to global routing, the router's steps from the
# global route, the final report and GDS). `make layout` builds FLOW_VARIANT's final GDS and,
# before it, each variant that it is made from. A stage whose database exists is taken as it
# stands, so a stopped chain goes on from its last whole stage; a stage stopped part way is
# done again. The route budgets are generous, so that a route ends when no violation is
# left or its step list runs out, not on time (run 047's route took 3 h 44 min at 11
# threads, run 052's 4 h 10 min with two violations left, run 049's ECO route 2 h). The
# flow's route writes its database with violations left; the ECO stage's route then fails.
LAYOUT_ROUTE_HOURS     ?= 10
LAYOUT_STEP_ESTIMATE   ?= 5400
LAYOUT_ECO_ROUTE_HOURS ?= 6
LAYOUT_KIND   = $(if $(filter %_vt,$(FLOW_VARIANT)),vt,$(if $(filter %_eco,$(FLOW_VARIANT)),eco,flow))
LAYOUT_PARENT = $(patsubst %_vt,%,$(patsubst %_eco,%,$(FLOW_VARIANT)))
FLOW_RESULTS  = $(BUILD)/flow/results/asap7/swp_port

layout: $(RESULTS)/6_final.gds

$(FLOW_RESULTS)/%/6_final.gds:
	$(MAKE) FLOW_VARIANT=$* layout-$(if $(filter %_vt,$*),vt,$(if $(filter %_eco,$*),eco,flow))

layout-flow: $(VIEWS)
	test -f $(RESULTS)/3_place.odb || $(ORFS) place
	test -f $(RESULTS)/4_cts.odb || $(ORFS) do-cts
	test -f $(RESULTS)/5_1_grt.odb || $(ORFS) do-5_1_grt
	test -f $(RESULTS)/5_route.sdc || $(MAKE) FLOW_VARIANT=$(FLOW_VARIANT) route-steps \
		SWP_REPAIR_HOURS=$(LAYOUT_ROUTE_HOURS) SWP_REPAIR_STEP_ESTIMATE=$(LAYOUT_STEP_ESTIMATE)
	$(ORFS) do-finish do-gds

layout-eco:
	$(MAKE) FLOW_VARIANT=$(LAYOUT_PARENT) layout
	test -f $(RESULTS)/6_eco_placed.odb || $(MAKE) FLOW_VARIANT=$(LAYOUT_PARENT) eco-repair
	$(MAKE) FLOW_VARIANT=$(LAYOUT_PARENT) eco-route SWP_ECO_ROUTE_HOURS=$(LAYOUT_ECO_ROUTE_HOURS)

layout-vt:
	$(MAKE) FLOW_VARIANT=$(LAYOUT_PARENT) layout
	$(MAKE) FLOW_VARIANT=$(LAYOUT_PARENT) eco-vt

# IR feed points under the bumps, for signoff's [power] sources (bumps.csv is written by the
# floorplan and copied into each ECO variant)
$(FLOW_RESULTS)/%/bumps.csv: | $(FLOW_RESULTS)/%/6_final.gds
	test -f $@

# The full sign-off. With no FLOW_VARIANT on the command line it judges base_eco_vt, the end
# of the committed chain (the flow, the ECO stage and the threshold-voltage swaps), which it
# builds first if its GDS is missing. From an empty build folder that takes hours: the
# stages' times in runs 045, 047 and 049 add up to about 8.5 hours at 11 to 12 threads,
# and run 051's tree and global route took five times as long as run 045's.
SIGNOFF_VARIANT = $(if $(filter command line environment,$(origin FLOW_VARIANT)),$(FLOW_VARIANT),base_eco_vt)
SIGNOFF_RESULTS = $(FLOW_RESULTS)/$(SIGNOFF_VARIANT)

signoff/swp_port.sources.toml: $(SIGNOFF_RESULTS)/bumps.csv flow/scripts/power_sources.py
	python3 flow/scripts/power_sources.py $< $@

.PRECIOUS: $(FLOW_RESULTS)/%/6_final.gds $(FLOW_RESULTS)/%/bumps.csv

signoff: $(SIGNOFF_RESULTS)/6_final.gds signoff/swp_port.sources.toml
	signoff run $(SIGNOFF) -j $(NUM_CORES) -D variant=$(SIGNOFF_VARIANT) --out build/signoff_full

# worst setup and hold path of each mode and corner from the full sign-off, for the run records
path-excerpts:
	python3 flow/scripts/path_excerpts.py build/signoff_full runs/paths "run $(SIGNOFF_VARIANT)"

# clock-pin slew and port-register clock spread at TT on a tree (a report; estimated wires)
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SDC ?= $(RESULTS)/4_cts.sdc
clock-tt:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SWP_FLOW_SCRIPTS=$(PROJECT)/flow/scripts \
		SWP_CONSTRAINTS=$(PROJECT)/constraints SWP_DB=$(CLOCK_DB) SWP_SDC=$(CLOCK_SDC) \
		openroad -exit -no_init -no_splash -threads 2 flow/scripts/clock_report_tt.tcl 2>&1 \
		| grep -v STA-1212 | tee $(RESULTS)/clock_tt.log

# checks on the placed design
early: place
	signoff run $(SIGNOFF) -j 4 -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb

check-floorplan: place
	cd $(RESULTS) && openroad -exit -no_init -threads 4 \
		$(PROJECT)/flow/scripts/check_floorplan.tcl

# Every row's M1 and M2 rails fed by via stacks from the M5 straps, on the floorplan
# of FLOW_VARIANT or RAILS_DB. The case takes the stacks off one rail and must fail.
RAILS_DB ?= $(RESULTS)/2_floorplan.odb
RAILS_OUT = $(BUILD)/rails/$(FLOW_VARIANT)
check-rails:
	SWP_DB=$(RAILS_DB) openroad -exit -no_init -no_splash -threads 1 flow/scripts/rail_vias.tcl

check-rails-case:
	mkdir -p $(RAILS_OUT)
	echo 'read_db $(RAILS_DB); source tests/cases/rails/stacks_removed.tcl; write_db $(RAILS_OUT)/stacks_removed.odb' \
		> $(RAILS_OUT)/stacks_removed_edit.tcl
	openroad -exit -no_init -no_splash -threads 1 $(RAILS_OUT)/stacks_removed_edit.tcl
	SWP_DB=$(RAILS_OUT)/stacks_removed.odb openroad -exit -no_init -no_splash -threads 1 flow/scripts/rail_vias.tcl \
		> $(RAILS_OUT)/stacks_removed.log 2>&1; status=$$?; cat $(RAILS_OUT)/stacks_removed.log; \
		test $$status -ne 0 && grep -q "^FAIL rail: .* unfed" $(RAILS_OUT)/stacks_removed.log

ci-rails: place
	$(MAKE) check-rails check-rails-case

# Wire contacts on pins away from their access points, which stop a resumed router with
# DRT-1231 (flow/scripts/pin_contacts.tcl), on a routed database. The case moves the access
# points of one pin that a wire reaches and must fail.
PIN_DB ?= $(RESULTS)/5_2_route_repair.odb
PIN_OUT = $(BUILD)/pin_contacts/$(FLOW_VARIANT)
pin-contacts:
	mkdir -p $(PIN_OUT)
	SWP_DB=$(PIN_DB) SWP_PIN_REPORT=$(PIN_OUT)/contacts.txt \
		openroad -exit -no_init -no_splash -threads 1 flow/scripts/pin_contacts_run.tcl

pin-contacts-case:
	mkdir -p $(PIN_OUT)
	SWP_DB=$(PIN_DB) SWP_PIN_REPORT=$(PIN_OUT)/access_point_moved.txt \
		SWP_PIN_CASE=tests/cases/pin_contacts/access_point_moved.tcl \
		openroad -exit -no_init -no_splash -threads 1 flow/scripts/pin_contacts_run.tcl \
		> $(PIN_OUT)/access_point_moved.log 2>&1; status=$$?; cat $(PIN_OUT)/access_point_moved.log; \
		test $$status -ne 0 && grep -q "^FAIL pin contacts" $(PIN_OUT)/access_point_moved.log

# targets that sign-off does not measure: SLVT share, outline, utilization, IR at 1.25x
TARGETS_DB ?= $(RESULTS)/6_final.odb
check-targets:
	tests/targets/run.sh check $(TARGETS_DB)

# IR takes the pin rates that signoff's power check counts while the workload
# runs on the final netlist, over the bench's steady window ([power] in the
# sign-off configuration). Only that file is taken from the run, whose verdict
# belongs to the full sign-off. A failed workload run leaves no file, so the IR
# check then fails for want of activity.
POWER_RUN = build/signoff_power/$(FLOW_VARIANT)
ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
ACTIVITY_SCOPE ?= swp_port_tb/dut
$(POWER_RUN)/activity/activity.tcl: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF) -j $(NUM_CORES) -D variant=$(FLOW_VARIANT) --only power --out $(POWER_RUN) || true
	test -s $@

ir-check: $(ACTIVITY)
	NUM_CORES=$(NUM_CORES) tests/targets/run.sh ir $(TARGETS_DB) --activity "$(ACTIVITY)" --scope $(ACTIVITY_SCOPE)

# gate-level bench runs under signoff, on the synthesised and the final netlist
gatesim:
	signoff run $(SIGNOFF) -j $(NUM_CORES) -D variant=$(FLOW_VARIANT) --only gatesim --out build/signoff_gatesim/$(FLOW_VARIANT)

# scan shift and four-state reset on the final netlist, each with its bad input,
# which must fail
SIM_DB ?= $(RESULTS)/6_final.odb
SIM_OUT = build/sim/$(FLOW_VARIANT)
scan-shift:
	NUM_CORES=$(NUM_CORES) tests/scan/run.sh --out $(SIM_OUT)/scan $(SIM_DB)

scan-shift-case:
	mkdir -p $(SIM_OUT)
	NUM_CORES=$(NUM_CORES) tests/scan/run.sh --case gate_closed --out $(SIM_OUT)/scan_gate_closed $(SIM_DB) \
		> $(SIM_OUT)/scan_gate_closed.log 2>&1; status=$$?; cat $(SIM_OUT)/scan_gate_closed.log; \
		test $$status -ne 0 && grep -q "^SCAN FAIL chain" $(SIM_OUT)/scan_gate_closed.log

fourstate-netlist:
	NUM_CORES=$(NUM_CORES) tests/fourstate/run.sh --out $(SIM_OUT)/fourstate netlist $(SIM_DB)

fourstate-netlist-case:
	mkdir -p $(SIM_OUT)
	NUM_CORES=$(NUM_CORES) tests/fourstate/run.sh --case valid_from_data --out $(SIM_OUT)/fourstate_valid_from_data \
		netlist $(SIM_DB) > $(SIM_OUT)/fourstate_valid_from_data.log 2>&1; status=$$?; \
		cat $(SIM_OUT)/fourstate_valid_from_data.log; \
		test $$status -ne 0 && grep -q "^FOURSTATE FAIL xbar_rxreq_valid" $(SIM_OUT)/fourstate_valid_from_data.log

targets-cases:
	tests/targets/run.sh cases $(RESULTS)/3_place.odb

# landing checks
ci-targets: place
	tests/targets/run.sh check $(RESULTS)/3_place.odb

ci: bench fourstate early check-floorplan ci-rails ci-targets

# four-state reset test on the RTL, with MBIST_STAT read through the TAP
fourstate:
	tests/fourstate/run.sh --out $(BUILD)/fourstate/elaborated elaborated

# Synthesis of a copy of the RTL with NUM_VLS set to VLS, for sizing the tile.
VLS ?= 8
TRIAL_RTL = $(BUILD)/trial/vls$(VLS)
trial-synth: $(VIEWS)
	rm -rf $(TRIAL_RTL) && mkdir -p $(TRIAL_RTL)
	cp rtl/*.sv $(TRIAL_RTL)/
	sed -i 's/localparam int NUM_VLS = [0-9]*;/localparam int NUM_VLS = $(VLS);/' $(TRIAL_RTL)/swp_pkg.sv
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(BUILD)/flow \
		FLOW_VARIANT=vls$(VLS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
		SWP_RTL_DIR=$(TRIAL_RTL) $(BUILD)/flow/results/asap7/swp_port/vls$(VLS)/1_2_yosys.v
	grep -E "cells$$|Chip area" $(BUILD)/flow/reports/asap7/swp_port/vls$(VLS)/synth_stat.txt

# formal models and the bench
model:
	$(MAKE) -C formal

bench:
	signoff run $(SIGNOFF) -j 4 --only lock,design,bench,coverage,mutants --out build/signoff_bench

clean-flow:
	rm -rf $(BUILD)/flow/results/asap7/swp_port/$(FLOW_VARIANT) \
		$(BUILD)/flow/logs/asap7/swp_port/$(FLOW_VARIANT) \
		$(BUILD)/flow/reports/asap7/swp_port/$(FLOW_VARIANT) \
		$(BUILD)/flow/objects/asap7/swp_port/$(FLOW_VARIANT)
