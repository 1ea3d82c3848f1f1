INFRA_BUILD ?= build/infra
KIT_CELLS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

OCC_FILES   = tests/unit/occ_tb.sv rtl/occ.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv
SLICE_FILES = tests/unit/axi_slice_tb.sv rtl/axi_slice.sv
XFIFO_FILES = tests/unit/xfifo_tb.sv rtl/xfifo.sv rtl/sram_2p_512x32.sv rtl/sync_2ff.sv rtl/reset_edge_sync.sv

.PHONY: unit-infra unit-occ unit-xfifo unit-slice

unit-infra: unit-occ unit-xfifo unit-slice

# Poppy, four-state, with the kit's cell models for the gate and the muxes
unit-occ:
	mkdir -p $(INFRA_BUILD)/occ
	cd $(INFRA_BUILD)/occ && poppy sim $(addprefix $(CURDIR)/,$(OCC_FILES)) \
	  -v $(KIT_CELLS)/sg13g2_stdcell.v -v $(KIT_CELLS)/sg13g2_udp.v --top occ_tb > sim.log 2>&1 \
	  || { cat sim.log; exit 1; }
	grep -q 'OCC PASS' $(INFRA_BUILD)/occ/sim.log

# Poppy, four-state, with the kit's functional model of the two-port SRAM
unit-xfifo:
	mkdir -p $(INFRA_BUILD)/xfifo
	cd $(INFRA_BUILD)/xfifo && poppy sim +define+FUNCTIONAL $(addprefix $(CURDIR)/,$(XFIFO_FILES)) \
	  $(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  --top xfifo_tb > sim.log 2>&1 || { cat sim.log; exit 1; }
	grep -q 'XFIFO PASS' $(INFRA_BUILD)/xfifo/sim.log

# Poppy, four-state
unit-slice:
	mkdir -p $(INFRA_BUILD)/slice
	cd $(INFRA_BUILD)/slice && poppy sim $(addprefix $(CURDIR)/,$(SLICE_FILES)) --top axi_slice_tb > sim.log 2>&1 \
	  || { cat sim.log; exit 1; }
	grep -q 'AXI_SLICE PASS' $(INFRA_BUILD)/slice/sim.log
