# ---------------------------------------------------------------------------
# Makefile : build targets of the FOYER-FTU block
# ---------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
PYTHON      ?= python3

DESIGN_JSON  ?= design.json
BUILD_DIR    ?= build/flow
BACKEND_DIR  ?= build/backend
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACED_DIR   ?= $(BUILD_DIR)

TOP       := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# The layout is closed at the fast grade; the mission grade is signed off on the same
# database.
SPEED_GRADE := 1500

export TOP RTL_FILES BUILD_DIR PLACED_DIR PLATFORM_DIR THREADS SPEED_GRADE

.PHONY: all synth floorplan pdn place early early-run picture check-floorplan check-floorplan-test check-bumps clean FORCE
all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage reruns only when the bytes of its inputs change, whatever their dates.
# Each stamp holds the digests of its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

SYNTH_INPUTS     := $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth.v flow/settings.tcl flow/common.tcl flow/outline.py \
                    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl constraints/func.sdc
PDN_INPUTS       := $(BUILD_DIR)/floorplan.odb flow/settings.tcl flow/common.tcl flow/pdn.tcl
PLACE_INPUTS     := $(BUILD_DIR)/pdn.odb flow/settings.tcl flow/common.tcl flow/place.tcl flow/scan_stitch.tcl \
                    constraints/func.sdc

$(BUILD_DIR)/synth.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD_DIR)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD_DIR)/pdn.sha: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))
$(BUILD_DIR)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(BUILD_DIR)/synth.v $(BUILD_DIR)/cell_counts.txt

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha
	/usr/bin/time -f "synth %e s" -o $(BUILD_DIR)/synth.time $(synth_command) > $(BUILD_DIR)/synth.log 2>&1
	@tail -n 3 $(BUILD_DIR)/synth.log; cat $(BUILD_DIR)/synth.time

$(BUILD_DIR)/cell_counts.txt: $(BUILD_DIR)/synth.v flow/cell_counts.py
	$(PYTHON) flow/cell_counts.py $< \
	  --lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  | tee $@

# ---------------------------------------------------------------------------
# Floorplan, power grid, placement
# ---------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.def

$(BUILD_DIR)/outline.tcl: $(BUILD_DIR)/synth.v flow/outline.py
	$(PYTHON) flow/outline.py $< $@

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sha $(BUILD_DIR)/outline.tcl
	/usr/bin/time -f "floorplan %e s" -o $(BUILD_DIR)/floorplan.time \
	  $(call layout_command,flow/floorplan.tcl,$(BUILD_DIR)/floorplan.log) > /dev/null
	@grep -E "^(outline|macros|pins|scan)" $(BUILD_DIR)/floorplan.log || true; cat $(BUILD_DIR)/floorplan.time

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.sha
	/usr/bin/time -f "pdn %e s" -o $(BUILD_DIR)/pdn.time \
	  $(call layout_command,flow/pdn.tcl,$(BUILD_DIR)/pdn.log) > /dev/null
	@cat $(BUILD_DIR)/pdn.time

$(BUILD_DIR)/placed.def: $(BUILD_DIR)/place.sha
	/usr/bin/time -f "place %e s" -o $(BUILD_DIR)/place.time \
	  $(call layout_command,flow/place.tcl,$(BUILD_DIR)/place.log) > /dev/null
	@head -n 2 $(BUILD_DIR)/global_place_timing.txt $(BUILD_DIR)/place_timing.txt; cat $(BUILD_DIR)/place.time

# ---------------------------------------------------------------------------
# Picture, checks and early sign-off
# ---------------------------------------------------------------------------

picture: doc/layout_placed.png

doc/layout_placed.png: $(BUILD_DIR)/placed.def flow/picture.py
	$(PYTHON) flow/picture.py $< $@
	@ls -l $@

