# UGS implementation flow

include flow/config.mk

export FLOW_HOME
export DESIGN_NAME LANES CLOCK_PERIOD_PS RTL_FILES
export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIB_FILES SS_LIB_FILES FF_LIB_FILES DONT_USE_CELLS
export SYNTH_LIB_FILES SYNTH_DFF_LIB_FILE SYNTH_DRIVER_CELL SYNTH_LOAD_FF SYNTH_TIEHI SYNTH_TIELO SYNTH_REPORT_UNITS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN KEEPOUT_SIZE MACRO_CHANNEL MACRO_COLUMN_GAP REGFILE_MODULE REGFILE_DENSITY
export PIN_LAYER_VERTICAL_EDGE PIN_LAYER_HORIZONTAL_EDGE TAP_CELL TAP_DISTANCE MACRO_ROW_HALO
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER
export PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH
export PLACE_DENSITY SCAN_CHAINS_CORE SCAN_CHAINS_APB THREADS FILL_CELLS

BUILD_DIR := build/flow
export FLOW_DIR := flow
export RESULTS_DIR := $(BUILD_DIR)/results
export REPORTS_DIR := $(BUILD_DIR)/reports
export LOGS_DIR := $(BUILD_DIR)/logs
export FUNC_SDC := flow/constraints/func.sdc
export SHIFT_SDC := flow/constraints/shift.sdc
SHIFT_HOLD = SHIFT_STAGE=$(1) SHIFT_INPUT=$(2) SHIFT_OUTPUT=$(3) SHIFT_PARASITICS=$(4) SHIFT_HOLD_MARGIN=10 \
  $(OPENROAD) -log $(LOGS_DIR)/$(1)_shift.log $(SCRIPTS)/shift_hold.tcl > /dev/null
STAMPS := $(BUILD_DIR)/stamps
PYTHON ?= python3
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit
STAMP := $(PYTHON) flow/scripts/stamp.py
SCRIPTS := flow/scripts
KIT_SETTINGS = $(FLOW_HOME) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(MACRO_LIB_FILES) $(SS_LIB_FILES) $(DONT_USE_CELLS)

.PHONY: all synth floorplan pdn place cts grt route route-again eco fill final gds views tree-report check-final check-final-selftest signoff check-floorplan check-floorplan-selftest early lint lanes lanes-selftest ci runs-picture runs-routed-picture runs-unit-picture runs-eco-picture clean FORCE
all: place

# Synthesis
synth: $(RESULTS_DIR)/1_synth.v
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth/synth.tcl flow/synth/clock_gate_map.v -- \
	  $(KIT_SETTINGS) $(LANES) $(CLOCK_PERIOD_PS) $(SYNTH_LIB_FILES) $(SYNTH_DFF_LIB_FILE) $(SYNTH_DRIVER_CELL) \
	  $(SYNTH_LOAD_FF) $(SYNTH_TIEHI) $(SYNTH_TIELO) $(SYNTH_REPORT_UNITS)
$(RESULTS_DIR)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
	yosys -c flow/synth/synth.tcl -l $(LOGS_DIR)/1_synth.log > /dev/null

# Floorplan: outline, macros, keep-out, regions, pins and taps
floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
FLOORPLAN_FILES := $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/1_synth.modules $(SCRIPTS)/load.tcl \
  $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/floorplan.py $(SCRIPTS)/tapcell.tcl
$(STAMPS)/floorplan: $(RESULTS_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOORPLAN_FILES) -- $(KIT_SETTINGS) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) \
	  $(KEEPOUT_SIZE) $(MACRO_CHANNEL) $(MACRO_COLUMN_GAP) $(REGFILE_MODULE) $(REGFILE_DENSITY) $(PIN_LAYER_VERTICAL_EDGE) \
	  $(PIN_LAYER_HORIZONTAL_EDGE) $(TAP_CELL) $(TAP_DISTANCE) $(MACRO_ROW_HALO)
$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) -log $(LOGS_DIR)/2_1_floorplan.log $(SCRIPTS)/floorplan.tcl > /dev/null
	$(OPENROAD_PYTHON) $(SCRIPTS)/floorplan.py > $(LOGS_DIR)/2_2_floorplan_py.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/2_2_floorplan_py.log; exit 1; }
	$(OPENROAD) -log $(LOGS_DIR)/2_3_tapcell.log $(SCRIPTS)/tapcell.tcl > /dev/null

