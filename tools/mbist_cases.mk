# MEMORY SELF-TEST CASES
# The interface's cases where requests meet, the FIFO lock's handshake and each test's length counted
# at the macros' BIST enables, in one Verilator run of the RTL: make -f tools/checks.mk mbist-cases.
MBIST_CASES_BUILD ?= $(CHECKS_BUILD)/mbist_cases
MBIST_CASES_TB    := tb/tb_dram.sv tb/tb_ring.sv tb/tb_samples.sv tb/tb_stream.sv tests/own/mbist_cases_tb.sv
MBIST_CASES_BIN   := $(MBIST_CASES_BUILD)/obj/mbist_cases
MBIST_CASES_RUN    = timeout 600 $(MBIST_CASES_BIN) $(1) > $(2) 2>&1

.PHONY: mbist-cases fail-demo-mbist-cases fail-demo-mbist-cases-lock

$(MBIST_CASES_BIN): $(RTL_FILES) $(MBIST_CASES_TB) tests/cases/cases.svh
	@mkdir -p $(MBIST_CASES_BUILD)/obj
	@timeout 1200 verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique -I. \
	  --top-module mbist_cases_tb --Mdir $(MBIST_CASES_BUILD)/obj -o mbist_cases -CFLAGS -O1 \
	  $(MBIST_KIT) $(RTL_FILES) $(MBIST_CASES_TB) > $(MBIST_CASES_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(MBIST_CASES_BUILD)/build.log; echo "mbist_cases: FAIL (no build, see $(MBIST_CASES_BUILD)/build.log)"; exit 1; }

mbist-cases: $(MBIST_CASES_BIN)
	@($(call MBIST_CASES_RUN,,$(MBIST_CASES_BUILD)/sim.log)) ; \
	  $(call verdict,mbist_cases,$(MBIST_CASES_BUILD)/sim.log,MBIST CASES PASS)
	@grep '^mbist_cases: \(result\|dsp [0-9]\|lock\|[0-9]* cases\)' $(MBIST_CASES_BUILD)/sim.log

# The DSP domain's reset in the last cycle of LEAVE, with DONE expected once the domain is open.
fail-demo-mbist-cases: $(MBIST_CASES_BIN)
	@mkdir -p $(MBIST_CASES_BUILD)/expectation
	@($(call MBIST_CASES_RUN,+demo=expectation,$(MBIST_CASES_BUILD)/expectation/sim.log)) ; \
	  grep -m 1 '^ERROR.*reset_before_done_dsp' $(MBIST_CASES_BUILD)/expectation/sim.log ; \
	  $(call verdict,mbist_cases,$(MBIST_CASES_BUILD)/expectation/sim.log,MBIST CASES PASS)

# The lock's grant forced low for ten clk_dsp cycles in the middle of a FEC test.
fail-demo-mbist-cases-lock: $(MBIST_CASES_BIN)
	@mkdir -p $(MBIST_CASES_BUILD)/lock
	@($(call MBIST_CASES_RUN,+demo=lock,$(MBIST_CASES_BUILD)/lock/sim.log)) ; \
	  grep -m 1 '^ERROR.*lock:' $(MBIST_CASES_BUILD)/lock/sim.log ; \
	  $(call verdict,mbist_cases,$(MBIST_CASES_BUILD)/lock/sim.log,MBIST CASES PASS)
