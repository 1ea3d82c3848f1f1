# Memory self-test fault runs on the RTL and the final netlist, their fail demos and hand-made mutants.
# Included by tools/checks.mk: make -f tools/checks.mk mbist-faults, mbist-faults-netlist or mbist-mutants.

MBIST_BUILD ?= $(CHECKS_BUILD)/mbist
MBIST_CASES ?= tests/cases/mbist_faults.csv
MBIST_TB    := tb/tb_ring.sv tests/own/mbist_fault_tb.sv
MBIST_KIT   := $(addprefix $(KIT)/sg13g2_sram/verilog/, RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 RM_IHPSG13_2P_512x32_c2_bm_bist.v) \
               $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: mbist-faults mbist-faults-netlist fail-demo-mbist-faults fail-demo-mbist-faults-netlist mbist-mutants

# RTL
# Built in Verilator with the bench's options. A run takes every case of the table in one simulation.
# MBIST_VERILATE BUILD RTL_FILES NAME: the fault testbench on those RTL files, into BUILD/obj
MBIST_VERILATE = mkdir -p $(1)/obj && timeout 1200 verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal \
                   -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL \
                   --x-initial unique --x-assign unique --top-module mbist_fault_tb --Mdir $(1)/obj -o mbist_fault \
                   -CFLAGS -O1 $(MBIST_KIT) $(2) $(MBIST_TB) > $(1)/build.log 2>&1 \
                   || { tail -n 20 $(1)/build.log; echo "$(3): FAIL (no build, see $(1)/build.log)"; exit 1; }
MBIST_RUN      = timeout 900 $(1)/obj/mbist_fault +cases=$(abspath $(2)) $(if $(4),+case=$(4)) > $(3) 2>&1

$(MBIST_BUILD)/rtl/obj/mbist_fault: $(RTL_FILES) $(MBIST_TB)
	@$(call MBIST_VERILATE,$(MBIST_BUILD)/rtl,$(RTL_FILES),mbist_faults)

mbist-faults: $(MBIST_BUILD)/rtl/obj/mbist_fault
	@($(call MBIST_RUN,$(MBIST_BUILD)/rtl,$(MBIST_CASES),$(MBIST_BUILD)/rtl/sim.log)) ; \
	  $(call verdict,mbist_faults,$(MBIST_BUILD)/rtl/sim.log,MBIST FAULTS PASS)
	@grep '^mbist_fault: [0-9]* cases' $(MBIST_BUILD)/rtl/sim.log

# The stuck cell of buffer 2 expected at address 301, one word above the one that fails.
fail-demo-mbist-faults: $(MBIST_BUILD)/rtl/obj/mbist_fault
	@mkdir -p $(MBIST_BUILD)/rtl_bad
	@sed -e 's/^\(stuck0_buffer2,.*\),300$$/\1,301/' $(MBIST_CASES) > $(MBIST_BUILD)/rtl_bad/cases.csv
	@! cmp -s $(MBIST_CASES) $(MBIST_BUILD)/rtl_bad/cases.csv || { echo "mbist_faults: FAIL (the edit changed nothing)"; exit 1; }
	@($(call MBIST_RUN,$(MBIST_BUILD)/rtl,$(MBIST_BUILD)/rtl_bad/cases.csv,$(MBIST_BUILD)/rtl_bad/sim.log,stuck0_buffer2)) ; \
	  $(call verdict,mbist_faults,$(MBIST_BUILD)/rtl_bad/sim.log,MBIST FAULTS PASS)

# FINAL NETLIST
# Four states from an unknown start, with the cells from the Liberty file as in the scan check. The
# read data registers and compares have no reset, so an unknown that reached a fail bit would show.
MBIST_NETLIST_SIM = cd $(1) && $(POPPY) $(SRAM_MODELS) +define+NETLIST $(abspath $(FINAL_NETLIST)) \
                      -v $(abspath $(CHECKS_BUILD)/cells_liberty.v) -v $(CURDIR)/tests/own/clock_gate_cells.v -nospecify \
                      $(addprefix $(CURDIR)/,$(MBIST_TB)) --top mbist_fault_tb +cases=$(abspath $(2)) \
                      $(if $(3),+case=$(3)) > sim.log 2>&1

mbist-faults-netlist: $(CHECKS_BUILD)/cells_liberty.v
	@$(call need,$(FINAL_NETLIST),mbist_faults_netlist)
	@mkdir -p $(MBIST_BUILD)/netlist
	@($(call MBIST_NETLIST_SIM,$(MBIST_BUILD)/netlist,$(MBIST_CASES))) ; \
	  $(call verdict,mbist_faults_netlist,$(MBIST_BUILD)/netlist/sim.log,MBIST FAULTS PASS)
	@grep '^mbist_fault: [0-9]* cases' $(MBIST_BUILD)/netlist/sim.log

# The FIFO's port A transition fault expected on port 5, the low macro, in place of port 6.
fail-demo-mbist-faults-netlist: $(CHECKS_BUILD)/cells_liberty.v
	@$(call need,$(FINAL_NETLIST),mbist_faults_netlist)
	@mkdir -p $(MBIST_BUILD)/netlist_bad
	@sed -e 's/^\(rise_high_a,.*\),0x40,2,6,222$$/\1,0x40,2,5,222/' $(MBIST_CASES) > $(MBIST_BUILD)/netlist_bad/cases.csv
	@! cmp -s $(MBIST_CASES) $(MBIST_BUILD)/netlist_bad/cases.csv || { echo "mbist_faults_netlist: FAIL (the edit changed nothing)"; exit 1; }
	@($(call MBIST_NETLIST_SIM,$(MBIST_BUILD)/netlist_bad,$(MBIST_BUILD)/netlist_bad/cases.csv,rise_high_a)) ; \
	  $(call verdict,mbist_faults_netlist,$(MBIST_BUILD)/netlist_bad/sim.log,MBIST FAULTS PASS)

