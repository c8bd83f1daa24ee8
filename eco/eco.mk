# Release 1.1: functional ECO on the routed layout of release 1.0

# Start: release 1.0, rebuilt from its own commit
RELEASE_1_0 := 78182db
ECO_START_DIR := build/release-1.0
ECO_START_RESULTS := $(ECO_START_DIR)/build/flow/results
export ECO_START_ODB := $(abspath $(ECO_START_RESULTS))/6_final.odb
ECO_DIR := build/eco
export ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_LIBERTY := $(SS_LIB_FILES)
ECO_ENV = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOGS_DIR=$(ECO_LOGS)

# The stamps carry an eco_ prefix: the release's own stages, run with BUILD_DIR=$(ECO_DIR), keep theirs in the
# same folder, and a shared name would merge the two rules' prerequisites.
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SETTINGS = $(KIT_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(THREADS)

.PHONY: eco-start eco-synth eco-plan eco-patch eco-route eco-repair eco-gds eco-views eco-check eco

# Each stage runs again when the content of its inputs changes, not their dates: its stamp (flow/scripts/stamp.py)
# is rewritten only on a change of the hashed files and settings.

# Rebuild release 1.0 and check its layout against the released checksum of its DEF
# The start is built once; its own make then decides what to redo inside it.
$(ECO_START_RESULTS)/6_final.def:
	mkdir -p $(ECO_START_DIR)
	git archive $(RELEASE_1_0) | tar -x -C $(ECO_START_DIR)
	$(MAKE) -C $(ECO_START_DIR) grt
	$(MAKE) -C $(ECO_START_DIR) route eco fill final gds
$(ECO_STAMPS)/eco_start: $(ECO_START_RESULTS)/6_final.def FORCE
	@$(STAMP) $@ $(ECO_START_RESULTS)/6_final.def $(ECO_START_ODB) eco/release-1.0.sha256 -- $(RELEASE_1_0)
$(ECO_RESULTS)/start.ok: $(ECO_STAMPS)/eco_start
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cd $(ECO_START_RESULTS) && sha256sum -c $(abspath eco/release-1.0.sha256)
	touch $@
eco-start: $(ECO_RESULTS)/start.ok

# Synthesize the new RTL with the release's synthesis script
$(ECO_STAMPS)/eco_synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth/synth.tcl flow/synth/clock_gate_map.v -- \
	  $(KIT_SETTINGS) $(LANES) $(CLOCK_PERIOD_PS) $(SYNTH_LIB_FILES) $(SYNTH_DFF_LIB_FILE) $(SYNTH_DRIVER_CELL) \
	  $(SYNTH_LOAD_FF) $(SYNTH_TIEHI) $(SYNTH_TIELO) $(SYNTH_REPORT_UNITS)
$(ECO_RESULTS)/1_synth.v: $(ECO_STAMPS)/eco_synth
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) yosys -c flow/synth/synth.tcl -l $(ECO_LOGS)/1_synth.log > /dev/null
eco-synth: $(ECO_RESULTS)/1_synth.v

# Plan the patch: changed endpoints, their cones, the dead gates
$(ECO_STAMPS)/eco_plan: $(ECO_RESULTS)/start.ok $(ECO_RESULTS)/1_synth.v FORCE
	@$(STAMP) $@ $(ECO_START_ODB) $(ECO_RESULTS)/1_synth.v eco/plan.py eco/dump_netlist.py -- $(ECO_LIBERTY)
$(ECO_RESULTS)/plan.json: $(ECO_STAMPS)/eco_plan
	ECO_DUMP_INPUT=$(ECO_START_ODB) ECO_DUMP_OUTPUT=$(ECO_RESULTS)/start.json \
	  $(OPENROAD_PYTHON) eco/dump_netlist.py > $(ECO_LOGS)/eco_0_dump_start.log 2>&1
	ECO_DUMP_INPUT=$(ECO_RESULTS)/1_synth.v ECO_DUMP_OUTPUT=$(ECO_RESULTS)/synth.json \
	  $(OPENROAD_PYTHON) eco/dump_netlist.py > $(ECO_LOGS)/eco_0_dump_synth.log 2>&1
	$(PYTHON) eco/plan.py --start $(ECO_RESULTS)/start.json --new $(ECO_RESULTS)/synth.json \
	  --liberty $(ECO_LIBERTY) --plan $@ --report $(ECO_REPORTS)/eco_plan.txt | tee $(ECO_LOGS)/eco_0_plan.log
