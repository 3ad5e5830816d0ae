# Synthesis with gatesyn and layout with laypnr: one session for each stage script

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SYNTH_THREADS ?= 4
THREADS ?= 8
LAYOUT_ENV = BUILD_DIR=$(BUILD) KIT_DIR=$(KIT) THREADS=$(THREADS) $(if $(SDC_DIR),SDC_DIR=$(SDC_DIR))

# A run that fails shows the end of its log
define show_failure
{ tail -30 $(1); echo "failed: see $(1)"; exit 1; }
endef

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(SYNTH_TOOL) tools/synth.tcl $(DESIGN) $(BUILD)/synth $(SRAM_LIB) $(SYNTH_THREADS) $(if $(SDC_DIR),$(SDC_DIR)/flow.sdc) \
	  > $(BUILD)/synth/synth.log 2>&1 || $(call show_failure,$(BUILD)/synth/synth.log)
	@grep -h '^logic cells' $(BUILD)/synth/synth.log

define layout_stage
$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || $$(call show_failure,$(BUILD)/$(1)/$(1).log)
endef
$(foreach stage,floorplan pdn scan place,$(eval $(call layout_stage,$(stage))))

# Reports and checks of one mode: laypnr -exit flow/STEP.tcl with STAGE and MODE set
define layout_report
STAGE=place MODE=$(2) $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(BUILD)/place/$(1)_$(2).log 2>&1 \
  || $(call show_failure,$(BUILD)/place/$(1)_$(2).log)
endef

# One mode's checks: laypnr runs flow/checks.tcl, and its warnings on constraints that
# name nothing, or that an empty list leaves without effect, fail them as hard as the
# checks themselves. SDC and CASE give a test case's constraints or damage.
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

define run_checks
STAGE=place MODE=$(1) $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/checks.tcl > $(2) 2>&1 \
  && ! grep -E '$(UNMATCHED)' $(2)
endef

checks: $(foreach mode,$(MODES),$(BUILD)/place/checks_$(mode).ok)

$(BUILD)/place/checks_%.ok: $(BUILD)/place/$(TOP).odb flow/checks.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@rm -f $@
	@$(call run_checks,$*,$(BUILD)/place/checks_$*.log) || $(call show_failure,$(BUILD)/place/checks_$*.log)
	@grep '^Checks of' $(BUILD)/place/checks_$*.log
	@touch $@

# The checks must fail on constraints that name nothing or leave ports untimed, and on
# a layout with a misplaced macro and a loose supply pin
CHECK_CASES := $(wildcard tests/cases/checks_*.sdc) $(wildcard tests/cases/checks_*.tcl)

test-checks: $(BUILD)/place/$(TOP).odb
	@for case in $(CHECK_CASES); do \
	  log=$(BUILD)/place/$$(basename $$case).log; \
	  case $$case in *.sdc) export SDC=$$case;; *) export CASE=$$case;; esac; \
	  if $(call run_checks,func,$$log); then echo "$$case: passed, but must fail"; exit 1; fi; \
	  unset SDC CASE; \
	  echo "$$case: fails as it must"; grep -E '^FAIL|$(UNMATCHED)|checks failed' $$log | head -5; \
	done
