# ---------------------------------------------------------------------------
# backend.mk : clock tree, routing, finish and hand-off targets
# ---------------------------------------------------------------------------

BACKEND_DIR ?= build/backend
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
KLAYOUT     ?= klayout
VIEWER      ?= QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit
export BACKEND_DIR

BACKEND_COMMON := flow/backend.tcl tools/layout.tcl flow/settings.tcl $(FLOW_CONFIG) $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: trunk cts route finish gds picture-final clock-report handoff eco scan-sim test-backend

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# Placement, with its scan chains, is built first when missing; after that only a change
# of its bytes counts, and a new RTL reaches the back end through make place alone.
PLACEMENT := $(if $(wildcard $(BUILD_DIR)/place.odb),,$(BUILD_DIR)/placed.def)

$(BACKEND_DIR)/trunk.sha: FORCE $(PLACEMENT)
	$(call stamp,$(BUILD_DIR)/place.odb flow/trunk.tcl flow/sites.tcl $(BACKEND_COMMON))
$(BACKEND_DIR)/cts.sha: FORCE $(BACKEND_DIR)/trunk.odb
	$(call stamp,$(BACKEND_DIR)/trunk.odb flow/cts.tcl flow/scan_clock.tcl $(BACKEND_COMMON))
$(BACKEND_DIR)/route.sha: FORCE $(BACKEND_DIR)/cts.odb
	$(call stamp,$(BACKEND_DIR)/cts.odb flow/route.tcl $(BACKEND_COMMON))
$(BACKEND_DIR)/eco.sha: FORCE $(BACKEND_DIR)/route.odb
	$(call stamp,$(BACKEND_DIR)/route.odb flow/eco.tcl $(BACKEND_COMMON))
$(BACKEND_DIR)/finish.sha: FORCE $(BACKEND_DIR)/eco.odb
	$(call stamp,$(BACKEND_DIR)/eco.odb flow/finish.tcl $(BACKEND_COMMON))
$(BACKEND_DIR)/gds.sha: FORCE $(BACKEND_DIR)/final.def
	$(call stamp,$(BACKEND_DIR)/final.def)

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

# A functional ECO takes the place of the finish stage: eco/functional_eco.tcl applies
# the cell list eco/ECO_STAGE.eco to the finished base database in ECO_BASE_BACKEND.
ifeq ($(ECO_STAGE),)
$(BACKEND_DIR)/final.def: $(BACKEND_DIR)/finish.sha
	$(call backend_stage,finish)
	@grep "^timing" $(BACKEND_DIR)/reports/final.txt
else
ECO_INPUTS := $(ECO_BASE_BACKEND)/final.odb $(ECO_BASE_FLOW)/scan_chains.txt $(BUILD_DIR)/synth.v \
              eco/functional_eco.tcl eco/$(ECO_STAGE).eco $(BACKEND_COMMON)
export ECO_STAGE ECO_BASE_BACKEND ECO_BASE_FLOW ECO_NET_PREFIX

$(BACKEND_DIR)/$(ECO_STAGE).sha: FORCE
	$(call stamp,$(ECO_INPUTS))

$(BACKEND_DIR)/final.def: $(BACKEND_DIR)/$(ECO_STAGE).sha
	@mkdir -p $(BACKEND_DIR)/reports
	/usr/bin/time -f "$(ECO_STAGE) %e s" -o $(BACKEND_DIR)/$(ECO_STAGE).time \
	  $(call layout_command,eco/functional_eco.tcl,$(BACKEND_DIR)/$(ECO_STAGE).log) > /dev/null
	@cat $(BACKEND_DIR)/$(ECO_STAGE).time
	@grep "^timing" $(BACKEND_DIR)/reports/final.txt
endif

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------

# The merge runs in KLayout from a technology file whose LEF paths are absolute, since
# relative ones count from the DEF's folder and the GDS would lose its vias.
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(STDCELL_LEFS) $(MACRO_LEF)

gds: $(BACKEND_DIR)/$(TOP).gds