eco-plan: $(ECO_RESULTS)/plan.json

# The plan's new cells, one a line, for the ECO pictures (make runs-eco-picture ECO_CELLS=...)
$(ECO_RESULTS)/eco_cells.txt: $(ECO_RESULTS)/plan.json
	$(PYTHON) -c 'import json, sys; plan = json.load(open(sys.argv[1])); \
	  print("\n".join(op["inst"] for op in plan["operations"] if op["op"] == "create_inst"))' $< > $@

# Patch, place the new cells with every other cell locked, and route the touched nets globally
$(ECO_STAMPS)/eco_patch: $(ECO_RESULTS)/plan.json FORCE
	@$(STAMP) $@ $(ECO_RESULTS)/plan.json $(ECO_START_ODB) eco/patch.tcl $(SCRIPTS)/load.tcl $(SCRIPTS)/fence.tcl \
	  $(SCRIPTS)/grt_layers.tcl -- $(ECO_SETTINGS)
$(ECO_RESULTS)/eco_1_patch.odb: $(ECO_STAMPS)/eco_patch
	ECO_PLAN=$(ECO_RESULTS)/plan.json $(OPENROAD) -log $(ECO_LOGS)/eco_1_patch.log eco/patch.tcl > /dev/null
eco-patch: $(ECO_RESULTS)/eco_1_patch.odb

# Detailed route of the touched nets, by one of two methods
# scratch (the default): every net that keeps its wiring is held as fixed special wiring in a session built from
#   the DEF, the nets without wiring are routed there alone on the patch's guides, and their wiring is spliced
#   into the database (eco/scratch_route.py, eco/splice.py). No held wire can move; a held net that stands in a
#   marker after an attempt is released (unwired and routed) in the next one.
# incremental: detailed_route on the database itself, the held wiring kept as the router's starting point
#   (flow/scripts/eco_route.tcl), trying again on pins without access point (DRT-1231). Routing every net again
#   on the kept guides is its fallback, taken only with ECO_ROUTE_FALLBACK=1.
# Arguments: the work folder, the input database, the output database.
ECO_ROUTE_METHOD ?= scratch
# A scratch attempt stops after this many router iterations; markers that remain on held nets release those nets
# for the next attempt, since no number of iterations moves a held wire.
ECO_SCRATCH_END_ITER ?= 20
ECO_ROUTE_INCREMENTAL = mkdir -p $(1) && cp $(2) $(1)/5_3_eco_repaired.odb && rm -f $(1)/5_3_eco_unwire.txt $(1)/5_3_eco.odb; \
  status=0; for attempt in 1 2 3; do \
    RESULTS_DIR=$(1) REPORTS_DIR=$(1) $(OPENROAD) -log $(1)/route_$$attempt.log $(SCRIPTS)/eco_route.tcl \
      > $(1)/route_$$attempt.out 2>&1; \
    status=$$?; [ $$status -eq 3 ] || break; \
    echo "eco route: DRT-1231, its nets unwired for attempt $$((attempt + 1))"; \
  done; \
  [ $$status -eq 0 ] || [ "$(ECO_ROUTE_FALLBACK)" = 1 ] || { echo "eco route: incremental route failed"; exit 1; }; \
  [ $$status -eq 0 ] || { echo "eco route: incremental route failed, routing every net again"; \
    ECO_ROUTE_ALL=1 RESULTS_DIR=$(1) REPORTS_DIR=$(1) $(OPENROAD) -log $(1)/route_all.log $(SCRIPTS)/eco_route.tcl \
      > $(1)/route_all.out 2>&1; }; \
  cp $(1)/5_3_eco.odb $(3)
