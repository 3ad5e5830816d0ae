# Release 1.3, spare modules on release 1.2's final database. scripts/spare_sites.py places
# them from release 1.2's DEF, and laypnr runs flow/spares_eco.tcl on build/window_eco.
# Included by the Makefile after tools/window_eco.mk.

# The start: release 1.2's final database, or another final layout's folder (TOP.odb, TOP.def and
# each corner's SPEF), named with its stage and synthesized netlist, as release 1.5 does
SPARES_START ?= $(WINDOW_BUILD)
SPARES_START_STAGE ?= window_eco
SPARES_START_SYNTH ?= $(WINDOW_SYNTH)
SPARES_LABEL ?= release 1.3
export SPARES_START_STAGE

SPARES_SITES := $(SPARES_BUILD)/sites.tcl
SPARES_PLAN := $(SPARES_BUILD)/spares.json

.PHONY: spares-sites spares-eco spares-gds

spares-sites: $(SPARES_SITES)
spares-eco: $(SPARES_BUILD)/$(TOP).odb
spares-gds: $(SPARES_BUILD)/gds/$(TOP).gds $(SPARES_BUILD)/gds/floorplan.png

$(SPARES_SITES): $(SPARES_START)/$(TOP).odb $(SPARES_START_SYNTH) scripts/spare_sites.py $(GDS_LEFS)
	@mkdir -p $(@D)
	python3 scripts/spare_sites.py --def $(SPARES_START)/$(TOP).def $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  --synth $(SPARES_START_SYNTH) --top $(TOP) --tcl $@.new --json $(SPARES_PLAN) > $(@D)/sites.log \
	  || { cat $(@D)/sites.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -E '^(modules|worst|largest)' $(@D)/sites.log

$(eval $(call backend_inputs,spares_eco,$(SPARES_START)/$(TOP).odb $(SPARES_START)/slow.spef $(SPARES_START)/fast.spef \
  $(SPARES_SITES) flow/spares_eco.tcl flow/eco_common.tcl $(BACKEND_COMMON)))
$(eval $(call backend_stage,spares_eco))

$(SPARES_BUILD)/gds/$(TOP).gds: $(SPARES_BUILD)/$(TOP).odb scripts/gds.py $(GDS_LIBRARIES)
	$(call gds_of,$(SPARES_BUILD))

# Floorplan picture with the spare cells marked
$(SPARES_BUILD)/gds/floorplan.png: $(SPARES_BUILD)/$(TOP).odb scripts/floorplan_picture.py $(GDS_LEFS)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/floorplan_picture.py --def $(SPARES_BUILD)/$(TOP).def \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) --mark "spare modules, $(SPARES_LABEL)" "spare_" --no-frame --out $@ \
	  > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -h '^spare modules' $(@D)/floorplan.log

# The modules against their plan: contents, ties, open outputs, count, reach, a module beside
# every unit, keep-outs
SPARES_CHECK = python3 scripts/check_spares.py $(foreach lef,$(GDS_LEFS),--lef $(lef)) --plan $(SPARES_PLAN) \
  --settings flow/settings.tcl
SPARES_BAD := $(SPARES_BUILD)/check_bad
# Modules that the bad inputs damage
SPARES_REMOVED := m37
SPARES_UNTIED := m12

.PHONY: spares-check spares-check-bad

spares-check: $(SPARES_BUILD)/$(TOP).odb scripts/check_spares.py
	$(SPARES_CHECK) --def $(SPARES_BUILD)/$(TOP).def > $(SPARES_BUILD)/check_spares.txt; status=$$?; \
	  grep -v '^ok   module m' $(SPARES_BUILD)/check_spares.txt; exit $$status

# check_bad CASE MODULE EXPECTED: the check must fail on the damaged copy with the expected line
define check_bad
	python3 tests/cases/spares_$(1).py $(SPARES_BUILD)/$(TOP).def $(SPARES_BAD)/$(1).def $(2)
	@if $(SPARES_CHECK) --def $(SPARES_BAD)/$(1).def > $(SPARES_BAD)/$(1).txt; then \
	  echo "$(1): the check passes, but must fail"; exit 1; fi
	@grep '^FAIL\|^SPARES' $(SPARES_BAD)/$(1).txt
	@grep -q '$(3)' $(SPARES_BAD)/$(1).txt || { echo "$(1): the check fails, but not on $(3)"; exit 1; }
	@echo "$(1): the check fails as it must"
endef

