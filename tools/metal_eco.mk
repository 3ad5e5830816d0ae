# Release 1.4, the metal-only revision of release 1.3. gatesyn synthesizes the patched copy with
# the frozen script, laypnr runs flow/metal_eco.tcl on build/spares_eco with the connection list
# eco/timer_floor_spares.txt, and eqcheck proves the rewired and the final netlist against the
# patched RTL. Included by the Makefile after tools/spares_eco.mk.

METAL_SYNTH := $(METAL_BUILD)/synth/$(TOP).v
SPARES_DB := $(SPARES_BUILD)/$(TOP).odb
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) DESIGN=$(METAL_DESIGN)

.PHONY: metal-synth metal-eco metal-gds

metal-synth: $(METAL_SYNTH)
metal-eco: $(METAL_BUILD)/$(TOP).odb
metal-gds: $(METAL_BUILD)/gds/$(TOP).gds

# Synthesis in a make of its own build folder, so that the equivalence reference below is
# made from the same hashed inputs
$(METAL_SYNTH): $(METAL_DESIGN) FORCE
	$(METAL_MAKE) synth

$(eval $(call backend_inputs,metal_eco,$(SPARES_DB) $(SPARES_BUILD)/slow.spef $(SPARES_BUILD)/fast.spef \
  eco/timer_floor_spares.txt flow/metal_eco.tcl flow/eco_common.tcl $(BACKEND_COMMON)))
$(eval $(call backend_stage,metal_eco))

$(METAL_BUILD)/gds/$(TOP).gds: $(METAL_BUILD)/$(TOP).odb scripts/gds.py $(GDS_LIBRARIES)
	$(call gds_of,$(METAL_BUILD))

# Equivalence with the patched RTL: the reference and hints come from the make of the metal
# build folder, and the rewired netlist (before routing), the final netlist and release 1.3's
# netlist are each proved in a folder of their own. Release 1.3's must fail.
METAL_EQUIV := $(METAL_BUILD)/equiv
METAL_EQUIV_REF := $(METAL_EQUIV)/ref/$(TOP).v
METAL_EQUIV_RUNS := $(addprefix $(METAL_EQUIV)/,rewired/status final/status release_1.3/status)

.PHONY: metal-equiv-rewired metal-equiv metal-equiv-bad

$(METAL_EQUIV_REF): $(METAL_SYNTH) FORCE
	$(METAL_MAKE) $@

$(METAL_EQUIV_RUNS): EQUIV_THREADS := 4
$(METAL_EQUIV_RUNS): EQUIV_REF := $(METAL_EQUIV_REF)
$(METAL_EQUIV_RUNS): EQUIV_HINTS := $(METAL_BUILD)/synth/stages

$(METAL_EQUIV)/rewired/status: $(METAL_BUILD)/$(TOP).odb $(METAL_EQUIV_REF) tools/equiv.yaml FORCE
	$(call run_equiv,$(METAL_BUILD)/rewired.v,$(@D))

$(METAL_EQUIV)/final/status: $(METAL_BUILD)/$(TOP).odb $(METAL_EQUIV_REF) tools/equiv.yaml FORCE
	$(call run_equiv,$(METAL_BUILD)/$(TOP).v,$(@D))

$(METAL_EQUIV)/release_1.3/status: $(SPARES_DB) $(METAL_EQUIV_REF) tools/equiv.yaml FORCE
	$(call run_equiv,$(SPARES_BUILD)/$(TOP).v,$(@D))

metal-equiv-rewired: $(METAL_EQUIV)/rewired/status
	@exit $$(cat $<)

metal-equiv: $(METAL_EQUIV)/final/status
	@exit $$(cat $<)

# Passes only when the proof fails with differing points named in the configuration unit's
# response or timer registers. eqcheck pairs the differing registers in every run, but on the
# same inputs it has ended both with a trace to link_out_flit (exit 1) and without one (exit 2),
# so either exit counts when the diagnosis names them.
metal-equiv-bad: $(METAL_EQUIV)/release_1.3/status
	@status=$$(cat $<); out=$(METAL_EQUIV)/release_1.3/eqcheck.out; \
	  if [ "$$status" != 1 ] && [ "$$status" != 2 ]; then echo "release 1.3: exit $$status, where the proof must fail"; exit 1; fi; \
	  grep -q 'diagnosis: points that differ' $$out && grep -q 'suspect: u_fab/u_config/cfg_rsp\[[01]\]' $$out \
	    || { echo "release 1.3: exit $$status without the differing points of the ID or timer cones"; exit 1; }; \
	  echo "release 1.3 against release 1.4's RTL: exit $$status, differing points in the configuration unit; fails as it must"

# Slack of the changed registers' D pins at ss (setup) and ff (hold) in func and capture, in
# release 1.3 and release 1.4, with the spare cells used and the routed length of each changed
# net. The table fails on a register or figure that either release lacks, as it must with a
# register that the design doesn't have.
METAL_REGISTERS := $(foreach register,replay_timeout nack_timeout,$(foreach bit,0 1 2 3 4 5 6,u_fab/u_config/$(register)[$(bit)])) \
  u_fab/u_config/cfg_rsp[0] u_fab/u_config/cfg_rsp[1]