ECO_ROUTE_SCRATCH = mkdir -p $(1) && rm -f $(1)/scratch.odb $(1)/routed_nets.txt $(1)/release.txt && \
  $(if $(5),grep -v '^#' $(5) > $(1)/release.txt &&) \
  ECO_SCRATCH_INPUT=$(2) ECO_SCRATCH_DEF=$(1)/patch.def ECO_SCRATCH_GUIDES=$(1)/patch.guide \
    $(OPENROAD) -log $(1)/scratch_def.log eco/scratch_def.tcl > /dev/null && \
  status=0; for attempt in 1 2 3 4; do \
    ECO_SCRATCH_DEF=$(1)/patch.def ECO_SCRATCH_GUIDES=$(1)/patch.guide ECO_TOUCHED=$(4) ECO_RELEASE=$(1)/release.txt \
      ECO_SCRATCH_RELEASE=$(1)/release_$$attempt.txt ECO_SCRATCH_END_ITER=$(ECO_SCRATCH_END_ITER) \
      ECO_SCRATCH_REPORTS=$(1) ECO_SCRATCH_OUTPUT=$(1)/scratch.odb ECO_SCRATCH_NETS=$(1)/routed_nets.txt \
      $(OPENROAD_PYTHON) eco/scratch_route.py > $(1)/scratch_route_$$attempt.log 2>&1; \
    status=$$?; [ $$status -eq 3 ] || break; \
    cat $(1)/release_$$attempt.txt >> $(1)/release.txt; \
    echo "eco route: markers on held nets, $$(wc -l < $(1)/release_$$attempt.txt) of them released for attempt $$((attempt + 1))"; \
  done; \
  [ $$status -eq 0 ] || { tail -5 $(1)/scratch_route_$$attempt.log; exit 1; }; \
  ECO_SPLICE_INPUT=$(2) ECO_SCRATCH_OUTPUT=$(1)/scratch.odb ECO_SCRATCH_NETS=$(1)/routed_nets.txt \
    ECO_RELEASE=$(1)/release.txt ECO_SPLICE_OUTPUT=$(3) \
    $(OPENROAD_PYTHON) eco/splice.py > $(1)/splice.log 2>&1 || { tail -5 $(1)/splice.log; exit 1; }
# Clean-up in place after the scratch route: the router does not judge corner spacing against the held (special)
# wiring, so the spliced layout is routed once more in place, where every net is regular wiring, with the two
# clock port nets unwired first. The in-place router loses a port's connection when it rips up a wire that reaches
# a port pin off the routing grid: pclk in the in-place route (DRT-0206), clk in a clean-up that unwired pclk alone
# (runs/eco-1.1.rst). Unwired, both are routed from the port again. ECO_CLEANUP=0 leaves the spliced layout as it is.
# On a failure the spliced layout is removed, so that the stage is not taken as done.
# ECO_CLEANUP_AT says where the clean-up runs. repair (the default): once, at the end of the repair stage, on the
# patch's and the repair's wiring together; the route stage then leaves the spliced layout as it is, and the
# repair reads that layout's extraction. route: after the patch's scratch route, and again after the repair's
# only when the repair routed nets. Each clean-up is a detailed route of the whole die (about 70 to 80 minutes on
# 8 threads), and the timing that signs off is measured on the layout after the last one in either order.
ECO_CLEANUP ?= 1
ECO_CLEANUP_NETS ?= pclk clk
ECO_CLEANUP_AT ?= repair
ifeq ($(filter route repair,$(ECO_CLEANUP_AT)),)
$(error ECO_CLEANUP_AT is route or repair)
endif
ECO_CLEANUP_ROUTE = $(and $(filter scratch,$(ECO_ROUTE_METHOD)),$(filter 1,$(ECO_CLEANUP)),$(filter route,$(ECO_CLEANUP_AT)))
ECO_CLEANUP_REPAIR = $(and $(filter scratch,$(ECO_ROUTE_METHOD)),$(filter 1,$(ECO_CLEANUP)),$(filter repair,$(ECO_CLEANUP_AT)))
ECO_ROUTE_CLEANUP = mkdir -p $(1) && rm -f $(1)/5_3_eco.odb $(1)/5_3_eco_unwire.txt && \
  ECO_UNWIRE_INPUT=$(2) ECO_UNWIRE_NETS="$(ECO_CLEANUP_NETS)" ECO_UNWIRE_OUTPUT=$(1)/5_3_eco_repaired.odb \
    $(OPENROAD) -log $(1)/unwire.log eco/unwire.tcl > /dev/null && \
  RESULTS_DIR=$(1) REPORTS_DIR=$(1) $(OPENROAD) -log $(1)/route.log $(SCRIPTS)/eco_route.tcl > $(1)/route.out 2>&1 \
    || { grep -A3 "ERROR\|checkConnectivity" $(1)/route.out | head; rm -f $(2); exit 1; }; \
  cp $(1)/5_3_eco.odb $(2)
