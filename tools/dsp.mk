# Framer and FFT unit tests, lint and a stand-alone synthesis of the FFT.
# Run from the repository root: make -f tools/dsp.mk dsp-unit

DSP_BUILD ?= $(CURDIR)/build/fft
DSP_VECTOR_FLAGS ?=
# DSP_RTL points the unit tests at another copy of the RTL (the gating demonstrations below)
DSP_RTL ?= $(CURDIR)/rtl
UNIT_JOBS ?= 4
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_SIM := -DFUNCTIONAL -v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_SIM := -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v

FRAMER_RTL := $(addprefix $(DSP_RTL)/,framer.sv framer_nco.sv framer_derotator.sv gen/framer_sine_rom.sv \
                clock_gate.sv)
FFT_RTL := $(addprefix $(DSP_RTL)/,fft.sv fft_engine.sv fft_address.sv fft_twiddle.sv \
             fft_butterfly.sv gen/fft_twiddle_rom.sv clock_gate.sv mbist_compare.sv)
SRAM_RTL := $(DSP_RTL)/sram_sp_512x64.sv

.PHONY: dsp-unit dsp-unit-verilator dsp-vectors dsp-lint dsp-roms fft-unit framer-unit fft-synth framer-synth \
        dsp-gate-demo fft-gate-demo framer-gate-demo

dsp-unit: fft-unit framer-unit

dsp-roms:
	python3 model/gen_dsp_roms.py rtl/gen

dsp-vectors:
	python3 tests/unit/gen_dsp_vectors.py $(DSP_BUILD) $(DSP_VECTOR_FLAGS)

fft-unit: dsp-vectors
	cd $(DSP_BUILD) && poppy sim --timescale 1ns/1ps $(SRAM_SIM) $(CELL_SIM) $(FFT_RTL) $(SRAM_RTL) \
	  $(CURDIR)/tests/unit/fft_tb.sv --top fft_tb

framer-unit: dsp-vectors
	cd $(DSP_BUILD) && poppy sim --timescale 1ns/1ps $(CELL_SIM) $(FRAMER_RTL) \
	  $(CURDIR)/tests/unit/framer_tb.sv --top framer_tb

dsp-unit-verilator: dsp-vectors
	verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style $(SRAM_SIM) $(CELL_SIM) $(FFT_RTL) \
	  $(SRAM_RTL) tests/unit/fft_tb.sv --top-module fft_tb --Mdir $(DSP_BUILD)/fft_obj -o fft_tb
	cd $(DSP_BUILD) && ./fft_obj/fft_tb
	verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style $(CELL_SIM) $(FRAMER_RTL) \
	  tests/unit/framer_tb.sv --top-module framer_tb --Mdir $(DSP_BUILD)/framer_obj -o framer_tb
	cd $(DSP_BUILD) && ./framer_obj/framer_tb

dsp-lint:
	mkdir -p $(DSP_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDSIGNAL -file "$(SRAM_MODELS)/*"\nlint_off -file "$(CELL_MODELS)/*"\n' \
	  > $(DSP_BUILD)/kit_models.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps $(DSP_BUILD)/kit_models.vlt $(CELL_SIM) $(FRAMER_RTL) --top-module framer
	# each element of the bank, request and tag arrays is clocked by its own gate
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --timescale 1ns/1ps $(DSP_BUILD)/kit_models.vlt \
	  $(SRAM_SIM) $(CELL_SIM) $(FFT_RTL) $(SRAM_RTL) --top-module fft

# Each unit alone at the slow corner, for its cell and flop counts and worst path.
# DSP_PERIOD 6.5 checks the logic against the budget left by derate, skew and scan muxes.
DSP_PERIOD ?= 8.398

fft-synth framer-synth: %-synth:
	mkdir -p $(DSP_BUILD)/$*_synth
	printf 'create_clock -name clk_dsp -period $(DSP_PERIOD) [get_ports clk]\nset_clock_uncertainty 0.25 [get_clocks clk_dsp]\n' \
	  > $(DSP_BUILD)/$*_synth/dsp_unit.sdc
	gatesyn tools/dsp_synth.tcl $* $(DSP_BUILD)/$*_synth > $(DSP_BUILD)/$*_synth/synth.log 2>&1
	grep FLOW-04 $(DSP_BUILD)/$*_synth/synth.log

# GATING DEMONSTRATIONS
# Each breaks one enable in a copy of the RTL and passes only if the unit test then fails on its
# own check, not on a build error.
DSP_DEMO = $(DSP_BUILD)/demo

define dsp_demo
	rm -rf $(DSP_DEMO)/$(1) && mkdir -p $(DSP_DEMO)/$(1) && cp -r rtl $(DSP_DEMO)/$(1)/rtl
	sed -i "$(3)" $(DSP_DEMO)/$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(DSP_DEMO)/$(1)/rtl/$(2)
	if $(MAKE) --no-print-directory -f tools/dsp.mk $(4) DSP_RTL=$(DSP_DEMO)/$(1)/rtl DSP_BUILD=$(DSP_DEMO)/$(1) \
	  > $(DSP_DEMO)/$(1)/sim.log 2>&1; then echo "$(1): the test passed with a broken enable"; exit 1; fi
	grep -q '$(5)' $(DSP_DEMO)/$(1)/sim.log || { tail -20 $(DSP_DEMO)/$(1)/sim.log; exit 1; }
	grep -m 4 'ERROR\|FAIL' $(DSP_DEMO)/$(1)/sim.log
	@echo "$(1): the test failed as it should"
endef

# read-out requests dropped from the request registers' enable, and the datapath gate tied open
FFT_READ_TERM := s/(out_read & (out_select/(1'b0 \& (out_select/
FFT_DATAPATH_OPEN := s/\.enable      (busy)/.enable      (1'b1)/

# the closed port dropped from the phase gate's enable, and the sequence gate tied open
FRAMER_CLOSED_TERM := s/(~run | advance)/(advance)/
FRAMER_SEQUENCE_OPEN := s/\.enable      (running)/.enable      (1'b1)/

dsp-gate-demo: fft-gate-demo framer-gate-demo

fft-gate-demo:
	$(call dsp_demo,fft_read_term,fft.sv,$(FFT_READ_TERM),fft-unit,FAIL fft: .* errors)
	$(call dsp_demo,fft_datapath_open,fft_engine.sv,$(FFT_DATAPATH_OPEN),fft-unit,idle: gated clock datapath)

framer-gate-demo:
	$(call dsp_demo,framer_closed_term,framer_nco.sv,$(FRAMER_CLOSED_TERM),framer-unit,FAIL framer: .* errors)
	$(call dsp_demo,framer_sequence_open,framer_derotator.sv,$(FRAMER_SEQUENCE_OPEN),framer-unit,idle: gated clock sequence)
