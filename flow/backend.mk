# ---------------------------------------------------------------------------
# backend.mk : clock tree, routing, finish and hand-off targets
# ---------------------------------------------------------------------------

BACKEND_DIR ?= build/backend
KLAYOUT     ?= klayout
export BACKEND_DIR

BACKEND_COMMON := flow/backend.tcl flow/settings.tcl constraints/func.sdc

.PHONY: trunk cts route finish gds picture-final clock-report handoff eco scan-sim test-backend

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# Placement, with its scan chains, is built first when missing; after that only a change
# of its bytes counts.
$(BACKEND_DIR)/trunk.sha: FORCE | $(BUILD_DIR)/placed.def
	$(call stamp,$(BUILD_DIR)/place.odb flow/trunk.tcl $(BACKEND_COMMON))
$(BACKEND_DIR)/cts.sha: FORCE $(BACKEND_DIR)/trunk.odb
	$(call stamp,$(BACKEND_DIR)/trunk.odb flow/cts.tcl $(BACKEND_COMMON))
$(BACKEND_DIR)/route.sha: FORCE $(BACKEND_DIR)/cts.odb
	$(call stamp,$(BACKEND_DIR)/cts.odb flow/route.tcl $(BACKEND_COMMON))
$(BACKEND_DIR)/finish.sha: FORCE $(BACKEND_DIR)/route.odb
	$(call stamp,$(BACKEND_DIR)/route.odb flow/finish.tcl $(BACKEND_COMMON))
$(BACKEND_DIR)/gds.sha: FORCE $(BACKEND_DIR)/final.def
	$(call stamp,$(BACKEND_DIR)/final.def)
$(BACKEND_DIR)/eco.sha: FORCE $(BACKEND_DIR)/route.odb
	$(call stamp,$(BACKEND_DIR)/route.odb flow/eco.tcl $(BACKEND_COMMON))

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.
define backend_stage
	@mkdir -p $(BACKEND_DIR)/reports
	/usr/bin/time -f "$(1) %e s" -o $(BACKEND_DIR)/$(1).time \
	  $(call layout_command,flow/$(1).tcl,$(BACKEND_DIR)/$(1).log) > /dev/null
	@cat $(BACKEND_DIR)/$(1).time
endef

trunk: $(BACKEND_DIR)/trunk.odb
cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
finish: $(BACKEND_DIR)/final.def

$(BACKEND_DIR)/trunk.odb: $(BACKEND_DIR)/trunk.sha
	$(call backend_stage,trunk)
	@grep -E "^trunk" $(BACKEND_DIR)/trunk.log

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.sha
	$(call backend_stage,cts)
	@grep -E "^(balance|timing)" $(BACKEND_DIR)/cts.log

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.sha
	$(call backend_stage,route)
	@cat $(BACKEND_DIR)/reports/groute.txt $(BACKEND_DIR)/reports/route.txt

$(BACKEND_DIR)/final.def: $(BACKEND_DIR)/finish.sha
	$(call backend_stage,finish)
	@grep "^timing" $(BACKEND_DIR)/reports/final.txt

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------

# The merge runs in KLayout from a technology file whose LEF paths are absolute, since
# relative ones count from the DEF's folder and the GDS would lose its vias.
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef

gds: $(BACKEND_DIR)/$(TOP).gds

$(BACKEND_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(abspath $(MERGE_LEFS)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(BACKEND_DIR)/$(TOP).gds: $(BACKEND_DIR)/gds.sha $(BACKEND_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(BACKEND_DIR)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd tech_file=$(BACKEND_DIR)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_DIR)/gds.log 2>&1
	@grep -E "ERROR|All LEF cells" $(BACKEND_DIR)/gds.log; ls -l $@

picture-final: doc/layout.png

doc/layout.png: $(BACKEND_DIR)/final.def flow/layout_picture.tcl
	$(VIEWER) flow/layout_picture.tcl > $(BACKEND_DIR)/picture.log 2>&1
	@ls -l $@

# ---------------------------------------------------------------------------
# Clock report
# ---------------------------------------------------------------------------

clock-report: $(BACKEND_DIR)/final.def
	$(call layout_command,scripts/clock_report.tcl,$(BACKEND_DIR)/clock_figures.log) > /dev/null
	$(PYTHON) scripts/clock_report.py $(BACKEND_DIR)/clock_figures.txt | tee $(BACKEND_DIR)/clock_report.txt

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

scan-sim: $(BACKEND_DIR)/final.def
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(BACKEND_DIR)/final.v --chains $(BUILD_DIR)/scan_chains.txt \
	  --top $(TOP) --work $(BACKEND_DIR)/scan_sim | tee $(BACKEND_DIR)/scan_sim.txt

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------

eco: $(BACKEND_DIR)/eco.odb

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.sha
	$(call backend_stage,eco)
	@grep "^timing" $(BACKEND_DIR)/reports/eco.txt

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

HANDOFF_DIR := $(BACKEND_DIR)/handoff

handoff: $(BACKEND_DIR)/$(TOP).gds clock-report
	@mkdir -p $(HANDOFF_DIR)
	cp $(BACKEND_DIR)/$(TOP).gds $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.odb $(HANDOFF_DIR)/
	cp $(BACKEND_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(BACKEND_DIR)/final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp constraints/func.sdc constraints/shift.sdc $(BACKEND_DIR)/clock_report.txt $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

# ---------------------------------------------------------------------------
# Tests of the back-end checks
# ---------------------------------------------------------------------------

test-backend:
	$(PYTHON) tests/test_clock_report.py
	$(PYTHON) tests/test_scan_shift_sim.py
