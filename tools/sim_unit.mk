# Simulator runs of the unit tests of the FIFOs, reset bridge, clock controllers and host core.
# Included by the Makefile, or run alone from the checkout: make -f tools/sim_unit.mk sim-unit
# The kit cells come from the PDK's functional models with a unit delay on their flops
# and latches, so that kit flops and RTL flops on one clock do not race.

UNIT_SIM         ?= poppy sim
UNIT_SIM_OPTIONS ?= --threads 1 --build-threads 2
UNIT_SEED        ?= 1
UNIT_BUILD       ?= build/unit
UNIT_KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
UNIT_KIT         := -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(UNIT_KIT_VERILOG)/primitives.v -v $(UNIT_KIT_VERILOG)/sky130_fd_sc_hd.v

# Each run: its RTL, testbench and parameters, and for some the RTL file that a patch breaks
unit_fifo24_rtl        := rtl/niu_sync.sv rtl/niu_clock_gate.sv rtl/niu_async_fifo.sv
unit_fifo24_bad        := rtl/niu_async_fifo.sv
unit_fifo24_patch      := tests/cases/unit_fifo_bad.patch
unit_fifo24_tb         := tests/unit/tb_niu_async_fifo.sv
unit_fifo24_options    := -GDEPTH=24
unit_fifo24w_rtl       := $(unit_fifo24_rtl)
unit_fifo24w_tb        := $(unit_fifo24_tb)
unit_fifo24w_options   := -GDEPTH=24 -GWR_PERIOD=13.331 -GRD_PERIOD=7.919
unit_fifo16_rtl        := $(unit_fifo24_rtl)
unit_fifo16_tb         := $(unit_fifo24_tb)
unit_fifo16_options    := -GDEPTH=16 -GWR_PERIOD=12.0 -GRD_PERIOD=13.33
unit_fifo20_rtl        := $(unit_fifo24_rtl)
unit_fifo20_tb         := $(unit_fifo24_tb)
unit_fifo20_options    := -GDEPTH=20 -GWR_PERIOD=13.33 -GRD_PERIOD=12.0
unit_fifo12_rtl        := $(unit_fifo24_rtl)
unit_fifo12_tb         := $(unit_fifo24_tb)
unit_fifo12_options    := -GDEPTH=12
unit_bridge_rtl        := rtl/niu_sync.sv rtl/niu_rst_sync.sv rtl/niu_clock_gate.sv rtl/niu_wake.sv \
                          rtl/niu_async_fifo.sv rtl/niu_reset_bridge.sv
unit_bridge_bad        := rtl/niu_reset_bridge.sv
unit_bridge_patch      := tests/cases/unit_reset_bridge_bad.patch
unit_bridge_tb         := tests/unit/tb_niu_reset_bridge.sv
unit_occ_rtl           := rtl/niu_sync.sv rtl/niu_rst_sync.sv rtl/niu_clock_gate.sv rtl/niu_occ.sv
unit_occ_bad           := rtl/niu_occ.sv
unit_occ_patch         := tests/cases/unit_occ_bad.patch
unit_occ_tb            := tests/unit/tb_niu_occ.sv
unit_host_rtl          := rtl/niu_pkg.sv rtl/niu_sync.sv rtl/niu_rst_sync.sv rtl/niu_clock_gate.sv rtl/niu_wake.sv \
                          rtl/niu_axi_slave.sv rtl/niu_host_tracker.sv rtl/niu_host_core.sv
unit_host_bad          := rtl/niu_axi_slave.sv
unit_host_patch        := tests/cases/unit_host_core_bad.patch
unit_host_tb           := tests/unit/tb_niu_host_core.sv

UNIT_TESTS     := fifo24 fifo24w fifo20 fifo16 fifo12 bridge occ host
UNIT_BAD_TESTS := fifo24 bridge occ host

unit_top = $(basename $(notdir $(1)))

# unit_verdict LOG WORD: the last verdict line of the log starts with WORD
unit_verdict = grep -E '^(PASS|FAIL) tb_' $(1) | tail -n 1 | grep -q '^$(2)'

.PHONY: sim-unit sim-unit-bad $(addprefix sim-unit-,$(UNIT_TESTS)) $(addsuffix -bad,$(addprefix sim-unit-,$(UNIT_BAD_TESTS)))

sim-unit: $(addprefix sim-unit-,$(UNIT_TESTS)) sim-unit-bad

sim-unit-bad: $(addsuffix -bad,$(addprefix sim-unit-,$(UNIT_BAD_TESTS)))

define unit_test
sim-unit-$(1):
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_SIM) $(UNIT_SIM_OPTIONS) $(UNIT_KIT) $(unit_$(1)_rtl) $(unit_$(1)_tb) --top $(call unit_top,$(unit_$(1)_tb)) \
	  --seed $(UNIT_SEED) $(unit_$(1)_options) > $(UNIT_BUILD)/$(1).log 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)|^tb_' $(UNIT_BUILD)/$(1).log | tail -n 4
	@$$(call unit_verdict,$(UNIT_BUILD)/$(1).log,PASS) || { echo "$(1): FAIL"; exit 1; }
endef

define unit_bad_test
sim-unit-$(1)-bad:
	@mkdir -p $(UNIT_BUILD)/$(1)_bad
	patch -s -o - $(unit_$(1)_bad) $(unit_$(1)_patch) > $(UNIT_BUILD)/$(1)_bad/$(notdir $(unit_$(1)_bad))
	$(UNIT_SIM) $(UNIT_SIM_OPTIONS) $(UNIT_KIT) \
	  $(patsubst $(unit_$(1)_bad),$(UNIT_BUILD)/$(1)_bad/$(notdir $(unit_$(1)_bad)),$(unit_$(1)_rtl)) \
	  $(unit_$(1)_tb) --top $(call unit_top,$(unit_$(1)_tb)) --seed $(UNIT_SEED) $(unit_$(1)_options) \
	  > $(UNIT_BUILD)/$(1)_bad/sim.log 2>&1 || true
	@grep -E '^(PASS|FAIL)' $(UNIT_BUILD)/$(1)_bad/sim.log | head -n 2
	@$$(call unit_verdict,$(UNIT_BUILD)/$(1)_bad/sim.log,FAIL) || { echo "$(1) passed on its broken copy"; exit 1; }
	@echo "$(1) fails on $(unit_$(1)_patch), as it must"
endef

$(foreach test,$(UNIT_TESTS),$(eval $(call unit_test,$(test))))
$(foreach test,$(UNIT_BAD_TESTS),$(eval $(call unit_bad_test,$(test))))
