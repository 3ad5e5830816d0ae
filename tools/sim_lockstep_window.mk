# Lockstep comparison of release 1.2 with release 1.1 in the simulator, up to the first start that release 1.2 holds for
# its window rule. Included by the Makefile after tools/sim_checks.mk, whose kit, model and rename settings it shares.
# Release 1.2's copy drives the ports, and its design.json gives the bench, the bench's runs and the gating bench.
# Runs: every bench run at the rated clocks, the gating bench's idle and resets runs, and the four-state check from
# unknown and from random start states. Needs both copies (make ready-src window-src).

WINDOW_LOCKSTEP_BUILD   ?= $(or $(BUILD),build)/lockstep_window
WINDOW_LOCKSTEP_FROZEN  ?= $(or $(BUILD),build)/ready_eco/src/design.json
WINDOW_LOCKSTEP_DESIGN  ?= $(or $(BUILD),build)/window_eco/src/design.json
WINDOW_LOCKSTEP_SRC     := $(dir $(WINDOW_LOCKSTEP_DESIGN))
WINDOW_LOCKSTEP_JOBS    ?= 4
WINDOW_LOCKSTEP_OPTIONS ?= --threads 1 --build-threads 1
WINDOW_LOCKSTEP_TIMEOUT ?= 900
WINDOW_LOCKSTEP_RENAME  := $(PYTHON) tests/lockstep/rename_modules.py --keep niu_pkg.sv
WINDOW_LOCKSTEP_COMMON  := $(SRAM_MODEL) rtl/niu_pkg.sv tests/lockstep/lockstep_port.sv tests/lockstep/frozen_clock_gate.sv
# Runs that must reach a start that release 1.2 holds and release 1.1 takes
WINDOW_LOCKSTEP_HELD    ?= link_errors

# Bad inputs. The first is a deliberate test bug outside the window rule, which must give a reported difference. The
# second puts release 1.2's margin back to release 1.1's, so the held runs must reach no held start.
WINDOW_LOCKSTEP_LATE_PATCH   := tests/cases/lockstep_ack_late.patch
WINDOW_LOCKSTEP_MARGIN_PATCH := tests/cases/lockstep_margin_four.patch

window_lockstep_field = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join($(1)))'

# Release 1.1 takes the frozen_ names and the renamed clock gate, so that the gating bench's probes count release 1.2
$(WINDOW_LOCKSTEP_BUILD)/frozen/files.f: $(WINDOW_LOCKSTEP_FROZEN) tests/lockstep/rename_modules.py
	cmp rtl/niu_pkg.sv $$($(call window_lockstep_field,d["files"]) $< | grep '/niu_pkg.sv$$')
	rm -rf $(@D)
	$(WINDOW_LOCKSTEP_RENAME) --prefix frozen_ --cell sky130_fd_sc_hd__dlclkp_1 --out $(@D) --list $@ \
	  $$($(call window_lockstep_field,d["files"]) $<)

$(WINDOW_LOCKSTEP_BUILD)/patched/files.f: $(WINDOW_LOCKSTEP_DESIGN) tests/lockstep/rename_modules.py
	cmp rtl/niu_pkg.sv $$($(call window_lockstep_field,d["files"]) $< | grep '/niu_pkg.sv$$')
	rm -rf $(@D)
	$(WINDOW_LOCKSTEP_RENAME) --prefix patched_ --out $(@D) --list $@ $$($(call window_lockstep_field,d["files"]) $<)

# A bad copy is release 1.2's renamed copy with one patch of tests/cases on top
$(WINDOW_LOCKSTEP_BUILD)/%/files.f: $(WINDOW_LOCKSTEP_BUILD)/patched/files.f tests/cases/%.patch
	rm -rf $(@D)
	cp -r $(WINDOW_LOCKSTEP_BUILD)/patched $(@D)
	patch -p2 -s -d $(@D) < tests/cases/$*.patch
	sed 's|/patched/|/$*/|' $< > $@

