# Clock tree, routing and ECO with laypnr, GDS and picture with KLayout, and the clock and
# power checks. Included by the Makefile, or run alone on a placed checkpoint:
#   make -f tools/backend.mk BUILD=DIR KIT=DIR cts route eco gds clock-check power-ratio

TOP ?= lonavala_niu
DESIGN ?= design.json
BUILD ?= build
KIT ?= $(BUILD)/kit
SRAM ?= sky130_sram_2kbyte_1rw1r_32x512_8
PYTHON_EXE ?= /opt/eda/bin/python3

# The final layout that the own checks read: release 1.0's ECO stage, or FINAL=ready_eco
# for release 1.1. Release 1.0's checks write beside its stages, the others in FINAL's folder.
FINAL ?= eco
FINAL_DIR = $(BUILD)/$(FINAL)
CHECK_DIR = $(if $(filter eco,$(FINAL)),$(BUILD),$(FINAL_DIR))

BACKEND_TOOL := laypnr
BACKEND_RUN := $(BACKEND_TOOL) -exit
BACKEND_THREADS ?= 8
BACKEND_ENV = BUILD_DIR=$(BUILD) KIT_DIR=$(KIT) THREADS=$(BACKEND_THREADS) CLOCK_HOOKS=tools/clock_hooks.tcl \
  $(if $(SIGNOFF_SPEF_DIR),SIGNOFF_SPEF_DIR=$(SIGNOFF_SPEF_DIR)) $(if $(SDC_DIR),SDC_DIR=$(SDC_DIR))
