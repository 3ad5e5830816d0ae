# Release 1.4's timer floor and ID in Poppy, and the sign-off bench check of its sources. Included by the Makefile
# after tools/sim_gating.mk, whose bench, rate and lockstep settings it shares.

METAL_CONFIG      ?= signoff/lonavala_niu_metal.toml
METAL_RUN_BUILD   ?= $(BUILD)/metal_run
METAL_RATES_BUILD ?= $(BUILD)/metal_rates
METAL_TIMEOUT     ?= 900
METAL_SIM_OPTIONS ?= --threads 2 --build-threads 2
METAL_RATED       := +host_period_ns=13.333 +period_ns=12.0
METAL_MUTANTS     := $(sort $(wildcard tests/cases/metal_*.patch))
METAL_FLOOR_ERROR := ^ERROR at .*: timer floor:
METAL_ERROR       := ^ERROR at .*: (timer floor:|ID reads)

# metal_sim BENCH_DESIGN RTL_DESIGN LOG PERIODS: the timer floor run of the bench in BENCH_DESIGN on the RTL in RTL_DESIGN
define metal_sim
	timeout $(METAL_TIMEOUT) $(BENCH_SIM) $(METAL_SIM_OPTIONS) $(BENCH_KIT) $(BENCH_LIBRARY) $(BENCH_MACROS) \
	  $$($(call rates_field,d["files"]) $(2)) $$($(call rates_field,d["bench"]["files"]) $(1)) \
	  --top $$($(call rates_field,[d["bench"]["top"]]) $(1)) +test=timer_floor $(4) > $(3) 2>&1 < /dev/null || true
endef

metal_verdict = $$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1)

.PHONY: metal-function metal-run metal-old test-metal metal-rates

# Lock, design and bench of release 1.4's configuration, on the patched copy
metal-function: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/metal_function

# Release 1.4 at the rated clocks: must pass, and must reach the figures at the end of the run
metal-run: $(METAL_DESIGN)
	@mkdir -p $(METAL_RUN_BUILD)
	$(call metal_sim,$(METAL_DESIGN),$(METAL_DESIGN),$(METAL_RUN_BUILD)/timer_floor.log,$(METAL_RATED))
	@grep -E '^timer floor: .*(stored|after the fabric reset|offsets)|^ERROR' $(METAL_RUN_BUILD)/timer_floor.log | head -n 24
	@verdict=$(call metal_verdict,$(METAL_RUN_BUILD)/timer_floor.log); \
	  echo "timer floor run on release 1.4: $${verdict:-no verdict}"; \
	  grep -q '^timer floor: offsets' $(METAL_RUN_BUILD)/timer_floor.log || { echo "the run did not reach its end"; exit 1; }; \
	  test "$$verdict" = "BENCH PASS"

# Release 1.4's bench on release 1.2's RTL at the rated clocks: must fail on the floor
metal-old: $(WINDOW_DESIGN) $(METAL_DESIGN)
	@mkdir -p $(METAL_RUN_BUILD)
	$(call metal_sim,$(METAL_DESIGN),$(WINDOW_DESIGN),$(METAL_RUN_BUILD)/timer_floor_1.2.log,$(METAL_RATED))
	@verdict=$(call metal_verdict,$(METAL_RUN_BUILD)/timer_floor_1.2.log); \
	  error=$$(grep -m 1 -E '$(METAL_FLOOR_ERROR)' $(METAL_RUN_BUILD)/timer_floor_1.2.log); \
	  echo "timer floor run on release 1.2: $${verdict:-no verdict}"; \
	  grep -m 1 -E '^ERROR at .*: ID reads' $(METAL_RUN_BUILD)/timer_floor_1.2.log; \
	  echo "$${error:-no timer floor error}"; \
	  if [ "$$verdict" != "BENCH FAIL" ] || [ -z "$$error" ]; then \
	    echo "the timer floor run must fail on release 1.2's RTL with a timer floor error"; exit 1; fi; \
	  echo "the timer floor run fails on release 1.2's RTL, as it must"