# MUTANTS
# Each copies the RTL, makes one edit in the self-test, runs every case and passes only if the named
# case fails. The other cases that fail are listed.
MBIST_MUTANTS := compare-half address-up solid-background mask-open mask-data any-fail

# The all-ones check of the even bits looks at the lower half of them only.
mbist-mutant-compare-half: MUTANT_FILE = mbist_compare.sv
mbist-mutant-compare-half: MUTANT_EDIT = s|~&even_bits :|~\&even_bits[WIDTH/4-1:0] :|
mbist-mutant-compare-half: MUTANT_CASE = stuck0_staging

# Elements 3, 4, 10 and 11 run up from address 0.
mbist-mutant-address-up: MUTANT_FILE = mbist_controller.sv
mbist-mutant-address-up: MUTANT_EDIT = s/assign down = .*;/assign down = 1'b0;/; s/first_address = 9'd511;/first_address = 9'd0;/
mbist-mutant-address-up: MUTANT_CASE = idempotent_two_buffer0

# Elements 7 to 12 use the solid background.
mbist-mutant-solid-background: MUTANT_FILE = mbist_controller.sv
mbist-mutant-solid-background: MUTANT_EDIT = s/assign pattern_zero = checkered ? .*;/assign pattern_zero = 2'b00;/
mbist-mutant-solid-background: MUTANT_CASE = intra_estimates

# Element 6 writes under an open mask.
mbist-mutant-mask-open: MUTANT_FILE = mbist_controller.sv
mbist-mutant-mask-open: MUTANT_EDIT = s/step_mask = 2'b01;/step_mask = 2'b11;/; s/step_mask = 2'b10;/step_mask = 2'b11;/
mbist-mutant-mask-open: MUTANT_CASE = clean_dsp

# Element 6 writes under an open mask the word that its next read expects, so a good memory passes.
mbist-mutant-mask-data: MUTANT_FILE = mbist_controller.sv
mbist-mutant-mask-data: MUTANT_EDIT = s/step_mask = 2'b01;/step_mask = 2'b11;/; /2'd0: begin/,/end/s/step_value = 2'b11;/step_value = 2'b01;/; \
                                      s/step_value = 2'b10;/step_value = 2'b11;/; s/step_mask = 2'b10;/step_mask = 2'b11;/
mbist-mutant-mask-data: MUTANT_CASE = mask_written_staging

# Sign-off's survivor of release 1.7's draw: any_fail stuck at 0 in the DSP controller alone (7 ports), so
# that the first failing element, port and address are never taken.
mbist-mutant-any-fail: MUTANT_FILE = mbist_controller.sv
mbist-mutant-any-fail: MUTANT_EDIT = s/assign any_fail = |fail;/assign any_fail = (PORTS == 7) ? 1'b0 : |fail;/
mbist-mutant-any-fail: MUTANT_CASE = stuck0_buffer2

mbist-mutants: $(addprefix mbist-mutant-,$(MBIST_MUTANTS))

mbist-mutant-%:
	@rm -rf $(MBIST_BUILD)/mutant/$* && mkdir -p $(MBIST_BUILD)/mutant/$*
	@cp -r rtl $(MBIST_BUILD)/mutant/$*/rtl
	@sed -i -e "$(MUTANT_EDIT)" $(MBIST_BUILD)/mutant/$*/rtl/$(MUTANT_FILE)
	@! cmp -s rtl/$(MUTANT_FILE) $(MBIST_BUILD)/mutant/$*/rtl/$(MUTANT_FILE) || { echo "$*: FAIL (the edit changed nothing)"; exit 1; }
	@diff rtl/$(MUTANT_FILE) $(MBIST_BUILD)/mutant/$*/rtl/$(MUTANT_FILE) | grep '^[<>]' || true
	@$(call MBIST_VERILATE,$(MBIST_BUILD)/mutant/$*,$(addprefix $(MBIST_BUILD)/mutant/$*/,$(RTL_FILES)),$*)
	@$(call MBIST_RUN,$(MBIST_BUILD)/mutant/$*,$(MBIST_CASES),$(MBIST_BUILD)/mutant/$*/sim.log) ; \
	  grep -q '^mbist_fault: [0-9]* cases' $(MBIST_BUILD)/mutant/$*/sim.log \
	    || { tail -n 20 $(MBIST_BUILD)/mutant/$*/sim.log; echo "$*: FAIL (the run did not end)"; exit 1; }
	@failed=$$(sed -n 's/^mbist_fault: \([a-z0-9_]*\) FAIL,.*/\1/p' $(MBIST_BUILD)/mutant/$*/sim.log | tr '\n' ' ') ; \
	  echo "$*: $$(echo $$failed | wc -w) cases fail: $$failed" ; \
	  if grep -q '^mbist_fault: $(MUTANT_CASE) FAIL,' $(MBIST_BUILD)/mutant/$*/sim.log; then \
	    echo "$*: caught, $(MUTANT_CASE) failed"; \
	  else \
	    echo "$*: FAIL, $(MUTANT_CASE) passed on the mutant"; exit 1; \
	  fi
