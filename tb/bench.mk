# ---------------------------------------------------------------------------
# bench.mk : testbench build and runs in Verilator
# ---------------------------------------------------------------------------

PYTHON      ?= python3
DESIGN_JSON ?= design.json
BENCH_DIR   ?= build/bench
BENCH_JOBS  ?= 4
BENCH_EXE   := $(BENCH_DIR)/obj/Vbench

# Kit cells named in the RTL take the kit's own models; the macro takes the
# bench's behavioural model, which writes without the kit model's OR.
CELL_MODELS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODEL ?= tb/fakeram_256x128.sv

design_key = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')

BENCH_TOP   := $(call design_key," ".join([d["bench"]["top"]]))
BENCH_FILES := $(call design_key," ".join(d["bench"]["files"]))
BENCH_RTL   ?= $(call design_key," ".join(d["files"]))
BENCH_INC   := $(call design_key," ".join("-I" + p for p in (d.get("inc") or []) + (d["bench"].get("inc") or [])))
BENCH_PERIOD := $(call design_key,d["clocks"][0]["period_ns"])
BENCH_TIMESCALE := $(call design_key,d["bench"].get("timescale") or "1ns/1ps")

.PHONY: bench bench-build

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(MACRO_MODEL)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj -o Vbench \
	  --top-module $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	  $(BENCH_INC) $(CELL_MODELS) $(MACRO_MODEL) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# One line per run; a run passes when its last line is BENCH PASS and it
# printed no failure. Lines starting with "- " are the simulator's own
# closing report and are not counted as the last line.
bench: $(BENCH_EXE)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$(echo "$$name" | tr '=,' '__').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    printf "PASS %-22s %6.1f s %s\n" "$$name" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf "FAIL %-22s %6.1f s %s\n" "$$name" "$$seconds" "$$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion' $$log)"; \
	    failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
