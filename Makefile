# OUTLINE
# wide is the block's 2:1 release outline; OUTLINE=square builds its derivative from the same netlist in
# a build folder of its own (flow/outline_NAME.tcl). Both outlines share the wide build's synthesis.
OUTLINE ?= wide
OUTLINE_SUFFIX := $(if $(filter-out wide,$(OUTLINE)),-$(OUTLINE))
BUILD ?= build/bbrx$(OUTLINE_SUFFIX)
SYNTH_BUILD ?= $(if $(OUTLINE_SUFFIX),build/bbrx,$(BUILD))/synth
export OUTLINE
include flow/config.mk
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv rtl/gen/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
STAGE_COMMON := flow/common.tcl flow/settings.tcl flow/outline_$(OUTLINE).tcl $(CONSTRAINTS)
PYTHON_KLAYOUT ?= python3

include tools/tools.mk
include tools/equivalence.mk
export FLOW_BUILD := $(BUILD)

.PHONY: all test bench synth floorplan place cts groute route final gds views reports route-reports early \
        check-floorplan check-ties equivalence pin-order picture picture-routed checks signoff clean FORCE test-square
.DELETE_ON_ERROR:

all: place

# STAGE INPUTS
# A stage is redone when the content of its own inputs changes, not their dates: each stage's checksum
# file is rewritten only when a checksum in it changes, and the stage depends on that file and on the
# database of the stage before it.
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
VALUES_synth := ACS_UNITS=$(ACS_UNITS)
INPUTS_1_floorplan := $(STAGE_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl \
                      flow/power.tcl flow/pin_order.txt
INPUTS_2_place := $(STAGE_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/gate_copies.tcl flow/tie_cells.tcl \
                  flow/tie_check.tcl
INPUTS_3_cts := $(STAGE_COMMON) flow/cts.tcl flow/clock_trunk.tcl flow/tap_balance.tcl flow/shift_repair.tcl
INPUTS_4_groute := $(STAGE_COMMON) flow/groute.tcl flow/shift_repair.tcl
INPUTS_5_route := $(STAGE_COMMON) flow/route.tcl
INPUTS_6_final := $(STAGE_COMMON) flow/eco.tcl flow/shift_repair.tcl flow/extract.tcl flow/tie_check.tcl \
                  flow/fill.tcl flow/fill_shapes.tcl $(wildcard flow/fill_rules*.json)
INPUTS_gds := scripts/merge_gds.py
INPUTS_views := $(STAGE_COMMON) flow/views.tcl flow/abstract.tcl flow/extract.tcl

$(BUILD)/sums/%.sum: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(INPUTS_$*) && echo "$(VALUES_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PIN ORDER
pin-order: flow/pin_order.txt
flow/pin_order.txt: doc/fabric_interface.csv scripts/pin_order.py
	python3 scripts/pin_order.py $< $@

# SYNTHESIS
synth: $(SYNTH_BUILD)/bbrx.v
$(SYNTH_BUILD)/bbrx.v: $(SYNTH_BUILD)/synth.sum
	mkdir -p $(SYNTH_BUILD)
	$(call run_synthesis,$(SYNTH_BUILD),$(SDC_FILE))

$(SYNTH_BUILD)/synth.sum: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(INPUTS_synth) && echo "$(VALUES_synth)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FLOORPLAN, POWER GRID AND SCAN FLOPS
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(SYNTH_BUILD)/bbrx.v $(BUILD)/sums/1_floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/1_floorplan.log)

$(BUILD)/1_floorplan.odb: export NETLIST = $(SYNTH_BUILD)/bbrx.v

# PLACEMENT AND SCAN CHAINS
place: $(BUILD)/2_place.odb reports
$(BUILD)/2_place.odb: $(BUILD)/1_floorplan.odb $(BUILD)/sums/2_place.sum
	$(call run_layout,flow/place.tcl,$(BUILD)/2_place.log)

# CLOCK TREES AND REPAIR
cts: $(BUILD)/3_cts.odb
$(BUILD)/3_cts.odb: $(BUILD)/2_place.odb $(BUILD)/sums/3_cts.sum
	$(call run_layout,flow/cts.tcl,$(BUILD)/3_cts.log)

# GLOBAL ROUTING AND REPAIR
groute: $(BUILD)/4_groute.odb
$(BUILD)/4_groute.odb: $(BUILD)/3_cts.odb $(BUILD)/sums/4_groute.sum
	$(call run_layout,flow/groute.tcl,$(BUILD)/4_groute.log)
	$(call check_overflow,$(BUILD)/4_groute.log)

# DETAILED ROUTING AND ANTENNAS
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/4_groute.odb $(BUILD)/sums/5_route.sum
	$(call run_layout,flow/route.tcl,$(BUILD)/5_route.log,$(ROUTE_THREADS))

# ECO, FILL AND THE FINAL DATABASE
# The ECO writes the final database with its fill cells, and the metal fill is then added to it in a
# session of its own.
final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/5_route.odb $(BUILD)/sums/6_final.sum
	$(call run_layout,flow/eco.tcl,$(BUILD)/6_final.log,$(ROUTE_THREADS))
	$(call run_layout,flow/fill.tcl,$(BUILD)/6_final.fill.log)
	grep '^fill:' $(BUILD)/6_final.fill.log

# GDS
# The routed DEF with its metal fill, merged with the kit's cell and SRAM layouts, and Activ fill added
# in the top cell.
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/sums/gds.sum
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $(BUILD)/6_final.def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	tail -3 $(BUILD)/gds.log

# HAND-OFF VIEWS
# Abstract LEF, Liberty and SPEF for each corner, the final netlist and the constraints of each mode. Each
# corner's Liberty is written in a session of its own, so that no other corner's delays leak into it.
VIEWS := $(BUILD)/views
views: $(VIEWS)/bbrx.lef $(VIEWS)/bbrx.v $(foreach corner,$(CORNERS),$(VIEWS)/bbrx_$(corner).lib $(VIEWS)/bbrx_$(corner).spef) \
       $(foreach mode,$(MODES),$(VIEWS)/bbrx_$(mode).sdc) $(VIEWS)/bbrx.gds
$(VIEWS)/bbrx.lef: $(BUILD)/6_final.odb $(BUILD)/sums/views.sum
	mkdir -p $(VIEWS)
	$(call run_layout,flow/abstract.tcl,$(VIEWS)/abstract.log)
$(VIEWS)/bbrx_%.spef: $(BUILD)/6_final.odb $(BUILD)/sums/views.sum
	mkdir -p $(VIEWS)
	CORNER=$* $(call run_layout,flow/views.tcl,$(VIEWS)/views_$*.log)
$(VIEWS)/bbrx_%.lib: $(VIEWS)/bbrx_%.spef
	@test -f $@
$(VIEWS)/bbrx_%.sdc: $(VIEWS)/bbrx.lef
	@test -f $@
$(VIEWS)/bbrx.v: $(BUILD)/6_final.odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.v $@
$(VIEWS)/bbrx.gds: $(BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# TIMING IN EVERY MODE
reports: $(foreach mode,$(MODES),$(BUILD)/2_place.$(mode).timing.txt)
	tclsh flow/unconstrained.tcl $(foreach mode,$(MODES),$(BUILD)/2_place.$(mode).unconstrained.txt)
	cat $^
$(BUILD)/2_place.%.timing.txt: $(BUILD)/2_place.odb flow/report.tcl $(CONSTRAINTS)
	MODE=$* STAGE=2_place $(call run_layout,flow/report.tcl,$(BUILD)/2_place.$*.log)

# The routed design's timing at both corners in every mode, on extracted parasitics.
route-reports: $(foreach mode,$(MODES),$(BUILD)/6_final.$(mode).timing.txt)
	cat $^
$(BUILD)/6_final.%.timing.txt: $(BUILD)/6_final.odb flow/report.tcl flow/extract.tcl $(CONSTRAINTS)
	MODE=$* STAGE=6_final $(call run_layout,flow/report.tcl,$(BUILD)/6_final.$*.log)

# PICTURES
PICTURES := runs/bbrx$(subst -,_,$(OUTLINE_SUFFIX))
picture: $(PICTURES)_placed.png
$(PICTURES)_placed.png: $(BUILD)/2_place.odb flow/picture.tcl
	DEF=$(BUILD)/2_place.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -gui flow/picture.tcl > $(BUILD)/picture.log 2>&1

picture-routed: $(PICTURES)_routed.png
$(PICTURES)_routed.png: $(BUILD)/6_final.odb flow/picture.tcl
	DEF=$(BUILD)/6_final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -gui flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1

# CHECKS
check-floorplan: $(BUILD)/2_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/2_place.def

# Tie cells of a DEF against the limits in flow/tie_check.tcl, or those given (TIE_MAX_LOADS=1 fails).
TIE_DEF ?= $(BUILD)/6_final.def
check-ties:
	DEF=$(TIE_DEF) openroad -no_init -exit scripts/check_tie_cells.tcl

equivalence: $(BUILD)/2_place.odb
	$(call run_equivalence,$(BUILD)/2_place.v)

early: $(BUILD)/2_place.odb
	$(SIGNOFF) --early $(BUILD)/2_place.def

# The bench, its coverage and the mutants, from the RTL alone.
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

test: bench place check-floorplan equivalence early test-square

# The square derivative's floorplan and placement, with timing in every mode and the floorplan check.
test-square:
	$(MAKE) OUTLINE=square BUILD=$(patsubst %$(OUTLINE_SUFFIX),%,$(BUILD))-square SYNTH_BUILD=$(SYNTH_BUILD) place check-floorplan

# OWN CHECKS ON THE ROUTED DESIGN
# Controllers, four-state reset and scan shift run on the final netlist, utilization and the clock trees
# on the final DEF with each corner's SPEF. The receive-only power reads the nominal SPEF that the
# route reports extract, so they come first.
checks: $(BUILD)/6_final.odb views route-reports
	$(MAKE) -k -f tools/checks.mk checks FLOW_BUILD=$(BUILD) CHECKS_BUILD=$(BUILD)/checks \
	  OCC_NETLIST=$(BUILD)/6_final.v RESET_NETLIST=$(BUILD)/6_final.v SCAN_NETLIST=$(BUILD)/6_final.v \
	  SCAN_CHAINS=$(BUILD)/2_place.log FINAL_DEF=$(BUILD)/6_final.def \
	  SPEF_SLOW=$(VIEWS)/bbrx_slow.spef SPEF_FAST=$(VIEWS)/bbrx_fast.spef

# SIGN-OFF
# From a clean checkout: every stage to the GDS and the views, the whole sign-off in all modes at the
# default corners, then the own checks. The block is flat, so there is no separate flat timing run.
signoff: $(BUILD)/6_final.gds views route-reports
	$(SIGNOFF) $(SIGNOFF_ARGS) --out $(BUILD)/signoff > $(BUILD)/signoff.log 2>&1 ; status=$$? ; \
	  tail -40 $(BUILD)/signoff.log ; \
	  $(MAKE) checks ; checks=$$? ; \
	  test $$status -eq 0 -a $$checks -eq 0

clean:
	rm -rf $(BUILD)
