# Framer and FFT unit tests, lint and a stand-alone synthesis of the FFT.
# Run from the repository root: make -f tools/dsp.mk dsp-unit

DSP_BUILD ?= $(CURDIR)/build/fft
DSP_VECTOR_FLAGS ?=
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_SIM := -DFUNCTIONAL -v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

FRAMER_RTL := $(addprefix $(CURDIR)/rtl/,framer.sv framer_nco.sv framer_derotator.sv gen/framer_sine_rom.sv)
FFT_RTL := $(addprefix $(CURDIR)/rtl/,fft.sv fft_engine.sv fft_address.sv fft_twiddle.sv \
             fft_butterfly.sv gen/fft_twiddle_rom.sv)
SRAM_RTL := $(CURDIR)/rtl/sram_sp_512x64.sv

.PHONY: dsp-unit dsp-unit-verilator dsp-vectors dsp-lint dsp-roms fft-unit framer-unit fft-synth framer-synth

dsp-unit: fft-unit framer-unit

dsp-roms:
	python3 model/gen_dsp_roms.py rtl/gen

dsp-vectors:
	python3 tests/unit/gen_dsp_vectors.py $(DSP_BUILD) $(DSP_VECTOR_FLAGS)

fft-unit: dsp-vectors
	cd $(DSP_BUILD) && poppy sim --timescale 1ns/1ps $(SRAM_SIM) $(FFT_RTL) $(SRAM_RTL) \
	  $(CURDIR)/tests/unit/fft_tb.sv --top fft_tb

framer-unit: dsp-vectors
	cd $(DSP_BUILD) && poppy sim --timescale 1ns/1ps $(FRAMER_RTL) \
	  $(CURDIR)/tests/unit/framer_tb.sv --top framer_tb

dsp-unit-verilator: dsp-vectors
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(SRAM_SIM) $(FFT_RTL) $(SRAM_RTL) \
	  tests/unit/fft_tb.sv --top-module fft_tb --Mdir $(DSP_BUILD)/fft_obj -o fft_tb
	cd $(DSP_BUILD) && ./fft_obj/fft_tb
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(FRAMER_RTL) \
	  tests/unit/framer_tb.sv --top-module framer_tb --Mdir $(DSP_BUILD)/framer_obj -o framer_tb
	cd $(DSP_BUILD) && ./framer_obj/framer_tb

dsp-lint:
	mkdir -p $(DSP_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDSIGNAL -file "$(SRAM_MODELS)/*"\n' > $(DSP_BUILD)/sram_models.vlt
	verilator --lint-only -Wall $(FRAMER_RTL) --top-module framer
	verilator --lint-only -Wall $(DSP_BUILD)/sram_models.vlt $(SRAM_SIM) $(FFT_RTL) $(SRAM_RTL) --top-module fft

# Each unit alone at the slow corner, for its cell and flop counts and worst path.
# DSP_PERIOD 6.5 checks the logic against the budget left by derate, skew and scan muxes.
DSP_PERIOD ?= 8.398

fft-synth framer-synth: %-synth:
	mkdir -p $(DSP_BUILD)/$*_synth
	printf 'create_clock -name clk_dsp -period $(DSP_PERIOD) [get_ports clk]\nset_clock_uncertainty 0.25 [get_clocks clk_dsp]\n' \
	  > $(DSP_BUILD)/$*_synth/dsp_unit.sdc
	gatesyn tools/dsp_synth.tcl $* $(DSP_BUILD)/$*_synth > $(DSP_BUILD)/$*_synth/synth.log 2>&1
	grep FLOW-04 $(DSP_BUILD)/$*_synth/synth.log