# Power grid
pdn: $(RESULTS_DIR)/2_2_pdn.odb
$(STAMPS)/pdn: $(RESULTS_DIR)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/2_1_floorplan.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/pdn.tcl -- \
	  $(KIT_SETTINGS) $(PDN_M5_PITCH) $(PDN_M6_PITCH) $(PDN_M7_PITCH) $(KEEPOUT_SIZE)
$(RESULTS_DIR)/2_2_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) -log $(LOGS_DIR)/2_4_pdn.log $(SCRIPTS)/pdn.tcl > /dev/null

# Placement: scan swap, global placement, chain stitching, repair, legalisation and reports
place: $(RESULTS_DIR)/3_place.odb
PLACE_FILES := $(RESULTS_DIR)/2_2_pdn.odb $(RESULTS_DIR)/1_synth.modules $(SCRIPTS)/load.tcl \
  $(SCRIPTS)/scan_swap.py $(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan_stitch.py $(SCRIPTS)/place.tcl $(SCRIPTS)/fence.tcl \
  $(SCRIPTS)/report_regfile.tcl $(FUNC_SDC)
$(STAMPS)/place: $(RESULTS_DIR)/2_2_pdn.odb FORCE
	@$(STAMP) $@ $(PLACE_FILES) -- $(KIT_SETTINGS) $(PLACE_DENSITY) $(SCAN_CHAINS_CORE) $(SCAN_CHAINS_APB) $(SYNTH_TIEHI) $(SYNTH_TIELO) \
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER)
$(RESULTS_DIR)/3_place.odb: $(STAMPS)/place
	$(OPENROAD_PYTHON) $(SCRIPTS)/scan_swap.py > $(LOGS_DIR)/3_1_scan_swap.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/3_1_scan_swap.log; exit 1; }
	$(OPENROAD) -log $(LOGS_DIR)/3_2_global_place.log $(SCRIPTS)/global_place.tcl > /dev/null
	$(OPENROAD_PYTHON) $(SCRIPTS)/scan_stitch.py > $(LOGS_DIR)/3_3_scan_stitch.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/3_3_scan_stitch.log; exit 1; }
	$(OPENROAD) -log $(LOGS_DIR)/3_4_place.log $(SCRIPTS)/place.tcl > /dev/null
	@mkdir -p -m 700 $(BUILD_DIR)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/runtime \
	  $(OPENROAD) -log $(LOGS_DIR)/3_5_image.log $(SCRIPTS)/save_image.tcl > /dev/null

# Clock tree: SRAM clocks on the register tree, setup and hold repair at SS and FF
cts: $(RESULTS_DIR)/4_cts.odb
CTS_FILES := $(RESULTS_DIR)/3_place.odb $(SCRIPTS)/load_corners.tcl $(SCRIPTS)/fence.tcl $(SCRIPTS)/cts.tcl \
  $(SCRIPTS)/scan_reorder.tcl $(SCRIPTS)/clock_strays.tcl $(SCRIPTS)/clock_slews.tcl $(SCRIPTS)/shift_hold.tcl $(SCRIPTS)/grt_layers.tcl $(FUNC_SDC) $(SHIFT_SDC)