spares-check-bad: $(SPARES_BUILD)/$(TOP).odb scripts/check_spares.py tests/cases/spares_module_removed.py \
  tests/cases/spares_tie_missing.py
	@mkdir -p $(SPARES_BAD)
	$(call check_bad,module_removed,$(SPARES_REMOVED),^FAIL module $(SPARES_REMOVED): missing)
	$(call check_bad,tie_missing,$(SPARES_UNTIED),^FAIL module $(SPARES_UNTIED): no tie cell)

# Lock, design and bench of the configuration, on release 1.2's patched copy
SPARES_CONFIG := signoff/lonavala_niu_spares.toml

.PHONY: spares-function spares-equiv spares-handoff spares-dropin spares-own-checks spares-signoff

spares-function: $(WINDOW_DESIGN)
	signoff run $(SPARES_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/spares_function

# Equivalence of the final netlist with release 1.2's RTL, in a folder of its own: eqcheck
# proves it against gatesyn's reference of the patched copy, guided by release 1.2's stages
SPARES_EQUIV := $(SPARES_BUILD)/equiv
SPARES_EQUIV_REF := $(SPARES_EQUIV)/ref/$(TOP).v
SPARES_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(WINDOW_DESIGN))

$(SPARES_EQUIV_REF): $(WINDOW_DESIGN) $(SRAM_LIB)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) --blackbox $(SRAM) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(@D)/findings.txt -o $@ $(SPARES_RTL) \
	  > $(@D)/ref.log 2>&1 || $(call show_failure,$(@D)/ref.log)

$(SPARES_EQUIV)/final/status: EQUIV_REF := $(SPARES_EQUIV_REF)
$(SPARES_EQUIV)/final/status: EQUIV_HINTS := $(WINDOW_BUILD)/synth/stages
$(SPARES_EQUIV)/final/status: $(SPARES_BUILD)/$(TOP).odb $(SPARES_EQUIV_REF) tools/equiv.yaml FORCE
	$(call run_equiv,$(SPARES_BUILD)/$(TOP).v,$(@D))

spares-equiv: $(SPARES_EQUIV)/final/status
	@exit $$(cat $<)

# Hand-off LEF of the final layout, which must equal release 1.2's in size, signal pins and
# supply pins
SPARES_HANDOFF := $(SPARES_BUILD)/handoff
# Release 1.2's hand-off LEF, named here since the Makefile sets RELEASE_LEF after its includes
SPARES_RELEASE_LEF := $(BUILD)/handoff/$(TOP).lef
SPARES_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_FINAL=spares_eco HANDOFF=$(SPARES_HANDOFF)

spares-handoff: $(SPARES_BUILD)/$(TOP).odb
	$(SPARES_HANDOFF_MAKE) handoff

spares-dropin: $(SPARES_RELEASE_LEF) $(SPARES_BUILD)/$(TOP).odb scripts/dropin_check.py
	$(SPARES_HANDOFF_MAKE) $(SPARES_HANDOFF)/$(TOP).lef
	@mkdir -p $(SPARES_BUILD)/dropin
	$(DROPIN_CHECK) --names 1.2 1.3 $(SPARES_RELEASE_LEF) $(SPARES_HANDOFF)/$(TOP).lef > $(SPARES_BUILD)/dropin/dropin.txt; \
	  status=$$?; cat $(SPARES_BUILD)/dropin/dropin.txt; exit $$status

# Own checks on the final layout, run as release 1.2's are (they write in its folder): clock,
# activity and power ratio, pulse with the layout's own settling time of scan_en and with its
# bad input, four-state, scan shift through every chain; then the module check with its bad
# inputs, the drop-in check and the equivalence with release 1.2's RTL
SPARES_ENV = FINAL=spares_eco TESTS=$(WINDOW_SRC)/tests ACTIVITY_DESIGN=$(WINDOW_DESIGN) PULSE_DESIGN=$(WINDOW_DESIGN) \
  CHECKS_BUILD=$(SPARES_BUILD)/pulse
SPARES_OWN = $(SIGNOFF_OWN) pulse-bad

spares-own-checks: $(WINDOW_DESIGN)
	$(SPARES_ENV) scripts/run_steps.sh $(SPARES_OWN); status=$$?; \
	  scripts/run_steps.sh spares-check spares-check-bad spares-dropin spares-equiv || status=1; exit $$status

# The layout, sign-off and own checks of release 1.3, as make signoff would run them
spares-signoff:
	$(MAKE) --no-print-directory spares-gds || exit 1; \
	  signoff run $(SPARES_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spares; status=$$?; \
	  $(MAKE) --no-print-directory spares-own-checks || status=1; exit $$status
