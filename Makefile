# ---------------------------------------------------------------------------
# Makefile : build targets of the FOYER-FTU block
# ---------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
PYTHON      ?= python3

# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

# CONFIG picks the design file, the flow settings, the constraints and the build folders:
# foyer_ftu, the mission configuration with 28 narrow macros, or foyer_ftu_w256, the
# wide-memory derivative with 14 wide ones.
CONFIG ?= foyer_ftu

# The mission configuration's layout is closed at the fast grade, and the mission grade
# is signed off on the same database. The derivative has the mission grade only.
ifeq ($(CONFIG),foyer_ftu)
DESIGN_JSON     ?= design.json
CONSTRAINTS     := constraints
BUILD_ROOT      := build
SPEED_GRADE     := 1500
SPEED_GRADES    := 1410 1500
SIGNOFF_CONFIGS := signoff/foyer_ftu.toml signoff/foyer_ftu_1500.toml
else ifeq ($(CONFIG),foyer_ftu_w256)
DESIGN_JSON     ?= designs/foyer_ftu_w256.json
CONSTRAINTS     := constraints/w256
BUILD_ROOT      := build/w256
SPEED_GRADE     := 1410
SPEED_GRADES    := 1410
SIGNOFF_CONFIGS := signoff/foyer_ftu_w256.toml
else
$(error CONFIG is $(CONFIG): foyer_ftu or foyer_ftu_w256)
endif

FLOW_CONFIG  ?= flow/configs/$(CONFIG).tcl
FUNC_SDC     ?= $(CONSTRAINTS)/func.sdc
SHIFT_SDC    ?= $(CONSTRAINTS)/shift.sdc
LAYOUT_TOML  ?= signoff/$(CONFIG).layout.toml
BUILD_DIR    ?= $(BUILD_ROOT)/flow
BACKEND_DIR  ?= $(BUILD_ROOT)/backend
HANDOFF_DIR  ?= $(BUILD_ROOT)/handoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACED_DIR   ?= $(BUILD_DIR)

TOP       := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Macro views, as the configuration's flow settings name them
flow_setting = $(shell sed -n 's/^set  *$(1)  *\([^ ]*\) *$$/\1/p' $(FLOW_CONFIG))
MACRO_MASTER  := $(call flow_setting,macro_master)
MACRO_LEF     := $(PLATFORM_DIR)/$(call flow_setting,macro_lef)
MACRO_LIBERTY := $(PLATFORM_DIR)/$(call flow_setting,macro_liberty)
MACRO_VERILOG := $(PLATFORM_DIR)/$(call flow_setting,macro_verilog)
ifeq ($(MACRO_MASTER),)
$(error $(FLOW_CONFIG) names no macro_master)
endif

STDCELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

export TOP RTL_FILES BUILD_DIR PLACED_DIR PLATFORM_DIR THREADS SPEED_GRADE FLOW_CONFIG FUNC_SDC SHIFT_SDC \
       MACRO_LEF MACRO_LIBERTY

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

SYNTH_INPUTS     := $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(MACRO_LIBERTY) $(MACRO_LEF)
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth.v flow/settings.tcl $(FLOW_CONFIG) flow/common.tcl flow/outline.py \
                    flow/floorplan.tcl flow/macros.tcl flow/sites.tcl flow/pins.tcl flow/scan_swap.tcl $(FUNC_SDC)
PDN_INPUTS       := $(BUILD_DIR)/floorplan.odb flow/settings.tcl $(FLOW_CONFIG) flow/common.tcl flow/pdn.tcl
PLACE_INPUTS     := $(BUILD_DIR)/pdn.odb flow/settings.tcl $(FLOW_CONFIG) flow/common.tcl flow/place.tcl \
                    flow/scan_stitch.tcl flow/read_registers.tcl flow/sites.tcl $(FUNC_SDC)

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
	$(PYTHON) flow/cell_counts.py $< --lef $(STDCELL_LEFS) $(MACRO_LEF) | tee $@

# ---------------------------------------------------------------------------
# Floorplan, power grid, placement
# ---------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.def

$(BUILD_DIR)/outline.tcl: $(BUILD_DIR)/synth.v flow/outline.py $(FLOW_CONFIG)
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

# The derivative's picture colours the registers by unit, to show where the lanes stand
PICTURE_PLACED  ?= $(if $(filter foyer_ftu,$(CONFIG)),doc/layout_placed.png,doc/layout_placed_$(CONFIG).png)
PICTURE_OPTIONS ?= $(if $(filter foyer_ftu,$(CONFIG)),,--units)

picture: $(PICTURE_PLACED)

