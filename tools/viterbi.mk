# Unit checks of the Viterbi decoder and the output stream (make -f tools/viterbi.mk TARGET).
VITERBI_BUILD ?= build/viterbi
VITERBI_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VITERBI_RTL := rtl/viterbi.sv rtl/viterbi_acs.sv rtl/viterbi_branch_metric.sv rtl/viterbi_pm_array.sv \
  rtl/viterbi_traceback.sv rtl/viterbi_reorder.sv
VITERBI_MEMORY := rtl/sram_sp_256x64.sv $(VITERBI_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(VITERBI_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VITERBI_CASES := clean noisy short97 short200 short1000 short4000

.PHONY: unit-viterbi unit-viterbi-lint unit-viterbi-model unit-viterbi-sim unit-viterbi-poppy synth-viterbi

unit-viterbi: unit-viterbi-lint unit-viterbi-model unit-viterbi-sim unit-viterbi-poppy

unit-viterbi-lint:
	mkdir -p $(VITERBI_BUILD)
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(VITERBI_SRAM) > $(VITERBI_BUILD)/kit.vlt
	for units in 32 64; do \
	  verilator --lint-only -Wall -DFUNCTIONAL -GACS_UNITS=$$units --top-module viterbi \
	    $(VITERBI_BUILD)/kit.vlt $(VITERBI_RTL) $(VITERBI_MEMORY) || exit 1; \
	done
	verilator --lint-only -Wall --top-module outstream rtl/outstream.sv

unit-viterbi-model:
	python3 tests/unit/test_viterbi_model.py

# Test vectors from the model
$(VITERBI_BUILD)/clean/steps.hex:
	python3 tests/unit/viterbi_vectors.py --bits 146176 --sigma 0 --seed 2 --out $(VITERBI_BUILD)/clean
$(VITERBI_BUILD)/noisy/steps.hex:
	python3 tests/unit/viterbi_vectors.py --bits 146176 --sigma 6 --seed 3 --out $(VITERBI_BUILD)/noisy
$(VITERBI_BUILD)/short%/steps.hex:
	python3 tests/unit/viterbi_vectors.py --bits $* --frames 3 --sigma 5 --seed $* --out $(VITERBI_BUILD)/short$*

# One simulator build for each unit count
$(VITERBI_BUILD)/sim%/Vviterbi_tb: tests/unit/viterbi_tb.sv $(VITERBI_RTL) rtl/outstream.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module viterbi_tb -GACS_UNITS=$* --Mdir $(VITERBI_BUILD)/sim$* \
	  tests/unit/viterbi_tb.sv $(VITERBI_RTL) rtl/outstream.sv $(VITERBI_MEMORY)

# Every case at both unit counts, once streaming and once with gaps and back-pressure
unit-viterbi-sim: $(foreach c,$(VITERBI_CASES),$(VITERBI_BUILD)/$(c)/steps.hex) \
             $(VITERBI_BUILD)/sim32/Vviterbi_tb $(VITERBI_BUILD)/sim64/Vviterbi_tb
	for units in 32 64; do \
	  for case in $(VITERBI_CASES); do \
	    $(VITERBI_BUILD)/sim$$units/Vviterbi_tb +steps=$(VITERBI_BUILD)/$$case/steps.hex \
	      +words=$(VITERBI_BUILD)/$$case/words.hex || exit 1; \
	    $(VITERBI_BUILD)/sim$$units/Vviterbi_tb +steps=$(VITERBI_BUILD)/$$case/steps.hex \
	      +words=$(VITERBI_BUILD)/$$case/words.hex +gap=30 +stall=70 || exit 1; \
	  done; \
	done

synth-viterbi:
	for units in 32 64; do \
	  gatesyn tools/viterbi_synth.tcl $$units $(VITERBI_BUILD)/synth > $(VITERBI_BUILD)/synth_$$units.log 2>&1 || exit 1; \
	  grep -E '^(cells|registers|worst slack)' $(VITERBI_BUILD)/synth_$$units.log; \
	done

# Four-state runs of the short cases, so that an unknown reaching the stream fails
unit-viterbi-poppy: $(foreach c,short97 short200 short1000,$(VITERBI_BUILD)/$(c)/steps.hex)
	mkdir -p $(VITERBI_BUILD)/poppy
	for units in 32 64; do \
	  for case in short97 short200 short1000; do \
	    cd $(VITERBI_BUILD)/poppy && poppy sim -D FUNCTIONAL -G ACS_UNITS=$$units \
	      $(addprefix $(CURDIR)/,tests/unit/viterbi_tb.sv $(VITERBI_RTL) rtl/outstream.sv rtl/sram_sp_256x64.sv) \
	      $(VITERBI_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(VITERBI_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	      --top viterbi_tb +steps=$(CURDIR)/$(VITERBI_BUILD)/$$case/steps.hex \
	      +words=$(CURDIR)/$(VITERBI_BUILD)/$$case/words.hex +gap=30 +stall=50 > $${case}_$$units.log 2>&1 \
	      || { cat $${case}_$$units.log; exit 1; }; \
	    grep PASS $${case}_$$units.log; cd $(CURDIR); \
	  done; \
	done