ECO_ROUTE = $(if $(filter scratch,$(ECO_ROUTE_METHOD)),$(ECO_ROUTE_SCRATCH),$(if \
  $(filter incremental,$(ECO_ROUTE_METHOD)),$(ECO_ROUTE_INCREMENTAL),$(error ECO_ROUTE_METHOD is scratch or incremental)))
# Held nets released from the start: those that the sign-off routing check found in a violation on an earlier
# layout of this ECO (generated by eco/release_from_routing.py, runs/eco-1.1.rst)
ECO_RELEASE_NETS := eco/release-1.1.nets
ECO_ROUTE_FILES := $(ECO_RELEASE_NETS) eco/unwire.tcl eco/eco_nets.py $(SCRIPTS)/load.tcl $(SCRIPTS)/grt_layers.tcl $(SCRIPTS)/eco_route.tcl eco/scratch_def.tcl \
  eco/scratch_route.py eco/splice.py
$(ECO_STAMPS)/eco_route: $(ECO_RESULTS)/eco_1_patch.odb FORCE
	@$(STAMP) $@ $(ECO_RESULTS)/eco_1_patch.odb $(ECO_ROUTE_FILES) -- $(ECO_SETTINGS) $(ECO_ROUTE_METHOD) $(ECO_ROUTE_FALLBACK) $(ECO_SCRATCH_END_ITER) \
	  $(ECO_CLEANUP) $(ECO_CLEANUP_NETS) $(ECO_CLEANUP_AT)
$(ECO_RESULTS)/eco_2_route.odb: $(ECO_STAMPS)/eco_route
	$(call ECO_ROUTE,$(ECO_DIR)/route_patch,$(ECO_RESULTS)/eco_1_patch.odb,$@,$(ECO_RESULTS)/eco_touched_nets.txt,$(ECO_RELEASE_NETS))
	$(if $(ECO_CLEANUP_ROUTE),$(call ECO_ROUTE_CLEANUP,$(ECO_DIR)/route_cleanup,$@))
eco-route: $(ECO_RESULTS)/eco_2_route.odb

# The scratch route's own checks, each run once on a bad input that it must fail: a touched list that names a
# held net (scratch_route.py), and a routed list that names a net which keeps its wiring (splice.py)
ECO_SELFTEST_DIR := $(ECO_DIR)/route_selftest
.PHONY: eco-route-selftest
eco-route-selftest: $(ECO_RESULTS)/eco_2_route.odb
	@mkdir -p $(ECO_SELFTEST_DIR)
	{ cat $(ECO_RESULTS)/eco_touched_nets.txt; echo access; } > $(ECO_SELFTEST_DIR)/touched.txt
	! ECO_SCRATCH_DEF=$(ECO_DIR)/route_patch/patch.def ECO_SCRATCH_GUIDES=$(ECO_DIR)/route_patch/patch.guide \
	  ECO_TOUCHED=$(ECO_SELFTEST_DIR)/touched.txt ECO_SCRATCH_REPORTS=$(ECO_SELFTEST_DIR) \
	  ECO_SCRATCH_OUTPUT=$(ECO_SELFTEST_DIR)/scratch.odb ECO_SCRATCH_NETS=$(ECO_SELFTEST_DIR)/routed_nets.txt \
	  $(OPENROAD_PYTHON) eco/scratch_route.py > $(ECO_SELFTEST_DIR)/scratch_route.log 2>&1
	grep -q "ERROR touched net access still has wiring" $(ECO_SELFTEST_DIR)/scratch_route.log
	{ cat $(ECO_DIR)/route_patch/routed_nets.txt; echo access; } > $(ECO_SELFTEST_DIR)/routed_nets.txt
	! ECO_SPLICE_INPUT=$(ECO_RESULTS)/eco_1_patch.odb ECO_SCRATCH_OUTPUT=$(ECO_DIR)/route_patch/scratch.odb \
	  ECO_SCRATCH_NETS=$(ECO_SELFTEST_DIR)/routed_nets.txt ECO_RELEASE=$(ECO_DIR)/route_patch/release.txt \
	  ECO_SPLICE_OUTPUT=$(ECO_SELFTEST_DIR)/splice.odb \
	  $(OPENROAD_PYTHON) eco/splice.py > $(ECO_SELFTEST_DIR)/splice.log 2>&1
	grep -q "ERROR net access already has wiring" $(ECO_SELFTEST_DIR)/splice.log
	@echo "eco-route-selftest: the scratch route and the splice failed on their bad inputs, as they must"

