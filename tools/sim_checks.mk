# Simulator runs of the pulse check, the scan shift simulation and the four-state reset check.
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
# Latest arrival of scan_en at the scan flops in ns; empty takes the bench's figure
PULSE_SETTLE   ?=
# A settling time longer than the gap before the first capture pulse, which must fail
PULSE_SETTLE_BAD := 80

# Netlists: empty runs the RTL
PULSE_NETLIST  ?=
XCHECK_NETLIST ?=
SCAN_NETLIST   ?= build/flow/scan/scan.v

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
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) $(if $(PULSE_NETLIST),$(PULSE_NETLIST),$(RTL_FILES)) \
	  $(TESTS)/pulse/tb_pulse.sv -I $(CHECKS_BUILD)/pulse --top tb_pulse +seed=$(PULSE_SEED) \
	  $(if $(PULSE_SETTLE),+enable_settle_ns=$(PULSE_SETTLE)) > $(CHECKS_BUILD)/pulse/pulse.log 2>&1 || true
	@grep -v 'warning' $(CHECKS_BUILD)/pulse/pulse.log
	@$(call verdict,$(CHECKS_BUILD)/pulse/pulse.log,PULSE CHECK PASS)

pulse-bad:
	@mkdir -p $(CHECKS_BUILD)/pulse_bad
	patch -s -o - rtl/niu_occ.sv $(OCC_BAD_PATCH) > $(CHECKS_BUILD)/pulse_bad/niu_occ.sv
	$(PYTHON) scripts/clock_probes.py -o $(CHECKS_BUILD)/pulse_bad/pulse_probes.svh
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) \
	  $(patsubst rtl/niu_occ.sv,$(CHECKS_BUILD)/pulse_bad/niu_occ.sv,$(RTL_FILES)) \
	  $(TESTS)/pulse/tb_pulse.sv -I $(CHECKS_BUILD)/pulse_bad --top tb_pulse > $(CHECKS_BUILD)/pulse_bad/pulse.log 2>&1 || true
	@grep '^FAIL\|CHECK' $(CHECKS_BUILD)/pulse_bad/pulse.log
	@$(call verdict,$(CHECKS_BUILD)/pulse_bad/pulse.log,PULSE CHECK FAIL)
	@echo "pulse check fails on $(OCC_BAD_PATCH), as it must"

pulse-settle-bad:
	@mkdir -p $(CHECKS_BUILD)/pulse_settle_bad
	$(PYTHON) scripts/clock_probes.py -o $(CHECKS_BUILD)/pulse_settle_bad/pulse_probes.svh
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) $(RTL_FILES) $(TESTS)/pulse/tb_pulse.sv \
	  -I $(CHECKS_BUILD)/pulse_settle_bad --top tb_pulse +enable_settle_ns=$(PULSE_SETTLE_BAD) \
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
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) $(1) tests/xcheck/tb_xcheck.sv --top tb_xcheck \
	  > $(2)/xcheck.log 2>&1 || true
	@grep -v 'warning' $(2)/xcheck.log
	$(SIM) $(SIM_OPTIONS) $(KIT_MODELS) $(SRAM_MODEL) $(1) tests/xcheck/tb_xcheck.sv --top tb_xcheck +x_payload \
	  > $(2)/xcheck_payload.log 2>&1 || true
	@grep -v 'warning' $(2)/xcheck_payload.log
endef

xcheck:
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
