# Command lines of synthesis, layout and equivalence, included by the Makefile.
THREADS ?= 4
CPUS ?= 0-3
PIN := taskset -c $(CPUS)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# SYNTHESIS
# gatesyn tools/synth.tcl OUT_DIR SDC ACS_UNITS THREADS RTL_FILES..; FLOW-040 sums up cells and slack.
define run_synthesis
	$(PIN) gatesyn tools/synth.tcl $(1) $(2) $(ACS_UNITS) $(THREADS) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(1)/synth.log
endef

# LAYOUT
# Each stage is one laypnr session. Its log must hold no object that a constraint missed (STA-0366 and
# the like) and no command that did nothing (STA-0471), since the timer only warns of these. The routing
# stages take a third argument, their thread count, and run on ROUTE_CPUS.
ROUTE_THREADS ?= 8
ROUTE_CPUS ?= 4-11
LAYOUT = $(PIN) laypnr -threads $(THREADS) -exit
LAYOUT_LOG_FAULTS := 'STA-0366|STA-0367|STA-0368|STA-0369|STA-0371|STA-0471|not found|Error'
define run_layout
	$(if $(3),taskset -c $(ROUTE_CPUS) laypnr -threads $(3) -exit,$(LAYOUT)) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	! grep -E $(LAYOUT_LOG_FAULTS) $(2)
endef

# The last global route must leave no gcell edge short of tracks (tools/check_overflow.py).
define check_overflow
	python3 tools/check_overflow.py $(1)
endef
# SIGN-OFF
SIGNOFF = signoff run signoff/bbrx.toml $(if $(OUTLINE_SUFFIX),-D variant=$(OUTLINE_SUFFIX))
