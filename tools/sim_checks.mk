# Simulator runs of the pulse check, the scan shift simulation, the four-state reset check and the lockstep
# comparison of the two releases.
# Included by the Makefile, or run alone from the checkout: make -f tools/sim_checks.mk pulse

SIM            ?= poppy sim
SIM_OPTIONS    ?= --threads 2 --build-threads 4
PYTHON         ?= python3
CHECKS_BUILD   ?= build/pulse
# Tests of release 1.1 come from the patched copy: TESTS=build/ready_eco/src/tests
TESTS          ?= tests

KIT_VERILOG    ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_MODELS     := -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODEL     ?= model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
RTL_FILES      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PULSE_SEED     ?= 1
# fab_clk period of the pulse runs in ns, a grade's own or the 83.3 MHz part's
PULSE_PERIOD   ?= 12.0
# Design whose RTL the pulse runs take when they run no netlist
PULSE_DESIGN   ?= design.json
PULSE_RTL      := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PULSE_DESIGN))
OCC_FILE       := $(filter %/niu_occ.sv,$(PULSE_RTL))
# Latest arrival of scan_en at the scan flops in ns; empty takes the bench's figure
PULSE_SETTLE   ?=
# A settling time longer than the gap before the first capture pulse, which must fail
PULSE_SETTLE_BAD := 80

# Netlists: empty runs the RTL
PULSE_NETLIST  ?=
XCHECK_NETLIST ?=
SCAN_NETLIST   ?= build/flow/scan/scan.v
# The four-state bench fixes fab_clk at 12.0 ns, so a grade runs a copy at its own period
XCHECK_PERIOD  ?=
XCHECK_BENCH   := $(if $(XCHECK_PERIOD),$(CHECKS_BUILD)/xcheck/tb_xcheck.sv,tests/xcheck/tb_xcheck.sv)

# Bad inputs, each of which must make its check fail
OCC_BAD_PATCH    := tests/cases/occ_three_pulses.patch
XCHECK_BAD_PATCH := tests/cases/axi_slave_no_skid_reset.patch
XCHECK_BAD_FILE  := rtl/niu_axi_slave.sv
SCAN_TINY        := tests/cases/scan_tiny.v
SCAN_BAD_PATCH   := tests/cases/scan_tiny_no_shift.patch

# verdict LOG TEXT: the last verdict line of the run must be TEXT
verdict = grep -E 'CHECK (PASS|FAIL)$$' $(1) | tail -n 1 | grep -qx '$(2)'

.PHONY: sim-checks pulse pulse-bad pulse-settle-bad scan scan-tiny scan-bad xcheck xcheck-bad

sim-checks: pulse pulse-bad pulse-settle-bad scan-tiny scan-bad xcheck xcheck-bad

# Pulse check
pulse:
	@mkdir -p $(CHECKS_BUILD)/pulse
	$(PYTHON) scripts/clock_probes.py $(if $(PULSE_NETLIST),--netlist $(PULSE_NETLIST) --cells $(SRAM_MODEL)) \
	  -o $(CHECKS_BUILD)/pulse/pulse_probes.svh || { echo "PULSE CHECK FAIL"; exit 1; }
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) $(if $(PULSE_NETLIST),$(PULSE_NETLIST),$(PULSE_RTL)) \
	  $(TESTS)/pulse/tb_pulse.sv -I $(CHECKS_BUILD)/pulse --top tb_pulse +seed=$(PULSE_SEED) +fab_period_ns=$(PULSE_PERIOD) \
	  $(if $(PULSE_SETTLE),+enable_settle_ns=$(PULSE_SETTLE)) > $(CHECKS_BUILD)/pulse/pulse.log 2>&1 || true
	@grep -v 'warning' $(CHECKS_BUILD)/pulse/pulse.log
	@$(call verdict,$(CHECKS_BUILD)/pulse/pulse.log,PULSE CHECK PASS)

