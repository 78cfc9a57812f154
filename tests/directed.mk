# ---------------------------------------------------------------------------
# directed.mk : directed tests of both configurations
# ---------------------------------------------------------------------------

# An entry is test:configuration:seeds. A test is built once for each of its
# configurations and run once for each seed. A run passes when its log ends in
# TEST PASS with no failure or assertion message.
DIRECTED_TESTS  ?= inset_pause:foyer_ftu:1,2,3 \
                   inset_pause:foyer_ftu_w256:1,2,3 \
                   early_strobe:foyer_ftu:1,2,3 \
                   early_strobe:foyer_ftu_w256:1,2,3 \
                   read_reset:foyer_ftu:1 \
                   read_reset:foyer_ftu_w256:1 \
                   handshake_reset:foyer_ftu:1 \
                   handshake_reset:foyer_ftu_w256:1
DIRECTED_DIR    ?= $(or $(BUILD_ROOT),build)/directed
DIRECTED_RTL    ?= rtl
DIRECTED_PYTHON  = $(or $(PYTHON),python3)
DIRECTED_PIN     = $(or $(PIN),taskset -c 0-2)
DIRECTED_JOBS    = $(or $(THREADS),3)
DIRECTED_CELLS   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
DIRECTED_COMMON  = tb/ftu_ref_pkg.sv tests/w256/ftu_directed_host.sv tests/directed/ftu_held_check.sv \
                   tests/directed/ftu_directed_bench.sv

# Files of a configuration: its macro model, and the RTL of its design file,
# taken from DIRECTED_RTL in place of rtl/
directed_design = $(if $(filter foyer_ftu_w256,$(1)),designs/foyer_ftu_w256.json,design.json)
directed_rtl    = $(shell $(DIRECTED_PYTHON) -c 'import json; print(" ".join(f.replace("rtl/", "$(DIRECTED_RTL)/", 1) for f in json.load(open("$(call directed_design,$(1))"))["files"]))')

DIRECTED_FILES_foyer_ftu       = tb/fakeram_256x128.sv
DIRECTED_FILES_foyer_ftu_w256  = tb/fakeram7_256x256.sv
DIRECTED_DEFINE_foyer_ftu      =
DIRECTED_DEFINE_foyer_ftu_w256 = +define+FTU_W256

.PHONY: directed
directed:
	@mkdir -p $(DIRECTED_DIR)
	@failed=0; \
	for entry in $(DIRECTED_TESTS); do \
	  test=$${entry%%:*}; rest=$${entry#*:}; config=$${rest%%:*}; seeds=$${rest#*:}; \
	  work=$(DIRECTED_DIR)/$$config; mkdir -p $$work; \
	  case $$config in \
	    foyer_ftu) files="$(DIRECTED_FILES_foyer_ftu) $(call directed_rtl,foyer_ftu)"; define="$(DIRECTED_DEFINE_foyer_ftu)";; \
	    foyer_ftu_w256) files="$(DIRECTED_FILES_foyer_ftu_w256) $(call directed_rtl,foyer_ftu_w256)"; define="$(DIRECTED_DEFINE_foyer_ftu_w256)";; \
	    *) echo "FAIL $$test: unknown configuration $$config"; failed=1; continue;; \
	  esac; \
	  if ! $(DIRECTED_PIN) verilator --binary --timing -j $(DIRECTED_JOBS) --Mdir $$work/$$test -o V$$test \
	      --top-module $${test}_tb --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style $$define \
	      $(DIRECTED_CELLS) $(DIRECTED_COMMON) $$files tests/directed/$${test}_tb.sv \
	      > $$work/$$test.build.log 2>&1; then \
	    echo "FAIL $$test $$config: build, see $$work/$$test.build.log"; \
	    failed=1; \
	    continue; \
	  fi; \
	  for seed in $$(echo $$seeds | tr , ' '); do \
	    log=$$work/$${test}_$$seed.log; \
	    start=$$(date +%s.%N); \
	    $(DIRECTED_PIN) $$work/$$test/V$$test +seed=$$seed > $$log 2>&1 || true; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "TEST PASS $$test" ] && ! grep -q -E 'TEST FAIL|%Error|Assertion failed' $$log; then \
	      printf "PASS %-16s %-15s seed %-3s %5.1f s\n" $$test $$config $$seed $$seconds; \
	    else \
	      printf "FAIL %-16s %-15s seed %-3s %5.1f s %s\n" $$test $$config $$seed $$seconds \
	        "$$(grep -m 1 -E 'TEST FAIL|%Error|Assertion' $$log || tail -n 1 $$log)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