# Each mutant patch on a copy of release 1.4: the timer floor run must fail on the floor or the ID
test-metal: $(METAL_DESIGN)
	@test -n "$(METAL_MUTANTS)" || { echo "no tests/cases/metal_*.patch"; exit 1; }
	@mkdir -p $(METAL_RUN_BUILD)
	@passed=0; \
	for patch in $(METAL_MUTANTS); do \
	  name=$$(basename $$patch .patch); copy=$(METAL_RUN_BUILD)/$$name; log=$(METAL_RUN_BUILD)/$$name.log; \
	  rm -rf $$copy; cp -r $(METAL_SRC) $$copy; \
	  patch -p1 -s -d $$copy < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  sed -i 's|"$(METAL_SRC)/|"'$$copy'/|' $$copy/design.json; \
	  $(call metal_sim,$$copy/design.json,$$copy/design.json,$$log,$(METAL_RATED)); \
	  verdict=$(call metal_verdict,$$log); error=$$(grep -m 1 -E '$(METAL_ERROR)' $$log | sed 's/^ERROR at [^:]*: //'); \
	  printf '%-26s %-11s %s\n' $$name "$${verdict:-no verdict}" "$${error:-no timer floor or ID error}"; \
	  if [ "$$verdict" != "BENCH FAIL" ] || [ -z "$$error" ]; then passed=$$((passed + 1)); fi; \
	done; \
	if [ $$passed -ne 0 ]; then echo "$$passed of $(words $(METAL_MUTANTS)) mutants did not fail the timer floor run"; \
	  exit 1; fi; \
	echo "the timer floor run fails on all $(words $(METAL_MUTANTS)) mutant patches, as it must"

# Every run of release 1.4's design description and the root-gate bench's runs at the seven rate pairs, all of which
# must pass, RATES_JOBS at a time
metal-rates: RATES_GATING_RELEASES := 1.4
metal-rates: $(METAL_DESIGN)
	@rm -rf $(METAL_RATES_BUILD)
	@mkdir -p $(METAL_RATES_BUILD)
	@$(call rates_commands,1.4:$(METAL_DESIGN),$(RATES_POINTS),,$(METAL_RATES_BUILD)) > $(METAL_RATES_BUILD)/commands
	@test $$(wc -l < $(METAL_RATES_BUILD)/commands) -eq $$(( $(words $(RATES_POINTS)) * \
	  ($$($(rates_runs) $(METAL_DESIGN) | wc -l) + $(words $(RATES_GATING_RUNS))) )) \
	  || { echo "wrong number of rate runs in $(METAL_RATES_BUILD)/commands"; exit 1; }
	$(call rates_run,$(METAL_RATES_BUILD)/commands,$(METAL_RATES_BUILD))

# Lockstep comparison of release 1.4 with release 1.2, built as the comparison of releases 1.1 and 1.2 is. Release 1.4
# drives the ports, and its design.json gives the bench, the runs and the gating bench. Two exceptions: the ID read data
# on link_out_flit, and everything from the first write below 64 to a timer on (tests/lockstep/lonavala_niu_metal.sv).
METAL_LOCKSTEP_BUILD   ?= $(or $(BUILD),build)/lockstep_metal
METAL_LOCKSTEP_FROZEN  ?= $(WINDOW_DESIGN)
METAL_LOCKSTEP_DESIGN  ?= $(METAL_DESIGN)
METAL_LOCKSTEP_SRC     := $(dir $(METAL_LOCKSTEP_DESIGN))
METAL_LOCKSTEP_JOBS    ?= 4
METAL_LOCKSTEP_OPTIONS ?= --threads 1 --build-threads 1
METAL_LOCKSTEP_TIMEOUT ?= 900
METAL_LOCKSTEP_COMMON  := $(SRAM_MODEL) rtl/niu_pkg.sv tests/lockstep/lockstep_port.sv tests/lockstep/frozen_clock_gate.sv
# Runs that must write a timer below 64
METAL_LOCKSTEP_FLOOR   ?= config