BACKEND_COMMON := flow/settings.tcl flow/common.tcl flow/corners.tcl tools/clock_hooks.tcl \
  $(wildcard constraints/*.sdc) $(GRADE_INPUTS) $(KIT)/$(SRAM).lef $(KIT)/$(SRAM)_TT_1p8V_25C.lib

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_VIEWS_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
GDS_LIBRARIES := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_VIEWS_DIR)/gds/$(SRAM).gds
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(KIT)/$(SRAM).lef

# Activity of the bench's idle and workload runs on the final netlist (VCD), each with
# its log, whose FIGURE lines give the measured window
ACTIVITY_SIM ?= poppy sim --threads 2 --build-threads 4
KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL ?= model/sram/$(SRAM).v
ACTIVITY_DESIGN ?= $(DESIGN)
ACTIVITY_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ACTIVITY_DESIGN))
ACTIVITY_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ACTIVITY_DESIGN))
IDLE_ACTIVITY ?= $(CHECK_DIR)/power/idle.vcd
WORKLOAD_ACTIVITY ?= $(CHECK_DIR)/power/workload.vcd
ACTIVITY_SCOPE ?= $(ACTIVITY_TOP)/dut
# Bench options of both runs, such as a grade's fabric period (+period_ns=10.0)
ACTIVITY_PLUSARGS ?=

.PHONY: cts route eco gds routed-timing clock-check clock-check-bad scan-enable activity power-ratio power-ratio-bad \
  backend FORCE

cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
gds: $(BUILD)/gds/$(TOP).gds
backend: gds routed-timing clock-check power-ratio

# A stage runs again when the content of one of its inputs changes: each keeps the sums
# of its inputs in a file that is rewritten only when they differ
define backend_inputs
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define backend_stage
$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha256
	$(BACKEND_ENV) $(BACKEND_RUN) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(1).log; echo "failed: see $(BUILD)/$(1)/$(1).log"; exit 1; }
	@grep -E '^(Clock tree stage|Routed|Final|ECO round [0-9]+:) ' $(BUILD)/$(1)/$(1).log || true
endef

$(eval $(call backend_inputs,cts,$(BUILD)/place/$(TOP).odb flow/cts.tcl $(BACKEND_COMMON)))
$(eval $(call backend_inputs,route,$(BUILD)/cts/$(TOP).odb flow/route.tcl $(BACKEND_COMMON)))
$(eval $(call backend_inputs,eco,$(BUILD)/route/$(TOP).odb flow/eco.tcl $(BACKEND_COMMON)))
$(foreach stage,cts route eco,$(eval $(call backend_stage,$(stage))))

# GDS of a final DEF (STAGE_DIR/TOP.def) with the cells' and SRAMs' layouts, and its picture
define gds_of
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/gds.py --def $(1)/$(TOP).def \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_LIBRARIES),--gds $(gds)) \
	  --lyt $(PLATFORM_DIR)/sky130hd.lyt --lyp $(PLATFORM_DIR)/sky130hd.lyp --top $(TOP) \
	  --out $@ --png $(@D)/$(TOP).png > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
endef

$(BUILD)/gds/$(TOP).gds: $(BUILD)/eco/$(TOP).odb scripts/gds.py $(GDS_LIBRARIES)
	$(call gds_of,$(BUILD)/eco)

# Insertion and skew of every domain in every mode, on the final database
CLOCK_CHECK = python3 scripts/clock_check.py --run "$(BACKEND_ENV) $(BACKEND_RUN)" \
  --db $(FINAL_DIR)/$(TOP).odb --spef-dir $(FINAL_DIR) --modes func shift capture $(if $(SDC_DIR),--sdc-dir $(SDC_DIR))

clock-check: $(FINAL_DIR)/$(TOP).odb
	$(CLOCK_CHECK) --out $(CHECK_DIR)/clock_check

# Latest arrival of scan_en at ss on the final layout, counted from the port
$(CHECK_DIR)/scan_enable/arrivals.txt: $(FINAL_DIR)/$(TOP).odb scripts/scan_enable.tcl scripts/final_views.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	DB=$(FINAL_DIR)/$(TOP).odb SPEF=$(FINAL_DIR)/slow.spef OUT=$@ $(BACKEND_ENV) $(BACKEND_RUN) scripts/scan_enable.tcl \
	  > $(@D)/scan_enable.log 2>&1 || { tail -20 $(@D)/scan_enable.log; rm -f $@; exit 1; }
	@cat $@

scan-enable: $(CHECK_DIR)/scan_enable/arrivals.txt

# The check must fail on limits that the tree cannot meet
clock-check-bad: $(FINAL_DIR)/$(TOP).odb
	@if $(CLOCK_CHECK) --limits tests/cases/clock_limits_tight.toml --out $(CHECK_DIR)/clock_check_bad; then \
	  echo "clock check passed tight limits, but must fail"; exit 1; \
	else echo "clock check fails on tight limits as it must"; fi

# Setup and hold of every mode at both corners on the final layout's extracted wires
routed-timing: $(FINAL_DIR)/$(TOP).odb
	@for mode in func shift capture; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner STAGE=$(FINAL) $(BACKEND_ENV) $(BACKEND_RUN) flow/report.tcl \
	    > $(FINAL_DIR)/timing_$${mode}_$$corner.log 2>&1 || { tail -20 $(FINAL_DIR)/timing_$${mode}_$$corner.log; exit 1; }; \
	  head -1 $(FINAL_DIR)/timing_$${mode}_$$corner.txt; done; done

# The bench's idle and workload runs on the final netlist, with the kit's cell models. A
# run that ends is used whatever the bench's verdict, which the power report repeats.
$(CHECK_DIR)/power/%.vcd: $(FINAL_DIR)/$(TOP).odb $(ACTIVITY_BENCH)
	@mkdir -p $(@D)
	$(ACTIVITY_SIM) -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  $(SRAM_MODEL) $(FINAL_DIR)/$(TOP).v $(ACTIVITY_BENCH) -nospecify +test=$* $(ACTIVITY_PLUSARGS) -vcd $@ --top $(ACTIVITY_TOP) \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }
	@grep -q '^run $* ' $(@D)/$*.log || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }
	@grep -E '^BENCH (PASS|FAIL)' $(@D)/$*.log

activity: $(IDLE_ACTIVITY) $(WORKLOAD_ACTIVITY)

# Idle power over full-load power of the standard cells, at ss with extracted wires
POWER_RATIO = python3 scripts/power_ratio.py --run "$(BACKEND_ENV) $(BACKEND_RUN)" \
  --db $(FINAL_DIR)/$(TOP).odb --spef $(FINAL_DIR)/slow.spef --scope $(ACTIVITY_SCOPE)

power-ratio: $(FINAL_DIR)/$(TOP).odb
	$(POWER_RATIO) --idle $(IDLE_ACTIVITY) --idle-log $(IDLE_ACTIVITY:.vcd=.log) \
	  --workload $(WORKLOAD_ACTIVITY) --workload-log $(WORKLOAD_ACTIVITY:.vcd=.log) --out $(CHECK_DIR)/power/ratio

# The idle run given as the full load and the other way round must fail the check
power-ratio-bad: $(FINAL_DIR)/$(TOP).odb
	@if $(POWER_RATIO) --idle $(WORKLOAD_ACTIVITY) --idle-log $(WORKLOAD_ACTIVITY:.vcd=.log) \
	    --workload $(IDLE_ACTIVITY) --workload-log $(IDLE_ACTIVITY:.vcd=.log) --out $(CHECK_DIR)/power/ratio_bad; then \
	  echo "power ratio passed swapped activity, but must fail"; exit 1; \
	else echo "power ratio fails on swapped activity as it must"; fi
