# Top-level bench and the root-gate bench's runs at other clock rates in Poppy, on the current release (1.6). The
# RATES_RELEASES list of RELEASE:DESIGN pairs takes others. Included by the Makefile after tools/sim_bench.mk.

RATES_BUILD     ?= $(BUILD)/rates
RATES_CI_BUILD  ?= $(BUILD)/rates-ci
RATES_BAD_BUILD ?= $(BUILD)/rates-bad
RATES_JOBS      ?= 4
# one thread a run, so that RATES_JOBS runs use RATES_JOBS cores
RATES_SIM_OPTIONS ?= --threads 1 --build-threads 1

# fab_clk/host_clk periods in ns
RATES_POINTS    ?= 9.0/13.333 10.0/13.333 12.0/13.333 14.0/13.333 16.0/13.333 12.0/10.0 12.0/20.0
RATES_CI_POINTS ?= 10.0/13.333 16.0/13.333 12.0/20.0
RATES_CI_TESTS  := host_reset fab_reset both_resets

RATES_BAD_PATCH := tests/cases/link_init_half_timer.patch
RATES_EXPECTED  := tests/cases/rates_expected.txt
RATES_RELEASES   = 1.6:$(RESPONSES_DESIGN)
# The root-gate bench's runs, as the sign-off configurations list them, logged as gating,test=<run>.log; the bench
# stands beside each release's design.json
RATES_GATING_RELEASES := 1.6
RATES_GATING_RUNS     := idle resets capture reset_phases
RATES_GATING_MODEL    := model/niu_ref_pkg.sv model/niu_ref_fabric.sv model/niu_ref_axi_master.sv

rates_field = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))'
rates_runs  = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'

