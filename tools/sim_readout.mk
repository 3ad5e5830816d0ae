# Release 1.5's read rate at three FIFO depths and its host side at a late fabric reset, in Poppy. Included by the
# Makefile, or run alone from the checkout: make -f tools/sim_readout.mk readout-depths readout-race

READOUT_DESIGN      ?= build/readout/src/design.json
METAL_DESIGN        ?= build/metal_eco/src/design.json
READOUT_UNIT        ?= $(dir $(READOUT_DESIGN))tests/unit
READOUT_RUNS        ?= $(or $(BUILD),build)/readout/runs
READOUT_DEPTHS      ?= 8 20 24
READOUT_JOBS        ?= 3
READOUT_TIMEOUT     ?= 900
READOUT_SIM         ?= poppy sim
# one thread a run, so that READOUT_JOBS runs use READOUT_JOBS cores
READOUT_SIM_OPTIONS ?= --threads 1 --build-threads 1
READOUT_KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
READOUT_KIT         := -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(READOUT_KIT_VERILOG)/primitives.v \
                       -v $(READOUT_KIT_VERILOG)/sky130_fd_sc_hd.v
READOUT_MACROS      := model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
READOUT_RATED       := +host_period_ns=13.333 +period_ns=12.0
READOUT_JUDGE       := python3 scripts/readout_depths.py
READOUT_JUDGE_CASE  := tests/cases/readout_depth_no_read_figure.log
READOUT_RACE_TOP    := tb_niu_host_reset_race
READOUT_RACE_ERROR  := offered OKAY

readout_field = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join($(1)))'

# readout_depth_runs BENCH_DESIGN RTL_DESIGN OUT: the workload run of the bench in BENCH_DESIGN on the RTL in
# RTL_DESIGN at the rated clocks, once per READOUT_DEPTHS, logged to OUT/depth<N>.log. The sign-off bench may not set
# parameters, so each run takes a copy of the top with its FIFO_DEPTH default changed.
define readout_depth_runs
	@rm -rf $(3)
	@mkdir -p $(3)
	@top=$$($(call readout_field,d["files"]) $(2) | grep '/lonavala_niu\.sv$$'); \
	test -n "$$top" || { echo "$(2) lists no lonavala_niu.sv"; exit 1; }; \
	bench="$$($(call readout_field,d["bench"]["files"]) $(1) | tr '\n' ' ')"; \
	bench_top=$$($(call readout_field,[d["bench"]["top"]]) $(1)); \
	for depth in $(READOUT_DEPTHS); do \
	  copy=$(3)/depth$$depth/lonavala_niu.sv; \
	  mkdir -p $(3)/depth$$depth; \
	  sed -E "s/^( *parameter int FIFO_DEPTH = )[0-9]+/\1$$depth/" $$top > $$copy; \
	  test $$(grep -cE "^ *parameter int FIFO_DEPTH = $$depth$$" $$copy) -eq 1 || \
	    { echo "FIFO_DEPTH not set to $$depth in $$copy"; exit 1; }; \
	  rtl="$$($(call readout_field,d["files"]) $(2) | sed "s|^$$top$$|$$copy|" | tr '\n' ' ')"; \
	  echo "timeout $(READOUT_TIMEOUT) $(READOUT_SIM) $(READOUT_SIM_OPTIONS) $(READOUT_KIT) -y model +libext+.sv" \
	    "$(READOUT_MACROS) $$rtl $$bench --top $$bench_top +test=workload $(READOUT_RATED)" \
	    "> $(3)/depth$$depth.log 2>&1 < /dev/null"; \
	done > $(3)/commands
	@echo "$$(wc -l < $(3)/commands) workload runs, $(READOUT_JOBS) at a time"
	@start=$$(date +%s.%N); xargs -P $(READOUT_JOBS) -d '\n' -n 1 sh -c < $(3)/commands || true; \
	  printf 'runs took %0.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

readout_depth_logs = $(foreach depth,$(READOUT_DEPTHS),$(1)/depth$(depth).log)

