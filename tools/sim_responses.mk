# Release 1.6's response paths in Poppy: the read rate at three FIFO depths, the single-beat write stream at a slow
# host_clk and the receive cases behind a damaged TAIL, each with its run on release 1.5's RTL, and the host side at a
# late fabric reset. Included by the Makefile after tools/sim_readout.mk, whose depth and race macros it uses.

RESPONSES_DESIGN      ?= build/responses/src/design.json
READOUT_DESIGN        ?= build/readout/src/design.json
RESPONSES_RUN_DIR     ?= $(or $(BUILD),build)/responses/runs
RESPONSES_OLD_DEPTHS  := 20
# fab_clk 12.0 ns against a host_clk of 40 ns: the link carries about 1.6 single-beat writes per host_clk cycle
RESPONSES_SLOW_HOST   := +host_period_ns=40.0 +period_ns=12.0
RESPONSES_FIGURES     := python3 scripts/bench_figures.py
RESPONSES_STREAM      := python3 scripts/write_stream_judge.py
RESPONSES_JUDGE_CASE  := tests/cases/responses_no_write_figure.log
RESPONSES_COUNT_ERROR := COUNT_4 reads 0, expected

# responses_run BENCH_DESIGN RTL_DESIGN ARGUMENTS LOG: one run of the bench in BENCH_DESIGN on the RTL in RTL_DESIGN.
# The judges read the verdict from the log, so the exit status is not used.
define responses_run
	@mkdir -p $(dir $(4))
	@rtl="$$($(call readout_field,d["files"]) $(2) | tr '\n' ' ')"; \
	bench="$$($(call readout_field,d["bench"]["files"]) $(1) | tr '\n' ' ')"; \
	top=$$($(call readout_field,[d["bench"]["top"]]) $(1)); \
	test -n "$$rtl" || { echo "$(2) lists no RTL"; exit 1; }; \
	test -n "$$bench" || { echo "$(1) lists no bench files"; exit 1; }; \
	start=$$(date +%s); \
	timeout $(READOUT_TIMEOUT) $(READOUT_SIM) $(READOUT_SIM_OPTIONS) $(READOUT_KIT) -y model +libext+.sv \
	  $(READOUT_MACROS) $$rtl $$bench --top $$top $(3) > $(4) 2>&1 < /dev/null || true; \
	echo "$(notdir $(4)): $$(grep -E '^BENCH (PASS|FAIL)$$' $(4) | tail -n 1) in $$(( $$(date +%s) - start )) s"
endef

.PHONY: responses-depths responses-depths-old test-responses-judge responses-write-rate responses-write-rate-old \
  responses-receive-old responses-race

# Release 1.6 at FIFO depths 8, 20 and 24: every run must pass with the read figures, for different IDs and for one
# ID, at or above their bounds
responses-depths: $(RESPONSES_DESIGN)
	$(call readout_depth_runs,$(RESPONSES_DESIGN),$(RESPONSES_DESIGN),$(RESPONSES_RUN_DIR)/depths)
	$(READOUT_JUDGE) --expect pass $(call readout_depth_logs,$(RESPONSES_RUN_DIR)/depths) && \
	  $(RESPONSES_FIGURES) --figure one_id_read_beats_per_host_cycle --expect pass \
	  $(call readout_depth_logs,$(RESPONSES_RUN_DIR)/depths)

# Release 1.6's bench on release 1.5's RTL: reads with one ID must fall below their bound
responses-depths-old: READOUT_DEPTHS = $(RESPONSES_OLD_DEPTHS)
responses-depths-old: $(RESPONSES_DESIGN) $(READOUT_DESIGN)
	$(call readout_depth_runs,$(RESPONSES_DESIGN),$(READOUT_DESIGN),$(RESPONSES_RUN_DIR)/depths_old)
	$(RESPONSES_FIGURES) --figure one_id_read_beats_per_host_cycle --expect below \
	  $(call readout_depth_logs,$(RESPONSES_RUN_DIR)/depths_old)