$(PICTURE_PLACED): $(BUILD_DIR)/placed.def flow/picture.py
	$(PYTHON) flow/picture.py $< $@ --macro-lef $(MACRO_LEF) $(PICTURE_OPTIONS)
	@ls -l $@

check-floorplan: $(PLACED_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl $(FLOW_CONFIG)

check-floorplan-test:
	$(PYTHON) tests/test_check_floorplan.py

# The bump sites in the sign-off configuration must be those that the power grid
# step wrote for this outline
check-bumps: $(PLACED_DIR)/pdn.odb
	@test -s $(PLACED_DIR)/power_sources.toml || { echo "missing $(PLACED_DIR)/power_sources.toml"; exit 1; }
	sed -n '/^\[power\]/,$$p' $(LAYOUT_TOML) | diff - $(PLACED_DIR)/power_sources.toml
	@echo "bump sites match the power grid"

# Every grade of the configuration side by side, on the one placement, each with
# THREADS jobs. early-run leaves the stages alone, so that CI can run it beside the flow.
EARLY_GRADES := $(foreach config,$(SIGNOFF_CONFIGS),early-grade-$(basename $(notdir $(config))))

early: $(PLACED_DIR)/placed.def
	$(MAKE) early-run

early-run:
	@test -s $(PLACED_DIR)/placed.def || { echo "missing $(PLACED_DIR)/placed.def"; exit 1; }
	$(MAKE) -j $(words $(EARLY_GRADES)) $(EARLY_GRADES)

early-grade-%:
	$(PIN) $(SIGNOFF) run signoff/$*.toml --early $(PLACED_DIR)/placed.def --out $(BUILD_DIR)/early_$* -j $(THREADS)

# ---------------------------------------------------------------------------
# Verification and sign-off
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG  ?= $(firstword $(SIGNOFF_CONFIGS))
SIGNOFF_DIR    ?= $(BUILD_ROOT)/signoff
SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?=
CI_FUNCTION    ?= lock,design,bench,mutants,coverage

.PHONY: model-test bench-run signoff-function signoff-full signoff own-checks ci digests

model-test:
	$(PYTHON) tests/test_model.py

bench-run:
	$(MAKE) -f tb/bench.mk bench

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) --out $(SIGNOFF_DIR)/function -j $(SIGNOFF_JOBS)

# The project's own checks of what sign-off does not measure
own-checks: check-floorplan check-bumps clock-report scan-sim
	$(PYTHON) flow/cell_counts.py $(BACKEND_DIR)/final.v 25 --chains --lef $(STDCELL_LEFS) $(MACRO_LEF) \
	  | tee $(BACKEND_DIR)/cell_counts.txt
	$(PYTHON) tests/test_cell_counts.py
	$(PYTHON) tools/reset_sim.py --netlist $(BACKEND_DIR)/final.v --work $(BACKEND_DIR)/reset_sim \
	  --macro-model $(MACRO_VERILOG)
	$(PYTHON) tests/test_check_floorplan.py
	$(PYTHON) tests/test_clock_report.py
	$(PYTHON) tests/test_reset_sim.py $(BACKEND_DIR)/final.v $(MACRO_VERILOG)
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

# Continuous integration. Once placed, the flows of both configurations run through
# detailed routing, the ECO stage and their gates side by side, while early sign-off
# of every grade runs on the placements and the function checks of both, with the
# derivative's directed tests, run on the last three cores. The tests of the back-end
# checks read the mission's placement, so they come last.
CI_CONFIGS             := foyer_ftu foyer_ftu_w256
CI_THREADS             := 6
CI_CPUS_foyer_ftu      := 0-5
CI_CPUS_foyer_ftu_w256 := 6-11
CI_FUNCTION_CPUS       := 12-14

# Every other core is taken, so early sign-off shares the flows' cores
CI_EARLY_JOBS          := 2
CI_EARLY_CPUS          := 0-11

CI_PLACE  := $(addprefix ci-place-,$(CI_CONFIGS))
CI_LAYOUT := $(addprefix ci-layout-,$(CI_CONFIGS))
CI_EARLY  := $(addprefix ci-early-,$(CI_CONFIGS))

.PHONY: ci-tests ci-function flow-gate $(CI_PLACE) $(CI_LAYOUT) $(CI_EARLY)

ci:
	$(MAKE) model-test
	$(MAKE) -j 5 $(CI_LAYOUT) $(CI_EARLY) ci-function
	$(MAKE) ci-tests

ci-tests:
	$(MAKE) check-floorplan-test
	$(PYTHON) tests/test_flow_gate.py
	$(PYTHON) tests/test_gds_digest.py
	$(MAKE) test-backend