check-floorplan: $(PLACED_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl

check-floorplan-test:
	$(PYTHON) tests/test_check_floorplan.py

# The bump sites in the sign-off configuration must be those that the power grid
# step wrote for this outline
check-bumps: $(PLACED_DIR)/pdn.odb
	@test -s $(PLACED_DIR)/power_sources.toml || { echo "missing $(PLACED_DIR)/power_sources.toml"; exit 1; }
	sed -n '/^\[power\]/,$$p' signoff/foyer_ftu.layout.toml | diff - $(PLACED_DIR)/power_sources.toml
	@echo "bump sites match the power grid"

# Both grades, on the one placement. early-run leaves the stages alone, so that CI can
# run it beside the flow.
early: $(PLACED_DIR)/placed.def
	$(MAKE) early-run

early-run:
	@test -s $(PLACED_DIR)/placed.def || { echo "missing $(PLACED_DIR)/placed.def"; exit 1; }
	$(SIGNOFF) run signoff/foyer_ftu.toml --early $(PLACED_DIR)/placed.def --out $(BUILD_DIR)/early_1410 -j $(THREADS)
	$(SIGNOFF) run signoff/foyer_ftu_1500.toml --early $(PLACED_DIR)/placed.def --out $(BUILD_DIR)/early_1500 -j $(THREADS)

# ---------------------------------------------------------------------------
# Verification and sign-off
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG  ?= signoff/foyer_ftu.toml
SIGNOFF_CONFIGS := signoff/foyer_ftu.toml signoff/foyer_ftu_1500.toml
SIGNOFF_DIR    ?= build/signoff
SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?=
CI_FUNCTION    ?= lock,design,bench,mutants,coverage

.PHONY: model-test bench-run signoff-function signoff-full signoff own-checks ci ci-layout ci-signoff digests

model-test:
	$(PYTHON) tests/test_model.py

bench-run:
	$(MAKE) -f tb/bench.mk bench

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) --out $(SIGNOFF_DIR)/function -j $(SIGNOFF_JOBS)

# The project's own checks of what sign-off does not measure
own-checks: check-floorplan check-bumps clock-report scan-sim
	$(PYTHON) flow/cell_counts.py $(BACKEND_DIR)/final.v 25 --chains \
	  --lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  | tee $(BACKEND_DIR)/cell_counts.txt
	$(PYTHON) tests/test_cell_counts.py
	$(PYTHON) tools/reset_sim.py --netlist $(BACKEND_DIR)/final.v --work $(BACKEND_DIR)/reset_sim
	$(PYTHON) tests/test_check_floorplan.py
	$(PYTHON) tests/test_clock_report.py
	$(PYTHON) tests/test_reset_sim.py $(BACKEND_DIR)/final.v
	$(MAKE) check-liberty

# SIGNOFF_FLAGS takes --record or --release; sign-off refuses both in one run. Both
# grades are signed off on the same database side by side, each with SIGNOFF_JOBS
# jobs.
SIGNOFF_GRADES := $(foreach config,$(SIGNOFF_CONFIGS),signoff-grade-$(basename $(notdir $(config))))

signoff-full: gds
	$(MAKE) -j 2 $(SIGNOFF_GRADES)

signoff-grade-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full_$* -j $(SIGNOFF_JOBS)

# Every stage from a clean build at the pinned thread count: layout, hand-off, the own
# checks, the equivalence proof and sign-off of both grades
SIGNOFF_THREADS := 8
SIGNOFF_CPUS    := 0-7
signoff: clean
	$(MAKE) finish gds clock-report handoff THREADS=$(SIGNOFF_THREADS) CPUS=$(SIGNOFF_CPUS)
	$(MAKE) own-checks THREADS=$(SIGNOFF_THREADS) CPUS=$(SIGNOFF_CPUS)
	$(MAKE) equivalence THREADS=$(SIGNOFF_THREADS) CPUS=$(SIGNOFF_CPUS)
	$(MAKE) signoff-full

# Continuous integration. Once placed, the flow goes on to detailed routing, its gates
# and the equivalence proof on cores 0 to 7, while the function checks and early
# sign-off of both grades run on cores 8 to 14.
CI_SIGNOFF_CPUS := 8-14

ci:
	$(MAKE) model-test
	$(MAKE) place THREADS=$(SIGNOFF_THREADS) CPUS=$(SIGNOFF_CPUS)
	$(MAKE) -j 2 ci-layout ci-signoff

ci-layout:
	$(MAKE) finish THREADS=$(SIGNOFF_THREADS) CPUS=$(SIGNOFF_CPUS)
	$(PYTHON) scripts/flow_gate.py --reports $(BACKEND_DIR)/reports --pending signoff/pending
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-test
	$(MAKE) check-bumps
	$(PYTHON) tests/test_flow_gate.py
	$(PYTHON) tests/test_gds_digest.py
	$(MAKE) test-backend
	$(MAKE) equivalence THREADS=$(SIGNOFF_THREADS) CPUS=$(SIGNOFF_CPUS)

ci-signoff:
	taskset -c $(CI_SIGNOFF_CPUS) $(MAKE) signoff-function SIGNOFF_JOBS=3
	taskset -c $(CI_SIGNOFF_CPUS) $(MAKE) early-run THREADS=3

# Digests that a rebuild of a release is compared with; the GDS's write dates are cleared
digests: $(BACKEND_DIR)/$(TOP).gds
	sha256sum $(BACKEND_DIR)/final.def
	$(PYTHON) scripts/gds_digest.py $(BACKEND_DIR)/$(TOP).gds

clean:
	rm -rf $(BUILD_DIR) $(BACKEND_DIR) $(HANDOFF_DIR) $(ECO_DIR)

FORCE:

include flow/backend.mk
include eco/eco.mk