pulse-bad:
	@mkdir -p $(CHECKS_BUILD)/pulse_bad
	patch -s -o - $(OCC_FILE) $(OCC_BAD_PATCH) > $(CHECKS_BUILD)/pulse_bad/niu_occ.sv
	$(PYTHON) scripts/clock_probes.py -o $(CHECKS_BUILD)/pulse_bad/pulse_probes.svh
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) \
	  $(patsubst $(OCC_FILE),$(CHECKS_BUILD)/pulse_bad/niu_occ.sv,$(PULSE_RTL)) \
	  $(TESTS)/pulse/tb_pulse.sv -I $(CHECKS_BUILD)/pulse_bad --top tb_pulse +fab_period_ns=$(PULSE_PERIOD) \
	  > $(CHECKS_BUILD)/pulse_bad/pulse.log 2>&1 || true
	@grep '^FAIL\|CHECK' $(CHECKS_BUILD)/pulse_bad/pulse.log
	@$(call verdict,$(CHECKS_BUILD)/pulse_bad/pulse.log,PULSE CHECK FAIL)
	@echo "pulse check fails on $(OCC_BAD_PATCH) at $(PULSE_PERIOD) ns, as it must"

pulse-settle-bad:
	@mkdir -p $(CHECKS_BUILD)/pulse_settle_bad
	$(PYTHON) scripts/clock_probes.py -o $(CHECKS_BUILD)/pulse_settle_bad/pulse_probes.svh
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) $(PULSE_RTL) $(TESTS)/pulse/tb_pulse.sv \
	  -I $(CHECKS_BUILD)/pulse_settle_bad --top tb_pulse +enable_settle_ns=$(PULSE_SETTLE_BAD) +fab_period_ns=$(PULSE_PERIOD) \
	  > $(CHECKS_BUILD)/pulse_settle_bad/pulse.log 2>&1 || true
	@grep '^FAIL\|CHECK' $(CHECKS_BUILD)/pulse_settle_bad/pulse.log
	@$(call verdict,$(CHECKS_BUILD)/pulse_settle_bad/pulse.log,PULSE CHECK FAIL)
	@echo "pulse check fails with scan_en settling in $(PULSE_SETTLE_BAD) ns, as it must"

# Scan shift simulation
define scan_run
	@mkdir -p $(2)
	$(PYTHON) scripts/scan_chains.py $(1) --cells $(SRAM_MODEL) --json $(2)/chains.json \
	  --include $(2)/scan_chains.svh > $(2)/chains.txt || { cat $(2)/chains.txt; echo "SCAN CHECK FAIL" | tee $(2)/scan.log; }
	@cat $(2)/chains.txt
	@test -s $(2)/scan.log || { $(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) $(1) tests/scan/tb_scan.sv \
	  -I $(2) --top tb_scan > $(2)/scan.log 2>&1 || true; }
	@grep -v 'warning' $(2)/scan.log
endef

scan:
	@rm -f $(CHECKS_BUILD)/scan/scan.log
	@test -f $(SCAN_NETLIST) || { echo "no scan-stitched netlist at $(SCAN_NETLIST)"; echo "SCAN CHECK FAIL"; exit 1; }
	$(call scan_run,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan)
	@$(call verdict,$(CHECKS_BUILD)/scan/scan.log,SCAN CHECK PASS)

scan-tiny:
	@rm -f $(CHECKS_BUILD)/scan_tiny/scan.log
	$(call scan_run,$(SCAN_TINY),$(CHECKS_BUILD)/scan_tiny)
	@$(call verdict,$(CHECKS_BUILD)/scan_tiny/scan.log,SCAN CHECK PASS)

scan-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_bad
	@rm -f $(CHECKS_BUILD)/scan_bad/scan.log
	patch -s -o - $(SCAN_TINY) $(SCAN_BAD_PATCH) > $(CHECKS_BUILD)/scan_bad/scan_tiny.v
	$(call scan_run,$(CHECKS_BUILD)/scan_bad/scan_tiny.v,$(CHECKS_BUILD)/scan_bad)
	@$(call verdict,$(CHECKS_BUILD)/scan_bad/scan.log,SCAN CHECK FAIL)
	@echo "scan check fails on $(SCAN_BAD_PATCH), as it must"

