# Simulator runs of the transmit path unit tests: RAM wrapper, packetizer, shadow compare,
# replay, transaction tracker and the whole path. Included by the Makefile, or run alone from the checkout:
# make -f tools/sim_tx.mk sim-tx

TX_SIM         ?= poppy sim
TX_SIM_OPTIONS ?= --threads 2 --build-threads 4
TX_SEED        ?= 1
TX_BUILD       ?= build/tx/unit

TX_TESTS := tx_sram tx_packetizer tx_shadow tx_replay tx_tracker tx_path

# The RTL file that each test's broken copy replaces; the patch is tests/cases/TEST_bad.patch
tx_sram_rtl       := rtl/niu_sram_512x96.sv
tx_packetizer_rtl := rtl/niu_packetizer.sv
tx_shadow_rtl     := rtl/niu_shadow_check.sv
tx_replay_rtl     := rtl/niu_replay.sv
tx_tracker_rtl    := rtl/niu_txn_tracker.sv
tx_path_rtl       := rtl/niu_shadow_check.sv

# tx_verdict LOG WORD: the last verdict line of the log starts with WORD
tx_verdict = grep -E '^(PASS|FAIL) tx_' $(1) | tail -n 1 | grep -q '^$(2)'

.PHONY: sim-tx sim-tx-bad $(addprefix sim-,$(TX_TESTS)) $(addsuffix -bad,$(addprefix sim-,$(TX_TESTS)))

sim-tx: $(addprefix sim-,$(TX_TESTS)) sim-tx-bad

sim-tx-bad: $(addsuffix -bad,$(addprefix sim-,$(TX_TESTS)))

define tx_test
sim-$(1):
	@mkdir -p $(TX_BUILD)
	$(TX_SIM) $(TX_SIM_OPTIONS) -f tests/unit/$(1).f --top $(1)_tb --seed $(TX_SEED) > $(TX_BUILD)/$(1).log 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)|edge|wait|tracker:|path:|link:' $(TX_BUILD)/$(1).log | tail -n 12
	@$$(call tx_verdict,$(TX_BUILD)/$(1).log,PASS) || { echo "$(1): FAIL"; exit 1; }

sim-$(1)-bad:
	@mkdir -p $(TX_BUILD)/$(1)_bad
	patch -s -o - $$($(1)_rtl) tests/cases/$(1)_bad.patch > $(TX_BUILD)/$(1)_bad/$$(notdir $$($(1)_rtl))
	sed 's#^$$($(1)_rtl)$$$$#$(TX_BUILD)/$(1)_bad/$$(notdir $$($(1)_rtl))#' tests/unit/$(1).f > $(TX_BUILD)/$(1)_bad/files.f
	$(TX_SIM) $(TX_SIM_OPTIONS) -f $(TX_BUILD)/$(1)_bad/files.f --top $(1)_tb --seed $(TX_SEED) > $(TX_BUILD)/$(1)_bad/sim.log 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)' $(TX_BUILD)/$(1)_bad/sim.log | head -n 4
	@$$(call tx_verdict,$(TX_BUILD)/$(1)_bad/sim.log,FAIL) || { echo "$(1) passed on its broken copy"; exit 1; }
	@echo "$(1) fails on tests/cases/$(1)_bad.patch, as it must"
endef

$(foreach test,$(TX_TESTS),$(eval $(call tx_test,$(test))))
