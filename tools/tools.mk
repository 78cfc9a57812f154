# ---------------------------------------------------------------------------
# tools.mk : command lines of the synthesis and layout tools
# ---------------------------------------------------------------------------

THREADS ?= 6
CPUS    ?= 0-5
PIN     := taskset -c $(CPUS)

SYNTHESIS := $(PIN) gatesyn
LAYOUT    := $(PIN) laypnr -threads $(THREADS) -no_splash -exit
SIGNOFF   := signoff

# Synthesis by script; the script reads its inputs from the environment
synth_command = $(SYNTHESIS) tools/synth.tcl

# Layout step: run one flow script, keeping its log
layout_command = $(LAYOUT) -log $(2) $(1)

# Every tool that the flow calls must be installed
TOOL_NAMES := gatesyn laypnr poppy eqcheck signoff verilator yosys openroad klayout

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_NAMES); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

include tools/eqcheck.mk