METAL_SLACK_TABLE = python3 scripts/metal_slack_table.py --labels 1.3 1.4 --modes func capture \
  --before $(METAL_BUILD)/slack_spares_eco.txt --after $(METAL_BUILD)/slack_metal_eco.txt --spares $(METAL_BUILD)/spares_used.txt

.PHONY: metal-slack metal-slack-bad

$(METAL_BUILD)/slack_%.txt: $(METAL_BUILD)/$(TOP).odb scripts/metal_slack.tcl scripts/final_views.tcl $(BACKEND_COMMON) FORCE
	@rm -f $@
	nets="$$(awk '{print $$1}' $(METAL_BUILD)/changed_nets.txt)"; \
	  test -n "$$nets" || { echo "no changed nets in $(METAL_BUILD)/changed_nets.txt"; exit 1; }; \
	for mode in func capture; do for corner in slow fast; do \
	  part=$(@:.txt=_$${mode}_$$corner.txt); \
	  MODE=$$mode CORNER=$$corner DB=$(BUILD)/$*/$(TOP).odb SPEF=$(BUILD)/$*/$$corner.spef OUT=$$part \
	    REGISTERS="$(METAL_REGISTERS)" NETS="$$(test $$mode$$corner = funcslow && echo $$nets)" $(BACKEND_ENV) \
	    $(BACKEND_RUN) scripts/metal_slack.tcl > $${part%.txt}.log 2>&1 || { tail -20 $${part%.txt}.log; exit 1; }; \
	  cat $$part >> $@; done; done

metal-slack: $(METAL_BUILD)/slack_spares_eco.txt $(METAL_BUILD)/slack_metal_eco.txt
	$(METAL_SLACK_TABLE) --registers $(METAL_REGISTERS) > $(METAL_BUILD)/changed_slack.txt; status=$$?; \
	  cat $(METAL_BUILD)/changed_slack.txt; exit $$status

metal-slack-bad: $(METAL_BUILD)/slack_spares_eco.txt $(METAL_BUILD)/slack_metal_eco.txt
	@if $(METAL_SLACK_TABLE) --registers $(METAL_REGISTERS) u_fab/u_config/nack_timeout[16] \
	    > $(METAL_BUILD)/changed_slack_bad.txt; then \
	  echo "the table passes with a register that neither release has"; exit 1; \
	else grep '^FAIL' $(METAL_BUILD)/changed_slack_bad.txt; echo "fails on a register that the design lacks, as it must"; fi

# Hand-off views of release 1.4, the current release, and the drop-in check of its LEF
# against release 1.2's
METAL_HANDOFF := $(METAL_BUILD)/handoff
METAL_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_FINAL=metal_eco HANDOFF=$(METAL_HANDOFF)

.PHONY: metal-handoff metal-dropin metal-own-checks metal-signoff

metal-handoff: $(METAL_BUILD)/$(TOP).odb $(METAL_BUILD)/gds/$(TOP).gds
	$(METAL_HANDOFF_MAKE) handoff

metal-dropin: $(SPARES_RELEASE_LEF) $(METAL_BUILD)/$(TOP).odb scripts/dropin_check.py
	$(METAL_HANDOFF_MAKE) $(METAL_HANDOFF)/$(TOP).lef
	@mkdir -p $(METAL_BUILD)/dropin
	$(DROPIN_CHECK) --names 1.2 1.4 $(SPARES_RELEASE_LEF) $(METAL_HANDOFF)/$(TOP).lef > $(METAL_BUILD)/dropin/dropin.txt; \
	  status=$$?; cat $(METAL_BUILD)/dropin/dropin.txt; exit $$status

# Own checks on the final layout, as release 1.3's (they write in its folder), on the patched
# copy's bench: clock, activity and power ratio, pulse with the layout's own settling time of
# scan_en and with its bad input, four-state, scan shift through every chain; then the drop-in
# check, the equivalence of the rewired and the final netlist with the patched RTL and of
# release 1.3's netlist, which must fail, the changed paths' slack beside release 1.3's, the
# timer floor run with its failures, the lockstep comparison with release 1.2 and the rate runs
METAL_ENV = FINAL=metal_eco TESTS=$(METAL_SRC)/tests ACTIVITY_DESIGN=$(METAL_DESIGN) PULSE_DESIGN=$(METAL_DESIGN) \
  CHECKS_BUILD=$(METAL_BUILD)/pulse
METAL_OWN = $(SIGNOFF_OWN) pulse-bad
METAL_FUNCTION_OWN := metal-dropin metal-equiv-rewired metal-equiv metal-equiv-bad metal-slack metal-slack-bad \
  metal-run metal-old test-metal lockstep-metal test-lockstep-metal metal-rates

metal-own-checks: $(METAL_DESIGN)
	$(METAL_ENV) scripts/run_steps.sh $(METAL_OWN); status=$$?; \
	  scripts/run_steps.sh $(METAL_FUNCTION_OWN) || status=1; exit $$status

# The layout, sign-off and own checks of release 1.4, as make signoff runs them
metal-signoff:
	$(MAKE) --no-print-directory metal-gds $(METAL_DESIGN) || exit 1; \
	  signoff run $(METAL_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/metal; status=$$?; \
	  $(MAKE) --no-print-directory metal-own-checks || status=1; exit $$status