# Both judges must fail on a log that ends BENCH PASS without their figures
test-responses-judge:
	@if $(RESPONSES_FIGURES) --figure single_write_per_host_cycle --expect pass $(RESPONSES_JUDGE_CASE); then \
	  echo "the figure judge passed $(RESPONSES_JUDGE_CASE), but must fail"; exit 1; fi
	@if $(RESPONSES_STREAM) --expect current $(RESPONSES_JUDGE_CASE); then \
	  echo "the write stream judge passed $(RESPONSES_JUDGE_CASE), but must fail"; exit 1; fi
	@if $(RESPONSES_STREAM) --expect old $(RESPONSES_JUDGE_CASE); then \
	  echo "the write stream judge took $(RESPONSES_JUDGE_CASE) for the old release's failure"; exit 1; fi
	@echo "both judges fail on $(RESPONSES_JUDGE_CASE), as they must"

# The workload at a host_clk of 40 ns on release 1.6: no idle B cycle while an answer waits, and no failure but the
# listed one, the single-beat write rate that the W slice holds below its bound
responses-write-rate: $(RESPONSES_DESIGN)
	$(call responses_run,$(RESPONSES_DESIGN),$(RESPONSES_DESIGN),+test=workload $(RESPONSES_SLOW_HOST),$(RESPONSES_RUN_DIR)/write_rate/release.log)
	$(RESPONSES_STREAM) --expect current $(RESPONSES_RUN_DIR)/write_rate/release.log

# The same on release 1.5's RTL: must fail with idle B cycles while answers wait
responses-write-rate-old: $(RESPONSES_DESIGN) $(READOUT_DESIGN)
	$(call responses_run,$(RESPONSES_DESIGN),$(READOUT_DESIGN),+test=workload $(RESPONSES_SLOW_HOST),$(RESPONSES_RUN_DIR)/write_rate/old.log)
	$(RESPONSES_STREAM) --expect old $(RESPONSES_RUN_DIR)/write_rate/old.log

# Release 1.6's link error run on release 1.5's RTL: must fail on COUNT_4 in the three cases behind a damaged TAIL,
# and on nothing else
responses-receive-old: $(RESPONSES_DESIGN) $(READOUT_DESIGN)
	$(call responses_run,$(RESPONSES_DESIGN),$(READOUT_DESIGN),+test=link_errors $(READOUT_RATED),$(RESPONSES_RUN_DIR)/receive/old.log)
	@log=$(RESPONSES_RUN_DIR)/receive/old.log; \
	  errors=$$(grep -c '^ERROR' $$log); counts=$$(grep -c '^ERROR.*$(RESPONSES_COUNT_ERROR)' $$log); \
	  grep '^ERROR' $$log | head -n 6; \
	  if ! grep -qx 'BENCH FAIL' $$log || [ "$$counts" -ne 3 ] || [ "$$errors" -ne "$$counts" ]; then \
	    echo "the link error run must fail on release 1.5's RTL with three COUNT_4 errors and no other"; exit 1; fi; \
	  echo "the link error run fails on release 1.5's RTL on COUNT_4 alone, as it must"

# Release 1.6's reset race unit test on its own RTL. Its B FIFO's next-entry ports, which release 1.4's FIFO lacks,
# keep it from running on release 1.4; release 1.5's copy of the test fails there (readout-race-old).
responses-race: READOUT_UNIT = $(dir $(RESPONSES_DESIGN))tests/unit

responses-race: $(RESPONSES_DESIGN)
	$(call readout_race,$(RESPONSES_DESIGN),$(RESPONSES_RUN_DIR)/race/release.log)
	@verdict=$(call readout_race_verdict,$(RESPONSES_RUN_DIR)/race/release.log); \
	  echo "reset race on release 1.6: $${verdict:-no verdict}"; test "$$verdict" = PASS
