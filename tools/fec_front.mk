# Decoder front-end unit tests, lint and a stand-alone synthesis.
# Run from the repository root: make -f tools/fec_front.mk fec-unit

FEC_BUILD ?= $(CURDIR)/build/fec
FEC_TESTS ?= pair damaged drop alone replay read_error
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FEC_SRAM_SIM := -DFUNCTIONAL -v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FEC_RTL := $(addprefix $(CURDIR)/rtl/,fec_front.sv deint.sv frame_slots.sv axi_master.sv combine.sv \
             slot_address.sv gen/deint_tables.sv sram_sp_512x64.sv)

.PHONY: fec-unit fec-unit-poppy fec-vectors fec-tables fec-lint fec-synth

fec-tables:
	python3 model/deint.py --tables

fec-vectors:
	python3 tests/unit/fec_front_vectors.py $(FEC_BUILD)/vectors

$(FEC_BUILD)/obj/fec_front_tb: $(FEC_RTL) tests/unit/fec_front_tb.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(FEC_SRAM_SIM) $(FEC_RTL) \
	  tests/unit/fec_front_tb.sv --top-module fec_front_tb --Mdir $(FEC_BUILD)/obj -o fec_front_tb

fec-unit: fec-vectors $(FEC_BUILD)/obj/fec_front_tb
	for test in $(FEC_TESTS); do \
	  $(FEC_BUILD)/obj/fec_front_tb +test=$$test +vectors=$(FEC_BUILD)/vectors || exit 1; \
	done

fec-unit-poppy: fec-vectors
	cd $(FEC_BUILD) && poppy sim --timescale 1ns/1ps $(FEC_SRAM_SIM) $(FEC_RTL) \
	  $(CURDIR)/tests/unit/fec_front_tb.sv --top fec_front_tb +test=replay +vectors=$(FEC_BUILD)/vectors

fec-lint:
	mkdir -p $(FEC_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDSIGNAL -file "$(SRAM_MODELS)/*"\n' > $(FEC_BUILD)/sram_models.vlt
	verilator --lint-only -Wall $(FEC_BUILD)/sram_models.vlt $(FEC_SRAM_SIM) $(FEC_RTL) --top-module fec_front

# FEC_PERIOD 6.5 checks the logic against the budget left by derate, skew and scan muxes.
FEC_PERIOD ?= 8.695

fec-synth:
	mkdir -p $(FEC_BUILD)/synth
	printf 'create_clock -name clk_fec -period $(FEC_PERIOD) [get_ports clk]\nset_clock_uncertainty 0.3 [get_clocks clk_fec]\n' \
	  > $(FEC_BUILD)/synth/fec_unit.sdc
	gatesyn tools/fec_front_synth.tcl $(FEC_BUILD)/synth > $(FEC_BUILD)/synth/synth.log 2>&1
	grep FLOW-04 $(FEC_BUILD)/synth/synth.log
