# ---------------------------------------------------------------------------
# eqcheck.mk : equivalence of the final netlist to the RTL
# ---------------------------------------------------------------------------

# The checker refuses paths through a link and inputs in its own folder, so it runs
# in the resolved folder with its inputs in in/.
EQCHECK_DIR    ?= $(BACKEND_DIR)/eqcheck
EQCHECK_BUDGET ?= 3600
EQCHECK_LIBS    = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                  $(MACRO_LIBERTY)

# Scan held off
# The RTL ties scan_out to 0 until the chains are stitched, so that port leaves both sides.
EQCHECK_HELD    := scan_en scan_mode
EQCHECK_REMOVED := scan_out

# Packer CRC registers
# signoff's rtl check leaves their next states to random cycles, because each is a wide
# parity that synthesis rebuilds as its own XOR tree. They are proved here against the
# unit's RTL, with the final netlist cut at its registers.
EQCHECK_UNIT           := ftu_packer
EQCHECK_UNIT_INSTANCE  := u_packer
EQCHECK_UNIT_REGISTERS := term crc

.PHONY: eqcheck eqcheck-test equivalence equivalence-test

# The flow's own names for these steps
equivalence: eqcheck
equivalence-test: eqcheck-test

# Synthesis runs again with its stages, which guide the search; its netlist is
# compared with the flow's, to show that the stages belong to it.
eqcheck:
	@test -f $(BACKEND_DIR)/final.v || { echo "missing $(BACKEND_DIR)/final.v"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in $(EQCHECK_DIR)/synth
	BUILD_DIR=$(EQCHECK_DIR)/synth STAGES_DIR=$(EQCHECK_DIR)/in/stages \
	  $(SYNTHESIS) tools/eqcheck.tcl > $(EQCHECK_DIR)/synth.log 2>&1
	@if cmp -s $(EQCHECK_DIR)/synth/synth.v $(BUILD_DIR)/synth.v; then \
	  echo "stages: netlist equal to $(BUILD_DIR)/synth.v"; \
	else echo "stages: netlist differs from $(BUILD_DIR)/synth.v"; fi
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --remove-port ,$(EQCHECK_REMOVED)) \
	  --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1
	$(PYTHON) tools/eqcheck.py job --design $(DESIGN_JSON) --netlist $(BACKEND_DIR)/final.v --work $(EQCHECK_DIR) \
	  $(addprefix --lib ,$(EQCHECK_LIBS)) $(foreach port,$(EQCHECK_HELD),--constant $(port)=0) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED)) --budget $(EQCHECK_BUDGET) --threads $(THREADS)
	/usr/bin/time -f "eqcheck %e s" -o $(EQCHECK_DIR)/eqcheck.time \
	  $(PIN) $(PYTHON) tools/eqcheck.py run --work $(EQCHECK_DIR)
	@cat $(EQCHECK_DIR)/eqcheck.time
	mkdir -p $(EQCHECK_DIR)/unit
	$(SYNTHESIS) ref --top $(EQCHECK_UNIT) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --findings $(EQCHECK_DIR)/unit_findings.txt -o $(EQCHECK_DIR)/unit_ref.v $(RTL_FILES) > $(EQCHECK_DIR)/unit_ref.log 2>&1
	$(PYTHON) tools/eqcheck.py unit --design $(DESIGN_JSON) --netlist $(BACKEND_DIR)/final.v \
	  --reference $(EQCHECK_DIR)/unit_ref.v --unit $(EQCHECK_UNIT) --instance $(EQCHECK_UNIT_INSTANCE) \
	  $(addprefix --register ,$(EQCHECK_UNIT_REGISTERS)) --work $(EQCHECK_DIR)/unit \
	  $(addprefix --lib ,$(EQCHECK_LIBS)) --budget $(EQCHECK_BUDGET) --threads $(THREADS)
	/usr/bin/time -f "eqcheck unit %e s" -o $(EQCHECK_DIR)/unit.time \
	  $(PIN) $(PYTHON) tools/eqcheck.py run --work $(EQCHECK_DIR)/unit
	@cat $(EQCHECK_DIR)/unit.time

# A copy with one gate of the register block changed must end as not equivalent, and
# so must the packer cut with one XOR gate changed.
eqcheck-test:
	@for job in $(EQCHECK_DIR)/job.yaml $(EQCHECK_DIR)/unit/job.yaml; do \
	  test -f $$job || { echo "missing $$job: run make eqcheck first"; exit 1; }; done
	$(PIN) $(PYTHON) tests/test_equivalence.py --work $(EQCHECK_DIR) --runner "$(PYTHON) tools/eqcheck.py run"
	$(PIN) $(PYTHON) tests/test_equivalence.py --work $(EQCHECK_DIR)/unit --cut --runner "$(PYTHON) tools/eqcheck.py run"
