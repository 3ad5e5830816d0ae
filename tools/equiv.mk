# Equivalence of the placed netlist with the RTL: gatesyn writes the reference and
# eqcheck proves the netlist against it

EQUIV_TOOL := eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 300
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST := $(BUILD)/place/$(TOP).v
EQUIV_REF := $(EQUIV_DIR)/ref/$(TOP).v
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The synthesis stages guide the search from the RTL to the netlist
EQUIV_HINTS := $(BUILD)/synth/stages

# The scan outputs carry the chains in the netlist and a tie in the RTL, so both
# sides lose them
SCAN_OUTPUTS := scan_out_fab scan_out_host
empty :=
space := $(empty) $(empty)
SCAN_OUTPUT_NAMES := $(subst $(space),|,$(SCAN_OUTPUTS))

.PHONY: equiv equiv-bad test-equiv

# Reference: the RTL as word-level cells, the SRAMs as black boxes
$(EQUIV_REF): $(BUILD)/synth/inputs.sha256 $(SRAM_LIB)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) --blackbox $(SRAM) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(@D)/findings.txt -o $@ $(RTL) \
	  > $(@D)/ref.log 2>&1 || $(call show_failure,$(@D)/ref.log)

# One job in FOLDER: the reference and a copy of NETLIST without the scan outputs
# in FOLDER/in, since eqcheck refuses inputs in its working folder and paths through
# a symbolic link. eqcheck's exit code goes to FOLDER/status.
define run_equiv
@rm -rf $(2)
@mkdir -p $(2)/in
@test -f $(EQUIV_HINTS)/hints.lec || { echo "no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
cp $(EQUIV_REF) $(2)/in/ref.v
cp $(EQUIV_REF).boxes $(2)/in/ref.v.boxes
perl -0777 -pe 's{^(module \S+ \()(.*?)(\);)}{$$1 . join(",\n    ", grep { !/^($(SCAN_OUTPUT_NAMES))$$/ } split(/,\s*/, $$2)) . $$3}mse;' \
  -e 's{^ output (\[\d+:\d+\] )?($(SCAN_OUTPUT_NAMES));}{ wire $$1$$2;}mg' $(1) > $(2)/in/net.v
@test $$(grep -cE '^ wire (\[[0-9]+:[0-9]+\] )?($(SCAN_OUTPUT_NAMES));' $(2)/in/net.v) -eq $(words $(SCAN_OUTPUTS))
sed -e 's|@TOP@|$(TOP)|' -e "s|@CELL_LIB@|$$(realpath $(CELL_LIB))|" -e "s|@SRAM_LIB@|$$(realpath $(SRAM_LIB))|" \
  -e "s|@HINTS@|$$(realpath $(EQUIV_HINTS))|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
  tools/equiv.yaml > $(2)/job.yaml
cd $$(realpath $(2)) && { $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
@grep -hE '\] (Verdict|diagnosis):' $(2)/eqcheck.out | sed 's/^.*\] //' | cut -c1-400
endef

# Only exit 0 passes: no answer within the budget (exit 2) fails as well
$(EQUIV_DIR)/placed/status: $(EQUIV_NETLIST) $(EQUIV_REF) tools/equiv.yaml FORCE
	$(call run_equiv,$(EQUIV_NETLIST),$(@D))

equiv: $(EQUIV_DIR)/placed/status
	@exit $$(cat $<)

# The same check on a copy of the netlist with one gate changed, which must fail
$(EQUIV_DIR)/gate_changed/status: $(EQUIV_NETLIST) $(EQUIV_REF) tools/equiv.yaml FORCE
	@rm -rf $(@D)
	python3 tests/cases/equiv_gate_changed.py $(EQUIV_NETLIST) $(EQUIV_DIR)/gate_changed.v | tee $(EQUIV_DIR)/gate_changed.txt
	$(call run_equiv,$(EQUIV_DIR)/gate_changed.v,$(@D))

equiv-bad: $(EQUIV_DIR)/gate_changed/status
	@exit $$(cat $<)

# Passes when equiv-bad fails with a difference found (exit 1), or ends without a trace (exit 2)
# with differing points and the changed gate named as the suspect: on the same inputs eqcheck
# has ended both ways, the second when its wall budget ran out under load
test-equiv: $(EQUIV_DIR)/gate_changed/status
	@status=$$(cat $<); out=$(<D)/eqcheck.out; \
	  gate=$$(sed -n 's/^.*: \\\{0,1\}\(\S*\) changed from .*/\1/p' $(EQUIV_DIR)/gate_changed.txt); \
	  test -n "$$gate" || { echo "gate changed: no changed gate named in $(EQUIV_DIR)/gate_changed.txt"; exit 1; }; \
	  if [ "$$status" = 1 ]; then echo "gate changed: exit 1, fails as it must"; exit 0; fi; \
	  if [ "$$status" = 2 ] && grep -q 'diagnosis: points that differ' $$out && grep -qF "suspect: $$gate " $$out; then \
	    echo "gate changed: exit 2 with differing points and $$gate as the suspect, fails as it must"; exit 0; fi; \
	  echo "gate changed: exit $$status, where a difference must be found with $$gate as the suspect"; exit 1