# Bad inputs: an ACK one cycle late must give a reported difference in every bench run, another ID a difference in
# the configuration run, and a floor that stores 128 an unexplained timer write there
METAL_LOCKSTEP_LATE_PATCH   := tests/cases/lockstep_metal_ack_late.patch
METAL_LOCKSTEP_ID_PATCH     := tests/cases/lockstep_metal_id_other.patch
METAL_LOCKSTEP_STORED_PATCH := tests/cases/lockstep_metal_forced_128.patch

metal_lockstep_field = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join($(1)))'

$(METAL_LOCKSTEP_BUILD)/frozen/files.f: $(METAL_LOCKSTEP_FROZEN) tests/lockstep/rename_modules.py
	cmp rtl/niu_pkg.sv $$($(call metal_lockstep_field,d["files"]) $< | grep '/niu_pkg.sv$$')
	rm -rf $(@D)
	$(LOCKSTEP_RENAME) --prefix frozen_ --cell sky130_fd_sc_hd__dlclkp_1 --out $(@D) --list $@ \
	  $$($(call metal_lockstep_field,d["files"]) $<)

$(METAL_LOCKSTEP_BUILD)/patched/files.f: $(METAL_LOCKSTEP_DESIGN) tests/lockstep/rename_modules.py
	cmp rtl/niu_pkg.sv $$($(call metal_lockstep_field,d["files"]) $< | grep '/niu_pkg.sv$$')
	rm -rf $(@D)
	$(LOCKSTEP_RENAME) --prefix patched_ --out $(@D) --list $@ $$($(call metal_lockstep_field,d["files"]) $<)

$(METAL_LOCKSTEP_BUILD)/%/files.f: $(METAL_LOCKSTEP_BUILD)/patched/files.f tests/cases/%.patch
	rm -rf $(@D)
	cp -r $(METAL_LOCKSTEP_BUILD)/patched $(@D)
	patch -p2 -s -d $(@D) < tests/cases/$*.patch
	sed 's|/patched/|/$*/|' $< > $@

