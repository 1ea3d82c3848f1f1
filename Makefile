BUILD := build/bbrx
ACS_UNITS ?= 32
MODES := func shift capture
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
          RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv rtl/gen/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_SCRIPTS := $(wildcard flow/*.tcl) flow/pin_order.txt

include tools/tools.mk
export FLOW_BUILD := $(BUILD)

.PHONY: all test bench synth floorplan place reports early check-floorplan eqcheck pin-order picture signoff clean
.DELETE_ON_ERROR:

all: place

# PIN ORDER
pin-order: flow/pin_order.txt
flow/pin_order.txt: doc/fabric_interface.csv scripts/pin_order.py
	python3 scripts/pin_order.py $< $@

# SYNTHESIS
synth: $(BUILD)/synth/bbrx.v
$(BUILD)/synth/bbrx.v: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth,constraints/func.sdc)

# FLOORPLAN, POWER GRID AND SCAN FLOPS
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(BUILD)/synth/bbrx.v $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/1_floorplan.log)

$(BUILD)/1_floorplan.odb: export NETLIST = $(BUILD)/synth/bbrx.v

# PLACEMENT AND SCAN CHAINS
place: $(BUILD)/2_place.odb reports
$(BUILD)/2_place.odb: $(BUILD)/1_floorplan.odb $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(call run_layout,flow/place.tcl,$(BUILD)/2_place.log)

# TIMING IN EVERY MODE
reports: $(foreach mode,$(MODES),$(BUILD)/2_place.$(mode).timing.txt)
	tclsh flow/unconstrained.tcl $(foreach mode,$(MODES),$(BUILD)/2_place.$(mode).unconstrained.txt)
	cat $^
$(BUILD)/2_place.%.timing.txt: $(BUILD)/2_place.odb flow/report.tcl $(CONSTRAINTS)
	MODE=$* STAGE=2_place $(call run_layout,flow/report.tcl,$(BUILD)/2_place.$*.log)

# PICTURE
picture: runs/bbrx_placed.png
runs/bbrx_placed.png: $(BUILD)/2_place.odb flow/picture.tcl
	DEF=$(BUILD)/2_place.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# CHECKS
check-floorplan: $(BUILD)/2_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/2_place.def

eqcheck: $(BUILD)/2_place.odb
	$(call run_eqcheck,$(BUILD)/2_place.v)

early: $(BUILD)/2_place.odb
	$(SIGNOFF) --early $(BUILD)/2_place.def

bench:
	$(SIGNOFF) --only lock,design,bench

test: bench place check-floorplan eqcheck early

signoff:
	@echo "signoff: the flow ends at placement; clock trees, routing and the GDS are not built yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)