# readout_race RTL_DESIGN LOG: the unit test from release 1.5's tests on the RTL of RTL_DESIGN
define readout_race
	@mkdir -p $(dir $(2))
	@rtl="$$($(call readout_field,d["files"]) $(1) | tr '\n' ' ')"; \
	test -n "$$rtl" || { echo "$(1) lists no RTL"; exit 1; }; \
	timeout $(READOUT_TIMEOUT) $(READOUT_SIM) $(READOUT_SIM_OPTIONS) $(READOUT_KIT) $(READOUT_MACROS) $$rtl \
	  $(READOUT_UNIT)/$(READOUT_RACE_TOP).sv --top $(READOUT_RACE_TOP) --seed 1 > $(2) 2>&1 < /dev/null || true
	@grep -E '^(PASS|FAIL) $(READOUT_RACE_TOP)|error:|^ERROR' $(2) | head -n 8
endef

readout_race_verdict = $$(grep -E '^(PASS|FAIL) $(READOUT_RACE_TOP)' $(1) | tail -n 1 | cut -d' ' -f1)

.PHONY: readout-depths readout-depths-old test-readout-judge readout-race readout-race-old

# Release 1.5 at FIFO depths 8, 20 and 24: every run must pass with each read figure at or above its bound
readout-depths: $(READOUT_DESIGN)
	$(call readout_depth_runs,$(READOUT_DESIGN),$(READOUT_DESIGN),$(READOUT_RUNS)/depths)
	$(READOUT_JUDGE) --expect pass $(call readout_depth_logs,$(READOUT_RUNS)/depths)

# Release 1.5's bench on release 1.4's RTL: every depth must fail on the read figure
readout-depths-old: $(READOUT_DESIGN) $(METAL_DESIGN)
	$(call readout_depth_runs,$(READOUT_DESIGN),$(METAL_DESIGN),$(READOUT_RUNS)/depths_old)
	$(READOUT_JUDGE) --expect read-below $(call readout_depth_logs,$(READOUT_RUNS)/depths_old)

# The judge must fail on a log that ends BENCH PASS without the read figure
test-readout-judge:
	@if $(READOUT_JUDGE) --expect pass $(READOUT_JUDGE_CASE); then \
	  echo "the judge passed $(READOUT_JUDGE_CASE), but must fail"; exit 1; fi
	@if $(READOUT_JUDGE) --expect read-below $(READOUT_JUDGE_CASE); then \
	  echo "the judge took $(READOUT_JUDGE_CASE) for a failed read figure"; exit 1; fi
	@echo "the judge fails on $(READOUT_JUDGE_CASE), as it must"

# Release 1.5's host side at a fabric reset that reaches the bridge one host_clk edge after the R FIFO's pointer
readout-race: $(READOUT_DESIGN)
	$(call readout_race,$(READOUT_DESIGN),$(READOUT_RUNS)/race/release.log)
	@verdict=$(call readout_race_verdict,$(READOUT_RUNS)/race/release.log); \
	  echo "reset race on release 1.5: $${verdict:-no verdict}"; test "$$verdict" = PASS

# The same test on release 1.4's RTL: must fail on an OKAY beat after the fabric reset
readout-race-old: $(READOUT_DESIGN) $(METAL_DESIGN)
	$(call readout_race,$(METAL_DESIGN),$(READOUT_RUNS)/race/old.log)
	@verdict=$(call readout_race_verdict,$(READOUT_RUNS)/race/old.log); \
	  okay=$$(grep -c '$(READOUT_RACE_ERROR)' $(READOUT_RUNS)/race/old.log); \
	  echo "reset race on release 1.4: $${verdict:-no verdict}, $$okay OKAY beats after the fabric reset"; \
	  if [ "$$verdict" != FAIL ] || [ "$$okay" -eq 0 ]; then \
	    echo "the reset race test must fail on release 1.4's RTL with an OKAY beat"; exit 1; fi; \
	  echo "the reset race test fails on release 1.4's RTL, as it must"
