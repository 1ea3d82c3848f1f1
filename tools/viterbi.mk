# Unit checks of the Viterbi decoder and the output stream (make -f tools/viterbi.mk TARGET).
VITERBI_BUILD ?= build/viterbi
VITERBI_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VITERBI_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VITERBI_RTL := rtl/viterbi.sv rtl/viterbi_acs.sv rtl/viterbi_branch_metric.sv rtl/viterbi_pm_array.sv \
  rtl/viterbi_traceback.sv rtl/viterbi_reorder.sv rtl/clock_gate.sv rtl/mbist_compare.sv
VITERBI_MEMORY := rtl/sram_sp_256x64.sv $(VITERBI_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(VITERBI_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VITERBI_KIT_CELLS := $(VITERBI_CELLS)/sg13g2_stdcell.v $(VITERBI_CELLS)/sg13g2_udp.v
VITERBI_CASES := clean noisy short97 short200 short1000 short4000
VITERBI_ABS := $(abspath $(VITERBI_BUILD))

.PHONY: unit-viterbi unit-viterbi-lint unit-viterbi-model unit-viterbi-sim unit-viterbi-poppy synth-viterbi \
  unit-viterbi-fail-demo

unit-viterbi: unit-viterbi-lint unit-viterbi-model unit-viterbi-sim unit-viterbi-poppy unit-viterbi-fail-demo

unit-viterbi-lint:
	mkdir -p $(VITERBI_BUILD)
	printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/*"\n' $(VITERBI_SRAM) $(VITERBI_CELLS) \
	  > $(VITERBI_BUILD)/kit.vlt
	for units in 32 64; do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL -GACS_UNITS=$$units \
	    --top-module viterbi $(VITERBI_BUILD)/kit.vlt $(VITERBI_RTL) $(VITERBI_MEMORY) $(VITERBI_KIT_CELLS) || exit 1; \
	done
	printf '`verilator_config\nlint_off -rule UNUSEDSIGNAL -file "*/outstream.sv" -match "*scan_en*"\n' \
	  > $(VITERBI_BUILD)/outstream.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module outstream $(VITERBI_BUILD)/kit.vlt \
	  $(VITERBI_BUILD)/outstream.vlt rtl/outstream.sv rtl/clock_gate.sv $(VITERBI_KIT_CELLS)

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
UNIT_JOBS ?= 4
VITERBI_VERILATE := verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module viterbi_tb

$(VITERBI_BUILD)/sim%/Vviterbi_tb: tests/unit/viterbi_tb.sv $(VITERBI_RTL) rtl/outstream.sv rtl/sram_sp_256x64.sv
	$(VITERBI_VERILATE) -GACS_UNITS=$* --Mdir $(VITERBI_BUILD)/sim$* \
	  tests/unit/viterbi_tb.sv $(VITERBI_RTL) rtl/outstream.sv $(VITERBI_MEMORY) $(VITERBI_KIT_CELLS)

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
	  $(VITERBI_BUILD)/sim$$units/Vviterbi_tb +steps=$(VITERBI_BUILD)/short200/steps.hex \
	    +words=$(VITERBI_BUILD)/short200/words.hex +reset_at=1500 || exit 1; \
	  $(VITERBI_BUILD)/sim$$units/Vviterbi_tb +steps=$(VITERBI_BUILD)/short1000/steps.hex \
	    +words=$(VITERBI_BUILD)/short1000/words.hex +gap=30 +stall=70 +reset_at=4000 || exit 1; \
	  $(VITERBI_BUILD)/sim$$units/Vviterbi_tb +steps=$(VITERBI_BUILD)/clean/steps.hex \
	    +words=$(VITERBI_BUILD)/clean/words.hex +reset_at=200000 || exit 1; \
	done

synth-viterbi:
	mkdir -p $(VITERBI_BUILD)
	for units in 32 64; do \
	  gatesyn tools/viterbi_synth.tcl $$units $(VITERBI_BUILD)/synth > $(VITERBI_BUILD)/synth_$$units.log 2>&1 || exit 1; \
	  grep -E '^(cells|registers|worst slack)' $(VITERBI_BUILD)/synth_$$units.log; \
	done

# Four-state runs of the short cases and of a reset in mid-frame, so that an unknown reaching the stream
# or a gated clock fails
VITERBI_POPPY_RUNS := short97 short200 short1000 short200:1500

unit-viterbi-poppy: $(foreach c,short97 short200 short1000,$(VITERBI_BUILD)/$(c)/steps.hex)
	mkdir -p $(VITERBI_BUILD)/poppy
	for units in 32 64; do \
	  for run in $(VITERBI_POPPY_RUNS); do \
	    case=$${run%%:*}; reset=$${run#$$case}; reset=$${reset#:}; log=$(VITERBI_ABS)/poppy/$${case}$${reset:+_reset}_$$units.log; \
	    cd $(VITERBI_BUILD)/poppy && poppy sim --timescale 1ns/1ps -D FUNCTIONAL -G ACS_UNITS=$$units \
	      $(addprefix $(CURDIR)/,tests/unit/viterbi_tb.sv $(VITERBI_RTL) rtl/outstream.sv rtl/sram_sp_256x64.sv) \
	      $(VITERBI_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(VITERBI_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	      $(VITERBI_KIT_CELLS) --top viterbi_tb +steps=$(VITERBI_ABS)/$$case/steps.hex \
	      +words=$(VITERBI_ABS)/$$case/words.hex +gap=30 +stall=50 $${reset:++reset_at=$$reset} > $$log 2>&1 \
	      || { cat $$log; exit 1; }; \
	    grep PASS $$log; cd $(CURDIR); \
	  done; \
	done

# Each demonstration copies the RTL, breaks one gate's enable and must see the unit test fail.
# Arguments: name, file, enable as written, broken enable.
define viterbi_break
	dir=$(VITERBI_BUILD)/demo_$(1); rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	FROM='$(3)' TO='$(4)' python3 -c 'import os, sys; p = sys.argv[1]; t = open(p).read(); \
	  f = os.environ["FROM"]; assert t.count(f) == 1, "enable not found in " + p; \
	  open(p, "w").write(t.replace(f, os.environ["TO"]))' $$dir/$(2) || exit 1; \
	$(VITERBI_VERILATE) -GACS_UNITS=32 --Mdir $$dir/sim tests/unit/viterbi_tb.sv \
	  $(addprefix $$dir/,$(VITERBI_RTL) rtl/outstream.sv rtl/sram_sp_256x64.sv) $(filter-out rtl/%,$(VITERBI_MEMORY)) \
	  $(VITERBI_KIT_CELLS) > $$dir/build.log 2>&1 || { cat $$dir/build.log; exit 1; }; \
	if $$dir/sim/Vviterbi_tb +steps=$(VITERBI_BUILD)/short200/steps.hex +words=$(VITERBI_BUILD)/short200/words.hex \
	    > $$dir/run.log 2>&1; then \
	  echo "$(1): FAIL, the unit test passed with the broken enable"; exit 1; \
	fi; \
	grep -m1 -E "FAIL|rror" $$dir/run.log | sed "s/^/$(1): the unit test fails as it should: /"
endef

# The clear dropped from the first metric part, the frame start dropped from the write side, and
# the reorder buffer's gate held open.
unit-viterbi-fail-demo: $(VITERBI_BUILD)/short200/steps.hex
	$(call viterbi_break,clear,rtl/viterbi_pm_array.sv,assign metric_first_load = advance | clear;,assign metric_first_load = advance;)
	$(call viterbi_break,restart,rtl/viterbi_traceback.sv,assign store_load = frame_start | write | tb_active;,assign store_load = write | tb_active;)
	$(call viterbi_break,open,rtl/viterbi_reorder.sv,assign buffer_load = fill_valid | drain;,assign buffer_load = rst_n;)