$(BACKEND_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(abspath $(MERGE_LEFS)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(BACKEND_DIR)/$(TOP).gds: $(BACKEND_DIR)/gds.sha $(BACKEND_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(BACKEND_DIR)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd tech_file=$(BACKEND_DIR)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_DIR)/gds.log 2>&1
	@if grep ERROR $(BACKEND_DIR)/gds.log; then exit 1; fi
	@grep "orphan cells" $(BACKEND_DIR)/gds.log; ls -l $@

PICTURE_FILE ?= $(if $(filter foyer_ftu,$(CONFIG)),doc/layout.png,doc/layout_$(CONFIG).png)
export PICTURE_FILE

picture-final: $(PICTURE_FILE)

$(PICTURE_FILE): $(BACKEND_DIR)/final.def flow/layout_picture.tcl
	$(VIEWER) flow/layout_picture.tcl > $(BACKEND_DIR)/picture.log 2>&1
	@ls -l $@

# ---------------------------------------------------------------------------
# Clock report
# ---------------------------------------------------------------------------

# The report of the grade that the layout is closed at is the main one; another grade's
# differs in the gating setup checks alone. The fast grade's figures keep the plain name.
clock_figures = $(BACKEND_DIR)/clock_figures$(if $(filter 1500,$(1)),,_$(1)).txt
OTHER_GRADES  := $(filter-out $(SPEED_GRADE),$(SPEED_GRADES))

clock-report: $(call clock_figures,$(SPEED_GRADE)) $(foreach grade,$(OTHER_GRADES),$(call clock_figures,$(grade)))
	$(foreach grade,$(OTHER_GRADES),$(PYTHON) scripts/clock_report.py $(call clock_figures,$(grade)) \
	  > $(BACKEND_DIR)/clock_report_$(grade).txt; tail -n 1 $(BACKEND_DIR)/clock_report_$(grade).txt;)
	$(PYTHON) scripts/clock_report.py $< | tee $(BACKEND_DIR)/clock_report.txt

$(BACKEND_DIR)/clock_figures.txt: $(BACKEND_DIR)/final.def scripts/clock_report.tcl
	$(call layout_command,scripts/clock_report.tcl,$(BACKEND_DIR)/clock_figures.log) > /dev/null

$(BACKEND_DIR)/clock_figures_1410.txt: $(BACKEND_DIR)/final.def scripts/clock_report.tcl
	SPEED_GRADE=1410 $(call layout_command,scripts/clock_report.tcl,$(BACKEND_DIR)/clock_figures_1410.log) > /dev/null

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

scan-sim: $(BACKEND_DIR)/final.def
	/usr/bin/time -f "scan-sim %e s" -o $(BACKEND_DIR)/scan_sim.time \
	  $(PIN) $(PYTHON) scripts/scan_shift_sim.py --netlist $(BACKEND_DIR)/final.v --chains $(SCAN_CHAINS) \
	  --top $(TOP) --work $(BACKEND_DIR)/scan_sim --macro-model $(MACRO_VERILOG) | tee $(BACKEND_DIR)/scan_sim.txt
	@cat $(BACKEND_DIR)/scan_sim.time

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------

# The ECO stage always runs after routing, and the finish stage takes its database.
eco: $(BACKEND_DIR)/eco.odb

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.sha
	$(call backend_stage,eco)
	@grep -E "^(timing|clock trim|drc)" $(BACKEND_DIR)/reports/eco.txt

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each corner's timing view and parasitics come from a session of their own, with the
# constraints of the fast grade; every port budget is in ps, so the views serve both
# grades. Logs, the
# constraints that the views were written from and the check's figures stay in work/.
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_INPUTS := $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.v $(BACKEND_DIR)/$(TOP).gds \
                  $(call clock_figures,$(SPEED_GRADE)) flow/handoff.tcl flow/backend.tcl scripts/clock_report.py \
                  scripts/handoff_manifest.py flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl \
                  scripts/handoff_sdc.py $(FUNC_SDC) $(SHIFT_SDC)
VIEWS_DIR ?= $(if $(filter foyer_ftu,$(CONFIG)),views,views/w256)
VIEWS := $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib $(TOP).lef
export HANDOFF_DIR HANDOFF_WORK

.PHONY: views check-liberty

handoff: $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_DIR)/handoff.sha: FORCE $(HANDOFF_INPUTS)
	$(call stamp,$(HANDOFF_INPUTS))

# The clock report goes into the hand-off whatever its verdict, which its last line
# states. The models and the abstract get a fixed header in place of the writer's first
# comment, which names the tool and its build, so that a rebuild from the same
# database equals the committed views byte for byte.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_DIR)/handoff.sha
	@mkdir -p $(HANDOFF_WORK)
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(HANDOFF_WORK)/handoff_func.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(call layout_command,flow/handoff.tcl,$(HANDOFF_WORK)/handoff_$$corner.log) > /dev/null; \
	done
	for tag in ss tt ff; do \
	  { echo "/* $(TOP)_$$tag.lib : port timing model at $${tag^^}, func mode */"; \
	    echo "/* Generated by make handoff from the routed database. Do not edit. */"; \
	    sed -n "/^library ($(TOP)_$$tag)/,\$$p" $(HANDOFF_WORK)/$(TOP)_$$tag.lib; } > $(HANDOFF_DIR)/$(TOP)_$$tag.lib; \
	  grep -q "^library ($(TOP)_$$tag)" $(HANDOFF_DIR)/$(TOP)_$$tag.lib; \
	done
	{ echo "# $(TOP).lef : abstract of the routed block"; \
	  echo "# Generated by make handoff from the routed database. Do not edit."; \
	  sed -n '/^VERSION/,$$p' $(HANDOFF_WORK)/$(TOP).lef; } > $(HANDOFF_DIR)/$(TOP).lef
	grep -q "^MACRO $(TOP)$$" $(HANDOFF_DIR)/$(TOP).lef
	cp $(BACKEND_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(BACKEND_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(BACKEND_DIR)/final.odb $(HANDOFF_DIR)/$(TOP).odb
	cp $(BACKEND_DIR)/final.def $(HANDOFF_DIR)/$(TOP).def
	for grade in $(SPEED_GRADES); do for mode in func shift; do \
	  name=$(TOP)_$${mode}_$$grade; \
	  HANDOFF_GRADE=$$grade HANDOFF_MODE=$$mode HANDOFF_SDC=$(CONSTRAINTS)/$$mode.sdc \
	    $(call layout_command,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$$name.log) > /dev/null; \
	  $(PYTHON) scripts/handoff_sdc.py clean $(HANDOFF_WORK)/$$name.written.sdc $(HANDOFF_DIR)/$$name.sdc \
	    --references $(HANDOFF_WORK)/$$name.references.txt --grade $$grade --mode $$mode; \
	  HANDOFF_GRADE=$$grade HANDOFF_MODE=$$mode \
	    $(call layout_command,flow/handoff_sdc_check.tcl,$(HANDOFF_WORK)/$$name.check.log) > /dev/null; \
	  $(PYTHON) scripts/handoff_sdc.py compare $(HANDOFF_WORK)/$$name.source.txt $(HANDOFF_WORK)/$$name.check.txt \
	    --name $$name; \
	done; done
	$(PYTHON) scripts/clock_report.py $(call clock_figures,$(SPEED_GRADE)) > $(HANDOFF_DIR)/$(TOP)_clock.rpt || true
	@tail -n 1 $(HANDOFF_DIR)/$(TOP)_clock.rpt
	$(PYTHON) scripts/handoff_manifest.py --top $(TOP) --grades $(SPEED_GRADES) --constraints $(CONSTRAINTS) \
	  $(HANDOFF_DIR) > $@.new
	@mv $@.new $@
	@cat $@

# The committed models and abstract are copies of the last hand-off
views: $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEWS)) $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)