# A make for another configuration must not inherit this one's exported folders and
# files, which it would take in place of its own defaults
CONFIG_VARIABLES := DESIGN_JSON FLOW_CONFIG FUNC_SDC SHIFT_SDC BUILD_DIR PLACED_DIR BACKEND_DIR \
                    HANDOFF_DIR HANDOFF_WORK PICTURE_FILE VIEWS_DIR LAYOUT_TOML
config_make = env $(addprefix -u ,$(CONFIG_VARIABLES)) $(MAKE) CONFIG=$(1)

$(CI_PLACE): ci-place-%:
	$(call config_make,$*) place THREADS=$(CI_THREADS) CPUS=$(CI_CPUS_$*)

$(CI_LAYOUT): ci-layout-%: ci-place-%
	$(call config_make,$*) finish THREADS=$(CI_THREADS) CPUS=$(CI_CPUS_$*)
	$(call config_make,$*) flow-gate check-floorplan check-bumps
	$(call config_make,$*) equivalence THREADS=$(CI_THREADS) CPUS=$(CI_CPUS_$*)

$(CI_EARLY): ci-early-%: ci-place-%
	$(call config_make,$*) early-run THREADS=$(CI_EARLY_JOBS) CPUS=$(CI_EARLY_CPUS)

ci-function:
	taskset -c $(CI_FUNCTION_CPUS) $(call config_make,foyer_ftu) signoff-function SIGNOFF_JOBS=3
	taskset -c $(CI_FUNCTION_CPUS) $(call config_make,foyer_ftu_w256) signoff-function SIGNOFF_JOBS=3
	$(MAKE) w256-directed THREADS=3 CPUS=$(CI_FUNCTION_CPUS)
	$(MAKE) directed THREADS=3 CPUS=$(CI_FUNCTION_CPUS)

# The flow is timed at SPEED_GRADE, so its misses are keyed under the sign-off
# configuration of that grade
FLOW_GATE_CONFIG = $(shell grep -l 'SPEED_GRADE = "$(SPEED_GRADE)"' $(SIGNOFF_CONFIGS))

flow-gate:
	@test $(words $(FLOW_GATE_CONFIG)) -eq 1 || { echo "grade $(SPEED_GRADE) is in no single sign-off configuration"; exit 1; }
	$(PYTHON) scripts/flow_gate.py --reports $(BACKEND_DIR)/reports --pending signoff/pending \
	  --name $(basename $(notdir $(FLOW_GATE_CONFIG)))

# Digests that a rebuild of a release is compared with; the GDS's write dates are cleared
digests: $(BACKEND_DIR)/$(TOP).gds
	sha256sum $(BACKEND_DIR)/final.def
	$(PYTHON) scripts/gds_digest.py $(BACKEND_DIR)/$(TOP).gds

clean:
	rm -rf $(BUILD_DIR) $(BACKEND_DIR) $(HANDOFF_DIR) $(ECO_DIR)

FORCE:

# ---------------------------------------------------------------------------
# Directed tests of the wide-memory derivative
# ---------------------------------------------------------------------------

# Each test is built on its own with the derivative's RTL and passes when its
# log ends in TEST PASS with no failure or assertion message.
W256_DIRECTED     := lp24 late48
W256_DIRECTED_DIR ?= build/w256/directed
W256_RTL          ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/foyer_ftu_w256.json"))["files"]))')
W256_TEST_FILES   := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                     tb/fakeram7_256x256.sv tb/ftu_ref_pkg.sv tests/w256/ftu_directed_host.sv

.PHONY: w256-directed
w256-directed:
	@mkdir -p $(W256_DIRECTED_DIR)
	@failed=0; \
	for test in $(W256_DIRECTED); do \
	  log=$(W256_DIRECTED_DIR)/$$test.log; \
	  if ! $(PIN) verilator --binary --timing -j $(THREADS) --Mdir $(W256_DIRECTED_DIR)/$$test -o V$$test \
	      --top-module $${test}_tb --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style \
	      $(W256_TEST_FILES) $(W256_RTL) tests/w256/$${test}_tb.sv > $(W256_DIRECTED_DIR)/$$test.build.log 2>&1; then \
	    echo "FAIL $$test: build, see $(W256_DIRECTED_DIR)/$$test.build.log"; \
	    failed=1; \
	    continue; \
	  fi; \
	  $(PIN) $(W256_DIRECTED_DIR)/$$test/V$$test > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "TEST PASS $$test" ] && ! grep -q -E 'TEST FAIL|%Error|Assertion failed' $$log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test: $$(grep -m 1 -E 'TEST FAIL|%Error|Assertion' $$log || tail -n 1 $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

include tests/directed.mk
include flow/backend.mk
include eco/eco.mk
