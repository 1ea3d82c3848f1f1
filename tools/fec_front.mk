# Decoder front-end unit tests, lint and a stand-alone synthesis.
# Run from the repository root: make -f tools/fec_front.mk fec-unit

FEC_BUILD ?= $(CURDIR)/build/fec
FEC_TESTS ?= pair write_error write_error_both write_error_alone cut_error disable_wait damaged drop alone replay read_error idle disable release cut reset stream
KIT_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FEC_SRAM_SIM := -DFUNCTIONAL -v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FEC_CELL_SIM := -v $(KIT_CELLS)/sg13g2_stdcell.v -v $(KIT_CELLS)/sg13g2_udp.v
FEC_RTL_FILES := fec_front.sv deint.sv frame_slots.sv axi_master.sv combine.sv slot_address.sv gen/deint_tables.sv \
                 sram_sp_512x64.sv clock_gate.sv outstream.sv mbist_compare.sv
FEC_RTL := $(addprefix $(CURDIR)/rtl/,$(FEC_RTL_FILES))
UNIT_JOBS ?= 4
FEC_VERILATE = verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
               $(FEC_SRAM_SIM) $(FEC_CELL_SIM)

.PHONY: fec-unit fec-unit-poppy fec-vectors fec-tables fec-lint fec-synth fec-fail-demo

fec-tables:
	python3 model/deint.py --tables

fec-vectors:
	python3 tests/unit/fec_front_vectors.py $(FEC_BUILD)/vectors

$(FEC_BUILD)/obj/fec_front_tb: $(FEC_RTL) tests/unit/fec_front_tb.sv
	mkdir -p $(FEC_BUILD)/obj
	$(FEC_VERILATE) $(FEC_RTL) tests/unit/fec_front_tb.sv --top-module fec_front_tb --Mdir $(FEC_BUILD)/obj \
	  -o fec_front_tb

fec-unit: fec-vectors $(FEC_BUILD)/obj/fec_front_tb
	for test in $(FEC_TESTS); do \
	  $(FEC_BUILD)/obj/fec_front_tb +test=$$test +vectors=$(FEC_BUILD)/vectors || exit 1; \
	done

fec-unit-poppy: fec-vectors
	cd $(FEC_BUILD) && poppy sim --timescale 1ns/1ps $(FEC_SRAM_SIM) $(FEC_CELL_SIM) $(FEC_RTL) \
	  $(CURDIR)/tests/unit/fec_front_tb.sv --top fec_front_tb +test=replay +vectors=$(FEC_BUILD)/vectors

# The latch model of the clock gate reads its enable outside a clock edge, which the lint rule
# on mixed synchronous and asynchronous use reports for every enable.
fec-lint:
	mkdir -p $(FEC_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDSIGNAL -file "$(SRAM_MODELS)/*"\nlint_off -rule SYNCASYNCNET\n' \
	  > $(FEC_BUILD)/sram_models.vlt
	verilator --lint-only -Wall $(FEC_BUILD)/sram_models.vlt $(FEC_SRAM_SIM) -v tests/own/clock_gate_cells.v \
	  $(filter-out %/outstream.sv,$(FEC_RTL)) --top-module fec_front
	verilator --lint-only -Wall $(FEC_BUILD)/sram_models.vlt -v tests/own/clock_gate_cells.v \
	  $(CURDIR)/rtl/outstream.sv $(CURDIR)/rtl/clock_gate.sv --top-module outstream

# FAILING DEMONSTRATIONS
# Each copies the unit's RTL, breaks one gate enable, and passes only if the named test then fails.
FEC_DEMOS := slot-disable count-restart hold-open window-open shift-pad queue-idle

fec-fail-demo: $(addprefix fec-demo-,$(FEC_DEMOS))

fec-demo-slot-disable: DEMO_FILE = frame_slots.sv
fec-demo-slot-disable: DEMO_EDIT = s/|| (!cfg_fec_enable && (period_started || (hist_valid != 3'd0)))//
fec-demo-slot-disable: DEMO_TEST = disable

fec-demo-count-restart: DEMO_FILE = frame_slots.sv
fec-demo-count-restart: DEMO_EDIT = s/assign count_load = pop || /assign count_load = /
fec-demo-count-restart: DEMO_TEST = replay

fec-demo-hold-open: DEMO_FILE = axi_master.sv
fec-demo-hold-open: DEMO_EDIT = s/assign hold_load = r_fire && !r_odd;/assign hold_load = 1'b1;/
fec-demo-hold-open: DEMO_TEST = replay

fec-demo-window-open: DEMO_FILE = combine.sv
fec-demo-window-open: DEMO_EDIT = s/assign window_load = next_valid && /assign window_load = 1'b1 || /
fec-demo-window-open: DEMO_TEST = replay

fec-demo-shift-pad: DEMO_FILE = outstream.sv
fec-demo-shift-pad: DEMO_EDIT = s/(shift),/(accept),/
fec-demo-shift-pad: DEMO_TEST = stream

fec-demo-queue-idle: DEMO_FILE = frame_slots.sv
fec-demo-queue-idle: DEMO_EDIT = s/assign queue_load = frame_open/assign queue_load = 1'b1 || frame_open/
fec-demo-queue-idle: DEMO_TEST = idle

fec-demo-%: fec-vectors
	rm -rf $(FEC_BUILD)/demo/$* && mkdir -p $(FEC_BUILD)/demo/$*/obj
	cp -r rtl $(FEC_BUILD)/demo/$*/rtl
	sed -i -e "$(DEMO_EDIT)" $(FEC_BUILD)/demo/$*/rtl/$(DEMO_FILE)
	! cmp -s rtl/$(DEMO_FILE) $(FEC_BUILD)/demo/$*/rtl/$(DEMO_FILE) || { echo "$*: the edit changed nothing"; exit 1; }
	$(FEC_VERILATE) $(addprefix $(FEC_BUILD)/demo/$*/rtl/,$(FEC_RTL_FILES)) tests/unit/fec_front_tb.sv \
	  --top-module fec_front_tb --Mdir $(FEC_BUILD)/demo/$*/obj -o fec_front_tb > $(FEC_BUILD)/demo/$*/build.log 2>&1
	if $(FEC_BUILD)/demo/$*/obj/fec_front_tb +test=$(DEMO_TEST) +vectors=$(FEC_BUILD)/vectors \
	    > $(FEC_BUILD)/demo/$*/run.log 2>&1; then \
	  echo "$*: FAIL, test $(DEMO_TEST) passed with the broken enable"; exit 1; \
	fi
	grep -m 3 ERROR $(FEC_BUILD)/demo/$*/run.log
	echo "$*: pass, test $(DEMO_TEST) failed with the broken enable"

# FEC_PERIOD 6.5 checks the logic against the budget left by derate, skew and scan muxes.
FEC_PERIOD ?= 8.695

fec-synth:
	mkdir -p $(FEC_BUILD)/synth
	printf 'create_clock -name clk_fec -period $(FEC_PERIOD) [get_ports clk]\nset_clock_uncertainty 0.3 [get_clocks clk_fec]\n' \
	  > $(FEC_BUILD)/synth/fec_unit.sdc
	gatesyn tools/fec_front_synth.tcl $(FEC_BUILD)/synth > $(FEC_BUILD)/synth/synth.log 2>&1
	grep FLOW-04 $(FEC_BUILD)/synth/synth.log
