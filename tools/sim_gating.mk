# The root-gate testbench's reset phases in Poppy, on the current release's patched sources (1.6). Included by the
# Makefile after tools/sim_bench.mk (for the kit's models).
#   gating-phases  test=reset_phases, in which each reset asserts at eight phases of its own clock's period:
#                  with the watch as it was before the reset fix (tests/cases/gating_old_watch.patch) it must fail
#                  at 12.0 ns on a gated branch judged as running without activity; with the bench as it stands it
#                  must pass at 12.0, 11.0 and 10.0 ns; with the host wake held at 1
#                  (tests/cases/gating_host_wake_held.patch) it must fail on the host gated branch at 12.0 ns.

GATING_BUILD      ?= $(BUILD)/gating_phases
GATING_SIM_OPTIONS ?= --threads 1 --build-threads 2
GATING_MODEL      := model/niu_ref_pkg.sv model/niu_ref_fabric.sv model/niu_ref_axi_master.sv
GATING_BENCH      := tb/tb_lonavala_niu_gating.sv
GATING_OLD_PATCH  := tests/cases/gating_old_watch.patch
GATING_HELD_PATCH := tests/cases/gating_host_wake_held.patch
GATING_PERIODS    := 12.0 11.0 10.0
# The current release's patched copy
GATING_SRC        ?= $(RESPONSES_SRC)
GATING_DESIGN     ?= $(RESPONSES_DESIGN)

gating_files = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)

# gating_run NAME DESIGN BENCH PERIOD: one run of test=reset_phases, logged to GATING_BUILD/NAME.log
gating_run = $(BENCH_SIM) $(GATING_SIM_OPTIONS) $(BENCH_KIT) $(BENCH_LIBRARY) $(BENCH_MACROS) \
  $$($(call gating_files,$(2))) $(GATING_MODEL) $(3) --top tb_lonavala_niu_gating +test=reset_phases +period_ns=$(4) \
  > $(GATING_BUILD)/$(1).log 2>&1 < /dev/null

.PHONY: gating-phases

gating-phases: $(GATING_DESIGN) $(GATING_BENCH) $(GATING_OLD_PATCH) $(GATING_HELD_PATCH)
	@rm -rf $(GATING_BUILD)
	@mkdir -p $(GATING_BUILD)/old/tb $(GATING_BUILD)/held
	@cp $(GATING_BENCH) $(GATING_BUILD)/old/tb/
	@patch -p1 -s -d $(GATING_BUILD)/old < $(GATING_OLD_PATCH)
	@cp -r $(GATING_SRC)/rtl $(GATING_SRC)/design.json $(GATING_BUILD)/held/
	@patch -p1 -s -d $(GATING_BUILD)/held < $(GATING_HELD_PATCH)
	@sed -i 's|"$(GATING_SRC)/rtl/|"$(GATING_BUILD)/held/rtl/|' $(GATING_BUILD)/held/design.json
	@! grep -q '"$(GATING_SRC)/rtl/' $(GATING_BUILD)/held/design.json
	@( $(call gating_run,old_watch_12.0,$(GATING_DESIGN),$(GATING_BUILD)/old/$(GATING_BENCH),12.0) ) & \
	$(foreach period,$(GATING_PERIODS),( $(call gating_run,bench_$(period),$(GATING_DESIGN),$(GATING_BENCH),$(period)) ) & ) \
	( $(call gating_run,host_wake_held_12.0,$(GATING_BUILD)/held/design.json,$(GATING_BENCH),12.0) ) & \
	wait
	@python3 scripts/gating_phases.py $(GATING_BUILD) $(GATING_PERIODS)
