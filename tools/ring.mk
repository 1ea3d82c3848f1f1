# Ring node unit test and lint. Run from the repository root: make -f tools/ring.mk unit-ring

RING_BUILD ?= $(CURDIR)/build/ring
RING_SEED  ?= 1
RING_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RING_FILES := ring_top.sv ring_node.sv regs.sv cfg_tx.sv cfg_link_rx.sv cfg_rx_dsp.sv cfg_rx_fec.sv status_tx.sv \
                sync_2ff.sv clock_gate.sv
RING_RTL   := $(addprefix $(CURDIR)/rtl/,$(RING_FILES))
RING_KIT   := $(RING_CELLS)/sg13g2_stdcell.v $(RING_CELLS)/sg13g2_udp.v
UNIT_JOBS  ?= 4

.PHONY: unit-ring unit-ring-verilator unit-ring-fail-demo lint-ring ring-vectors

ring-vectors:
	mkdir -p $(RING_BUILD)
	python3 model/ring.py $(RING_BUILD)/ring_vectors.hex

# Poppy, four-state, with the kit's model of the clock gate
unit-ring: ring-vectors
	cd $(RING_BUILD) && poppy sim $(RING_RTL) $(CURDIR)/tests/unit/ring_tb.sv $(addprefix -v ,$(RING_KIT)) \
	  --top ring_tb --seed $(RING_SEED) +vectors=$(RING_BUILD)/ring_vectors.hex > sim.log 2>&1 \
	  || { cat sim.log; exit 1; }
	grep -q '^PASS ring_tb' $(RING_BUILD)/sim.log

unit-ring-verilator: ring-vectors
	verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $(RING_RTL) $(RING_KIT) \
	  $(CURDIR)/tests/unit/ring_tb.sv --top-module ring_tb --Mdir $(RING_BUILD)/obj -o ring_tb
	cd $(RING_BUILD) && ./obj/ring_tb +vectors=$(RING_BUILD)/ring_vectors.hex > verilator.log 2>&1 \
	  || { cat verilator.log; exit 1; }
	grep -q '^PASS ring_tb' $(RING_BUILD)/verilator.log

# Each demonstration copies the RTL, drops one term of one gate's enable and
# runs the unit test on the copy, which must end in FAIL.
define ring_fail_demo
	rm -rf $(RING_BUILD)/demo_$(1)
	mkdir -p $(RING_BUILD)/demo_$(1)
	cp $(RING_RTL) $(RING_BUILD)/demo_$(1)/
	sed -i '$(3)' $(RING_BUILD)/demo_$(1)/$(2)
	! cmp -s $(CURDIR)/rtl/$(2) $(RING_BUILD)/demo_$(1)/$(2)
	cd $(RING_BUILD)/demo_$(1) && poppy sim $(RING_FILES) $(CURDIR)/tests/unit/ring_tb.sv $(addprefix -v ,$(RING_KIT)) \
	  --top ring_tb --seed $(RING_SEED) +vectors=$(RING_BUILD)/ring_vectors.hex > sim.log 2>&1 || true
	grep -q '^FAIL ring_tb' $(RING_BUILD)/demo_$(1)/sim.log
	grep -m 1 'ERROR' $(RING_BUILD)/demo_$(1)/sim.log
	@echo "fail demo $(1): the unit test failed, as it must"

endef

unit-ring-fail-demo: ring-vectors
	$(call ring_fail_demo,count_clear,status_tx.sv,s/assign count_load\[i\] = clear || /assign count_load[i] = /)
	$(call ring_fail_demo,status_copy_clear,regs.sv,s/assign fec_status_load = clear || /assign fec_status_load = /)
	$(call ring_fail_demo,setting_clear,cfg_rx_fec.sv,s/assign setting_load\[k\] = clear || /assign setting_load[k] = /)
	$(call ring_fail_demo,queue_link_down,cfg_tx.sv,s/ || .!link_up .*$$/;/)

lint-ring:
	mkdir -p $(RING_BUILD)
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(RING_CELLS) > $(RING_BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps $(RING_BUILD)/kit.vlt $(RING_RTL) $(RING_KIT) --top-module ring_top
