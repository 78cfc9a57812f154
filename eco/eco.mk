# ---------------------------------------------------------------------------
# eco.mk : functional ECO on a signed-off database
# ---------------------------------------------------------------------------

# An ECO names itself and its base when it is made, for example
#   make eco-finish ECO_NAME=fix ECO_NET_PREFIX=fix_ BASE_DEF_SHA256=<digest of the base>
# Its sources are rtl/ and tb/ with eco/ECO_NAME.patch applied, in a copy, and its cell
# list eco/ECO_NAME.eco adds cells to the base database without moving any.
ECO_NAME        ?=
ECO_NET_PREFIX  ?=
BASE_DEF_SHA256 ?=
ECO_DIR         ?= $(BUILD_ROOT)/eco
ECO_SOURCES     := $(ECO_DIR)/src
ECO_THREADS     := 8
ECO_CPUS        := 0-7
ECO_DESIGN_JSON := $(ECO_DIR)/design.json

ECO_MAKE = $(MAKE) DESIGN_JSON=$(ECO_DESIGN_JSON) BUILD_DIR=$(ECO_DIR)/flow BACKEND_DIR=$(ECO_DIR)/backend \
           HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff/work ECO_STAGE=$(ECO_NAME) \
           ECO_NET_PREFIX=$(ECO_NET_PREFIX) ECO_BASE_BACKEND=$(BACKEND_DIR) \
           ECO_BASE_FLOW=$(BUILD_DIR) PLACED_DIR=$(BUILD_DIR) SCAN_CHAINS=$(ECO_DIR)/backend/scan_chains.txt \
           THREADS=$(ECO_THREADS) CPUS=$(ECO_CPUS)

.PHONY: eco-named base-check eco-sources eco-patch eco-synth eco-finish eco-gds eco-handoff eco-views \
        eco-own-checks eco-equivalence eco-digests eco-precheck

eco-named:
	@test -n "$(ECO_NAME)" -a -n "$(ECO_NET_PREFIX)" -a -n "$(BASE_DEF_SHA256)" || \
	  { echo "an ECO needs ECO_NAME, ECO_NET_PREFIX and BASE_DEF_SHA256"; exit 1; }

# ---------------------------------------------------------------------------
# Base database
# ---------------------------------------------------------------------------

# The base is the signed-off database, rebuilt by make finish at its pinned thread count
base-check: eco-named
	@test -f $(BACKEND_DIR)/final.def || { echo "missing base database $(BACKEND_DIR)/final.def"; exit 1; }
	echo "$(BASE_DEF_SHA256)  $(BACKEND_DIR)/final.def" | sha256sum --check --strict

# ---------------------------------------------------------------------------
# ECO sources
# ---------------------------------------------------------------------------

# The design description points at the patched copy
eco-sources: eco-named
	rm -rf $(ECO_SOURCES).new
	mkdir -p $(ECO_SOURCES).new
	cp -r rtl tb $(ECO_SOURCES).new/
	patch -d $(ECO_SOURCES).new -p1 --forward --no-backup-if-mismatch --quiet < eco/$(ECO_NAME).patch
	rm -rf $(ECO_SOURCES)
	mv $(ECO_SOURCES).new $(ECO_SOURCES)
	sed -e 's|"rtl/|"$(ECO_SOURCES)/rtl/|; s|"tb/|"$(ECO_SOURCES)/tb/|' $(DESIGN_JSON) > $(ECO_DESIGN_JSON)

# The patch is written from an edited copy of rtl/ and tb/ in ECO_WORK
ECO_WORK ?= $(ECO_DIR)/work
eco-patch: eco-named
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

# The patch on the base netlist, proved equal to the new RTL before any layout
eco-precheck: base-check eco-synth
	$(PYTHON) tests/test_patch_netlist.py
	@mkdir -p $(ECO_DIR)/precheck
	$(PYTHON) eco/patch_netlist.py --netlist $(BACKEND_DIR)/final.v --patch eco/$(ECO_NAME).eco \
	  --new-prefix $(ECO_NET_PREFIX) --output $(ECO_DIR)/precheck/final.v
	$(MAKE) equivalence DESIGN_JSON=$(ECO_DESIGN_JSON) BUILD_DIR=$(ECO_DIR)/flow BACKEND_DIR=$(ECO_DIR)/precheck \
	  THREADS=$(ECO_THREADS) CPUS=$(ECO_CPUS)
