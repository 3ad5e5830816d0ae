# The window run of release 1.2's bench in Poppy: on release 1.2, on release 1.1's RTL and on the mutant patches of
# the window margin. Included by the Makefile after tools/sim_rates.mk.

WINDOW_RUN_BUILD ?= $(BUILD)/window_run
WINDOW_TIMEOUT   ?= 900
WINDOW_RATED     := +host_period_ns=13.333 +period_ns=12.0
WINDOW_MUTANTS   := $(sort $(wildcard tests/cases/window_*.patch))
WINDOW_ERROR     := ^ERROR at .*: window: .* over 508$$

# window_sim BENCH_DESIGN RTL_DESIGN LOG PERIODS: the window run of the bench in BENCH_DESIGN on the RTL in RTL_DESIGN
define window_sim
	timeout $(WINDOW_TIMEOUT) $(BENCH_SIM) $(RATES_SIM_OPTIONS) $(BENCH_KIT) $(BENCH_LIBRARY) $(BENCH_MACROS) \
	  $$($(call rates_field,d["files"]) $(2)) $$($(call rates_field,d["bench"]["files"]) $(1)) \
	  --top $$($(call rates_field,[d["bench"]["top"]]) $(1)) +test=window $(4) > $(3) 2>&1 < /dev/null || true
endef

window_verdict = $$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1)

.PHONY: window-run window-old test-window window-rates

# Release 1.2 at the rated clocks: must pass
window-run: $(WINDOW_DESIGN)
	@mkdir -p $(WINDOW_RUN_BUILD)
	$(call window_sim,$(WINDOW_DESIGN),$(WINDOW_DESIGN),$(WINDOW_RUN_BUILD)/window.log,$(WINDOW_RATED))
	@grep -E '^window: (full at|a packet that fits)|^ERROR|flits sent and not acknowledged' $(WINDOW_RUN_BUILD)/window.log | head -n 20
	@verdict=$(call window_verdict,$(WINDOW_RUN_BUILD)/window.log); \
	  echo "window run on release 1.2: $${verdict:-no verdict}"; test "$$verdict" = "BENCH PASS"

# Release 1.2's bench on release 1.1's RTL at the rated clocks: must fail on the 508 bound
window-old: $(READY_DESIGN) $(WINDOW_DESIGN)
	@mkdir -p $(WINDOW_RUN_BUILD)
	$(call window_sim,$(WINDOW_DESIGN),$(READY_DESIGN),$(WINDOW_RUN_BUILD)/window_1.1.log,$(WINDOW_RATED))
	@verdict=$(call window_verdict,$(WINDOW_RUN_BUILD)/window_1.1.log); \
	  error=$$(grep -m 1 -E '$(WINDOW_ERROR)' $(WINDOW_RUN_BUILD)/window_1.1.log); \
	  echo "window run on release 1.1: $${verdict:-no verdict}"; echo "$${error:-no window error}"; \
	  if [ "$$verdict" != "BENCH FAIL" ] || [ -z "$$error" ]; then \
	    echo "the window run must fail on release 1.1's RTL with a start over 508"; exit 1; fi; \
	  echo "the window run fails on release 1.1's RTL, as it must"

# Each mutant patch on a copy of release 1.2: the window run must fail on the 508 bound
test-window: $(WINDOW_DESIGN)
	@test -n "$(WINDOW_MUTANTS)" || { echo "no tests/cases/window_*.patch"; exit 1; }
	@mkdir -p $(WINDOW_RUN_BUILD)
	@passed=0; \
	for patch in $(WINDOW_MUTANTS); do \
	  name=$$(basename $$patch .patch); copy=$(WINDOW_RUN_BUILD)/$$name; log=$(WINDOW_RUN_BUILD)/$$name.log; \
	  rm -rf $$copy; cp -r $(WINDOW_SRC) $$copy; \
	  patch -p1 -s -d $$copy < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  sed -i 's|"$(WINDOW_SRC)/|"'$$copy'/|' $$copy/design.json; \
	  $(call window_sim,$$copy/design.json,$$copy/design.json,$$log,$(WINDOW_RATED)); \
	  verdict=$(call window_verdict,$$log); error=$$(grep -m 1 -E '$(WINDOW_ERROR)' $$log); \
	  printf '%-26s %-11s %s\n' $$name "$${verdict:-no verdict}" "$${error:-no window error}"; \
	  if [ "$$verdict" != "BENCH FAIL" ] || [ -z "$$error" ]; then passed=$$((passed + 1)); fi; \
	done; \
	if [ $$passed -ne 0 ]; then echo "$$passed of $(words $(WINDOW_MUTANTS)) mutants did not fail the window run on the 508 bound"; \
	  exit 1; fi; \
	echo "the window run fails on all $(words $(WINDOW_MUTANTS)) mutant patches, as it must"

# Release 1.2 at every rate pair, RATES_JOBS runs at a time
window-rates: $(WINDOW_DESIGN)
	@mkdir -p $(WINDOW_RUN_BUILD)/rates
	@rm -f $(WINDOW_RUN_BUILD)/rates/*.log
	@files="$$($(call rates_field,d["files"] + d["bench"]["files"]) $(WINDOW_DESIGN))"; \
	  top="$$($(call rates_field,[d["bench"]["top"]]) $(WINDOW_DESIGN))"; \
	  for point in $(RATES_POINTS); do \
	    fab=$${point%/*}; host=$${point#*/}; \
	    echo "timeout $(WINDOW_TIMEOUT) $(BENCH_SIM) $(RATES_SIM_OPTIONS) $(BENCH_KIT) $(BENCH_LIBRARY) $(BENCH_MACROS) $$files --top $$top +test=window +host_period_ns=$$host +period_ns=$$fab > $(WINDOW_RUN_BUILD)/rates/f$${fab}_h$${host}.log 2>&1 < /dev/null"; \
	  done > $(WINDOW_RUN_BUILD)/rates/commands
	@xargs -P $(RATES_JOBS) -d '\n' -n 1 sh -c < $(WINDOW_RUN_BUILD)/rates/commands || true
	@failed=0; \
	for log in $$(ls $(WINDOW_RUN_BUILD)/rates/*.log); do \
	  verdict=$(call window_verdict,$$log); \
	  printf '%-22s %-11s %s\n' $$(basename $$log .log) "$${verdict:-no verdict}" \
	    "$$(grep -m 1 'flits sent and not acknowledged' $$log)"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	points=$$(ls $(WINDOW_RUN_BUILD)/rates/*.log | wc -l); \
	if [ $$points -ne $(words $(RATES_POINTS)) ] || [ $$failed -ne 0 ]; then \
	  echo "$$failed of $$points rate points failed the window run"; exit 1; fi; \
	echo "the window run passes at all $$points rate points"
