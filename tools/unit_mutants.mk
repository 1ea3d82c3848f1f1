UNIT_MUTANT_BUILD   ?= $(abspath $(if $(CHECKS_BUILD),$(CHECKS_BUILD),build/checks)/unit_mutants)
UNIT_MUTANT_TIMEOUT ?= 900

.PHONY: unit-mutants unit-mutant-references fail-demo-unit-mutants

UNIT_MUTANTS := cfg_tx_enable framer_point_write traceback_all_done packer_start

unit-mutants: unit-mutant-references
	@failed=0; for mutant in $(UNIT_MUTANTS); do \
	  $(MAKE) --no-print-directory -f tools/unit_mutants.mk unit-mutant-$$mutant \
	    UNIT_MUTANT_BUILD=$(UNIT_MUTANT_BUILD) UNIT_MUTANT_TIMEOUT=$(UNIT_MUTANT_TIMEOUT) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "unit_mutants: PASS"; else echo "unit_mutants: FAIL ($$failed of $(words $(UNIT_MUTANTS)) not caught)"; exit 1; fi

BENCH_RING    := ring.mk unit-ring
BENCH_FRAMER  := dsp.mk framer-unit
BENCH_VITERBI := viterbi.mk unit-viterbi-sim
BENCH_CHEST   := chest.mk chest-unit-poppy chest-unit-verilator

# COPY AND EDIT
# The copy gets its own rtl/ and links to the repository's tests, models and includes, so that each
# bench runs unchanged from the copy's root and builds below it.
# unit_mutant_copy DIR
define unit_mutant_copy
	rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && ln -s $(CURDIR)/tests $(CURDIR)/model $(CURDIR)/tools $(1)/
endef

# unit_bench DIR BENCH LOG: the bench's targets run from DIR
unit_bench = cd $(1) && timeout $(UNIT_MUTANT_TIMEOUT) $(MAKE) --no-print-directory -f tools/$(firstword $(2)) \
               $(wordlist 2,9,$(2)) > $(3) 2>&1

