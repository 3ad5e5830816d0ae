# Simulator runs of the receive path unit tests: checker, ACK generator, receive buffer and configuration registers.
# Included by the Makefile, or run alone from the checkout: make -f tools/sim_rx.mk sim-rx

RX_SIM         ?= poppy sim
RX_SIM_OPTIONS ?= --threads 2 --build-threads 4
RX_SEED        ?= 1
RX_BUILD       ?= build/rx/unit

# Each test, its file list, the parameter of each run, and the broken copies it must fail on
RX_TESTS       := rx_check rx_buffer rx_ack_gen rx_config
RX_RUNS        := rx_check:GATED=0 rx_check:GATED=1 rx_buffer:REAL_RAM=0 rx_buffer:REAL_RAM=1 rx_ack_gen: rx_config:

rx_check_bad   := rtl/niu_rx_check.sv tests/cases/rx_check_no_bypass.patch tests/cases/rx_check_marker_keeps_packet.patch \
                  tests/cases/rx_check_marker_no_ack.patch tests/cases/rx_check_ready_any_epoch.patch \
                  tests/cases/rx_check_before_ready.patch
rx_buffer_bad  := rtl/niu_rx_buffer.sv tests/cases/rx_buffer_early_read.patch
rx_ack_gen_bad := rtl/niu_ack_gen.sv tests/cases/rx_ack_gen_no_repeat.patch tests/cases/rx_ack_gen_init_no_epoch.patch
rx_config_bad  := rtl/niu_config.sv tests/cases/rx_config_clear_wins.patch

# rx_verdict LOG TEXT: the last verdict line of the log must start with TEXT.
# A run passes only with its PASS line and a clean exit, so that a failed assertion fails it too.
rx_verdict = grep -E '^(PASS|FAIL) rx_' $(1) | tail -n 1 | grep -q '^$(2)'

.PHONY: sim-rx sim-rx-bad $(addprefix sim-,$(RX_TESTS)) $(addsuffix -bad,$(addprefix sim-,$(RX_TESTS)))

sim-rx: $(addprefix sim-,$(RX_TESTS)) sim-rx-bad

sim-rx-bad: $(addsuffix -bad,$(addprefix sim-,$(RX_TESTS)))

# One target per test, running each of its parameter settings
define rx_test
sim-$(1):
	@mkdir -p $(RX_BUILD)
	@for run in $(filter $(1):%,$(RX_RUNS)); do \
	  setting=$$$${run#*:}; log=$(RX_BUILD)/$(1)$$$${setting:+_$$$${setting}}.log; \
	  status=0; \
	  $(RX_SIM) $(RX_SIM_OPTIONS) -f tests/unit/$(1).f --top $(1)_tb --seed $(RX_SEED) \
	    $$$${setting:+-G $$$${setting}} > $$$$log 2>&1 || status=$$$$?; \
	  grep -E '^(ok|BAD|ERROR|PASS|FAIL)' $$$$log | tail -n 30; \
	  grep -E '^(PASS|FAIL) rx_' $$$$log | tail -n 1 | grep -q '^PASS' && test $$$$status -eq 0 \
	    || { echo "$(1) $$$$setting: FAIL"; exit 1; }; \
	done

sim-$(1)-bad: $(addprefix sim-$(1)-bad-,$(basename $(notdir $(wordlist 2,99,$($(1)_bad)))))
endef

# One target per broken copy: the test, its source file and the name of the patch
define rx_bad
.PHONY: sim-$(1)-bad-$(3)
sim-$(1)-bad-$(3):
	@mkdir -p $(RX_BUILD)/$(1)_bad/$(3)
	patch -s -o - $(2) tests/cases/$(3).patch > $(RX_BUILD)/$(1)_bad/$(3)/$(notdir $(2))
	sed 's#^$(2)$$$$#$(RX_BUILD)/$(1)_bad/$(3)/$(notdir $(2))#' tests/unit/$(1).f > $(RX_BUILD)/$(1)_bad/$(3)/files.f
	$(RX_SIM) $(RX_SIM_OPTIONS) -f $(RX_BUILD)/$(1)_bad/$(3)/files.f --top $(1)_tb --seed $(RX_SEED) \
	  > $(RX_BUILD)/$(1)_bad/$(3)/sim.log 2>&1 || true
	@grep -E '^(BAD|ERROR|PASS|FAIL)' $(RX_BUILD)/$(1)_bad/$(3)/sim.log | head -n 5
	@$$(call rx_verdict,$(RX_BUILD)/$(1)_bad/$(3)/sim.log,FAIL)
	@echo "$(1) fails on tests/cases/$(3).patch, as it must"
endef

$(foreach test,$(RX_TESTS),$(eval $(call rx_test,$(test))))
$(foreach test,$(RX_TESTS),$(foreach patch,$(wordlist 2,99,$($(test)_bad)),\
  $(eval $(call rx_bad,$(test),$(word 1,$($(test)_bad)),$(basename $(notdir $(patch)))))))