# window_lockstep_runs COPY_LIST LOG_FOLDER TESTS: runs against the given release 1.2 copy, WINDOW_LOCKSTEP_JOBS at a
# time. TESTS, when given, keeps only the bench runs of those tests and leaves out the other benches. A run passes when
# the simulator exits 0, the bench's last verdict is PASS and the comparison's is LOCKSTEP PASS, or LOCKSTEP HELD.
# A run of WINDOW_LOCKSTEP_HELD gets +lockstep_held and fails without a held start, and each of them must be listed.
define window_lockstep_runs
	@rm -rf $(2)
	@mkdir -p $(2)
	@: > $(2)/runs; : > $(2)/commands
	@bench_files="$$($(call window_lockstep_field,d["bench"]["files"]) $(WINDOW_LOCKSTEP_DESIGN) | tr '\n' ' ')"; \
	add_run() { \
	  name=$$1; top=$$2; bench=$$3; shift 3; \
	  echo "$$name" >> $(2)/runs; \
	  echo "$$name timeout $(WINDOW_LOCKSTEP_TIMEOUT) $(SIM) $(WINDOW_LOCKSTEP_OPTIONS) $(LOCKSTEP_KIT) $(WINDOW_LOCKSTEP_COMMON)" \
	    $$(cat $(WINDOW_LOCKSTEP_BUILD)/frozen/files.f $(1)) tests/lockstep/lonavala_niu_window.sv $$bench --top $$top $$* \
	    "> $(2)/$$name.log 2>&1 < /dev/null" >> $(2)/commands; \
	}; \
	$(call window_lockstep_field,d["bench"]["plusargs"]) $(WINDOW_LOCKSTEP_DESIGN) > $(2)/plusargs; \
	while read -r args; do \
	  test=$${args#+test=}; test=$${test%% *}; \
	  if [ -n "$(3)" ] && ! echo " $(3) " | grep -q " $$test "; then continue; fi; \
	  held=; if echo " $(WINDOW_LOCKSTEP_HELD) " | grep -q " $$test "; then held=+lockstep_held; fi; \
	  add_run $$(echo "$$args" | sed -e 's/+test=//' -e 's/+//g' -e 's/ /_/g' -e 's/=/-/g') tb_lonavala_niu \
	    "-y model +libext+.sv $$bench_files" $$args $$held +period_ns=12.0; \
	done < $(2)/plusargs; \
	if [ -z "$(3)" ]; then \
	  for test in idle resets; do \
	    add_run gating_$$test tb_lonavala_niu_gating "$(LOCKSTEP_MODEL) $(WINDOW_LOCKSTEP_SRC)tb/tb_lonavala_niu_gating.sv" \
	      +test=$$test +period_ns=12.0; \
	  done; \
	  xcheck=$(WINDOW_LOCKSTEP_SRC)tests/xcheck/tb_xcheck.sv; \
	  add_run xcheck tb_xcheck $$xcheck; \
	  add_run xcheck_payload tb_xcheck $$xcheck +x_payload; \
	  for seed in $(LOCKSTEP_SEEDS); do \
	    add_run xcheck_random_$$seed tb_xcheck $$xcheck --two-state=random:$$seed --two-state-module lonavala_niu \
	      --two-state-no-assert +reset_edges=2; \
	  done; \
	fi
	@echo "$$(wc -l < $(2)/commands) runs, $(WINDOW_LOCKSTEP_JOBS) at a time"
	@begin=$$(date +%s.%N); \
	xargs -r -P $(WINDOW_LOCKSTEP_JOBS) -d '\n' -n 1 sh -c 'name=$${0%% *}; start=$$(date +%s.%N); sh -c "$${0#* }"; \
	  echo $$? $$(echo "$$(date +%s.%N) - $$start" | bc) > $(2)/$$name.status' < $(2)/commands || true; \
	printf '%-24s %-5s %-12s %-14s %s\n' run exit bench comparison seconds; \
	for name in $$(cat $(2)/runs); do \
	  log=$(2)/$$name.log; \
	  status=$$(cut -d' ' -f1 $(2)/$$name.status 2>/dev/null); seconds=$$(cut -d' ' -f2 $(2)/$$name.status 2>/dev/null); \
	  bench=$$(grep -E '^(BENCH|XCHECK) (PASS|FAIL)$$' $$log | tail -n 1); \
	  comparison=$$(grep -E '^LOCKSTEP (PASS|HELD|FAIL):' $$log | tail -n 1 | cut -d: -f1); \
	  over=$$(sed -n 's/^LOCKSTEP HELD:.* by \(-*[0-9]*\) flits$$/, 1.1 passes 508 by \1 flits/p' $$log); \
	  printf '%-24s %-5s %-12s %-14s %7.1f%s\n' $$name "$${status:-none}" "$${bench:-no verdict}" \
	    "$${comparison:-no comparison}" "$${seconds:-0}" "$$over"; \
	  grep -E '^LOCKSTEP WINDOW' $$log | sed 's/^/    /'; \
	  if [ "$$status" != 0 ] || [ "$${bench#* }" != PASS ] || \
	     { [ "$$comparison" != "LOCKSTEP PASS" ] && [ "$$comparison" != "LOCKSTEP HELD" ]; }; then \
	    echo $$name >> $(2)/failed; \
	    grep -E '^LOCKSTEP FAIL' $$log | sed 's/^/    /'; \
	    grep -E '^LOCKSTEP DIFFERENCE|^ERROR|^FAIL|error' $$log | grep -v warning | head -n 6 | sed 's/^/    /'; \
	  fi; \
	done; \
	printf 'total %0.1f s\n' $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	for test in $(WINDOW_LOCKSTEP_HELD); do \
	  grep -qE "^\+test=$$test( |$$)" $(2)/plusargs || { echo "release 1.2's design.json lists no run $$test"; \
	    echo "$$test (not listed)" >> $(2)/failed; }; \
	done; \
	if [ -s $(2)/failed ]; then echo "LOCKSTEP FAIL: $$(tr '\n' ' ' < $(2)/failed)"; exit 1; fi; \
	echo "LOCKSTEP PASS"
endef

.PHONY: lockstep-window lockstep-window-bad test-lockstep-window

lockstep-window: $(WINDOW_LOCKSTEP_BUILD)/frozen/files.f $(WINDOW_LOCKSTEP_BUILD)/patched/files.f
	$(call window_lockstep_runs,$(WINDOW_LOCKSTEP_BUILD)/patched/files.f,$(WINDOW_LOCKSTEP_BUILD)/runs,)

# One bad copy (WINDOW_LOCKSTEP_BAD, a patch name) over the runs of WINDOW_LOCKSTEP_BAD_TESTS, or over all runs
WINDOW_LOCKSTEP_BAD       ?= $(basename $(notdir $(WINDOW_LOCKSTEP_LATE_PATCH)))
WINDOW_LOCKSTEP_BAD_TESTS ?=

lockstep-window-bad: $(WINDOW_LOCKSTEP_BUILD)/frozen/files.f $(WINDOW_LOCKSTEP_BUILD)/$(WINDOW_LOCKSTEP_BAD)/files.f
	$(call window_lockstep_runs,$(WINDOW_LOCKSTEP_BUILD)/$(WINDOW_LOCKSTEP_BAD)/files.f,$(WINDOW_LOCKSTEP_BUILD)/$(WINDOW_LOCKSTEP_BAD)_runs,$(WINDOW_LOCKSTEP_BAD_TESTS))

# Both bad inputs must fail: the late ACK with a reported difference, and the old margin because each held run reaches
# no held start
test-lockstep-window: $(WINDOW_LOCKSTEP_DESIGN)
	@late=$(basename $(notdir $(WINDOW_LOCKSTEP_LATE_PATCH))); \
	if $(MAKE) --no-print-directory lockstep-window-bad WINDOW_LOCKSTEP_BAD=$$late; then \
	  echo "lockstep-window passed on $(WINDOW_LOCKSTEP_LATE_PATCH), but must fail"; exit 1; fi; \
	grep -h '^LOCKSTEP DIFFERENCE' $(WINDOW_LOCKSTEP_BUILD)/$${late}_runs/*.log | head -n 3; \
	grep -qs '^LOCKSTEP DIFFERENCE' $(WINDOW_LOCKSTEP_BUILD)/$${late}_runs/*.log \
	  || { echo "lockstep-window failed on $(WINDOW_LOCKSTEP_LATE_PATCH) without a reported difference"; exit 1; }; \
	echo "lockstep comparison fails on $(WINDOW_LOCKSTEP_LATE_PATCH), as it must"
	@margin=$(basename $(notdir $(WINDOW_LOCKSTEP_MARGIN_PATCH))); runs=$(WINDOW_LOCKSTEP_BUILD)/$${margin}_runs; \
	for test in $(WINDOW_LOCKSTEP_HELD); do \
	  $(call window_lockstep_field,d["bench"]["plusargs"]) $(WINDOW_LOCKSTEP_DESIGN) | grep -qE "^\+test=$$test( |$$)" \
	    || { echo "release 1.2's design.json lists no run $$test yet, so $(WINDOW_LOCKSTEP_MARGIN_PATCH) cannot be shown failing"; \
	         exit 1; }; \
	done; \
	if $(MAKE) --no-print-directory lockstep-window-bad WINDOW_LOCKSTEP_BAD=$$margin \
	  WINDOW_LOCKSTEP_BAD_TESTS="$(WINDOW_LOCKSTEP_HELD)"; then \
	  echo "lockstep-window passed on $(WINDOW_LOCKSTEP_MARGIN_PATCH), but must fail"; exit 1; fi; \
	for test in $(WINDOW_LOCKSTEP_HELD); do \
	  grep -h '^LOCKSTEP FAIL:.*held no start' $$runs/$$test*.log \
	    || { echo "run $$test did not fail for want of a held start on $(WINDOW_LOCKSTEP_MARGIN_PATCH)"; exit 1; }; \
	done; \
	echo "lockstep comparison fails on $(WINDOW_LOCKSTEP_MARGIN_PATCH), as it must"