# ---------------------------------------------------------------------------
# Liberty check
# ---------------------------------------------------------------------------

# The models at SS and FF against the routed block timed with its own parasitics and
# the same constraints, one corner a session
LIBERTY_CHECK_TAGS := ss ff

$(HANDOFF_WORK)/liberty_figures_%.txt: $(HANDOFF_DIR)/MANIFEST.txt scripts/check_liberty.tcl
	HANDOFF_CORNER=$(if $(filter ss,$*),slow,fast) \
	  $(call layout_command,scripts/check_liberty.tcl,$(HANDOFF_WORK)/check_liberty_$*.log) > /dev/null

check-liberty: $(foreach tag,$(LIBERTY_CHECK_TAGS),$(HANDOFF_WORK)/liberty_figures_$(tag).txt)
	$(PYTHON) scripts/check_liberty.py $(foreach tag,$(LIBERTY_CHECK_TAGS),$(HANDOFF_DIR)/$(TOP)_$(tag).lib \
	  $(HANDOFF_WORK)/liberty_figures_$(tag).txt) | tee $(HANDOFF_WORK)/check_liberty.txt
	$(PYTHON) tests/test_check_liberty.py

# ---------------------------------------------------------------------------
# Tests of the back-end checks
# ---------------------------------------------------------------------------

test-backend:
	$(PYTHON) tests/test_clock_report.py
	$(PYTHON) tests/test_scan_shift_sim.py
	$(PYTHON) tests/test_check_liberty.py
	$(PYTHON) tests/test_extraction_gap.py
	$(PYTHON) tests/test_handoff_sdc.py
	$(PYTHON) tests/test_compare_constraints.py
