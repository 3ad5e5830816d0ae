# Lonavala-NIU

BUILD ?= build
DESIGN ?= design.json
TOP := lonavala_niu

# Run-time copies of the SRAM views: the Liberty without the 0.04 ns slew limit on
# address and mask pins, and the LEF with an antenna gate area on each input pin
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT := $(BUILD)/kit
SRAM_LIB := $(KIT)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(KIT)/$(SRAM).lef

RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
# A grade's settings file and mode constraints, which every stage of the grade hashes, and
# the release's final DEF, whose controller places the grade's placement takes
GRADE_INPUTS ?=
GRADE_PLACE_INPUTS ?=
CONSTRAINTS := $(wildcard constraints/*.sdc) $(GRADE_INPUTS)
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SRAM_LIB) $(SRAM_LEF)
MODES := func shift capture flow

# Release 1.1: READY outputs from flops, an ECO on release 1.0's final database. Its
# RTL and test changes are one patch, applied to a copy of rtl/, tb/, tests/ and design.json.
READY_PATCH := eco/axi_ready.patch
READY_BUILD := $(BUILD)/ready_eco
READY_SRC := $(READY_BUILD)/src
READY_DESIGN := $(READY_SRC)/design.json
BENCH_SOURCES := $(wildcard tb/*.sv)

# Release 1.2: the transmit window of 508 flits, an ECO on release 1.1's final database. Its
# RTL and test changes are one patch on top of release 1.1's.
WINDOW_PATCH := eco/tx_window.patch
WINDOW_BUILD := $(BUILD)/window_eco
WINDOW_SRC := $(WINDOW_BUILD)/src
WINDOW_DESIGN := $(WINDOW_SRC)/design.json
# The eligibility registers, whose next state the new margin changes
WINDOW_REGISTERS := u_fab/u_tracker/write_ok u_fab/u_tracker/read_ok u_fab/u_tracker/cfg_ok

# Release 1.3: spare modules added to release 1.2's final database, with release 1.2's sources
SPARES_BUILD := $(BUILD)/spares_eco

# Release 1.4: the timer floor and the new ID, a metal-only revision of release 1.3. Its RTL
# and test changes are one patch on top of release 1.2's.
METAL_PATCH := eco/timer_floor.patch
METAL_BUILD := $(BUILD)/metal_eco
METAL_SRC := $(METAL_BUILD)/src
METAL_DESIGN := $(METAL_SRC)/design.json

# Release 1.5: the read rate and the return path at a fabric reset, a new layout of the block.
# Its RTL and test changes are one patch on top of release 1.4's.
READOUT_PATCH := eco/readout.patch
READOUT_BUILD := $(BUILD)/readout
READOUT_SRC := $(READOUT_BUILD)/src
READOUT_DESIGN := $(READOUT_SRC)/design.json

# Release 1.6: the next answer's lookup on the R and B paths and the end of a packet whose TAIL
# is damaged, a new layout of the block. Its RTL and test changes are one patch on top of
# release 1.5's.
RESPONSES_PATCH := eco/responses.patch
RESPONSES_BUILD := $(BUILD)/responses
RESPONSES_SRC := $(RESPONSES_BUILD)/src
RESPONSES_DESIGN := $(RESPONSES_SRC)/design.json
# Its simulator runs (tools/sim_responses.mk), each with its run on earlier releases' RTL
RESPONSES_RUNS := responses-depths responses-depths-old responses-write-rate responses-write-rate-old \
  responses-receive-old responses-race readout-race-old

.PHONY: synth floorplan pdn scan place timing checks test-checks ci-flow check-floorplan test-check-floorplan FORCE

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb

$(SRAM_LIB): $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@
	test $$(grep -c 'max_transition *: *0.04' $@) -eq 0

$(SRAM_LEF): $(SRAM_VIEWS)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# A stage runs again when the content of one of its inputs changes, whatever the
# files' dates: each stage keeps the sums of its inputs in a file that is rewritten
# only when they differ.
define inputs_of
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(sort $(2)); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs_of,synth,$(DESIGN) $(RTL) $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIB)))
$(eval $(call inputs_of,floorplan,$(BUILD)/synth/$(TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/columns.tcl flow/pins.tcl \
  constraints/pin_order.cfg $(CONSTRAINTS)))
$(eval $(call inputs_of,pdn,$(BUILD)/floorplan/$(TOP).odb $(FLOW_COMMON) flow/pdn.tcl $(CONSTRAINTS)))
$(eval $(call inputs_of,scan,$(BUILD)/pdn/$(TOP).odb $(FLOW_COMMON) flow/scan.tcl $(CONSTRAINTS)))
$(eval $(call inputs_of,place,$(BUILD)/scan/$(TOP).odb $(FLOW_COMMON) flow/place.tcl flow/pins.tcl \
  constraints/pin_order.cfg $(CONSTRAINTS) $(GRADE_PLACE_INPUTS)))
$(eval $(call inputs_of,place/timing,$(BUILD)/place/$(TOP).odb $(FLOW_COMMON) flow/timing.tcl $(CONSTRAINTS)))

include tools/flow.mk
include tools/equiv.mk
include tools/backend.mk
include tools/handoff.mk
include tools/ready_eco.mk
include tools/window_eco.mk
include tools/spares_eco.mk
include tools/metal_eco.mk

# Netlist of the placed design, without supply pins, for the equivalence check
.PHONY: netlist
netlist: $(BUILD)/place/$(TOP).v

$(BUILD)/place/$(TOP).v: $(BUILD)/place/$(TOP).odb flow/netlist.tcl $(FLOW_COMMON)
	STAGE=place $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/netlist.tcl > $(BUILD)/place/netlist.log 2>&1 \
	  || $(call show_failure,$(BUILD)/place/netlist.log)

# Placed timing of every mode, at the slow corner before the tree
timing: $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).txt)
	@cat $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).txt) | grep '^mode'

$(BUILD)/place/timing_%.txt: $(BUILD)/place/timing/inputs.sha256
	$(call layout_report,timing,$*)

# Floorplan and scan targets of the placed design
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --settings flow/settings.tcl \
  --pin-order constraints/pin_order.cfg --lef $(SRAM_LEF)

check-floorplan: $(BUILD)/place/$(TOP).odb
	$(FLOORPLAN_CHECK) > $(BUILD)/place/check_floorplan.txt || { cat $(BUILD)/place/check_floorplan.txt; exit 1; }
	@tail -1 $(BUILD)/place/check_floorplan.txt

# The floorplan check must fail on a floorplan that breaks its settings
test-check-floorplan: $(BUILD)/place/$(TOP).odb
	@for case in tests/cases/floorplan_*.tcl; do \
	  if $(FLOORPLAN_CHECK) --settings $$case > $(BUILD)/place/$$(basename $$case .tcl).txt; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else \
	    echo "$$case: fails as it must"; grep '^FAIL' $(BUILD)/place/$$(basename $$case .tcl).txt; \
	  fi; \
	done

# Continuous integration: the flow through placement, with its checks in every mode
ci-flow: checks check-floorplan timing

# Unit tests and the project's own simulation checks
include tools/sim_unit.mk
include tools/sim_tx.mk
include tools/sim_rx.mk
include tools/sim_checks.mk
include tools/sim_lockstep_window.mk

# Sign-off of the sources alone: the lock, the design description and the bench
SIGNOFF_CONFIG := signoff/lonavala_niu.toml
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: function early units ci

function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# Constraints and taps of the placed design in every mode
early: $(BUILD)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

units: sim-unit sim-tx sim-rx pulse pulse-bad pulse-settle-bad xcheck xcheck-bad scan-tiny scan-bad

# Continuous integration, the test command of the README: release 1.6's lock, design, bench,
# coverage and mutants, its unit tests, its read rate, write stream, receive and reset race runs
# with their failures on earlier releases' RTL, the bench at other clock rates, the kit-flop
# case, the pulse, scan and four-state checks on release 1.0's sources, release 1.6's flow
# through placement with the checks and their bad inputs, the root-gate bench's reset phases,
# the equivalence of its placed netlist and the early sign-off
CI_STEPS := responses-function responses-units $(RESPONSES_RUNS) test-readout-judge test-responses-judge \
  rates-ci test-rates test-rates-summary kit-flop-case sim-checks responses-ci-flow responses-test-checks \
  gating-phases responses-equiv responses-early

ci:
	scripts/run_steps.sh $(CI_STEPS)

# The patched copy of release 1.1
.PHONY: ready-src
ready-src: $(READY_DESIGN)

$(eval $(call inputs_of,ready_eco/copy,$(DESIGN) $(RTL) $(BENCH_SOURCES) tests/pulse/tb_pulse.sv $(READY_PATCH)))

$(READY_DESIGN): $(READY_BUILD)/copy/inputs.sha256
	rm -rf $(READY_SRC)
	mkdir -p $(READY_SRC)
	cp -r rtl tb tests $(DESIGN) $(READY_SRC)/
	patch -p1 -s -d $(READY_SRC) < $(READY_PATCH)
	sed -i -e 's|"rtl/|"$(READY_SRC)/rtl/|' -e 's|"tb/|"$(READY_SRC)/tb/|' $@
	@! grep -E '"(rtl|tb)/' $@

# The patched copy of release 1.2, built from the sources and both patches
.PHONY: window-src window-edit window-patch
window-src: $(WINDOW_DESIGN)

$(eval $(call inputs_of,window_eco/copy,$(DESIGN) $(RTL) $(BENCH_SOURCES) tests/pulse/tb_pulse.sv $(READY_PATCH) \
  $(WINDOW_PATCH)))

define release_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb tests $(DESIGN) $(1)/
	patch -p1 -s -d $(1) < $(READY_PATCH)
endef

$(WINDOW_DESIGN): $(WINDOW_BUILD)/copy/inputs.sha256
	$(call release_copy,$(WINDOW_SRC))
	patch -p1 -s -d $(WINDOW_SRC) < $(WINDOW_PATCH)
	sed -i -e 's|"rtl/|"$(WINDOW_SRC)/rtl/|' -e 's|"tb/|"$(WINDOW_SRC)/tb/|' $@
	@! grep -E '"(rtl|tb)/' $@

# The patched copy of release 1.4, built from the sources and three patches. Changes to it are
# made in METAL_BUILD/edit, which metal-edit writes once from the patch, and metal-patch turns
# back into the patch against release 1.2's sources.
.PHONY: metal-src metal-edit metal-patch
metal-src: $(METAL_DESIGN)

$(eval $(call inputs_of,metal_eco/copy,$(DESIGN) $(RTL) $(BENCH_SOURCES) tests/pulse/tb_pulse.sv $(READY_PATCH) \
  $(WINDOW_PATCH) $(METAL_PATCH)))

define window_copy
	$(call release_copy,$(1))
	patch -p1 -s -d $(1) < $(WINDOW_PATCH)
endef

$(METAL_DESIGN): $(METAL_BUILD)/copy/inputs.sha256
	$(call window_copy,$(METAL_SRC))
	patch -p1 -s -d $(METAL_SRC) < $(METAL_PATCH)
	sed -i -e 's|"rtl/|"$(METAL_SRC)/rtl/|' -e 's|"tb/|"$(METAL_SRC)/tb/|' $@
	@! grep -E '"(rtl|tb)/' $@

metal-edit:
	@test ! -e $(METAL_BUILD)/edit || { echo "$(METAL_BUILD)/edit exists; remove it to start again"; exit 1; }
	$(call window_copy,$(METAL_BUILD)/edit)
	patch -p1 -s -d $(METAL_BUILD)/edit < $(METAL_PATCH)

metal-patch:
	$(call window_copy,$(METAL_BUILD)/base)
	$(call patch_of_edit,$(METAL_BUILD),$(METAL_PATCH))

# Release 1.5: the read rate and the return path at a fabric reset, a new layout of the block
# from release 1.4's sources and one more patch. Changes are made in READOUT_BUILD/edit, which
# readout-edit writes once from the patch, and readout-patch turns back into the patch
# against release 1.4's sources.
.PHONY: readout-src readout-edit readout-patch
readout-src: $(READOUT_DESIGN)

$(eval $(call inputs_of,readout/copy,$(DESIGN) $(RTL) $(BENCH_SOURCES) tests/pulse/tb_pulse.sv $(READY_PATCH) \
  $(WINDOW_PATCH) $(METAL_PATCH) $(READOUT_PATCH)))

define metal_copy
	$(call window_copy,$(1))
	patch -p1 -s -d $(1) < $(METAL_PATCH)
endef

$(READOUT_DESIGN): $(READOUT_BUILD)/copy/inputs.sha256
	$(call metal_copy,$(READOUT_SRC))
	patch -p1 -s -d $(READOUT_SRC) < $(READOUT_PATCH)
	sed -i -e 's|"rtl/|"$(READOUT_SRC)/rtl/|' -e 's|"tb/|"$(READOUT_SRC)/tb/|' $@
	@! grep -E '"(rtl|tb)/' $@

readout-edit:
	@test ! -e $(READOUT_BUILD)/edit || { echo "$(READOUT_BUILD)/edit exists; remove it to start again"; exit 1; }
	$(call metal_copy,$(READOUT_BUILD)/edit)
	patch -p1 -s -d $(READOUT_BUILD)/edit < $(READOUT_PATCH)

readout-patch:
	$(call metal_copy,$(READOUT_BUILD)/base)
	$(call patch_of_edit,$(READOUT_BUILD),$(READOUT_PATCH))

# The patched copy of release 1.6, from release 1.5's copy and one more patch. Changes are made
# in RESPONSES_BUILD/edit, which responses-edit writes once from the patch, and responses-patch
# turns back into the patch against release 1.5's sources.
.PHONY: responses-src responses-edit responses-patch
responses-src: $(RESPONSES_DESIGN)

$(eval $(call inputs_of,responses/copy,$(DESIGN) $(RTL) $(BENCH_SOURCES) tests/pulse/tb_pulse.sv $(READY_PATCH) \
  $(WINDOW_PATCH) $(METAL_PATCH) $(READOUT_PATCH) $(RESPONSES_PATCH)))

define readout_copy
	$(call metal_copy,$(1))
	patch -p1 -s -d $(1) < $(READOUT_PATCH)
endef

$(RESPONSES_DESIGN): $(RESPONSES_BUILD)/copy/inputs.sha256
	$(call readout_copy,$(RESPONSES_SRC))
	patch -p1 -s -d $(RESPONSES_SRC) < $(RESPONSES_PATCH)
	sed -i -e 's|"rtl/|"$(RESPONSES_SRC)/rtl/|' -e 's|"tb/|"$(RESPONSES_SRC)/tb/|' $@
	@! grep -E '"(rtl|tb)/' $@

responses-edit:
	@test ! -e $(RESPONSES_BUILD)/edit || { echo "$(RESPONSES_BUILD)/edit exists; remove it to start again"; exit 1; }
	$(call readout_copy,$(RESPONSES_BUILD)/edit)
	patch -p1 -s -d $(RESPONSES_BUILD)/edit < $(RESPONSES_PATCH)

responses-patch:
	$(call readout_copy,$(RESPONSES_BUILD)/base)
	$(call patch_of_edit,$(RESPONSES_BUILD),$(RESPONSES_PATCH))

# Release 1.5's layout: its patched sources laid out anew by release 1.0's stages, on release
# 1.0's outline, settings and mode constraints, in a folder of its own, and spare modules
# added to its final database as release 1.3 added them to release 1.2's
READOUT_STAGES := synth floorplan pdn scan place timing checks check-floorplan cts route eco gds routed-timing \
  spares-sites spares-eco spares-gds spares-check spares-check-bad
# Its settings file places the clock controllers as release 1.0's placed layout does, so that
# the pins keep their places, and that DEF is hashed into every stage.
READOUT_DIR := constraints/readout
READOUT_FILES := $(READOUT_DIR)/settings.tcl $(wildcard $(READOUT_DIR)/*.sdc)
READOUT_VARS = BUILD=$(READOUT_BUILD) DESIGN=$(READOUT_DESIGN) SDC_DIR=$(READOUT_DIR) \
  GRADE_INPUTS="$(READOUT_FILES) $(BUILD)/place/$(TOP).def" \
  SPARES_START=$(READOUT_BUILD)/eco SPARES_START_STAGE=eco SPARES_START_SYNTH=$(READOUT_BUILD)/synth/$(TOP).v \
  SPARES_LABEL="release 1.5"
READOUT_MAKE = $(MAKE) --no-print-directory $(READOUT_VARS)

.PHONY: $(addprefix readout-,$(READOUT_STAGES))

$(addprefix readout-,$(READOUT_STAGES)): readout-%: $(READOUT_DESIGN) $(BUILD)/place/$(TOP).odb
	$(READOUT_MAKE) $*

# Release 1.5's sign-off configuration, and its lock, design, bench, coverage and mutants
READOUT_CONFIG := signoff/lonavala_niu_readout.toml
READOUT_FINAL := $(READOUT_BUILD)/spares_eco
# The run-time SRAM views in the top build folder, which the configurations name
READOUT_KIT := $(SRAM_LIB) $(SRAM_LEF)

.PHONY: readout-function readout-early readout-equiv readout-equiv-final readout-test-checks readout-handoff \
  readout-dropin readout-own-checks readout-signoff readout-units readout-ci-flow

readout-function: $(READOUT_DESIGN) $(READOUT_KIT)
	signoff run $(READOUT_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/readout_function

# Constraints and taps of the placed design in every mode
readout-early: $(READOUT_DESIGN) $(READOUT_KIT) $(BUILD)/place/$(TOP).odb
	$(READOUT_MAKE) place
	signoff run $(READOUT_CONFIG) --early $(READOUT_BUILD)/place/$(TOP).def --out $(BUILD)/signoff/readout_early

# The flow through placement with its checks in every mode, the floorplan check and its bad
# inputs, the checks' own bad inputs and the drop-in check's, all in release 1.5's folder
readout-ci-flow: $(READOUT_DESIGN) $(BUILD)/place/$(TOP).odb
	$(READOUT_MAKE) ci-flow

readout-test-checks: $(READOUT_DESIGN) $(BUILD)/place/$(TOP).odb
	$(READOUT_MAKE) test-checks test-check-floorplan test-dropin

# Equivalence of the placed netlist with the RTL and its bad input, and of the final netlist
readout-equiv: $(READOUT_DESIGN) $(BUILD)/place/$(TOP).odb
	$(READOUT_MAKE) equiv test-equiv

readout-equiv-final: $(READOUT_DESIGN) $(BUILD)/place/$(TOP).odb
	$(READOUT_MAKE) EQUIV_NETLIST=$(READOUT_FINAL)/$(TOP).v EQUIV_DIR=$(READOUT_BUILD)/equiv_final equiv

# Unit tests of the FIFOs, the reset bridge, the controllers, the host core and the transmit and
# receive units, on release 1.5's copy. They run in a folder that links the copy's RTL and tests
# and the checkout's models, since their file lists name all three from one root.
READOUT_UNIT_ROOT := $(READOUT_BUILD)/unit_root

readout-units: $(READOUT_DESIGN)
	rm -rf $(READOUT_UNIT_ROOT)
	mkdir -p $(READOUT_UNIT_ROOT)
	ln -s $(CURDIR)/$(READOUT_SRC)/rtl $(CURDIR)/$(READOUT_SRC)/tests $(CURDIR)/model $(READOUT_UNIT_ROOT)/
	cd $(READOUT_UNIT_ROOT) && $(MAKE) --no-print-directory -f $(CURDIR)/tools/sim_unit.mk \
	  UNIT_BUILD=$(CURDIR)/$(READOUT_BUILD)/unit sim-unit
	cd $(READOUT_UNIT_ROOT) && $(MAKE) --no-print-directory -f $(CURDIR)/tools/sim_tx.mk \
	  TX_BUILD=$(CURDIR)/$(READOUT_BUILD)/unit_tx sim-tx
	cd $(READOUT_UNIT_ROOT) && $(MAKE) --no-print-directory -f $(CURDIR)/tools/sim_rx.mk \
	  RX_BUILD=$(CURDIR)/$(READOUT_BUILD)/unit_rx sim-rx

# Hand-off views, and the drop-in check of the abstract against release 1.0's, whose size,
# signal pins and supply pins releases 1.1 to 1.4 kept
READOUT_HANDOFF := $(READOUT_BUILD)/handoff
RELEASE_1_0_LEF := $(BUILD)/handoff_1.0/$(TOP).lef

readout-handoff: $(READOUT_DESIGN) $(BUILD)/place/$(TOP).odb
	$(READOUT_MAKE) HANDOFF_FINAL=spares_eco HANDOFF=$(READOUT_HANDOFF) handoff

readout-dropin: $(READOUT_DESIGN) scripts/dropin_check.py
	$(MAKE) --no-print-directory HANDOFF_FINAL=eco $(RELEASE_1_0_LEF)
	$(READOUT_MAKE) HANDOFF_FINAL=spares_eco HANDOFF=$(READOUT_HANDOFF) $(READOUT_HANDOFF)/$(TOP).lef
	@mkdir -p $(READOUT_BUILD)/dropin
	$(DROPIN_CHECK) --names 1.0 1.5 $(RELEASE_1_0_LEF) $(READOUT_HANDOFF)/$(TOP).lef > $(READOUT_BUILD)/dropin/dropin.txt; \
	  status=$$?; cat $(READOUT_BUILD)/dropin/dropin.txt; exit $$status

# Own checks on the final layout (they write in its folder): clock, activity and power ratio,
# pulse with the layout's own settling time of scan_en and with its bad input, four-state and
# scan shift through every chain; then the spare modules with their bad inputs, the drop-in
# check, the equivalence of the final netlist, and the runs of the read rate and the reset race
# with their runs on release 1.4's RTL, which must fail
READOUT_ENV = $(READOUT_VARS) FINAL=spares_eco TESTS=$(READOUT_SRC)/tests ACTIVITY_DESIGN=$(READOUT_DESIGN) \
  PULSE_DESIGN=$(READOUT_DESIGN) CHECKS_BUILD=$(READOUT_BUILD)/pulse
READOUT_OWN := readout-spares-check readout-spares-check-bad readout-dropin readout-equiv-final readout-depths \
  readout-depths-old readout-race readout-race-old

readout-own-checks: $(READOUT_DESIGN)
	$(READOUT_ENV) scripts/run_steps.sh $(SIGNOFF_OWN) pulse-bad; status=$$?; \
	  scripts/run_steps.sh $(READOUT_OWN) || status=1; exit $$status

# The layout, sign-off and own checks of release 1.5, as make signoff runs them
readout-signoff: $(READOUT_DESIGN) $(READOUT_KIT) $(BUILD)/place/$(TOP).odb
	$(READOUT_MAKE) spares-gds || exit 1; \
	  signoff run $(READOUT_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/readout; status=$$?; \
	  $(MAKE) --no-print-directory readout-own-checks || status=1; exit $$status

# Release 1.6's layout: its patched sources laid out anew by release 1.0's stages, on release
# 1.0's outline, settings and mode constraints, in a folder of its own, and spare modules
# added to its final database as release 1.3 added them to release 1.2's
RESPONSES_STAGES := synth floorplan pdn scan place timing checks check-floorplan cts route eco gds routed-timing \
  spares-sites spares-eco spares-gds spares-check spares-check-bad
# Its settings file places the clock controllers as release 1.0's placed layout does, so that
# the pins keep their places, and that DEF is hashed into every stage. It also moves a lone
# second cell of a clock tree to where the tree's wire splits.
RESPONSES_DIR := constraints/responses
RESPONSES_FILES := $(RESPONSES_DIR)/settings.tcl $(wildcard $(RESPONSES_DIR)/*.sdc)
RESPONSES_VARS = BUILD=$(RESPONSES_BUILD) DESIGN=$(RESPONSES_DESIGN) SDC_DIR=$(RESPONSES_DIR) \
  GRADE_INPUTS="$(RESPONSES_FILES) $(BUILD)/place/$(TOP).def" \
  SPARES_START=$(RESPONSES_BUILD)/eco SPARES_START_STAGE=eco SPARES_START_SYNTH=$(RESPONSES_BUILD)/synth/$(TOP).v \
  SPARES_LABEL="release 1.6"
RESPONSES_MAKE = $(MAKE) --no-print-directory $(RESPONSES_VARS)

.PHONY: $(addprefix responses-,$(RESPONSES_STAGES))

$(addprefix responses-,$(RESPONSES_STAGES)): responses-%: $(RESPONSES_DESIGN) $(BUILD)/place/$(TOP).odb
	$(RESPONSES_MAKE) $*

# Release 1.6's sign-off configuration, and its lock, design, bench, coverage and mutants
RESPONSES_CONFIG := signoff/lonavala_niu_responses.toml
RESPONSES_FINAL := $(RESPONSES_BUILD)/spares_eco
# The run-time SRAM views in the top build folder, which the configurations name
RESPONSES_KIT := $(SRAM_LIB) $(SRAM_LEF)

.PHONY: responses-function responses-early responses-equiv responses-equiv-final responses-test-checks responses-handoff \
  responses-dropin responses-own-checks responses-signoff responses-units responses-ci-flow

responses-function: $(RESPONSES_DESIGN) $(RESPONSES_KIT)
	signoff run $(RESPONSES_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/responses_function

# Constraints and taps of the placed design in every mode
responses-early: $(RESPONSES_DESIGN) $(RESPONSES_KIT) $(BUILD)/place/$(TOP).odb
	$(RESPONSES_MAKE) place
	signoff run $(RESPONSES_CONFIG) --early $(RESPONSES_BUILD)/place/$(TOP).def --out $(BUILD)/signoff/responses_early

# The flow through placement with its checks in every mode, the floorplan check and its bad
# inputs, the checks' own bad inputs and the drop-in check's, all in release 1.6's folder
responses-ci-flow: $(RESPONSES_DESIGN) $(BUILD)/place/$(TOP).odb
	$(RESPONSES_MAKE) ci-flow

responses-test-checks: $(RESPONSES_DESIGN) $(BUILD)/place/$(TOP).odb
	$(RESPONSES_MAKE) test-checks test-check-floorplan test-dropin

# Equivalence of the placed netlist with the RTL and its bad input, and of the final netlist
responses-equiv: $(RESPONSES_DESIGN) $(BUILD)/place/$(TOP).odb
	$(RESPONSES_MAKE) equiv test-equiv

responses-equiv-final: $(RESPONSES_DESIGN) $(BUILD)/place/$(TOP).odb
	$(RESPONSES_MAKE) EQUIV_NETLIST=$(RESPONSES_FINAL)/$(TOP).v EQUIV_DIR=$(RESPONSES_BUILD)/equiv_final equiv

# Unit tests of the FIFOs, the reset bridge, the controllers, the host core and the transmit and
# receive units, on release 1.6's copy. They run in a folder that links the copy's RTL and tests
# and the checkout's models, since their file lists name all three from one root.
RESPONSES_UNIT_ROOT := $(RESPONSES_BUILD)/unit_root

responses-units: $(RESPONSES_DESIGN)
	rm -rf $(RESPONSES_UNIT_ROOT)
	mkdir -p $(RESPONSES_UNIT_ROOT)
	ln -s $(CURDIR)/$(RESPONSES_SRC)/rtl $(CURDIR)/$(RESPONSES_SRC)/tests $(CURDIR)/model $(RESPONSES_UNIT_ROOT)/
	cd $(RESPONSES_UNIT_ROOT) && $(MAKE) --no-print-directory -f $(CURDIR)/tools/sim_unit.mk \
	  UNIT_BUILD=$(CURDIR)/$(RESPONSES_BUILD)/unit sim-unit
	cd $(RESPONSES_UNIT_ROOT) && $(MAKE) --no-print-directory -f $(CURDIR)/tools/sim_tx.mk \
	  TX_BUILD=$(CURDIR)/$(RESPONSES_BUILD)/unit_tx sim-tx
	cd $(RESPONSES_UNIT_ROOT) && $(MAKE) --no-print-directory -f $(CURDIR)/tools/sim_rx.mk \
	  RX_BUILD=$(CURDIR)/$(RESPONSES_BUILD)/unit_rx sim-rx

# Hand-off views, and the drop-in check of the abstract against release 1.0's, whose size,
# signal pins and supply pins releases 1.1 to 1.5 kept
RESPONSES_HANDOFF := $(RESPONSES_BUILD)/handoff

responses-handoff: $(RESPONSES_DESIGN) $(BUILD)/place/$(TOP).odb
	$(RESPONSES_MAKE) HANDOFF_FINAL=spares_eco HANDOFF=$(RESPONSES_HANDOFF) handoff

responses-dropin: $(RESPONSES_DESIGN) scripts/dropin_check.py
	$(MAKE) --no-print-directory HANDOFF_FINAL=eco $(RELEASE_1_0_LEF)
	$(RESPONSES_MAKE) HANDOFF_FINAL=spares_eco HANDOFF=$(RESPONSES_HANDOFF) $(RESPONSES_HANDOFF)/$(TOP).lef
	@mkdir -p $(RESPONSES_BUILD)/dropin
	$(DROPIN_CHECK) --names 1.0 1.6 $(RELEASE_1_0_LEF) $(RESPONSES_HANDOFF)/$(TOP).lef > $(RESPONSES_BUILD)/dropin/dropin.txt; \
	  status=$$?; cat $(RESPONSES_BUILD)/dropin/dropin.txt; exit $$status

# Own checks on the final layout (they write in its folder): clock, activity and power ratio,
# pulse with the layout's own settling time of scan_en and with its bad input, four-state and
# scan shift through every chain; then the spare modules with their bad inputs, the drop-in
# check, the equivalence of the final netlist, and the rate and reset race runs of the
# simulator with their runs on earlier releases' RTL, which must fail
RESPONSES_ENV = $(RESPONSES_VARS) FINAL=spares_eco TESTS=$(RESPONSES_SRC)/tests ACTIVITY_DESIGN=$(RESPONSES_DESIGN) \
  PULSE_DESIGN=$(RESPONSES_DESIGN) CHECKS_BUILD=$(RESPONSES_BUILD)/pulse
RESPONSES_OWN := responses-spares-check responses-spares-check-bad responses-dropin responses-equiv-final \
  $(RESPONSES_RUNS)

responses-own-checks: $(RESPONSES_DESIGN)
	$(RESPONSES_ENV) scripts/run_steps.sh $(SIGNOFF_OWN) pulse-bad; status=$$?; \
	  scripts/run_steps.sh $(RESPONSES_OWN) || status=1; exit $$status

# The layout, sign-off and own checks of release 1.6, as make signoff runs them
responses-signoff: $(RESPONSES_DESIGN) $(RESPONSES_KIT) $(BUILD)/place/$(TOP).odb
	$(RESPONSES_MAKE) spares-gds || exit 1; \
	  signoff run $(RESPONSES_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/responses; status=$$?; \
	  $(MAKE) --no-print-directory responses-own-checks || status=1; exit $$status

# Release 1.2's directed window run on release 1.1's RTL, which must fail there
WINDOW_OLD_DESIGN := $(WINDOW_BUILD)/old/design.json

$(WINDOW_OLD_DESIGN): $(READY_DESIGN) $(WINDOW_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; old, new = (json.load(open(name)) for name in sys.argv[1:3]); new["files"] = old["files"]; \
	  new["bench"]["plusargs"] = ["+test=window"]; json.dump(new, open(sys.argv[3], "w"), indent=2)' $^ $@

# Changes to release 1.2 are made in WINDOW_BUILD/edit, which window-edit writes once from the
# patch, and window-patch turns back into the patch against release 1.1's sources
window-edit:
	@test ! -e $(WINDOW_BUILD)/edit || { echo "$(WINDOW_BUILD)/edit exists; remove it to start again"; exit 1; }
	$(call release_copy,$(WINDOW_BUILD)/edit)
	patch -p1 -s -d $(WINDOW_BUILD)/edit < $(WINDOW_PATCH)

window-patch:
	$(call release_copy,$(WINDOW_BUILD)/base)
	$(call patch_of_edit,$(WINDOW_BUILD),$(WINDOW_PATCH))

# patch_of_edit FOLDER PATCH: PATCH from the differences of FOLDER/edit against the copy in FOLDER/base
define patch_of_edit
	cd $(1) && rm -rf a b && mv base a && cp -r edit b && find a b -name '*.orig' -delete && \
	  { diff -ruN --exclude=.git a b || test $$? -eq 1; } | sed -E -e 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' \
	  -e "s/^diff -ruN '--exclude=.git' /diff -ruN /" > patch.new
	mv $(1)/patch.new $(2)
	rm -rf $(1)/a $(1)/b
	@grep -c '^+++ ' $(2) | sed 's/$$/ files changed/'
endef

# The judge of the rate runs must fail on a run listed to fail that passed, and on one that failed otherwise
.PHONY: test-rates-summary
test-rates-summary:
	@rm -rf $(BUILD)/rates-summary && mkdir -p $(BUILD)/rates-summary/logs/1.0/f12.0_h13.333
	@printf 'BENCH PASS\n' > $(BUILD)/rates-summary/logs/1.0/f12.0_h13.333/test=idle.log
	@printf 'ERROR at 1 ns: some other fault\nBENCH FAIL\n' > $(BUILD)/rates-summary/logs/1.0/f12.0_h13.333/test=wake.log
	@printf '1.0 12.0 13.333 test=idle some text\n1.0 12.0 13.333 test=wake the window is 508\n' \
	  > $(BUILD)/rates-summary/expected.txt
	@if python3 scripts/rates_summary.py $(BUILD)/rates-summary/logs --expected $(BUILD)/rates-summary/expected.txt \
	  > $(BUILD)/rates-summary/summary.txt; then cat $(BUILD)/rates-summary/summary.txt; \
	  echo "the judge passed a listed run that passed and one that failed on other text"; exit 1; fi
	@test $$(grep -c 'FAIL: listed to fail' $(BUILD)/rates-summary/summary.txt) -eq 2 \
	  || { cat $(BUILD)/rates-summary/summary.txt; echo "the judge did not fail both runs"; exit 1; }
	@echo "the rate judge fails both bad runs, as it must"

# Model checks of the link protocol and the replay pipeline, outside CI
.PHONY: model
model:
	model/protocol/run.sh

# Top-level bench in the simulator, outside the sign-off command
include tools/sim_bench.mk
include tools/sim_rates.mk
include tools/sim_window.mk
include tools/sim_gating.mk
include tools/sim_metal.mk
include tools/sim_readout.mk
include tools/sim_responses.mk

# Floorplan picture of the final layout for the README, drawn with every GDS
.PHONY: picture
picture: $(BUILD)/gds/floorplan.png
gds: picture

$(BUILD)/gds/floorplan.png: $(BUILD)/eco/$(TOP).odb scripts/floorplan_picture.py $(GDS_LEFS)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/floorplan_picture.py --def $(BUILD)/eco/$(TOP).def \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) --out $@ > $(BUILD)/gds/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/gds/floorplan.log; exit 1; }

# The same picture of release 1.2, with the ECO's cells and window marked
.PHONY: window-picture
window-picture: $(WINDOW_BUILD)/gds/floorplan.png
window-gds: window-picture

$(WINDOW_BUILD)/gds/floorplan.png: $(WINDOW_BUILD)/$(TOP).odb scripts/floorplan_picture.py $(GDS_LEFS)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/floorplan_picture.py --def $(WINDOW_BUILD)/$(TOP).def \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) --mark "ECO window, release 1.2" "window_cell_" --out $@ \
	  > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -h '^ECO window' $(@D)/floorplan.log

# Sign-off: the whole layout from the sources, the sign-off command in every mode, and
# the project's own checks on the final netlist
SIGNOFF_OWN := clock-check activity power-ratio pulse-netlist xcheck-netlist scan-netlist

.PHONY: signoff pulse-netlist xcheck-netlist scan-netlist

# The netlist's pulse check takes the layout's own settling time of scan_en
pulse-netlist: $(FINAL_DIR)/$(TOP).odb $(CHECK_DIR)/scan_enable/arrivals.txt
	settle=$$(awk '$$1 == "scan" && $$2 == "flops" {print $$6}' $(CHECK_DIR)/scan_enable/arrivals.txt); \
	  test -n "$$settle" || { echo "no arrival of scan_en at the scan flops"; echo "PULSE CHECK FAIL"; exit 1; }; \
	  $(MAKE) pulse PULSE_NETLIST=$(FINAL_DIR)/$(TOP).v PULSE_SETTLE=$$settle CHECKS_BUILD=$(CHECK_DIR)/pulse

xcheck-netlist: $(FINAL_DIR)/$(TOP).odb
	$(MAKE) xcheck XCHECK_NETLIST=$(FINAL_DIR)/$(TOP).v CHECKS_BUILD=$(CHECK_DIR)/pulse

scan-netlist: $(FINAL_DIR)/$(TOP).odb
	$(MAKE) scan SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v CHECKS_BUILD=$(CHECK_DIR)/pulse

# Release 1.1's own checks: the READY outputs from flops on its netlist (and not on
# release 1.0's), their budget slack against release 1.0's, the lockstep comparison of the
# two releases' RTL and the bench's READY-fall run on a bad copy
READY_CONFIG := signoff/lonavala_niu_eco.toml
READY_OWN := ready-registers ready-registers-bad ready-slack ready-slack-bad lockstep test-lockstep test-ready-fall
READY_ENV = FINAL=ready_eco TESTS=$(READY_SRC)/tests ACTIVITY_DESIGN=$(READY_DESIGN)
PORT_REGISTERS = python3 scripts/port_registers.py --top $(TOP) --cells model/sram/$(SRAM).v --ports 'axi_*'

.PHONY: ready-registers ready-registers-bad ready-slack ready-function

ready-registers: $(READY_BUILD)/$(TOP).odb
	$(PORT_REGISTERS) $(READY_BUILD)/$(TOP).v > $(READY_BUILD)/port_registers.txt; status=$$?; \
	  grep -v '^pass' $(READY_BUILD)/port_registers.txt; exit $$status

ready-registers-bad: $(BUILD)/eco/$(TOP).odb
	@if $(PORT_REGISTERS) $(BUILD)/eco/$(TOP).v > $(READY_BUILD)/port_registers_1.0.txt; then \
	  echo "release 1.0's netlist passes, but its READY outputs come from gates"; exit 1; \
	else grep '^FAIL' $(READY_BUILD)/port_registers_1.0.txt; echo "fails on release 1.0's netlist, as it must"; fi

$(READY_BUILD)/slack_%.txt: scripts/ready_slack.tcl scripts/final_views.tcl $(BACKEND_COMMON) FORCE
	@rm -f $@
	for mode in func capture; do \
	  MODE=$$mode DB=$(BUILD)/$*/$(TOP).odb SPEF=$(BUILD)/$*/slow.spef OUT=$(@:.txt=_$$mode.txt) $(BACKEND_ENV) \
	    $(BACKEND_RUN) scripts/ready_slack.tcl > $(@:.txt=_$$mode.log) 2>&1 || { tail -20 $(@:.txt=_$$mode.log); exit 1; }; \
	  cat $(@:.txt=_$$mode.txt) >> $@; done

# Each READY output's worst setup slack at ss, in func and capture, no worse than release
# 1.0's; the comparison the other way round must fail
define compare_slack
	@for release in $(1) $(2); do \
	  awk '{print $$1"/"$$2, $$3}' $(READY_BUILD)/slack_$$release.txt | sort > $(READY_BUILD)/slack_$$release.sorted; done
	@join $(READY_BUILD)/slack_$(1).sorted $(READY_BUILD)/slack_$(2).sorted | awk 'BEGIN {print "mode/port $(1) $(2) (ns)"} \
	    {print; n++; if ($$3 < $$2) bad++} END {if (n != 6) {print "FAIL " n " of 6 paths"; exit 1} \
	    if (bad) {print "FAIL " bad " outputs lose slack"; exit 1} print "READY SLACK PASS"}'
endef

ready-slack: $(READY_BUILD)/slack_eco.txt $(READY_BUILD)/slack_ready_eco.txt
	$(call compare_slack,eco,ready_eco)

ready-slack-bad: $(READY_BUILD)/slack_eco.txt $(READY_BUILD)/slack_ready_eco.txt
	@if $(MAKE) --no-print-directory compare-slack-reversed; then \
	  echo "release 1.0 against release 1.1 passes, but its READY slack is smaller"; exit 1; \
	else echo "fails with the releases swapped, as it must"; fi

.PHONY: compare-slack-reversed ready-slack-bad
compare-slack-reversed:
	$(call compare_slack,ready_eco,eco)

# Lock, design and bench of the ECOs' configurations, on the patched copies
.PHONY: window-function
ready-function: $(READY_DESIGN)
	signoff run $(READY_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ready_function

window-function: $(WINDOW_DESIGN)
	signoff run $(WINDOW_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/window_function

# Release 1.2's own checks: the checks of release 1.0 on its netlist, the eligibility
# registers' setup slack at ss beside release 1.1's, the window run with its mutants and
# the lockstep comparison with release 1.1. The table fails on a register that either
# release lacks or a figure that can't be read, as it must with a register that the design
# doesn't have.
WINDOW_CONFIG := signoff/lonavala_niu_window.toml
WINDOW_OWN := window-slack window-slack-bad window-run window-old test-window lockstep-window test-lockstep-window
WINDOW_ENV = FINAL=window_eco TESTS=$(WINDOW_SRC)/tests ACTIVITY_DESIGN=$(WINDOW_DESIGN)
SLACK_TABLE = python3 scripts/slack_table.py --labels 1.1 1.2 --modes func capture \
  --before $(WINDOW_BUILD)/slack_ready_eco.txt --after $(WINDOW_BUILD)/slack_window_eco.txt

.PHONY: window-slack window-slack-bad window-checks window-signoff

$(WINDOW_BUILD)/slack_%.txt: scripts/window_slack.tcl scripts/final_views.tcl $(BACKEND_COMMON) FORCE
	@rm -f $@
	for mode in func capture; do \
	  MODE=$$mode DB=$(BUILD)/$*/$(TOP).odb SPEF=$(BUILD)/$*/slow.spef OUT=$(@:.txt=_$$mode.txt) \
	    REGISTERS="$(WINDOW_REGISTERS)" $(BACKEND_ENV) $(BACKEND_RUN) scripts/window_slack.tcl \
	    > $(@:.txt=_$$mode.log) 2>&1 || { tail -20 $(@:.txt=_$$mode.log); exit 1; }; \
	  cat $(@:.txt=_$$mode.txt) >> $@; done

window-slack: $(WINDOW_BUILD)/slack_ready_eco.txt $(WINDOW_BUILD)/slack_window_eco.txt
	$(SLACK_TABLE) --registers $(WINDOW_REGISTERS) > $(WINDOW_BUILD)/eligibility_slack.txt; status=$$?; \
	  cat $(WINDOW_BUILD)/eligibility_slack.txt; exit $$status

window-slack-bad: $(WINDOW_BUILD)/slack_ready_eco.txt $(WINDOW_BUILD)/slack_window_eco.txt
	@if $(SLACK_TABLE) --registers $(WINDOW_REGISTERS) u_fab/u_tracker/window_ok > $(WINDOW_BUILD)/eligibility_slack_bad.txt; then \
	  echo "the table passes with a register that neither release has"; exit 1; \
	else grep '^FAIL' $(WINDOW_BUILD)/eligibility_slack_bad.txt; echo "fails on a register that the design lacks, as it must"; fi

window-checks:
	$(WINDOW_ENV) scripts/run_steps.sh $(SIGNOFF_OWN) $(WINDOW_OWN)

# The ECO on release 1.1's final database, its sign-off and its own checks, as make signoff
# runs them
window-signoff: window-gds
	signoff run $(WINDOW_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/window; status=$$?; \
	  $(MAKE) --no-print-directory window-checks || status=1; exit $$status

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. Release 1.6's layout
# from the sources, its sign-off and own checks, then its top-level bench at other clock
# rates and the rate judge's bad inputs. The ECO levels on release 1.0's database (releases
# 1.1 to 1.4), release 1.5, the 100 MHz grade and the compact derivative keep their own
# targets and configurations but are not part of this run.
RATES_OWN := rates test-rates test-rates-summary
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory responses-signoff; status=$$?; \
	  scripts/run_steps.sh $(RATES_OWN) || status=1; exit $$status

# The 100 MHz fabric grade of release 1.2: a new layout of release 1.2's patched sources by
# release 1.0's stages, in its own folder, with the grade's settings file and mode
# constraints hashed into every stage. It reads release 1.2's sources and final DEF; no
# release reads anything of the grade's.
GRADE_DIR := constraints/grade_100
GRADE_SETTINGS := $(GRADE_DIR)/settings.tcl
GRADE_FILES := $(GRADE_SETTINGS) $(wildcard $(GRADE_DIR)/*.sdc)
GRADE_BUILD := $(BUILD)/grade_100
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_STAGES := synth floorplan pdn scan place timing checks check-floorplan cts route eco gds routed-timing
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) SDC_DIR=$(GRADE_DIR) \
  GRADE_INPUTS="$(GRADE_FILES)" GRADE_PLACE_INPUTS=$(WINDOW_BUILD)/$(TOP).def

.PHONY: grade-design grade-start $(addprefix grade-,$(GRADE_STAGES))

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(WINDOW_DESIGN) $(GRADE_SETTINGS) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --release $(WINDOW_DESIGN) --settings $(GRADE_SETTINGS) --out $@

$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_DESIGN) $(WINDOW_BUILD)/$(TOP).odb
	$(GRADE_MAKE) $*

# Lock, design and bench of the grade's configuration at 10.0 ns, and the equivalence of its
# final netlist with release 1.2's RTL
GRADE_CONFIG := signoff/lonavala_niu_100.toml

.PHONY: grade-function grade-equiv grade-budgets

grade-function: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/grade_function

grade-equiv: $(GRADE_DESIGN) $(WINDOW_BUILD)/$(TOP).odb
	$(GRADE_MAKE) EQUIV_NETLIST=$(GRADE_BUILD)/eco/$(TOP).v equiv

# The worst path of each of the plan's budgets at 10.0 ns, at ss in func and capture, on the
# grade's final layout
grade-budgets: $(GRADE_BUILD)/eco/$(TOP).odb scripts/path_budgets.tcl scripts/slow_session.tcl
	@rm -f $(GRADE_BUILD)/budgets.txt
	for mode in func capture; do \
	  MODE=$$mode DB=$(GRADE_BUILD)/eco/$(TOP).odb SPEF=$(GRADE_BUILD)/eco/slow.spef OUT=$(GRADE_BUILD)/budgets_$$mode.txt \
	    $(BACKEND_ENV) BUILD_DIR=$(GRADE_BUILD) KIT_DIR=$(GRADE_BUILD)/kit SDC_DIR=$(GRADE_DIR) $(BACKEND_RUN) \
	    scripts/path_budgets.tcl > $(GRADE_BUILD)/budgets_$$mode.log 2>&1 || { tail -20 $(GRADE_BUILD)/budgets_$$mode.log; exit 1; }; \
	  cat $(GRADE_BUILD)/budgets_$$mode.txt >> $(GRADE_BUILD)/budgets.txt; done
	@cat $(GRADE_BUILD)/budgets.txt

# The starting point: release 1.2's routed database under the grade's constraints at ss, in
# func and capture, with the failing endpoints counted by class
GRADE_START := $(GRADE_BUILD)/start

grade-start: $(WINDOW_BUILD)/$(TOP).odb scripts/failing_endpoints.tcl scripts/endpoint_classes.py $(GRADE_FILES) scripts/slow_session.tcl
	@mkdir -p $(GRADE_START)
	for mode in func capture; do \
	  MODE=$$mode DB=$(WINDOW_BUILD)/$(TOP).odb SPEF=$(WINDOW_BUILD)/slow.spef OUT=$(GRADE_START)/failing_$$mode.txt \
	    $(BACKEND_ENV) SDC_DIR=$(GRADE_DIR) $(BACKEND_RUN) scripts/failing_endpoints.tcl \
	    > $(GRADE_START)/failing_$$mode.log 2>&1 || { tail -20 $(GRADE_START)/failing_$$mode.log; exit 1; }; done
	python3 scripts/endpoint_classes.py $(GRADE_START)/failing_func.txt $(GRADE_START)/failing_capture.txt \
	  | tee $(GRADE_START)/classes.txt

# The grade's own checks, run as release 1.2's are, on the grade's final layout (its eco
# stage, so they write beside the stages): release 1.2's tests, every bench at the grade's
# fabric period, the pulse check with the layout's own settling time of scan_en and with its
# bad input, then the drop-in check of the grade's hand-off LEF against release 1.2's.
GRADE_PERIOD := $(shell awk '$$1 == "set" && $$2 == "fab_period_ns" {print $$3}' $(GRADE_SETTINGS))
GRADE_ENV = BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) SDC_DIR=$(GRADE_DIR) GRADE_INPUTS="$(GRADE_FILES)" \
  GRADE_PLACE_INPUTS=$(WINDOW_BUILD)/$(TOP).def \
  TESTS=$(WINDOW_SRC)/tests ACTIVITY_DESIGN=$(GRADE_DESIGN) ACTIVITY_PLUSARGS=+period_ns=$(GRADE_PERIOD) \
  PULSE_DESIGN=$(GRADE_DESIGN) PULSE_PERIOD=$(GRADE_PERIOD) XCHECK_PERIOD=$(GRADE_PERIOD) CHECKS_BUILD=$(GRADE_BUILD)/pulse
GRADE_OWN := $(SIGNOFF_OWN) pulse-bad
GRADE_HANDOFF := $(GRADE_BUILD)/handoff
GRADE_HANDOFF_MAKE = $(GRADE_MAKE) HANDOFF_FINAL=eco HANDOFF=$(GRADE_HANDOFF)
RELEASE_LEF := $(BUILD)/handoff/$(TOP).lef
DROPIN_CHECK := python3 scripts/dropin_check.py
MOVED_STRAP := python3 tests/cases/dropin_moved_strap.py

.PHONY: grade-own-checks grade-periods grade-handoff grade-dropin grade-dropin-bad test-dropin

grade-own-checks: $(GRADE_DESIGN)
	@test -n "$(GRADE_PERIOD)" || { echo "$(GRADE_SETTINGS) sets no fab_period_ns"; exit 1; }
	$(GRADE_ENV) scripts/run_steps.sh $(GRADE_OWN); status=$$?; \
	  scripts/run_steps.sh grade-periods grade-dropin grade-dropin-bad || status=1; exit $$status

# Every bench log of the grade's checks names the grade's period, and the four-state copy has it
GRADE_PERIOD_LOGS := $(addprefix $(GRADE_BUILD)/,power/idle.log power/workload.log pulse/pulse/pulse.log \
  pulse/pulse_bad/pulse.log)

grade-periods:
	@period=$$(printf '%.3f' $(GRADE_PERIOD)); \
	  for log in $(GRADE_PERIOD_LOGS); do \
	    grep -qx "fab_clk period $$period ns" $$log || { echo "$$log: no run at $$period ns"; exit 1; }; done; \
	  grep -qx '  localparam realtime FAB_PERIOD  = $(GRADE_PERIOD);' $(GRADE_BUILD)/pulse/xcheck/tb_xcheck.sv \
	    || { echo "the four-state bench of the grade is not at $(GRADE_PERIOD) ns"; exit 1; }; \
	  echo "activity, pulse and four-state runs at fab_clk $$period ns"

# Hand-off views of the grade: its final layout, and constraints written from its own
grade-handoff: $(GRADE_DESIGN)
	$(GRADE_HANDOFF_MAKE) handoff

# dropin_bad REFERENCE MOVED REPORT: the check must find the moved VDD strap and nothing else
define dropin_bad
	@$(DROPIN_CHECK) $(1) $(2) > $(3); status=$$?; grep '^DIFFERENCE\|CHECK\|cannot' $(3); \
	  if [ $$status -eq 0 ]; then echo "the drop-in check passes $(2), but must fail"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! grep -q '^DIFFERENCE VDD: ' $(3) || grep '^DIFFERENCE' $(3) | grep -qv '^DIFFERENCE VDD: '; then \
	    echo "the drop-in check failed on $(2), but not on the moved VDD strap alone"; exit 1; fi; \
	  echo "the drop-in check fails on $(2), as it must"
endef

grade-dropin: $(RELEASE_LEF) $(GRADE_DESIGN) scripts/dropin_check.py
	$(GRADE_HANDOFF_MAKE) $(GRADE_HANDOFF)/$(TOP).lef
	@mkdir -p $(GRADE_BUILD)/dropin
	$(DROPIN_CHECK) --names 1.2 grade $(RELEASE_LEF) $(GRADE_HANDOFF)/$(TOP).lef > $(GRADE_BUILD)/dropin/dropin.txt; \
	  status=$$?; cat $(GRADE_BUILD)/dropin/dropin.txt; exit $$status

grade-dropin-bad: $(RELEASE_LEF) scripts/dropin_check.py tests/cases/dropin_moved_strap.py
	@mkdir -p $(GRADE_BUILD)/dropin
	$(MOVED_STRAP) $(RELEASE_LEF) $(GRADE_BUILD)/dropin/moved_strap.lef
	$(call dropin_bad,$(RELEASE_LEF),$(GRADE_BUILD)/dropin/moved_strap.lef,$(GRADE_BUILD)/dropin/moved_strap.txt)

# The drop-in check and its bad input on release 1.0's placed database, which CI builds:
# the placed abstract must pass against itself and fail with one VDD strap moved
DROPIN_TEST := $(BUILD)/place/dropin

test-dropin: $(BUILD)/place/$(TOP).odb flow/abstract.tcl scripts/dropin_check.py tests/cases/dropin_moved_strap.py
	@mkdir -p $(DROPIN_TEST)
	STAGE=place ABSTRACT_LEF=$(DROPIN_TEST)/$(TOP).lef $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/abstract.tcl \
	  > $(DROPIN_TEST)/abstract.log 2>&1 || $(call show_failure,$(DROPIN_TEST)/abstract.log)
	$(DROPIN_CHECK) $(DROPIN_TEST)/$(TOP).lef $(DROPIN_TEST)/$(TOP).lef > $(DROPIN_TEST)/itself.txt; status=$$?; \
	  cat $(DROPIN_TEST)/itself.txt; test $$status -eq 0 || { echo "the drop-in check fails a LEF against itself"; exit 1; }
	$(MOVED_STRAP) $(DROPIN_TEST)/$(TOP).lef $(DROPIN_TEST)/moved_strap.lef
	$(call dropin_bad,$(DROPIN_TEST)/$(TOP).lef,$(DROPIN_TEST)/moved_strap.lef,$(DROPIN_TEST)/moved_strap.txt)

# The compact derivative of release 1.2: release 1.2's patched sources, clocks and mode
# constraints, laid out anew by release 1.0's stages on an outline from 70% utilization,
# with its macros in columns. Its settings file and mode constraints, and release 1.2's
# final DEF, whose clock pins it keeps at their shares of the edges, are hashed into every
# stage. No release or grade reads anything of the derivative's.
COMPACT_DIR := constraints/compact
COMPACT_SETTINGS := $(COMPACT_DIR)/settings.tcl
COMPACT_FILES := $(COMPACT_SETTINGS) $(wildcard $(COMPACT_DIR)/*.sdc)
COMPACT_BUILD := $(BUILD)/compact
COMPACT_STAGES := synth floorplan pdn scan place timing checks cts route eco gds routed-timing
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) DESIGN=$(WINDOW_DESIGN) SDC_DIR=$(COMPACT_DIR) \
  GRADE_INPUTS="$(COMPACT_FILES) $(WINDOW_BUILD)/$(TOP).def"

.PHONY: $(addprefix compact-,$(COMPACT_STAGES))

$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(WINDOW_DESIGN) $(WINDOW_BUILD)/$(TOP).odb
	$(COMPACT_MAKE) $*

# The floorplan check of the derivative, on its final layout: the outline as fixed, 70%
# utilization, its macro columns, keep-outs, regions, pins (the clock, reset and scan_clk
# pins at release 1.2's shares of their edges), chains and layers. It must fail on each of
# its bad inputs: settings the layout breaks, and the layout with a macro turned and one moved.
COMPACT_FINAL := $(COMPACT_BUILD)/eco
COMPACT_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
  --pin-order constraints/pin_order.cfg --lef $(COMPACT_BUILD)/kit/$(SRAM).lef --reference-def $(WINDOW_BUILD)/$(TOP).def

.PHONY: compact-floorplan-check compact-floorplan-bad

compact-floorplan-check: $(COMPACT_FINAL)/$(TOP).def
	$(COMPACT_FLOORPLAN_CHECK) --def $< > $(COMPACT_FINAL)/check_floorplan.txt; status=$$?; \
	  grep -v '^ok   chain\|^note' $(COMPACT_FINAL)/check_floorplan.txt; exit $$status

compact-floorplan-bad: $(COMPACT_FINAL)/$(TOP).def tests/cases/compact_macro_moved.py
	@mkdir -p $(COMPACT_FINAL)/floorplan_bad
	@for case in tests/cases/compact_floorplan_*.tcl; do \
	  if $(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_FINAL)/$(TOP).def --settings $$case \
	      > $(COMPACT_FINAL)/floorplan_bad/$$(basename $$case .tcl).txt; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else echo "$$case: fails as it must"; grep '^FAIL' $(COMPACT_FINAL)/floorplan_bad/$$(basename $$case .tcl).txt | head -12; fi; \
	done
	python3 tests/cases/compact_macro_moved.py $(COMPACT_FINAL)/$(TOP).def $(COMPACT_FINAL)/floorplan_bad/macro_moved.def
	@if $(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_FINAL)/floorplan_bad/macro_moved.def \
	    > $(COMPACT_FINAL)/floorplan_bad/macro_moved.txt; then \
	  echo "a turned and a moved macro pass, but must fail"; exit 1; \
	else echo "a turned and a moved macro fail as they must"; grep '^FAIL' $(COMPACT_FINAL)/floorplan_bad/macro_moved.txt \
	  | grep -v ' lies within '; grep -c ' lies within ' $(COMPACT_FINAL)/floorplan_bad/macro_moved.txt | sed 's/$$/ cells in a keep-out/'; fi

# Lock and design of the derivative's configuration (its bench is release 1.2's), and the
# equivalence of its final netlist with release 1.2's RTL
COMPACT_CONFIG := signoff/lonavala_niu_compact.toml

.PHONY: compact-function compact-equiv compact-own-checks compact-handoff compact-signoff compact-budgets compact-trunks

compact-function: $(WINDOW_DESIGN)
	signoff run $(COMPACT_CONFIG) --only lock,design --out $(BUILD)/signoff/compact_function

compact-equiv: $(WINDOW_DESIGN) $(WINDOW_BUILD)/$(TOP).odb
	$(COMPACT_MAKE) EQUIV_NETLIST=$(COMPACT_FINAL)/$(TOP).v equiv

# The derivative's own checks on its final layout (its eco stage, so they write beside the
# stages): release 1.2's tests and benches at release 1.2's periods, the clock check, the
# power ratio on the derivative's own workload runs, the pulse check with the layout's own
# settling time of scan_en and with its bad input, four-state, scan shift through every
# chain, the floorplan check with its bad inputs and the equivalence with release 1.2's RTL
COMPACT_ENV = BUILD=$(COMPACT_BUILD) DESIGN=$(WINDOW_DESIGN) SDC_DIR=$(COMPACT_DIR) \
  GRADE_INPUTS="$(COMPACT_FILES) $(WINDOW_BUILD)/$(TOP).def" \
  TESTS=$(WINDOW_SRC)/tests ACTIVITY_DESIGN=$(WINDOW_DESIGN) PULSE_DESIGN=$(WINDOW_DESIGN) CHECKS_BUILD=$(COMPACT_BUILD)/pulse
COMPACT_OWN := $(SIGNOFF_OWN) pulse-bad

compact-own-checks: $(WINDOW_DESIGN)
	$(COMPACT_ENV) scripts/run_steps.sh $(COMPACT_OWN); status=$$?; \
	  scripts/run_steps.sh compact-floorplan-check compact-floorplan-bad compact-equiv || status=1; exit $$status

# Hand-off views of the derivative: its final layout, its constraints written from its own
# (release 1.2's) mode constraints, the pin order and the controller sequence
COMPACT_HANDOFF := $(COMPACT_BUILD)/handoff

compact-handoff: $(WINDOW_DESIGN) $(WINDOW_BUILD)/$(TOP).odb
	$(COMPACT_MAKE) HANDOFF_FINAL=eco HANDOFF=$(COMPACT_HANDOFF) handoff

# The derivative's layout, sign-off and own checks, as make signoff runs them
compact-signoff:
	$(MAKE) --no-print-directory compact-gds || exit 1; \
	  signoff run $(COMPACT_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/compact; status=$$?; \
	  $(MAKE) --no-print-directory compact-own-checks || status=1; exit $$status

# The final DEF and netlist of releases 1.0 to 1.2, the grade and the compact derivative
# against their sums in the clean build that LAYOUT_SUMS names: the later releases' flows
# change none of them. make layout-sums-record writes the file from the build folder.
LAYOUT_SUMS := runs/layout_sums.txt
LAYOUT_FILES := $(foreach level,eco ready_eco window_eco grade_100/eco compact/eco,$(level)/$(TOP).def $(level)/$(TOP).v)

.PHONY: layout-sums layout-sums-bad layout-sums-record

layout-sums:
	@grep -v '^#' $(LAYOUT_SUMS) | (cd $(BUILD) && sha256sum --check --strict) \
	  || { echo "a release's or the grade's final layout differs from $(LAYOUT_SUMS)"; exit 1; }

# The comparison must fail with the first two digits of the last sum swapped
layout-sums-bad:
	@mkdir -p $(BUILD)/layout_sums
	@grep -v '^#' $(LAYOUT_SUMS) | sed '$$s/^\(.\)\(.\)/\2\1/' > $(BUILD)/layout_sums/bad.txt
	@if $(MAKE) --no-print-directory layout-sums LAYOUT_SUMS=$(BUILD)/layout_sums/bad.txt > $(BUILD)/layout_sums/bad.log 2>&1; then \
	  echo "the comparison passes a changed sum, but must fail"; exit 1; fi
	@grep 'FAILED' $(BUILD)/layout_sums/bad.log; echo "the comparison fails on a changed sum, as it must"

layout-sums-record:
	@test -n "$(LAYOUT_SUMS_FROM)" || { echo "LAYOUT_SUMS_FROM must name the build's commit"; exit 1; }
	{ echo "# sha256 of the final DEF and netlist of releases 1.0 to 1.2, the 100 MHz grade and the compact"; \
	  echo "# derivative, written by make layout-sums-record from a clean build of commit $(LAYOUT_SUMS_FROM)"; \
	  cd $(BUILD) && sha256sum $(LAYOUT_FILES); } > $(LAYOUT_SUMS).new
	mv $(LAYOUT_SUMS).new $(LAYOUT_SUMS)

# The worst path of each of the plan's budgets at 12.0 ns, at ss in func and capture, on the
# derivative's final layout, among them the paths that cross the macro columns
compact-budgets: $(COMPACT_FINAL)/$(TOP).odb scripts/path_budgets.tcl scripts/slow_session.tcl
	@rm -f $(COMPACT_BUILD)/budgets.txt
	for mode in func capture; do \
	  MODE=$$mode DB=$(COMPACT_FINAL)/$(TOP).odb SPEF=$(COMPACT_FINAL)/slow.spef OUT=$(COMPACT_BUILD)/budgets_$$mode.txt CROSSINGS=1 \
	    $(BACKEND_ENV) BUILD_DIR=$(COMPACT_BUILD) KIT_DIR=$(COMPACT_BUILD)/kit SDC_DIR=$(COMPACT_DIR) $(BACKEND_RUN) \
	    scripts/path_budgets.tcl > $(COMPACT_BUILD)/budgets_$$mode.log 2>&1 || { tail -20 $(COMPACT_BUILD)/budgets_$$mode.log; exit 1; }; \
	  cat $(COMPACT_BUILD)/budgets_$$mode.txt >> $(COMPACT_BUILD)/budgets.txt; done
	@cat $(COMPACT_BUILD)/budgets.txt

# Trunk delays of the derivative and of release 1.2: the clock arrival at each controller
# gate at ss, in func
compact-trunks: $(COMPACT_FINAL)/$(TOP).odb $(WINDOW_BUILD)/$(TOP).odb scripts/trunk_arrivals.tcl scripts/slow_session.tcl
	@rm -f $(COMPACT_BUILD)/trunks.txt
	for level in compact/eco window_eco; do \
	  MODE=func DB=$(BUILD)/$$level/$(TOP).odb SPEF=$(BUILD)/$$level/slow.spef OUT=$(COMPACT_BUILD)/trunks_$$(echo $$level | tr / _).txt \
	    $(BACKEND_ENV) BUILD_DIR=$(COMPACT_BUILD) KIT_DIR=$(COMPACT_BUILD)/kit SDC_DIR=$(COMPACT_DIR) $(BACKEND_RUN) \
	    scripts/trunk_arrivals.tcl > $(COMPACT_BUILD)/trunks.log 2>&1 || { tail -20 $(COMPACT_BUILD)/trunks.log; exit 1; }; \
	  sed "s#^#$$level | #" $(COMPACT_BUILD)/trunks_$$(echo $$level | tr / _).txt >> $(COMPACT_BUILD)/trunks.txt; done
	@cat $(COMPACT_BUILD)/trunks.txt
