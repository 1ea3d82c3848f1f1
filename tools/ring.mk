# Ring node unit test and lint. Run from the repository root: make -f tools/ring.mk unit-ring

RING_BUILD ?= $(CURDIR)/build/ring
RING_SEED  ?= 1
RING_RTL   := $(addprefix $(CURDIR)/rtl/,ring_top.sv ring_node.sv regs.sv cfg_tx.sv cfg_link_rx.sv \
                cfg_rx_dsp.sv cfg_rx_fec.sv status_tx.sv sync_2ff.sv)

.PHONY: unit-ring unit-ring-verilator lint-ring ring-vectors

ring-vectors:
	mkdir -p $(RING_BUILD)
	python3 model/ring.py $(RING_BUILD)/ring_vectors.hex

# Poppy, four-state
unit-ring: ring-vectors
	cd $(RING_BUILD) && poppy sim $(RING_RTL) $(CURDIR)/tests/unit/ring_tb.sv --top ring_tb \
	  --seed $(RING_SEED) +vectors=$(RING_BUILD)/ring_vectors.hex > sim.log 2>&1 || { cat sim.log; exit 1; }
	grep -q '^PASS ring_tb' $(RING_BUILD)/sim.log

unit-ring-verilator: ring-vectors
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(RING_RTL) $(CURDIR)/tests/unit/ring_tb.sv \
	  --top-module ring_tb --Mdir $(RING_BUILD)/obj -o ring_tb
	cd $(RING_BUILD) && ./obj/ring_tb +vectors=$(RING_BUILD)/ring_vectors.hex > verilator.log 2>&1 \
	  || { cat verilator.log; exit 1; }
	grep -q '^PASS ring_tb' $(RING_BUILD)/verilator.log

lint-ring:
	verilator --lint-only -Wall $(RING_RTL) --top-module ring_top