# rates_commands RELEASE:DESIGN... POINTS TESTS OUT: one simulator command a line, one run each, logged to
# OUT/RELEASE/f<fab>_h<host>/<run>.log. TESTS, when given, keeps only the runs of those tests.
define rates_commands
	for pair in $(1); do \
	  release=$${pair%%:*}; design=$${pair#*:}; \
	  files="$$($(call rates_field,d["files"] + d["bench"]["files"]) $$design)"; \
	  rtl="$$($(call rates_field,d["files"]) $$design)"; \
	  top="$$($(call rates_field,[d["bench"]["top"]]) $$design)"; \
	  for point in $(2); do \
	    fab=$${point%/*}; host=$${point#*/}; \
	    mkdir -p $(4)/$$release/f$${fab}_h$${host}; \
	    $(rates_runs) $$design | while read -r args; do \
	      test=$${args#+test=}; test=$${test%% *}; \
	      if [ -n "$(3)" ] && ! echo " $(3) " | grep -q " $$test "; then continue; fi; \
	      log=$(4)/$$release/f$${fab}_h$${host}/$$(echo "$$args" | tr -d '+' | tr ' ' ',').log; \
	      echo "$(BENCH_SIM) $(RATES_SIM_OPTIONS) $(BENCH_KIT) $(BENCH_LIBRARY) $(BENCH_MACROS) $$files --top $$top $$args +host_period_ns=$$host +period_ns=$$fab > $$log 2>&1 < /dev/null"; \
	    done; \
	    if echo " $(RATES_GATING_RELEASES) " | grep -q " $$release "; then \
	      for test in $(RATES_GATING_RUNS); do \
	        if [ -n "$(3)" ] && ! echo " $(3) " | grep -q " $$test "; then continue; fi; \
	        log=$(4)/$$release/f$${fab}_h$${host}/gating,test=$$test.log; \
	        echo "$(BENCH_SIM) $(RATES_SIM_OPTIONS) $(BENCH_KIT) $(BENCH_LIBRARY) $(BENCH_MACROS) $$rtl $(RATES_GATING_MODEL) $$(dirname $$design)/tb/tb_lonavala_niu_gating.sv --top tb_lonavala_niu_gating +test=$$test +host_period_ns=$$host +period_ns=$$fab > $$log 2>&1 < /dev/null"; \
	      done; \
	    fi; \
	  done; \
	done
endef

# rates_summary OUT: release, periods, run, last verdict and SKIPPED lines of every log; fails unless each run's last
# verdict is BENCH PASS, or BENCH FAIL with the listed text for a run that RATES_EXPECTED lists. EXTRA goes to the script.
define rates_summary
	@python3 scripts/rates_summary.py $(1) --expected $(RATES_EXPECTED) $(2) > $(1)/summary.txt; \
	  status=$$?; cat $(1)/summary.txt; \
	  sed -n 's/^SKIPPED: //p' $$(find $(1) -name '*.log') | sort | uniq -c; exit $$status
endef

# rates_run COMMANDS OUT EXTRA
define rates_run
	@echo "$$(wc -l < $(1)) runs, $(RATES_JOBS) at a time"
	@xargs -P $(RATES_JOBS) -d '\n' -n 1 sh -c < $(1) || true
	$(call rates_summary,$(2),$(3))
endef

.PHONY: rates rates-ci test-rates

rates: $(RESPONSES_DESIGN)
	@rm -rf $(RATES_BUILD)
	@mkdir -p $(RATES_BUILD)
	@$(call rates_commands,$(RATES_RELEASES),$(RATES_POINTS),,$(RATES_BUILD)) > $(RATES_BUILD)/commands
	$(call rates_run,$(RATES_BUILD)/commands,$(RATES_BUILD),--all-expected)

rates-ci: $(RESPONSES_DESIGN)
	@rm -rf $(RATES_CI_BUILD)
	@mkdir -p $(RATES_CI_BUILD)
	@$(call rates_commands,$(RATES_RELEASES),$(RATES_CI_POINTS),$(RATES_CI_TESTS),$(RATES_CI_BUILD)) \
	  > $(RATES_CI_BUILD)/commands
	$(call rates_run,$(RATES_CI_BUILD)/commands,$(RATES_CI_BUILD))

# The fabric reset run must fail at every rate point on a copy whose LINK_INIT repeats after half the NACK timer
test-rates:
	@rm -rf $(RATES_BAD_BUILD)
	@mkdir -p $(RATES_BAD_BUILD)/src
	@cp -r rtl $(DESIGN) $(RATES_BAD_BUILD)/src/
	@patch -p1 -s -d $(RATES_BAD_BUILD)/src < $(RATES_BAD_PATCH)
	@sed -i 's|"rtl/|"$(RATES_BAD_BUILD)/src/rtl/|' $(RATES_BAD_BUILD)/src/$(notdir $(DESIGN))
	@$(call rates_commands,bad:$(RATES_BAD_BUILD)/src/$(notdir $(DESIGN)),$(RATES_POINTS),fab_reset,$(RATES_BAD_BUILD)) \
	  > $(RATES_BAD_BUILD)/commands
	@xargs -P $(RATES_JOBS) -d '\n' -n 1 sh -c < $(RATES_BAD_BUILD)/commands || true
	@passed=0; \
	for log in $$(find $(RATES_BAD_BUILD)/bad -name '*.log' | sort); do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  error=$$(grep -m 1 'LINK_INIT repeated after' $$log | sed 's/^ERROR at [^:]*: //'); \
	  printf '%-22s %-11s %s\n' $$(basename $$(dirname $$log)) "$${verdict:-no verdict}" "$${error:-no LINK_INIT error}"; \
	  if [ "$$verdict" != "BENCH FAIL" ] || [ -z "$$error" ]; then passed=$$((passed + 1)); fi; \
	done; \
	points=$$(find $(RATES_BAD_BUILD)/bad -name '*.log' | wc -l); \
	if [ $$points -ne $(words $(RATES_POINTS)) ] || [ $$passed -ne 0 ]; then \
	  echo "$$passed of $$points rate points did not fail on the LINK_INIT repeat with $(RATES_BAD_PATCH)"; exit 1; fi; \
	echo "the fabric reset run fails on $(RATES_BAD_PATCH) at all $$points rate points, as it must"