# Four-state reset check, with payloads at zero and then unknown while VALID is low
define xcheck_run
	@mkdir -p $(2)
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) $(1) $(XCHECK_BENCH) --top tb_xcheck \
	  > $(2)/xcheck.log 2>&1 || true
	@grep -v 'warning' $(2)/xcheck.log
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) $(1) $(XCHECK_BENCH) --top tb_xcheck +x_payload \
	  > $(2)/xcheck_payload.log 2>&1 || true
	@grep -v 'warning' $(2)/xcheck_payload.log
endef

xcheck:
ifneq ($(XCHECK_PERIOD),)
	@mkdir -p $(dir $(XCHECK_BENCH))
	sed -E 's/^(  localparam realtime FAB_PERIOD  = )12\.0;$$/\1$(XCHECK_PERIOD);/' tests/xcheck/tb_xcheck.sv > $(XCHECK_BENCH)
	@grep -qx '  localparam realtime FAB_PERIOD  = $(XCHECK_PERIOD);' $(XCHECK_BENCH) \
	  || { echo "no fab_clk period of 12.0 ns to replace in tests/xcheck/tb_xcheck.sv"; echo "XCHECK FAIL"; exit 1; }
endif
	$(call xcheck_run,$(if $(XCHECK_NETLIST),$(XCHECK_NETLIST),$(RTL_FILES)),$(CHECKS_BUILD)/xcheck)
	@$(call verdict,$(CHECKS_BUILD)/xcheck/xcheck.log,XCHECK PASS)
	@$(call verdict,$(CHECKS_BUILD)/xcheck/xcheck_payload.log,XCHECK PASS)

xcheck-bad:
	@mkdir -p $(CHECKS_BUILD)/xcheck_bad
	patch -s -o - $(XCHECK_BAD_FILE) $(XCHECK_BAD_PATCH) > $(CHECKS_BUILD)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE))
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) \
	  $(patsubst $(XCHECK_BAD_FILE),$(CHECKS_BUILD)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE)),$(RTL_FILES)) \
	  tests/xcheck/tb_xcheck.sv --top tb_xcheck > $(CHECKS_BUILD)/xcheck_bad/xcheck.log 2>&1 || true
	@grep '^FAIL\|CHECK' $(CHECKS_BUILD)/xcheck_bad/xcheck.log
	@$(call verdict,$(CHECKS_BUILD)/xcheck_bad/xcheck.log,XCHECK FAIL)
	@echo "four-state check fails on $(XCHECK_BAD_PATCH), as it must"

# Lockstep comparison of release 1.0 and release 1.1 (functional mode only: scan_mode stays 0, and the gating
# bench's capture run is left out). Both copies run in one simulation under a wrapper named lonavala_niu, and
# every output port is compared continuously. Runs: every run of the top-level bench in release 1.1's design.json,
# the gating bench's idle and reset runs, and the four-state check, from unknown and from random start states.
# Needs release 1.1's copy (make ready-src), so it runs from the Makefile: make lockstep
LOCKSTEP_BUILD       ?= $(or $(BUILD),build)/lockstep
LOCKSTEP_DESIGN      ?= $(or $(BUILD),build)/ready_eco/src/design.json
LOCKSTEP_SRC         := $(dir $(LOCKSTEP_DESIGN))
LOCKSTEP_SIM_OPTIONS ?= --threads 1 --build-threads 4
LOCKSTEP_TIMEOUT     ?= 900
LOCKSTEP_SEEDS       ?= 1 2 3
# Deliberate test bugs that the comparison must find: a READY substitute a cycle late, and the
# rebuilt root gate enable without its wake term (a survivor of the sign-off mutant run)
LOCKSTEP_LATE_PATCHES := tests/cases/eco_ready_late.patch tests/cases/eco_gate_no_wake.patch
LOCKSTEP_LATE_PATCH  ?= $(firstword $(LOCKSTEP_LATE_PATCHES))
LOCKSTEP_LATE        ?= $(LOCKSTEP_BUILD)/$(basename $(notdir $(LOCKSTEP_LATE_PATCH)))
LOCKSTEP_KIT         := -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v
LOCKSTEP_COMMON      := $(SRAM_MODEL) rtl/niu_pkg.sv tests/lockstep/lockstep_port.sv tests/lockstep/frozen_clock_gate.sv
LOCKSTEP_MODEL       := model/niu_ref_pkg.sv model/niu_ref_fabric.sv model/niu_ref_axi_master.sv
LOCKSTEP_RENAME      := $(PYTHON) tests/lockstep/rename_modules.py --keep niu_pkg.sv

