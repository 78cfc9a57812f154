# ---------------------------------------------------------------------------
# eco.mk : frame-start interrupt ECO on the release 1.1 database
# ---------------------------------------------------------------------------

# The base is release 1.1, built by the flow from rtl/ at its pinned thread count.
# Release 1.2 sources are rtl/ and tb/ with eco/frame_irq.patch applied, in a copy.
ECO_NAME        := frame_irq
ECO_DIR         ?= build/eco
ECO_SOURCES     := $(ECO_DIR)/src
ECO_THREADS     := 8
ECO_CPUS        := 0-7
BASE_DEF_SHA256 := 1af9f0c1dc4d76cf8ccc696d2214eedf5225702f09f58d618f96163f3017703b

ECO_MAKE = $(MAKE) DESIGN_JSON=eco/design.json BUILD_DIR=$(ECO_DIR)/flow BACKEND_DIR=$(ECO_DIR)/backend \
           HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff/work ECO_STAGE=$(ECO_NAME) \
           ECO_BASE_BACKEND=$(BACKEND_DIR) \
           ECO_BASE_FLOW=$(BUILD_DIR) PLACED_DIR=$(BUILD_DIR) SCAN_CHAINS=$(ECO_DIR)/backend/scan_chains.txt \
           THREADS=$(ECO_THREADS) CPUS=$(ECO_CPUS)

.PHONY: base base-check eco-sources eco-patch eco-synth eco-finish eco-gds eco-handoff eco-views \
        eco-own-checks eco-equivalence eco-digests eco-precheck

# ---------------------------------------------------------------------------
# Base database
# ---------------------------------------------------------------------------

base:
	$(MAKE) finish THREADS=$(ECO_THREADS) CPUS=$(ECO_CPUS)
	$(MAKE) base-check

base-check:
	@test -f $(BACKEND_DIR)/final.def || { echo "missing base database $(BACKEND_DIR)/final.def"; exit 1; }
	echo "$(BASE_DEF_SHA256)  $(BACKEND_DIR)/final.def" | sha256sum --check --strict

# ---------------------------------------------------------------------------
# Release 1.2 sources
# ---------------------------------------------------------------------------

eco-sources:
	rm -rf $(ECO_SOURCES).new
	mkdir -p $(ECO_SOURCES).new
	cp -r rtl tb $(ECO_SOURCES).new/
	patch -d $(ECO_SOURCES).new -p1 --forward --no-backup-if-mismatch --quiet < eco/$(ECO_NAME).patch
	rm -rf $(ECO_SOURCES)
	mv $(ECO_SOURCES).new $(ECO_SOURCES)

# The patch is written from an edited copy of rtl/ and tb/ in ECO_WORK
ECO_WORK ?= $(ECO_DIR)/work
eco-patch:
	$(PYTHON) eco/write_patch.py --base . --work $(ECO_WORK) rtl tb > eco/$(ECO_NAME).patch.new
	mv eco/$(ECO_NAME).patch.new eco/$(ECO_NAME).patch
	@grep -c "^+++ " eco/$(ECO_NAME).patch

eco-synth: eco-sources
	$(ECO_MAKE) synth

# ---------------------------------------------------------------------------
# ECO stage and what follows it
# ---------------------------------------------------------------------------

eco-finish: base-check eco-synth
	$(ECO_MAKE) finish

eco-gds: eco-finish
	$(ECO_MAKE) gds

eco-handoff: eco-gds
	$(ECO_MAKE) clock-report handoff

eco-views: eco-handoff
	$(ECO_MAKE) views

eco-own-checks: eco-handoff
	$(ECO_MAKE) own-checks

eco-equivalence: eco-finish
	$(ECO_MAKE) equivalence

eco-digests: eco-gds
	$(ECO_MAKE) digests

# The patch on the base netlist, proved equal to the release 1.2 RTL before any layout
eco-precheck: base-check eco-synth
	$(PYTHON) tests/test_patch_netlist.py
	@mkdir -p $(ECO_DIR)/precheck
	$(PYTHON) eco/patch_netlist.py --netlist $(BACKEND_DIR)/final.v --patch eco/$(ECO_NAME).eco \
	  --output $(ECO_DIR)/precheck/final.v
	$(MAKE) equivalence DESIGN_JSON=eco/design.json BUILD_DIR=$(ECO_DIR)/flow BACKEND_DIR=$(ECO_DIR)/precheck \
	  THREADS=$(ECO_THREADS) CPUS=$(ECO_CPUS)