# Repair both modes on the extracted layout, then route the repairs
# Each mode is a session of its own on the same extraction, func first and then shift on its result. The
# route keeps the layout as it is when neither repair changed anything. The clean-up in place follows it always
# with ECO_CLEANUP_AT=repair, and with ECO_CLEANUP_AT=route only when the repair's route routed nets.
$(ECO_STAMPS)/eco_repair: $(ECO_RESULTS)/eco_2_route.odb FORCE
	@$(STAMP) $@ $(ECO_RESULTS)/eco_2_route.odb $(SCRIPTS)/load_corners.tcl $(SCRIPTS)/fence.tcl $(SCRIPTS)/views_spef.tcl \
	  $(SCRIPTS)/eco.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO_ROUTE_FILES) -- $(ECO_SETTINGS) $(FF_LIB_FILES) \
	  $(ECO_ROUTE_METHOD) $(ECO_ROUTE_FALLBACK) $(ECO_SCRATCH_END_ITER) $(ECO_CLEANUP) $(ECO_CLEANUP_NETS) $(ECO_CLEANUP_AT)
$(ECO_RESULTS)/eco_3_repair.odb: $(ECO_STAMPS)/eco_repair
	VIEWS_DIR=$(ECO_DIR)/extract INPUT_ODB=$(ECO_RESULTS)/eco_2_route.odb \
	  $(OPENROAD) -log $(ECO_LOGS)/eco_3_spef.log $(SCRIPTS)/views_spef.tcl > /dev/null
	$(ECO_ENV) ECO_MODE=func ECO_INPUT=$(ECO_RESULTS)/eco_2_route.odb ECO_OUTPUT=$(ECO_RESULTS)/eco_3_func.odb \
	  ECO_SPEF=$(ECO_DIR)/extract/$(DESIGN_NAME).spef \
	  $(OPENROAD) -log $(ECO_LOGS)/eco_3_repair_func.log $(SCRIPTS)/eco.tcl > /dev/null
	$(ECO_ENV) ECO_MODE=shift ECO_INPUT=$(ECO_RESULTS)/eco_3_func.odb ECO_OUTPUT=$(ECO_RESULTS)/eco_3_shift.odb \
	  ECO_SPEF=$(ECO_DIR)/extract/$(DESIGN_NAME).spef \
	  $(OPENROAD) -log $(ECO_LOGS)/eco_3_repair_shift.log $(SCRIPTS)/eco.tcl > /dev/null
	$(call ECO_ROUTE,$(ECO_DIR)/route_repair,$(ECO_RESULTS)/eco_3_shift.odb,$@,)
	$(if $(ECO_CLEANUP_ROUTE),if [ -s $(ECO_DIR)/route_repair/routed_nets.txt ]; \
	  then $(call ECO_ROUTE_CLEANUP,$(ECO_DIR)/route_repair_cleanup,$@); fi)
	$(if $(ECO_CLEANUP_REPAIR),$(call ECO_ROUTE_CLEANUP,$(ECO_DIR)/route_cleanup,$@))
eco-repair: $(ECO_RESULTS)/eco_3_repair.odb

# Fill, final database, GDS and the hand-off views, by the release's own stages
ECO_FLOW = $(MAKE) BUILD_DIR=$(ECO_DIR) FILL_INPUT=$(ECO_RESULTS)/eco_3_repair.odb
# The own checks read the floorplan and the tree of the start, which the ECO keeps.
$(ECO_RESULTS)/start_stages.ok: $(ECO_RESULTS)/start.ok
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_RESULTS)/2_1_floorplan.odb $(ECO_START_RESULTS)/4_cts.odb $(ECO_RESULTS)/
	touch $@
eco-gds: $(ECO_RESULTS)/eco_3_repair.odb $(ECO_RESULTS)/start_stages.ok
	$(ECO_FLOW) fill final gds
eco-views: eco-gds
	$(ECO_FLOW) views
eco-check: eco-views eco-route-selftest
	$(ECO_FLOW) check-final check-final-selftest tree-report
eco: eco-views

# Sign-off of release 1.1: the ECO to the views, the own checks, then the sign-off command
eco-signoff: eco-check
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/ugs.toml