# unit_mutant_bench NAME DIR BENCH FAIL_LINE: 0 when the bench failed on its own check
define unit_mutant_bench
	$(call unit_bench,$(2),$(3),bench.log); status=$$?; \
	bench='$(wordlist 2,9,$(3))'; \
	if [ $$status -eq 0 ]; then \
	  echo "$(1): FAIL, survived, $$bench passed on the mutant"; exit 1; \
	elif [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, no verdict, $$bench ran past $(UNIT_MUTANT_TIMEOUT) s"; exit 1; \
	elif grep -q '$(4)' bench.log; then \
	  echo "$(1): caught by $$bench: $$(grep -m 1 '$(4)' bench.log)"; \
	  echo "$(1): first error: $$(grep -m 1 -E 'ERROR|Error|$(4)' bench.log)"; \
	else \
	  tail -n 20 bench.log; echo "$(1): FAIL, no verdict, $$bench stopped without its fail line (exit $$status)"; exit 1; \
	fi
endef

# REFERENCE RUNS
# A verdict holds only if the bench passes on the RTL as it stands.
UNIT_REFERENCE = $(UNIT_MUTANT_BUILD)/reference

unit-mutant-references:
	@$(call unit_mutant_copy,$(UNIT_REFERENCE))
	@$(foreach bench,RING FRAMER VITERBI CHEST,($(call unit_bench,$(UNIT_REFERENCE),$(BENCH_$(bench)),$(bench).log)) \
	  || { tail -n 20 $(UNIT_REFERENCE)/$(bench).log; \
	       echo "reference: FAIL, $(wordlist 2,9,$(BENCH_$(bench))) fails on the RTL, so no mutant verdict holds"; exit 1; }; \
	  echo "reference: $(wordlist 2,9,$(BENCH_$(bench))) passed on the RTL";)

# SURVIVORS OF RELEASE 1.5'S RECORD RUN
# Each edit is sign-off's mutant written at the line where the RTL expresses it. The line checked is
# the line of the edit, which is exactly one line of the copy.

# cfg_tx.sv 104: enable_s stuck at 1 in link_up of u_tx_dsp alone. ENTRIES tells the two links apart
# (6 on the dsp link, 7 on the fec link).
unit-mutant-cfg_tx_enable: MUTANT_FILE  = cfg_tx.sv
unit-mutant-cfg_tx_enable: MUTANT_LINE  = 104
unit-mutant-cfg_tx_enable: MUTANT_EDIT  = s/assign link_up = up && enable_s;/assign link_up = up \&\& (enable_s || ENTRIES == 6);/
unit-mutant-cfg_tx_enable: MUTANT_BENCH = $(BENCH_RING)
unit-mutant-cfg_tx_enable: MUTANT_FAIL  = ^FAIL ring_tb

# framer.sv 183: the register point_write stuck at 1, written at its only reader.
unit-mutant-framer_point_write: MUTANT_FILE  = framer.sv
unit-mutant-framer_point_write: MUTANT_LINE  = 200
unit-mutant-framer_point_write: MUTANT_EDIT  = s/sym_wr_valid <= finishing & point_write;/sym_wr_valid <= finishing \& 1'b1;/
unit-mutant-framer_point_write: MUTANT_BENCH = $(BENCH_FRAMER)
unit-mutant-framer_point_write: MUTANT_FAIL  = FAIL framer

# viterbi_traceback.sv 145: the register all_done stuck at 0, written at its only reader.
unit-mutant-traceback_all_done: MUTANT_FILE  = viterbi_traceback.sv
unit-mutant-traceback_all_done: MUTANT_LINE  = 70
unit-mutant-traceback_all_done: MUTANT_EDIT  = s/~all_done/~1'b0/
unit-mutant-traceback_all_done: MUTANT_BENCH = $(BENCH_VITERBI)
unit-mutant-traceback_all_done: MUTANT_FAIL  = FAIL:

# chest_packer.sv 58: start stuck at 1 for frame alone, so that frame takes frame_start at every edge of
# its gated clock. A default assignment ahead of the reset branch does that, and the counts still follow
# start as written.
unit-mutant-packer_start: MUTANT_FILE  = chest_packer.sv
unit-mutant-packer_start: MUTANT_LINE  = 54
unit-mutant-packer_start: MUTANT_EDIT  = s/if (!rst_n) begin/frame <= frame_start; if (!rst_n) begin/
unit-mutant-packer_start: MUTANT_BENCH = $(BENCH_CHEST)
unit-mutant-packer_start: MUTANT_FAIL  = FAIL chest_tb

# An operand swap that changes no function. The check must report it as survived and fail.
unit-mutant-null_swap: MUTANT_FILE  = cfg_tx.sv
unit-mutant-null_swap: MUTANT_LINE  = 104
unit-mutant-null_swap: MUTANT_EDIT  = s/up && enable_s;/enable_s \&\& up;/
unit-mutant-null_swap: MUTANT_BENCH = $(BENCH_RING)
unit-mutant-null_swap: MUTANT_FAIL  = ^FAIL ring_tb

fail-demo-unit-mutants: unit-mutant-null_swap

# OWN CHECKS
# Included by tools/checks.mk, the mutants run with the checks and the swap with the fail demos.
ifneq ($(filter tools/checks.mk,$(MAKEFILE_LIST)),)
checks: unit-mutants
FAIL_DEMOS += fail-demo-unit-mutants
endif

unit-mutant-%:
	@$(call unit_mutant_copy,$(UNIT_MUTANT_BUILD)/$*)
	@sed -i -e "$(MUTANT_LINE)$(MUTANT_EDIT)" $(UNIT_MUTANT_BUILD)/$*/rtl/$(MUTANT_FILE)
	@diff rtl/$(MUTANT_FILE) $(UNIT_MUTANT_BUILD)/$*/rtl/$(MUTANT_FILE) > $(UNIT_MUTANT_BUILD)/$*/edit.diff; \
	  if [ "$$(head -n 1 $(UNIT_MUTANT_BUILD)/$*/edit.diff)" != "$(MUTANT_LINE)c$(MUTANT_LINE)" ] \
	     || [ $$(wc -l < $(UNIT_MUTANT_BUILD)/$*/edit.diff) -ne 4 ]; then \
	    echo "$*: FAIL, the edit did not change exactly line $(MUTANT_LINE) of $(MUTANT_FILE)"; exit 1; \
	  fi
	@echo "$*: $(MUTANT_FILE) $(MUTANT_LINE):$$(sed -n 's/^>//p' $(UNIT_MUTANT_BUILD)/$*/edit.diff)"
	@$(call unit_mutant_bench,$*,$(UNIT_MUTANT_BUILD)/$*,$(MUTANT_BENCH),$(MUTANT_FAIL))