$(STAMPS)/cts: $(RESULTS_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(CTS_FILES) -- $(KIT_SETTINGS) $(FF_LIB_FILES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  $(MIN_CLOCK_ROUTING_LAYER)
$(RESULTS_DIR)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) -log $(LOGS_DIR)/4_cts.log $(SCRIPTS)/cts.tcl > /dev/null
	$(call SHIFT_HOLD,4_cts,$(RESULTS_DIR)/4_1_cts_func.odb,$@,placement)

# Global routing, timing on its parasitics, congestion map
grt: $(RESULTS_DIR)/5_1_grt.odb
GRT_FILES := $(RESULTS_DIR)/4_cts.odb $(SCRIPTS)/load_corners.tcl $(SCRIPTS)/global_route.tcl $(SCRIPTS)/clock_slews.tcl $(SCRIPTS)/fence.tcl \
  $(SCRIPTS)/shift_hold.tcl $(SCRIPTS)/grt_layers.tcl $(FUNC_SDC) $(SHIFT_SDC)
$(STAMPS)/grt: $(RESULTS_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $(GRT_FILES) -- $(KIT_SETTINGS) $(FF_LIB_FILES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  $(MIN_CLOCK_ROUTING_LAYER)
$(RESULTS_DIR)/5_1_grt.odb: $(STAMPS)/grt
	$(OPENROAD) -log $(LOGS_DIR)/5_1_grt.log $(SCRIPTS)/global_route.tcl > /dev/null
	$(call SHIFT_HOLD,5_1_grt,$(RESULTS_DIR)/5_1_grt_func.odb,$@,global_routing)

# Detailed routing
route: $(RESULTS_DIR)/5_2_route.odb
$(STAMPS)/route: $(RESULTS_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/5_1_grt.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/detail_route.tcl -- \
	  $(KIT_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER)
$(RESULTS_DIR)/5_2_route.odb: $(STAMPS)/route
	$(OPENROAD) -log $(LOGS_DIR)/5_2_route.log $(SCRIPTS)/detail_route.tcl > /dev/null

# In-place detailed route of the routed layout with nothing changed, for the router's in-place ECO fault
ROUTE_AGAIN_DIR := $(BUILD_DIR)/route_again
route-again: $(RESULTS_DIR)/5_2_route.odb
	@mkdir -p $(ROUTE_AGAIN_DIR)
	ROUTE_AGAIN_DIR=$(ROUTE_AGAIN_DIR) $(OPENROAD) -log $(ROUTE_AGAIN_DIR)/route_again.log \
	  $(SCRIPTS)/route_again.tcl > /dev/null

# Repair on the extracted routed layout, with the repairs routed again
eco: $(RESULTS_DIR)/5_3_eco.odb
$(STAMPS)/eco: $(RESULTS_DIR)/5_2_route.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/5_2_route.odb $(SCRIPTS)/load_corners.tcl $(SCRIPTS)/fence.tcl $(SCRIPTS)/views_spef.tcl \
	  $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/shift_hold.tcl $(FUNC_SDC) $(SHIFT_SDC) -- $(KIT_SETTINGS) $(FF_LIB_FILES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  $(MIN_CLOCK_ROUTING_LAYER)
$(RESULTS_DIR)/5_3_eco.odb: $(STAMPS)/eco
	VIEWS_DIR=$(BUILD_DIR)/eco INPUT_ODB=$(RESULTS_DIR)/5_2_route.odb \
	  $(OPENROAD) -log $(LOGS_DIR)/5_3_eco_spef.log $(SCRIPTS)/views_spef.tcl > /dev/null
	SHIFT_SPEF=$(BUILD_DIR)/eco/$(DESIGN_NAME).spef $(call SHIFT_HOLD,5_2_route,$(RESULTS_DIR)/5_2_route.odb,,spef)
	ECO_SPEF=$(BUILD_DIR)/eco/$(DESIGN_NAME).spef $(OPENROAD) -log $(LOGS_DIR)/5_3_eco.log $(SCRIPTS)/eco.tcl > /dev/null
	status=0; for attempt in 1 2 3; do \
	  $(OPENROAD) -log $(LOGS_DIR)/5_3_eco_route_$$attempt.log $(SCRIPTS)/eco_route.tcl > /dev/null; \
	  status=$$?; [ $$status -eq 3 ] || break; \
	  echo "eco: detailed route stopped on a pin without access, its nets unwired for attempt $$((attempt + 1))"; \
	done; \
	[ $$status -eq 0 ] || { \
	  echo "eco: incremental detailed route failed, routing every net again"; \
	  ECO_ROUTE_ALL=1 $(OPENROAD) -log $(LOGS_DIR)/5_3_eco_route_all.log $(SCRIPTS)/eco_route.tcl > /dev/null; }

# Filler cells
FILL_INPUT ?= $(RESULTS_DIR)/5_3_eco.odb
export FILL_INPUT
fill: $(RESULTS_DIR)/5_4_fill.odb
$(STAMPS)/fill: $(FILL_INPUT) FORCE
	@$(STAMP) $@ $(FILL_INPUT) $(SCRIPTS)/load.tcl $(SCRIPTS)/fill.tcl -- $(KIT_SETTINGS) $(FILL_CELLS)
$(RESULTS_DIR)/5_4_fill.odb: $(STAMPS)/fill
	$(OPENROAD) -log $(LOGS_DIR)/5_4_fill.log $(SCRIPTS)/fill.tcl > /dev/null

# Final database and DEF
final: $(RESULTS_DIR)/6_final.odb
$(STAMPS)/final: $(RESULTS_DIR)/5_4_fill.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/5_4_fill.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/final.tcl -- $(KIT_SETTINGS)
$(RESULTS_DIR)/6_final.odb: $(STAMPS)/final
	$(OPENROAD) -log $(LOGS_DIR)/6_1_final.log $(SCRIPTS)/final.tcl > /dev/null

# GDS, streamed from the final DEF with the kit's cell layouts
# The SRAMs have no layout in the kit and stay empty black boxes. The layer file's LEF paths count from the DEF's
# folder, so it is generated for the results folder.
gds: $(RESULTS_DIR)/6_final.gds
$(BUILD_DIR)/objects/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(RESULTS_DIR)
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(BUILD_DIR)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/objects/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS_DIR)/6_2_gds.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/6_2_gds.log; rm -f $@; exit 1; }

# Small picture of the placed design for the run records
PICTURE ?= runs/place.png
runs-picture: $(RESULTS_DIR)/3_place.odb
	@mkdir -p -m 700 $(BUILD_DIR)/runtime
	PICTURE=$(PICTURE) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/runtime \
	  $(OPENROAD) -log $(LOGS_DIR)/runs_picture.log $(SCRIPTS)/save_image.tcl > /dev/null

# Hand-off views: GDS, abstract LEF, SPEF, netlists, Liberty at each corner, and SDC and timing report for each
# mode and corner
# Each Liberty model and each mode and corner of the timing is a session of its own.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) INPUT_ODB=$(RESULTS_DIR)/6_final.odb
VIEW_MODES := func shift
VIEWS_LAST := $(VIEWS_DIR)/timing_shift_ff.rpt
views: $(VIEWS_LAST)
$(VIEWS_LAST): $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds $(FUNC_SDC) $(SHIFT_SDC) \
  $(wildcard $(SCRIPTS)/views_*.tcl) $(SCRIPTS)/report_timing.tcl
	@mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc
	cp $(RESULTS_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	$(VIEW_ENV) $(OPENROAD) -log $(LOGS_DIR)/7_1_lef.log $(SCRIPTS)/views_lef.tcl > /dev/null
	$(VIEW_ENV) $(OPENROAD) -log $(LOGS_DIR)/7_2_spef.log $(SCRIPTS)/views_spef.tcl > /dev/null
	$(VIEW_ENV) CORNER="ss ff" $(OPENROAD) -log $(LOGS_DIR)/7_3_netlist.log $(SCRIPTS)/views_netlist.tcl > /dev/null
	$(VIEW_ENV) CORNER=ff $(OPENROAD) -log $(LOGS_DIR)/7_4_liberty_ff.log $(SCRIPTS)/views_liberty.tcl > /dev/null
	$(VIEW_ENV) CORNER=ss $(OPENROAD) -log $(LOGS_DIR)/7_5_liberty_ss.log $(SCRIPTS)/views_liberty.tcl > /dev/null
	for mode in $(VIEW_MODES); do for corner in ss ff; do \
	  $(VIEW_ENV) MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(LOGS_DIR)/7_6_timing_$${mode}_$$corner.log \
	    $(SCRIPTS)/views_timing.tcl > /dev/null || exit 1; \
	done; done

# Short timing and register file excerpts of the views for runs/, named by the run: make runs-timing RUN=route-3
.PHONY: runs-timing
runs-timing:
	@test -n "$(RUN)" || { echo "runs-timing: name the run, as in RUN=route-3"; exit 1; }
	$(PYTHON) scripts/timing_excerpt.py --run $(RUN) --views $(VIEWS_DIR) --regfile $(CHECKS_DIR)/regfile_ss.txt \
	  --out runs/timing-$(RUN).rst

# Own checks on the final layout, each also run once on a bad input that it must fail
# The hand-off views are read back as a top would: GDS, LEF against the layout, SPEF ports, Liberty against the
# netlist and SDC, a top-level session per corner (scripts/check_views.tcl), the hand-off SDC of each mode and
# corner in a session of its own (tests/views/sdc.tcl) and the timing reports.
CHECK_VIEWS = VIEWS_DIR=$(VIEWS_DIR) INPUT_ODB=$(RESULTS_DIR)/6_final.odb OPENROAD="$(OPENROAD)" \
  $(PYTHON) scripts/check_views.py --check-dir $(CHECKS_DIR)/views
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) INPUT_ODB=$(RESULTS_DIR)/6_final.odb REPORTS_DIR=$(CHECKS_DIR)
REGFILE_TABLE = $(PYTHON) scripts/regfile_table.py --run "$(or $(RUN),this build)"
check-final: views
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_FLOORPLAN) $(RESULTS_DIR)/6_final.odb
	$(OPENROAD_PYTHON) scripts/check_vt.py $(RESULTS_DIR)/6_final.odb
	for corner in ss ff; do \
	  $(CHECK_ENV) CORNER=$$corner $(OPENROAD) -log $(LOGS_DIR)/8_clocks_$$corner.log $(SCRIPTS)/report_clocks.tcl > /dev/null || exit 1; \
	  $(CHECK_ENV) CORNER=$$corner $(OPENROAD) -log $(LOGS_DIR)/8_regfile_$$corner.log $(SCRIPTS)/report_regfile_corner.tcl > /dev/null || exit 1; \
	done
	$(PYTHON) scripts/check_clocks.py $(CHECKS_DIR)/clocks_ss.txt $(CHECKS_DIR)/clocks_ff.txt
	$(PYTHON) scripts/check_regfile.py $(CHECKS_DIR)/regfile_ss.txt $(CHECKS_DIR)/regfile_ff.txt
	$(REGFILE_TABLE) $(CHECKS_DIR)/regfile_ss.txt $(VIEWS_DIR)/timing_func_ff.rpt > $(CHECKS_DIR)/regfile_table.rst
	$(PYTHON) scripts/timing_excerpt.py --run "$(or $(RUN),this build)" --views $(VIEWS_DIR) \
	  --regfile $(CHECKS_DIR)/regfile_ss.txt --out $(CHECKS_DIR)/timing.rst
	$(PYTHON) scripts/scan_shift.py --netlist $(VIEWS_DIR)/ugs.v --out $(CHECKS_DIR)/scan_shift
	tests/xcheck/run.sh
	$(CHECK_VIEWS)

check-final-selftest: views
	@mkdir -p $(CHECKS_DIR)/selftest
	! $(OPENROAD_PYTHON) scripts/check_vt.py --swap-to-slvt-pct 30 $(RESULTS_DIR)/6_final.odb
	$(CHECK_ENV) REPORTS_DIR=$(CHECKS_DIR)/selftest CORNER=ff INPUT_ODB=$(RESULTS_DIR)/4_cts.odb \
	  SELFTEST_DELAY_PIN='u_loader.s_axis_ch_tready*/CLK' SELFTEST_DELAY_BUFFERS=8 \
	  $(OPENROAD) -log $(LOGS_DIR)/8_clocks_selftest.log $(SCRIPTS)/report_clocks.tcl > /dev/null
	! $(PYTHON) scripts/check_clocks.py --corners ff $(CHECKS_DIR)/selftest/clocks_ff.txt
	sed -E 's/^(3 +16 lane input pins +)[0-9.]+/\1-12.5/' $(CHECKS_DIR)/regfile_ss.txt > $(CHECKS_DIR)/selftest/regfile_ss.txt
	! $(PYTHON) scripts/check_regfile.py $(CHECKS_DIR)/selftest/regfile_ss.txt
	sed -E '/^== read ports/,/^==/{/^5 /d}' $(VIEWS_DIR)/timing_func_ff.rpt > $(CHECKS_DIR)/selftest/timing_func_ff.rpt
	! $(REGFILE_TABLE) $(CHECKS_DIR)/regfile_ss.txt $(CHECKS_DIR)/selftest/timing_func_ff.rpt > /dev/null
	mkdir -p $(CHECKS_DIR)/selftest/views && cp $(VIEWS_DIR)/timing_*.rpt $(CHECKS_DIR)/selftest/views/
	sed -i '/^== summary by path group/,/^== summary by clock/{/^hold /d}' $(CHECKS_DIR)/selftest/views/timing_shift_ss.rpt
	! $(PYTHON) scripts/timing_excerpt.py --run selftest --views $(CHECKS_DIR)/selftest/views \
	  --regfile $(CHECKS_DIR)/regfile_ss.txt --out $(CHECKS_DIR)/selftest/timing.rst
	$(PYTHON) scripts/scan_shift.py --netlist $(VIEWS_DIR)/ugs.v --out $(CHECKS_DIR)/scan_shift_selftest --selftest
	tests/xcheck/run.sh --selftest
	$(CHECK_VIEWS) --selftest
	@echo "check-final-selftest: every check failed on its bad input, as it must"

# Full sign-off: the flow to GDS and the views, the own checks, then every check of the sign-off command
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: gds views
	$(MAKE) check-final check-final-selftest tree-report
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/ugs.toml

# Clock tree report at SS and FF on the final layout: levels, gates, latency and skew by sink group, chain pairs
tree-report: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	for corner in ss ff; do \
	  $(CHECK_ENV) CORNER=$$corner $(OPENROAD) -log $(LOGS_DIR)/8_tree_$$corner.log $(SCRIPTS)/report_tree.tcl > /dev/null \
	    || exit 1; \
	done

# Picture of the routed design for the run records
ROUTED_PICTURE ?= runs/route.png
runs-routed-picture: $(RESULTS_DIR)/6_final.odb
	@mkdir -p -m 700 $(BUILD_DIR)/runtime
	PICTURE=$(ROUTED_PICTURE) PICTURE_WIDTH=600 PICTURE_ROUTED=1 PICTURE_DATABASE=$(RESULTS_DIR)/6_final.odb \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/runtime \
	  $(OPENROAD) -log $(LOGS_DIR)/runs_routed_picture.log $(SCRIPTS)/save_image.tcl > /dev/null

# Placement picture coloured by unit, with the units read from the module map
PICTURE_DATABASE ?= $(RESULTS_DIR)/3_place.odb
PICTURE_MODULES ?= $(RESULTS_DIR)/1_synth.modules
UNIT_PICTURE ?= runs/units.png
runs-unit-picture: $(PICTURE_DATABASE) $(PICTURE_MODULES)
	@mkdir -p -m 700 $(BUILD_DIR)/runtime
	@mkdir -p $(LOGS_DIR)
	PICTURE=$(UNIT_PICTURE) PICTURE_WIDTH=800 PICTURE_DATABASE=$(PICTURE_DATABASE) PICTURE_MODULES=$(PICTURE_MODULES) \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/runtime \
	  $(OPENROAD) -log $(LOGS_DIR)/runs_unit_picture.log $(SCRIPTS)/unit_picture.tcl

# Routed picture with the cells of an ECO marked: make runs-eco-picture ECO_CELLS=cells.txt
ECO_DATABASE ?= $(RESULTS_DIR)/6_final.odb
ECO_PICTURE ?= runs/eco.png
runs-eco-picture: $(ECO_DATABASE)
	@test -n "$(ECO_CELLS)" || { echo "runs-eco-picture: set ECO_CELLS to a file of cell names, one a line"; exit 1; }
	@mkdir -p -m 700 $(BUILD_DIR)/runtime
	@mkdir -p $(LOGS_DIR)
	PICTURE=$(ECO_PICTURE) PICTURE_WIDTH=800 PICTURE_DATABASE=$(ECO_DATABASE) ECO_CELLS=$(ECO_CELLS) \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/runtime \
	  $(OPENROAD) -log $(LOGS_DIR)/runs_eco_picture.log $(SCRIPTS)/eco_picture.tcl

# Floorplan and scan check on the placed design
CHECK_FLOORPLAN = $(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(RESULTS_DIR)/2_1_floorplan.odb \
  --config flow/config.mk --modules $(RESULTS_DIR)/1_synth.modules --placed
check-floorplan: $(RESULTS_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) $(RESULTS_DIR)/3_place.odb

# The check must fail on a copy with a channel SRAM moved off the north edge
check-floorplan-selftest: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/selftest
	$(OPENROAD_PYTHON) $(SCRIPTS)/misplace_macro.py $(RESULTS_DIR)/3_place.odb $(BUILD_DIR)/selftest/3_place.odb
	! $(CHECK_FLOORPLAN) $(BUILD_DIR)/selftest/3_place.odb
	@echo "check-floorplan-selftest: the check failed on the misplaced macro, as it must"

# Early sign-off on the placed database
early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/ugs.toml --early $(RESULTS_DIR)/3_place.odb

# Lint at every admissible lane count, with the SRAM models standing in for the macros
LINT_MODELS := $(sort $(wildcard tb/models/*.sv))
lint:
	@for lanes in 6 7 8; do \
	  echo "lint at LANES=$$lanes"; \
	  verilator --lint-only -Wall -Irtl --top-module ugs -GLANES=$$lanes flow/lint.vlt $(RTL_FILES) $(LINT_MODELS) || exit 1; \
	done

# Bench at six and seven lanes, and its self-test
# Both workload runs miss their scaled cycle targets, as the cycle budget predicts, so this target fails today.
lanes:
	tests/lanes/run.sh
lanes-selftest:
	tests/lanes/run.sh --selftest

# Every check that a landing must pass
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:
