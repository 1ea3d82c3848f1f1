# Top-level testbench in Verilator (as sign-off builds it) and in Poppy.
# Run from the repository root: make -f tools/bench.mk bench, bench-four-state, bench-drive-demo,
# bench-mbist-demo or cases.

BENCH_BUILD ?= $(CURDIR)/build/tb
BENCH_JOBS  ?= 4
# A run NAME/THEN goes on with the test THEN, as sign-off's runs do, since it takes twelve at most.
BENCH_RUNS  ?= workload dsp reset_dsp reset_fec/reset_fec_short reset_ring/ring_reset_packet stalls overflow \
               ring/write_outstanding failed_writes mark_clear mbist/fec_enable_hold mbist_resets/fec_enable_cut
RUN_ARGS     = +test=$${run%/*} $$(test "$${run\#*/}" = "$$run" || echo "+then=$${run\#*/}")
KIT_CELLS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BENCH_RTL   := $(wildcard rtl/*.sv) $(wildcard rtl/gen/*.sv)
BENCH_TB    := tb/tb_dram.sv tb/tb_handshake.sv tb/tb_ring.sv tb/tb_samples.sv tb/tb_stream.sv tb/bbrx_tb.sv
BENCH_KIT   := $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v

.PHONY: bench bench-four-state bench-drive-demo bench-mbist-demo cases

cases:
	python3 scripts/gen_cases.py

$(BENCH_BUILD)/obj/bench: $(BENCH_RTL) $(BENCH_TB) tests/cases/cases.svh
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --x-initial unique --x-assign unique -I. --top-module bbrx_tb --Mdir $(BENCH_BUILD)/obj -o bench \
	  -CFLAGS -O1 $(BENCH_KIT) $(BENCH_RTL) $(BENCH_TB)

# Every run starts from the repository root, as sign-off starts it.
bench: $(BENCH_BUILD)/obj/bench
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/run.$$(echo $$run | tr / +).log; \
	  $(BENCH_BUILD)/obj/bench $(RUN_ARGS) +seed=3 +period_ns=8.398 > $$log 2>&1; \
	  grep -v '^- ' $$log | grep . | tail -1 | grep -qx 'BENCH PASS' && echo "$$run: pass" || echo "$$run: FAIL"; \
	done

bench-four-state:
	mkdir -p $(BENCH_BUILD)/poppy
	for run in $(BENCH_RUNS); do \
	  poppy sim --timescale 1ns/1ps +define+FUNCTIONAL -I$(CURDIR) $(BENCH_KIT) $(BENCH_RTL) $(BENCH_TB) --top bbrx_tb \
	    $(RUN_ARGS) +period_ns=8.398 > $(BENCH_BUILD)/poppy/run.$$(echo $$run | tr / +).log 2>&1; \
	  grep -q 'BENCH PASS' $(BENCH_BUILD)/poppy/run.$$(echo $$run | tr / +).log && echo "$$run: pass" || echo "$$run: FAIL"; \
	done

# The sample source moved onto the clock edge: the bench's drive timing check must fail the ring run.
bench-drive-demo: $(BENCH_BUILD)/obj/bench
	$(BENCH_BUILD)/obj/bench +test=ring +sample_delay_ns=0 +period_ns=8.398 > $(BENCH_BUILD)/run.drive_demo.log 2>&1; \
	if grep -q '^ERROR drive' $(BENCH_BUILD)/run.drive_demo.log && grep -qx 'BENCH FAIL' $(BENCH_BUILD)/run.drive_demo.log; \
	then echo "bench-drive-demo: failed as it must ($$(grep -m 1 '^ERROR drive' $(BENCH_BUILD)/run.drive_demo.log))"; \
	else echo "bench-drive-demo: passed on its bad input"; exit 1; fi

# The self-test run expects port 0 of the DSP test to fail, and the resets run expects tests of
# 12,600 cycles, about 300 beyond the bound that its polls give: both must fail.
bench-mbist-demo: $(BENCH_BUILD)/obj/bench
	$(BENCH_BUILD)/obj/bench +test=mbist +mbist_expect_dsp=00000102 +period_ns=8.398 > $(BENCH_BUILD)/run.mbist_demo.log 2>&1; \
	if grep -q '^ERROR.*MBIST_DSP reads 00000002 at the end of its test, expected 00000102' $(BENCH_BUILD)/run.mbist_demo.log \
	  && grep -qx 'BENCH FAIL' $(BENCH_BUILD)/run.mbist_demo.log; \
	then echo "bench-mbist-demo: mbist failed as it must ($$(grep -m 1 '^ERROR' $(BENCH_BUILD)/run.mbist_demo.log))"; \
	else echo "bench-mbist-demo: mbist passed on its bad expectation"; exit 1; fi
	$(BENCH_BUILD)/obj/bench +test=mbist_resets +mbist_cycles=12600 +period_ns=8.398 > $(BENCH_BUILD)/run.mbist_cycles_demo.log 2>&1; \
	if grep -q '^ERROR.*MBIST_FEC: a test of .* cycles, not 12600' $(BENCH_BUILD)/run.mbist_cycles_demo.log \
	  && grep -qx 'BENCH FAIL' $(BENCH_BUILD)/run.mbist_cycles_demo.log; \
	then echo "bench-mbist-demo: mbist_resets failed as it must ($$(grep -m 1 '^ERROR' $(BENCH_BUILD)/run.mbist_cycles_demo.log))"; \
	else echo "bench-mbist-demo: mbist_resets passed on its bad expectation"; exit 1; fi
