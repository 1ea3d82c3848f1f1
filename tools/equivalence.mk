# Equivalence of a layout netlist with the RTL, included by the Makefile. It is kept out of tools.mk,
# which the flow's stages take as an input, so that a change here rebuilds no stage.

# eqcheck refuses inputs through a link or in its own folder, so it runs in the real build folder with
# its inputs one folder below. The scan outputs leave every design, and scan_en is held low.
#
# The proof goes in two steps, RTL to synthesized netlist under the synthesis stages' hints, then
# synthesized netlist to the layout netlist. In one step, on the netlist of 5a61a5e, the search ended with
# no answer in six runs of nine (u_chest.u_interp.step not decided), while each step alone was proved
# in every run. The first step is in mode replace. The second pairs the registers by name (mode strict),
# with the placement's copies of each clock gate allowed: with free registers it gave no answer after
# 7 minutes on release 1.1, whose 1,020 gate copies have no partner in the synthesized netlist. The
# strict claim is the stronger one, so together the steps give the one-step claim.
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_CPUS ?= 0-7
EQ_LIBS = sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|'

# run_equivalence LAYOUT_NETLIST
define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top bbrx $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out -o $(EQ_DIR)/in/ref.v \
	  $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/scan_out_removed.py $(SYNTH_BUILD)/bbrx.v $(EQ_DIR)/in/synth.v
	python3 tools/scan_out_removed.py $(1) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_BUILD)/stages $(EQ_DIR)/in/stages
	$(EQ_LIBS) tools/eqcheck.yaml > $(EQ_DIR)/rtl.yaml
	$(EQ_LIBS) tools/eqcheck_layout.yaml > $(EQ_DIR)/layout.yaml
	cd $(EQ_DIR) && taskset -c $(EQ_CPUS) eqcheck --config rtl.yaml > rtl.log 2>&1 || { tail -20 rtl.log; exit 1; }
	tail -1 $(EQ_DIR)/rtl.log
	cd $(EQ_DIR) && taskset -c $(EQ_CPUS) eqcheck --config layout.yaml > layout.log 2>&1 || { tail -20 layout.log; exit 1; }
	tail -1 $(EQ_DIR)/layout.log
endef

# RELEASE 1.0 AGAINST THIS NETLIST
# Clock gating must leave the block's function as it was. Release 1.0's RTL, which has no functional gate,
# is the reference for this build's synthesized netlist, with scan_en held low. Its files come from the
# repository's history, but for the SRAM wrappers, which now assert a macro's read enable only for a
# read: the macros are compared at their pins, where release 1.0 held the read enable high while idle.
# The proof fails on release 1.1 (runs/release_1.1.rst): release 1.0 loaded the FIFO's write word and
# other SRAM-side registers on every cycle, so the macros' data and address pins differ in cycles without
# an access, and the checker compares a macro's pins in every cycle.
RELEASE_1_0 := 8709867
EQ_RELEASE_DIR = $(realpath $(BUILD))/eqcheck_release

# run_release_equivalence NETLIST
define run_release_equivalence
	rm -rf $(EQ_RELEASE_DIR) && mkdir -p $(EQ_RELEASE_DIR)/in $(EQ_RELEASE_DIR)/release
	git archive $(RELEASE_1_0) rtl design.json | tar -x -C $(EQ_RELEASE_DIR)/release
	cp rtl/sram_*.sv $(EQ_RELEASE_DIR)/release/rtl/
	cd $(EQ_RELEASE_DIR)/release && gatesyn ref --top bbrx $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(EQ_RELEASE_DIR)/in/ref.v $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > $(EQ_RELEASE_DIR)/ref.log 2>&1 || { cat $(EQ_RELEASE_DIR)/ref.log; exit 1; }
	python3 tools/scan_out_removed.py $(1) $(EQ_RELEASE_DIR)/in/net.v
	$(EQ_LIBS) tools/eqcheck_release.yaml > $(EQ_RELEASE_DIR)/release.yaml
	cd $(EQ_RELEASE_DIR) && taskset -c $(EQ_CPUS) eqcheck --config release.yaml > release.log 2>&1 || { tail -20 release.log; exit 1; }
	tail -1 $(EQ_RELEASE_DIR)/release.log
endef

.PHONY: equivalence-release
equivalence-release: $(SYNTH_BUILD)/bbrx.v
	$(call run_release_equivalence,$(SYNTH_BUILD)/bbrx.v)
