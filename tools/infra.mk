INFRA_BUILD ?= build/infra
KIT_CELLS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

OCC_FILES   = tests/unit/occ_tb.sv rtl/occ.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv
SLICE_FILES = tests/unit/axi_slice_tb.sv rtl/axi_slice.sv rtl/clock_gate.sv
XFIFO_FILES = tests/unit/xfifo_tb.sv rtl/xfifo.sv rtl/sram_2p_512x32.sv rtl/sync_2ff.sv rtl/reset_edge_sync.sv \
              rtl/clock_gate.sv rtl/mbist_compare.sv
KIT_GATE    = -v $(KIT_CELLS)/sg13g2_stdcell.v -v $(KIT_CELLS)/sg13g2_udp.v
XFIFO_SRAM  = $(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: unit-infra unit-occ unit-xfifo unit-slice unit-xfifo-fail-demo unit-slice-fail-demo

unit-infra: unit-occ unit-xfifo unit-slice unit-xfifo-fail-demo unit-slice-fail-demo

# Poppy, four-state, with the kit's cell models for the gate and the muxes
unit-occ:
	mkdir -p $(INFRA_BUILD)/occ
	cd $(INFRA_BUILD)/occ && poppy sim $(addprefix $(CURDIR)/,$(OCC_FILES)) \
	  -v $(KIT_CELLS)/sg13g2_stdcell.v -v $(KIT_CELLS)/sg13g2_udp.v --top occ_tb > sim.log 2>&1 \
	  || { cat sim.log; exit 1; }
	grep -q 'OCC PASS' $(INFRA_BUILD)/occ/sim.log

# Poppy, four-state, with the kit's functional model of the two-port SRAM and its clock gate model
unit-xfifo:
	mkdir -p $(INFRA_BUILD)/xfifo
	cd $(INFRA_BUILD)/xfifo && poppy sim +define+FUNCTIONAL $(addprefix $(CURDIR)/,$(XFIFO_FILES)) $(XFIFO_SRAM) \
	  $(KIT_GATE) --top xfifo_tb > sim.log 2>&1 || { cat sim.log; exit 1; }
	grep -q 'XFIFO PASS' $(INFRA_BUILD)/xfifo/sim.log

# Poppy, four-state, with the kit's clock gate model
unit-slice:
	mkdir -p $(INFRA_BUILD)/slice
	cd $(INFRA_BUILD)/slice && poppy sim $(addprefix $(CURDIR)/,$(SLICE_FILES)) $(KIT_GATE) --top axi_slice_tb \
	  > sim.log 2>&1 || { cat sim.log; exit 1; }
	grep -q 'AXI_SLICE PASS' $(INFRA_BUILD)/slice/sim.log

# Each demonstration copies the unit's files, drops one term of one gate's
# enable and runs the unit test on the copy, which must end in FAIL.
# Arguments: demonstration, test, file to break, sed expression, fail pattern.
define infra_fail_demo
	rm -rf $(INFRA_BUILD)/demo_$(1)
	mkdir -p $(INFRA_BUILD)/demo_$(1)
	cp $(addprefix $(CURDIR)/,$(2)) $(INFRA_BUILD)/demo_$(1)/
	sed -i '$(4)' $(INFRA_BUILD)/demo_$(1)/$(3)
	! cmp -s $(CURDIR)/rtl/$(3) $(INFRA_BUILD)/demo_$(1)/$(3)
	cd $(INFRA_BUILD)/demo_$(1) && poppy sim +define+FUNCTIONAL $(notdir $(2)) $(XFIFO_SRAM) $(KIT_GATE) \
	  --top $(basename $(notdir $(firstword $(2)))) > sim.log 2>&1 || true
	grep -q '$(5)' $(INFRA_BUILD)/demo_$(1)/sim.log
	grep -m 1 'ERROR' $(INFRA_BUILD)/demo_$(1)/sim.log
	@echo "fail demo $(1): the unit test failed, as it must"

endef

unit-xfifo-fail-demo:
	$(call infra_fail_demo,write_pointer_flush,$(XFIFO_FILES),xfifo.sv,s/assign wptr_load = wr_flush | write;/assign wptr_load = write;/,XFIFO FAIL)
	$(call infra_fail_demo,read_pointer_flush,$(XFIFO_FILES),xfifo.sv,s/assign rptr_load = rd_flush | rd_issue;/assign rptr_load = rd_issue;/,XFIFO FAIL)
	$(call infra_fail_demo,output_word_early,$(XFIFO_FILES),xfifo.sv,s/enable      (rd_pending | b_bist_capture)/enable      (rd_issue | b_bist_capture)/,XFIFO FAIL)

unit-slice-fail-demo:
	$(call infra_fail_demo,main_from_skid,$(SLICE_FILES),axi_slice.sv,s/assign main_load = skid_valid | take;/assign main_load = take;/,AXI_SLICE FAIL)