lockstep_field = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join($(1)))' $(LOCKSTEP_DESIGN)

$(LOCKSTEP_BUILD)/frozen/files.f: $(RTL_FILES) tests/lockstep/rename_modules.py
	$(LOCKSTEP_RENAME) --prefix frozen_ --cell sky130_fd_sc_hd__dlclkp_1 --out $(@D) --list $@ $(RTL_FILES)

$(LOCKSTEP_BUILD)/patched/files.f: $(LOCKSTEP_DESIGN) tests/lockstep/rename_modules.py
	cmp rtl/niu_pkg.sv $(LOCKSTEP_SRC)rtl/niu_pkg.sv
	rm -rf $(@D)
	$(LOCKSTEP_RENAME) --prefix patched_ --out $(@D) --list $@ $$($(call lockstep_field,d["files"]))

# The late copy is release 1.1's renamed copy with the deliberate test bug on top
$(LOCKSTEP_LATE)/files.f: $(LOCKSTEP_BUILD)/patched/files.f $(LOCKSTEP_LATE_PATCH)
	rm -rf $(@D)
	cp -r $(LOCKSTEP_BUILD)/patched $(@D)
	patch -p2 -s -d $(@D) < $(LOCKSTEP_LATE_PATCH)
	sed 's|/patched/|/$(notdir $(LOCKSTEP_LATE))/|' $< > $@

