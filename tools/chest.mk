# Channel estimator unit tests, lint and a stand-alone synthesis.
# Run from the repository root: make -f tools/chest.mk chest-unit

CHEST_BUILD ?= $(CURDIR)/build/chest
CHEST_SEEDS ?= 1 2 3
CHEST_SYMBOLS ?= 16
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHEST_SRAM_SIM := -DFUNCTIONAL -v $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                  -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CHEST_RTL := $(addprefix $(CURDIR)/rtl/,chest.sv chest_reader.sv chest_bin_buffer.sv chest_interp.sv \
               chest_cmul.sv chest_smoother.sv chest_quant.sv chest_packer.sv gen/chest_weight_rom.sv \
               sram_sp_64x64.sv)
CHEST_TB := $(CURDIR)/tests/unit/chest_tb.sv

.PHONY: chest-unit chest-unit-poppy chest-unit-verilator chest-unit-fails chest-vectors chest-lint \
        chest-rom chest-synth

chest-unit: chest-lint chest-unit-poppy chest-unit-verilator chest-unit-fails

chest-rom:
	python3 model/chest.py rtl/gen/chest_weight_rom.sv

chest-vectors:
	for seed in $(CHEST_SEEDS); do \
	  python3 tests/unit/chest_vectors.py --seed $$seed --symbols $(CHEST_SYMBOLS) \
	    --out $(CHEST_BUILD)/seed$$seed || exit 1; \
	done

# Four-state runs with the symbol buffer's own read latency
chest-unit-poppy: chest-vectors
	for seed in $(CHEST_SEEDS); do \
	  (cd $(CHEST_BUILD)/seed$$seed && poppy sim --timescale 1ns/1ps $(CHEST_SRAM_SIM) $(CHEST_RTL) \
	    $(CHEST_TB) --top chest_tb --seed $$seed) || exit 1; \
	done

# Two-state runs, also with a slower and uneven read port
chest-unit-verilator: chest-vectors
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(CHEST_SRAM_SIM) $(CHEST_RTL) \
	  $(CHEST_TB) --top-module chest_tb --Mdir $(CHEST_BUILD)/obj -o chest_tb
	for seed in $(CHEST_SEEDS); do \
	  (cd $(CHEST_BUILD)/seed$$seed && $(CHEST_BUILD)/obj/chest_tb && \
	   $(CHEST_BUILD)/obj/chest_tb +latency=6 +jitter=3) || exit 1; \
	done

# The comparison must fail when one expected word is changed.
chest-unit-fails: chest-unit-verilator
	mkdir -p $(CHEST_BUILD)/bad
	cp $(CHEST_BUILD)/seed1/chest_plan.hex $(CHEST_BUILD)/seed1/chest_bins.hex $(CHEST_BUILD)/bad/
	awk 'NR == 100 { $$0 = ($$0 == "1111111111111111") ? "2222222222222222" : "1111111111111111" } { print }' \
	  $(CHEST_BUILD)/seed1/chest_words.hex > $(CHEST_BUILD)/bad/chest_words.hex
	if (cd $(CHEST_BUILD)/bad && $(CHEST_BUILD)/obj/chest_tb > run.log 2>&1); then \
	  echo "chest_tb passed a wrong expected word"; exit 1; \
	else \
	  echo "chest_tb failed on a wrong expected word, as it must"; \
	fi

chest-lint:
	mkdir -p $(CHEST_BUILD)
	printf '`verilator_config\nlint_off -file "$(SRAM_MODELS)/*"\n' > $(CHEST_BUILD)/sram_models.vlt
	verilator --lint-only -Wall $(CHEST_BUILD)/sram_models.vlt $(CHEST_SRAM_SIM) $(CHEST_RTL) --top-module chest

# The estimator alone at the slow corner, for its cell and flop counts and worst path.
# CHEST_PERIOD 6.5 checks the logic against the budget left by derate, skew and scan muxes.
CHEST_PERIOD ?= 8.398

chest-synth:
	mkdir -p $(CHEST_BUILD)/synth
	printf 'create_clock -name clk_dsp -period $(CHEST_PERIOD) [get_ports clk]\nset_clock_uncertainty 0.25 [get_clocks clk_dsp]\n' \
	  > $(CHEST_BUILD)/synth/chest_unit.sdc
	gatesyn tools/chest_synth.tcl $(CHEST_BUILD)/synth > $(CHEST_BUILD)/synth/synth.log 2>&1
	grep FLOW-04 $(CHEST_BUILD)/synth/synth.log
