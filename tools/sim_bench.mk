# Simulator runs of the top-level testbench, taking the RTL, the bench files and the runs from design.json.
# Included by the Makefile, or run alone from the checkout: make -f tools/sim_bench.mk sim-bench
#   sim-bench            every run in Poppy, four-state, with the kit's cell models
#   sim-bench-verilator  the same runs built with Verilator --binary --timing, as the sign-off bench is built
#   kit-flop-case        the reduced case of the fab_reset and host_reset failures in Verilator
# A run passes when its last verdict line is BENCH PASS. Each run gets +period_ns=12.0 last, as in sign-off.

BENCH_DESIGN      ?= design.json
BENCH_BUILD       ?= build/bench/sim
BENCH_PERIOD      ?= 12.0
BENCH_SIM         ?= poppy sim
BENCH_SIM_OPTIONS ?= --threads 1 --build-threads 4
BENCH_VERILATOR   ?= verilator
BENCH_KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_KIT         := -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(BENCH_KIT_VERILOG)/primitives.v -v $(BENCH_KIT_VERILOG)/sky130_fd_sc_hd.v
BENCH_MACROS      := model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_LIBRARY     := -y model +libext+.sv

bench_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(BENCH_DESIGN))
BENCH_RTL   := $(call bench_field,d["files"])
BENCH_FILES := $(call bench_field,d["bench"]["files"])
BENCH_TOP   := $(call bench_field,[d["bench"]["top"]])

# one plusargs entry a line, since an entry may hold several plusargs
bench_runs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN)

# bench_loop COMMAND: run COMMAND once per plusargs entry, log each run, fail if any run lacks BENCH PASS
define bench_loop
	@mkdir -p $(BENCH_BUILD)
	@failed=0; start=$$(date +%s.%N); \
	$(bench_runs) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  run_start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$name.log 2>&1 < /dev/null; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$name.log | tail -n 1); \
	  printf '%-26s %-11s %6.2f s\n' "$$name" "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || echo "$$name" >> $(BENCH_BUILD)/failed; \
	done; \
	printf 'total %0.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ -s $(BENCH_BUILD)/failed ]; then echo "failed: $$(tr '\n' ' ' < $(BENCH_BUILD)/failed)"; rm -f $(BENCH_BUILD)/failed; exit 1; fi
endef

.PHONY: sim-bench sim-bench-verilator kit-flop-case

sim-bench:
	@rm -f $(BENCH_BUILD)/failed
	$(call bench_loop,$(BENCH_SIM) $(BENCH_SIM_OPTIONS) $(BENCH_KIT) $(BENCH_LIBRARY) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) --top $(BENCH_TOP))

# Verilator drops the unit delay of the kit's table primitives and updates a kit flop's Q at the clock edge, so a
# register of the RTL on the same clock can take the new value one cycle early. The fab_reset and host_reset runs fail
# here for that reason alone (make kit-flop-case), so a failure here is checked in Poppy before it is reported.
$(BENCH_BUILD)/verilator/sim: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MACROS) $(wildcard model/*.sv) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 $(BENCH_KIT) $(BENCH_LIBRARY) --top-module $(BENCH_TOP) \
	  -Mdir $(@D) -o sim $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) > $(@D)/build.log 2>&1

sim-bench-verilator: $(BENCH_BUILD)/verilator/sim
	@rm -f $(BENCH_BUILD)/failed
	$(call bench_loop,$(BENCH_BUILD)/verilator/sim)

# The case must pass in Poppy and fail in Verilator. Once Verilator passes it, the note above is out of date.
KIT_CASE       := tests/cases/kit_flop_delay.sv
KIT_CASE_TOP   := tb_kit_flop_delay
KIT_CASE_BUILD := $(BENCH_BUILD)/kit_case

kit-flop-case:
	@mkdir -p $(KIT_CASE_BUILD)
	$(BENCH_SIM) $(BENCH_SIM_OPTIONS) $(BENCH_KIT) $(KIT_CASE) --top $(KIT_CASE_TOP) > $(KIT_CASE_BUILD)/poppy.log 2>&1 || true
	$(BENCH_VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	  --x-initial unique --x-assign unique $(BENCH_KIT) --top-module $(KIT_CASE_TOP) \
	  -Mdir $(KIT_CASE_BUILD)/verilator -o sim $(KIT_CASE) > $(KIT_CASE_BUILD)/verilator_build.log 2>&1
	$(KIT_CASE_BUILD)/verilator/sim > $(KIT_CASE_BUILD)/verilator.log 2>&1 || true
	@echo "poppy:     $$(grep -E '^(PASS|FAIL)' $(KIT_CASE_BUILD)/poppy.log || echo no verdict)"
	@echo "verilator: $$(grep -E '^(PASS|FAIL)' $(KIT_CASE_BUILD)/verilator.log || echo no verdict)"
	@grep -qx 'PASS' $(KIT_CASE_BUILD)/poppy.log || { echo "KIT CASE FAIL: Poppy does not pass $(KIT_CASE)"; exit 1; }
	@grep -q '^FAIL' $(KIT_CASE_BUILD)/verilator.log || { echo "KIT CASE FAIL: Verilator does not fail $(KIT_CASE)"; exit 1; }
	@echo "KIT CASE PASS: Verilator fails $(KIT_CASE) and Poppy passes it"