# lockstep_runs COPY_LIST LOG_FOLDER: every run against the given release 1.1 copy; a run passes when the simulator
# exits 0, the bench's own last verdict is PASS and the comparison's is LOCKSTEP PASS
define lockstep_runs
	@mkdir -p $(2)
	@rm -f $(2)/failed
	@run() { \
	  name=$$1; top=$$2; bench=$$3; shift 3; \
	  start=$$(date +%s.%N); \
	  timeout $(LOCKSTEP_TIMEOUT) $(SIM) $(LOCKSTEP_SIM_OPTIONS) $(LOCKSTEP_KIT) $(LOCKSTEP_COMMON) \
	    $$(cat $(LOCKSTEP_BUILD)/frozen/files.f $(1)) tests/lockstep/lonavala_niu.sv $$bench --top $$top "$$@" \
	    > $(2)/$$name.log 2>&1 < /dev/null; \
	  status=$$?; \
	  bench_verdict=$$(grep -E '^(BENCH|XCHECK) (PASS|FAIL)$$' $(2)/$$name.log | tail -n 1); \
	  lockstep_verdict=$$(grep -E '^LOCKSTEP (PASS|FAIL)' $(2)/$$name.log | tail -n 1 | cut -d: -f1); \
	  printf '%-28s exit %-3s %-13s %-14s %6.1f s\n' $$name $$status "$${bench_verdict:-no verdict}" \
	    "$${lockstep_verdict:-no comparison}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -ne 0 ] || [ "$${bench_verdict#* }" != PASS ] || [ "$$lockstep_verdict" != "LOCKSTEP PASS" ]; then \
	    echo $$name >> $(2)/failed; \
	    grep -E '^LOCKSTEP DIFFERENCE|^ERROR|^FAIL|error' $(2)/$$name.log | grep -v warning | head -n 8 | sed 's/^/    /'; \
	  fi; \
	}; \
	begin=$$(date +%s.%N); \
	bench_files="$$($(call lockstep_field,d["bench"]["files"]) | tr '\n' ' ')"; \
	$(call lockstep_field,d["bench"]["plusargs"]) | while read -r args; do \
	  run $$(echo "$$args" | sed -e 's/+test=//' -e 's/+//g' -e 's/ /_/g' -e 's/=/-/g') tb_lonavala_niu "-y model +libext+.sv $$bench_files" \
	    $$args +period_ns=12.0; \
	done; \
	for test in idle resets; do \
	  run gating_$$test tb_lonavala_niu_gating "$(LOCKSTEP_MODEL) $(LOCKSTEP_SRC)tb/tb_lonavala_niu_gating.sv" \
	    +test=$$test +period_ns=12.0; \
	done; \
	run xcheck tb_xcheck tests/xcheck/tb_xcheck.sv; \
	run xcheck_payload tb_xcheck tests/xcheck/tb_xcheck.sv +x_payload; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  run xcheck_random_$$seed tb_xcheck tests/xcheck/tb_xcheck.sv --two-state=random:$$seed \
	    --two-state-module lonavala_niu --two-state-no-assert +reset_edges=2; \
	done; \
	printf 'total %0.1f s\n' $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	if [ -s $(2)/failed ]; then echo "LOCKSTEP FAIL: $$(tr '\n' ' ' < $(2)/failed)"; exit 1; fi; \
	echo "LOCKSTEP PASS"
endef

.PHONY: lockstep lockstep-late test-lockstep

lockstep: $(LOCKSTEP_BUILD)/frozen/files.f $(LOCKSTEP_BUILD)/patched/files.f
	$(call lockstep_runs,$(LOCKSTEP_BUILD)/patched/files.f,$(LOCKSTEP_BUILD)/runs)

# Must fail: release 1.1 with one deliberate test bug (LOCKSTEP_LATE_PATCH)
lockstep-late: $(LOCKSTEP_BUILD)/frozen/files.f $(LOCKSTEP_LATE)/files.f
	$(call lockstep_runs,$(LOCKSTEP_LATE)/files.f,$(LOCKSTEP_LATE)_runs)

test-lockstep:
	@for patch in $(LOCKSTEP_LATE_PATCHES); do \
	  late=$(LOCKSTEP_BUILD)/$$(basename $$patch .patch); \
	  if $(MAKE) --no-print-directory lockstep-late LOCKSTEP_LATE_PATCH=$$patch; then \
	    echo "lockstep-late passed on $$patch, but must fail"; exit 1; fi; \
	  grep -h '^LOCKSTEP DIFFERENCE' $${late}_runs/*.log | head -n 3; \
	  grep -qs '^LOCKSTEP DIFFERENCE' $${late}_runs/*.log \
	    || { echo "lockstep-late failed on $$patch without a reported difference"; exit 1; }; \
	  echo "lockstep comparison fails on $$patch, as it must"; \
	done

# The bench's READY-fall run must fail on release 1.1 with READY held one cycle past what the slices accept
READY_FALL_BAD_PATCH := tests/cases/eco_ready_fall_lost.patch
READY_FALL_BAD       := $(LOCKSTEP_BUILD)/ready_fall_bad

.PHONY: test-ready-fall

test-ready-fall: $(LOCKSTEP_DESIGN)
	rm -rf $(READY_FALL_BAD)
	mkdir -p $(READY_FALL_BAD)
	cp -r $(LOCKSTEP_SRC)rtl $(READY_FALL_BAD)/
	patch -p1 -s -d $(READY_FALL_BAD) < $(READY_FALL_BAD_PATCH)
	$(SIM) $(LOCKSTEP_SIM_OPTIONS) $(LOCKSTEP_KIT) -y model +libext+.sv $(SRAM_MODEL) \
	  $$($(call lockstep_field,d["files"]) | sed 's|^$(LOCKSTEP_SRC)rtl/|$(READY_FALL_BAD)/rtl/|') \
	  $$($(call lockstep_field,d["bench"]["files"])) --top tb_lonavala_niu +test=ready_fall +period_ns=12.0 \
	  > $(READY_FALL_BAD)/ready_fall.log 2>&1 < /dev/null || true
	@grep -E '^ERROR' $(READY_FALL_BAD)/ready_fall.log | head -n 3
	@grep -qE '^ERROR.*READY-fall case' $(READY_FALL_BAD)/ready_fall.log \
	  || { echo "the READY-fall run did not run its cases"; exit 1; }
	@grep -E '^BENCH (PASS|FAIL)$$' $(READY_FALL_BAD)/ready_fall.log | tail -n 1 | grep -qx 'BENCH FAIL' \
	  || { echo "the READY-fall run passed on $(READY_FALL_BAD_PATCH), but must fail"; exit 1; }
	@echo "READY-fall run fails on $(READY_FALL_BAD_PATCH), as it must"