# metal_lockstep_runs COPY_LIST LOG_FOLDER TESTS: runs against the given release 1.4 copy, METAL_LOCKSTEP_JOBS at a
# time. TESTS, when given, keeps only the bench runs of those tests. A run passes when the simulator exits 0, the
# bench's last verdict is PASS and the comparison's is LOCKSTEP PASS, or LOCKSTEP FLOOR. A run of METAL_LOCKSTEP_FLOOR
# gets +lockstep_floor and fails without a timer write below 64, and each of them must be listed.
define metal_lockstep_runs
	@rm -rf $(2)
	@mkdir -p $(2)
	@: > $(2)/runs; : > $(2)/commands
	@bench_files="$$($(call metal_lockstep_field,d["bench"]["files"]) $(METAL_LOCKSTEP_DESIGN) | tr '\n' ' ')"; \
	add_run() { \
	  name=$$1; top=$$2; bench=$$3; shift 3; \
	  echo "$$name" >> $(2)/runs; \
	  echo "$$name timeout $(METAL_LOCKSTEP_TIMEOUT) $(SIM) $(METAL_LOCKSTEP_OPTIONS) $(LOCKSTEP_KIT) $(METAL_LOCKSTEP_COMMON)" \
	    $$(cat $(METAL_LOCKSTEP_BUILD)/frozen/files.f $(1)) tests/lockstep/lonavala_niu_metal.sv $$bench --top $$top $$* \
	    "> $(2)/$$name.log 2>&1 < /dev/null" >> $(2)/commands; \
	}; \
	$(call metal_lockstep_field,d["bench"]["plusargs"]) $(METAL_LOCKSTEP_DESIGN) > $(2)/plusargs; \
	while read -r args; do \
	  test=$${args#+test=}; test=$${test%% *}; \
	  if [ -n "$(3)" ] && ! echo " $(3) " | grep -q " $$test "; then continue; fi; \
	  floor=; if echo " $(METAL_LOCKSTEP_FLOOR) " | grep -q " $$test "; then floor=+lockstep_floor; fi; \
	  add_run $$(echo "$$args" | sed -e 's/+test=//' -e 's/+//g' -e 's/ /_/g' -e 's/=/-/g') tb_lonavala_niu \
	    "-y model +libext+.sv $$bench_files" $$args $$floor +period_ns=12.0; \
	done < $(2)/plusargs; \
	if [ -z "$(3)" ]; then \
	  for test in idle resets; do \
	    add_run gating_$$test tb_lonavala_niu_gating "$(LOCKSTEP_MODEL) $(METAL_LOCKSTEP_SRC)tb/tb_lonavala_niu_gating.sv" \
	      +test=$$test +period_ns=12.0; \
	  done; \
	  xcheck=$(METAL_LOCKSTEP_SRC)tests/xcheck/tb_xcheck.sv; \
	  add_run xcheck tb_xcheck $$xcheck; \
	  add_run xcheck_payload tb_xcheck $$xcheck +x_payload; \
	  for seed in $(LOCKSTEP_SEEDS); do \
	    add_run xcheck_random_$$seed tb_xcheck $$xcheck --two-state=random:$$seed --two-state-module lonavala_niu \
	      --two-state-no-assert +reset_edges=2; \
	  done; \
	fi
	@echo "$$(wc -l < $(2)/commands) runs, $(METAL_LOCKSTEP_JOBS) at a time"
	@begin=$$(date +%s.%N); \
	xargs -r -P $(METAL_LOCKSTEP_JOBS) -d '\n' -n 1 sh -c 'name=$${0%% *}; start=$$(date +%s.%N); sh -c "$${0#* }"; \
	  echo $$? $$(echo "$$(date +%s.%N) - $$start" | bc) > $(2)/$$name.status' < $(2)/commands || true; \
	printf '%-24s %-5s %-12s %-15s %s\n' run exit bench comparison seconds; \
	for name in $$(cat $(2)/runs); do \
	  log=$(2)/$$name.log; \
	  status=$$(cut -d' ' -f1 $(2)/$$name.status 2>/dev/null); seconds=$$(cut -d' ' -f2 $(2)/$$name.status 2>/dev/null); \
	  bench=$$(grep -E '^(BENCH|XCHECK) (PASS|FAIL)$$' $$log | tail -n 1); \
	  comparison=$$(grep -E '^LOCKSTEP (PASS|FLOOR|FAIL):' $$log | tail -n 1 | cut -d: -f1); \
	  flits=$$(sed -n 's/^LOCKSTEP \(PASS\|FLOOR\):.* \([0-9]*\) ID read flits$$/, \2 ID read flits/p' $$log); \
	  printf '%-24s %-5s %-12s %-15s %7.1f%s\n' $$name "$${status:-none}" "$${bench:-no verdict}" \
	    "$${comparison:-no comparison}" "$${seconds:-0}" "$$flits"; \
	  grep -E '^LOCKSTEP TIMER' $$log | sed 's/^/    /'; \
	  if [ "$$status" != 0 ] || [ "$${bench#* }" != PASS ] || \
	     { [ "$$comparison" != "LOCKSTEP PASS" ] && [ "$$comparison" != "LOCKSTEP FLOOR" ]; }; then \
	    echo $$name >> $(2)/failed; \
	    grep -E '^LOCKSTEP FAIL' $$log | sed 's/^/    /'; \
	    grep -E '^LOCKSTEP DIFFERENCE|^ERROR|^FAIL|error' $$log | grep -v warning | head -n 6 | sed 's/^/    /'; \
	  fi; \
	done; \
	printf 'total %0.1f s\n' $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	for test in $(METAL_LOCKSTEP_FLOOR); do \
	  grep -qE "^\+test=$$test( |$$)" $(2)/plusargs || { echo "release 1.4's design.json lists no run $$test"; \
	    echo "$$test (not listed)" >> $(2)/failed; }; \
	done; \
	if [ -s $(2)/failed ]; then echo "LOCKSTEP FAIL: $$(tr '\n' ' ' < $(2)/failed)"; exit 1; fi; \
	echo "LOCKSTEP PASS"
endef

.PHONY: lockstep-metal lockstep-metal-bad test-lockstep-metal

lockstep-metal: $(METAL_LOCKSTEP_BUILD)/frozen/files.f $(METAL_LOCKSTEP_BUILD)/patched/files.f
	$(call metal_lockstep_runs,$(METAL_LOCKSTEP_BUILD)/patched/files.f,$(METAL_LOCKSTEP_BUILD)/runs,)

# One bad copy (METAL_LOCKSTEP_BAD, a patch name) over the runs of METAL_LOCKSTEP_BAD_TESTS, or over all runs
METAL_LOCKSTEP_BAD       ?= $(basename $(notdir $(METAL_LOCKSTEP_LATE_PATCH)))
METAL_LOCKSTEP_BAD_TESTS ?=

lockstep-metal-bad: $(METAL_LOCKSTEP_BUILD)/frozen/files.f $(METAL_LOCKSTEP_BUILD)/$(METAL_LOCKSTEP_BAD)/files.f
	$(call metal_lockstep_runs,$(METAL_LOCKSTEP_BUILD)/$(METAL_LOCKSTEP_BAD)/files.f,$(METAL_LOCKSTEP_BUILD)/$(METAL_LOCKSTEP_BAD)_runs,$(METAL_LOCKSTEP_BAD_TESTS))

# metal_lockstep_bad PATCH TESTS TEXT: the comparison must fail on the copy with PATCH, and every log of TESTS (all
# bench runs when empty) must hold a line that starts with TEXT
define metal_lockstep_bad
	@bad=$(basename $(notdir $(1))); runs=$(METAL_LOCKSTEP_BUILD)/$${bad}_runs; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory lockstep-metal-bad METAL_LOCKSTEP_BAD=$$bad \
	  METAL_LOCKSTEP_BAD_TESTS="$(2)"; then echo "lockstep-metal passed on $(1), but must fail"; exit 1; fi; \
	test -s $$runs/runs || { echo "no runs on $(1)"; exit 1; }; \
	checked=0; missing=0; \
	for name in $$(cat $$runs/runs); do \
	  case $$name in gating_*|xcheck*) continue;; esac; \
	  checked=$$((checked + 1)); \
	  grep -qs '^$(3)' $$runs/$$name.log || { echo "$$name: no line starting '$(3)'"; missing=$$((missing + 1)); }; \
	done; \
	grep -h '^$(3)' $$runs/*.log | head -n 2; \
	if [ $$checked -eq 0 ] || [ $$missing -ne 0 ]; then \
	  echo "lockstep-metal failed on $(1) without '$(3)' in each of its $$checked bench runs"; exit 1; fi; \
	echo "lockstep comparison fails on $(1) in $$checked bench runs, as it must"
endef

test-lockstep-metal: $(METAL_LOCKSTEP_DESIGN)
	$(call metal_lockstep_bad,$(METAL_LOCKSTEP_LATE_PATCH),,LOCKSTEP DIFFERENCE)
	$(call metal_lockstep_bad,$(METAL_LOCKSTEP_ID_PATCH),config,LOCKSTEP DIFFERENCE link_out_flit)
	$(call metal_lockstep_bad,$(METAL_LOCKSTEP_STORED_PATCH),config,LOCKSTEP FAIL: REPLAY_TIMEOUT written 0)
