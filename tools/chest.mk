# Channel estimator unit tests, lint and a stand-alone synthesis.
# Run from the repository root: make -f tools/chest.mk chest-unit

CHEST_BUILD ?= $(CURDIR)/build/chest
CHEST_SEEDS ?= 1 2 3
CHEST_SYMBOLS ?= 16
UNIT_JOBS ?= 4
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHEST_SRAM_SIM := -DFUNCTIONAL -v $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                  -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CHEST_RTL_FILES := chest.sv chest_reader.sv chest_bin_buffer.sv chest_interp.sv chest_cmul.sv \
                   chest_smoother.sv chest_quant.sv chest_packer.sv gen/chest_weight_rom.sv sram_sp_64x64.sv \
                   clock_gate.sv mbist_compare.sv
CHEST_RTL := $(addprefix $(CURDIR)/rtl/,$(CHEST_RTL_FILES))
CHEST_TB := $(CURDIR)/tests/unit/chest_tb.sv

# Poppy runs the kit's own clock gate model. Verilator does not run its latch primitive and
# delayed inputs (the gates never open), so it takes the behavioural model of the own checks.
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHEST_GATE_POPPY := -v $(KIT_CELLS)/sg13g2_stdcell.v -v $(KIT_CELLS)/sg13g2_udp.v
CHEST_GATE_MODEL := $(CURDIR)/tests/own/clock_gate_cells.v

.PHONY: chest-unit chest-unit-poppy chest-unit-verilator chest-unit-fails chest-vectors chest-lint \
        chest-rom chest-synth chest-gate-fails chest-fail-count chest-fail-interp chest-fail-products

chest-unit: chest-lint chest-unit-poppy chest-unit-verilator chest-unit-fails chest-gate-fails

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
	  (cd $(CHEST_BUILD)/seed$$seed && poppy sim --timescale 1ns/1ps $(CHEST_SRAM_SIM) $(CHEST_GATE_POPPY) \
	    $(CHEST_RTL) $(CHEST_TB) --top chest_tb --seed $$seed) || exit 1; \
	done

# Two-state runs, also with a slower and uneven read port
chest-unit-verilator: chest-vectors
	verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style $(CHEST_SRAM_SIM) -v $(CHEST_GATE_MODEL) \
	  $(CHEST_RTL) $(CHEST_TB) --top-module chest_tb --Mdir $(CHEST_BUILD)/obj -o chest_tb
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

# CLOCK GATE FAIL-DEMOS
# Each copies the RTL, breaks one enable and runs seed 1 in Poppy. It passes only when the testbench
# fails with the expected report: a missed load fails the model comparison or the restart check,
# and a gate held open fails the idle window.
define chest_gate_demo
	rm -rf $(CHEST_BUILD)/$(1) && mkdir -p $(CHEST_BUILD)/$(1)/rtl/gen
	for file in $(CHEST_RTL_FILES); do cp rtl/$$file $(CHEST_BUILD)/$(1)/rtl/$$file; done
	sed -i $(3) $(CHEST_BUILD)/$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(CHEST_BUILD)/$(1)/rtl/$(2)
	cp $(CHEST_BUILD)/seed1/chest_plan.hex $(CHEST_BUILD)/seed1/chest_bins.hex \
	  $(CHEST_BUILD)/seed1/chest_words.hex $(CHEST_BUILD)/$(1)/
	if (cd $(CHEST_BUILD)/$(1) && poppy sim --timescale 1ns/1ps $(CHEST_SRAM_SIM) $(CHEST_GATE_POPPY) \
	    $(addprefix rtl/,$(CHEST_RTL_FILES)) $(CHEST_TB) --top chest_tb --seed 1 > run.log 2>&1); then \
	  echo "$(1): chest_tb passed with a broken enable"; exit 1; \
	fi
	grep -q $(4) $(CHEST_BUILD)/$(1)/run.log || { tail -20 $(CHEST_BUILD)/$(1)/run.log; exit 1; }
	echo "$(1): chest_tb failed on the broken enable, as it must: $$(grep -m1 $(4) $(CHEST_BUILD)/$(1)/run.log)"
endef

chest-gate-fails: chest-fail-count chest-fail-interp chest-fail-products

# The packer's counts lose the symbol start, their clear without a soft bit.
chest-fail-count: chest-vectors
	$(call chest_gate_demo,fail_count,chest_packer.sv,'s/assign count_load = start || soft_bit_valid;/assign count_load = soft_bit_valid;/','restart at cycle')

# The weighted slope loses the cycle after the last data slot of a sideband.
chest-fail-interp: chest-vectors
	$(call chest_gate_demo,fail_interp,chest.sv,'s/assign interpolating = (state == DATA) || stage_valid\[1\];/assign interpolating = (state == DATA);/','expected')

# The products' gate is held open.
chest-fail-products: chest-vectors
	$(call chest_gate_demo,fail_products,chest_cmul.sv,"s/assign products_load = .*;/assign products_load = 1'b1;/",'gate cmul products opened')

# The gate model's latch reads every enable as an asynchronous input, which SYNCASYNCNET reports.
chest-lint:
	mkdir -p $(CHEST_BUILD)
	printf '`verilator_config\nlint_off -file "$(SRAM_MODELS)/*"\nlint_off -file "$(CHEST_GATE_MODEL)"\nlint_off -rule SYNCASYNCNET\n' \
	  > $(CHEST_BUILD)/sram_models.vlt
	verilator --lint-only -Wall $(CHEST_BUILD)/sram_models.vlt $(CHEST_SRAM_SIM) -v $(CHEST_GATE_MODEL) $(CHEST_RTL) \
	  --top-module chest

# The estimator alone at the slow corner, for its cell and flop counts and worst path.
# CHEST_PERIOD 6.5 checks the logic against the budget left by derate, skew and scan muxes.
CHEST_PERIOD ?= 8.398

chest-synth:
	mkdir -p $(CHEST_BUILD)/synth
	printf 'create_clock -name clk_dsp -period $(CHEST_PERIOD) [get_ports clk]\nset_clock_uncertainty 0.25 [get_clocks clk_dsp]\n' \
	  > $(CHEST_BUILD)/synth/chest_unit.sdc
	gatesyn tools/chest_synth.tcl $(CHEST_BUILD)/synth > $(CHEST_BUILD)/synth/synth.log 2>&1
	grep FLOW-04 $(CHEST_BUILD)/synth/synth.log
