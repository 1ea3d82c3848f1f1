# Own checks: controller netlist simulation, four-state reset, scan shift, utilization and region
# density, clock insertion and skew, the two long-frame runs of the RTL and the memory self-test's fault
# runs. Each ends with one PASS or FAIL line and fails when it cannot run.
# Run from the repository root: make -f tools/checks.mk checks, and make -f tools/checks.mk fail-demos
# to see each check fail on its bad input.

PYTHON        ?= python3
OPENROAD      ?= openroad
STA           ?= sta
CHECK_THREADS ?= 4

# OUTLINE
# The floorplan, utilization and clock checks take the die, the regions and the bars of this outline
# (flow/outline_NAME.tcl), which the top Makefile exports. Its build folder is the Makefile's.
OUTLINE       ?= wide
OTHER_OUTLINE := $(if $(filter wide,$(OUTLINE)),square,wide)
FLOW_BUILD    ?= build/bbrx$(if $(filter-out wide,$(OUTLINE)),-$(OUTLINE))
CHECKS_BUILD  ?= $(FLOW_BUILD)/checks

# FLOW OUTPUTS
SYNTH_NETLIST    ?= build/bbrx/synth/bbrx.v
STITCHED_NETLIST ?= $(FLOW_BUILD)/2_place.v
SCAN_CHAINS      ?= $(FLOW_BUILD)/2_place.log
PLACED_DEF       ?= $(FLOW_BUILD)/2_place.def
FINAL_DEF        ?= $(FLOW_BUILD)/6_final.def
FINAL_NETLIST    ?= $(FLOW_BUILD)/6_final.v
SPEF_SLOW        ?=
SPEF_FAST        ?=

OCC_NETLIST      ?= $(SYNTH_NETLIST)
RESET_NETLIST    ?= $(SYNTH_NETLIST)
SCAN_NETLIST     ?= $(STITCHED_NETLIST)
LAYOUT_DEF       ?= $(FINAL_DEF)

# KIT MODELS
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := +define+FUNCTIONAL $(addprefix -v $(KIT)/sg13g2_sram/verilog/, \
                 RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
LIBERTY     := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RTL_FILES    = $(wildcard rtl/*.sv) $(wildcard rtl/gen/*.sv)

POPPY = timeout 600 poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps

# need FILE: stop with a FAIL line when a flow output is missing
need = test -f $(1) || { echo "$(2): FAIL: no file $(1)"; exit 1; }

# verdict NAME LOG WORD: the run before it passed only if it exited 0 and printed WORD
verdict = status=$$? ; { test $$status -eq 0 && grep -q '$(3)' $(2) && echo "$(1): PASS" ; } \
          || { tail -n 20 $(2); echo "$(1): FAIL (exit $$status, see $(2))"; exit 1; }

.PHONY: checks check-occ check-reset check-reset-rtl check-reset-netlist check-scan check-utilization \
        check-utilization-placed check-clock-tree check-long-frame check-long-frame-failed-writes fail-demos fail-demo-occ \
        fail-demo-reset fail-demo-scan-length fail-demo-scan-link fail-demo-utilization fail-demo-utilization-band \
        fail-demo-clock-tree fail-demo-clock-skew fail-demo-missing fail-demo-long-frame fail-demo-utilization-outline \
        fail-demo-clock-tree-outline fail-demo-clock-bist-net fail-demo-clock-sram-pins fail-demo-floorplan-outline \
        fail-demo-long-frame-failed-writes power-receive fail-demo-power-scope power-mbist \
        fail-demo-power-mbist-window fail-demo-power-mbist-report \
        fail-demo-power-nets check-gating check-scan-enable fail-demo-gating fail-demo-gating-self-test fail-demo-scan-enable

checks: check-occ check-reset check-scan check-utilization check-clock-tree check-long-frame \
        check-long-frame-failed-writes check-gating check-scan-enable power-receive power-mbist \
        mbist-faults mbist-faults-netlist mbist-cases

# CONTROLLERS
# Both controllers' fan-in cones are cut out of the top netlist, with scan data pins left unknown, and
# simulated with the kit's cell models in four states.
OCC_CONE = $(PYTHON) scripts/netlist_cone.py $(1) -o $(2) --module occ_cone \
             --output root_dsp=u_occ_dsp.u_mode_mux.u_cell/X --output root_fec=u_occ_fec.u_mode_mux.u_cell/X \
             --inputs clk_dsp,clk_fec,scan_clk,test_mode,scan_en,test_occ_sel,rst_dsp_n,rst_fec_n --cut '*/SCD'
OCC_SIM  = cd $(1) && $(POPPY) $(CURDIR)/tests/own/occ_netlist_tb.sv occ_cone.v $(CELL_MODELS) -nospecify \
             --top occ_netlist_tb > sim.log 2>&1

check-occ:
	@$(call need,$(OCC_NETLIST),occ_netlist)
	@mkdir -p $(CHECKS_BUILD)/occ
	@$(call OCC_CONE,$(OCC_NETLIST),$(CHECKS_BUILD)/occ/occ_cone.v) > $(CHECKS_BUILD)/occ/cone.log \
	  || { cat $(CHECKS_BUILD)/occ/cone.log; echo "occ_netlist: FAIL"; exit 1; }
	@($(call OCC_SIM,$(CHECKS_BUILD)/occ)) ; $(call verdict,occ_netlist,$(CHECKS_BUILD)/occ/sim.log,OCC NETLIST PASS)

# The gate's enable tied high: the selected controller passes PLL pulses for as long as scan_en is low.
fail-demo-occ:
	@$(call need,$(OCC_NETLIST),occ_netlist)
	@mkdir -p $(CHECKS_BUILD)/occ_bad
	@$(call OCC_CONE,$(OCC_NETLIST),$(CHECKS_BUILD)/occ_bad/occ_cone.v) \
	  --rewire "u_occ_dsp.u_pulse_gate.u_cell/GATE=1'b1" > $(CHECKS_BUILD)/occ_bad/cone.log
	@($(call OCC_SIM,$(CHECKS_BUILD)/occ_bad)) ; $(call verdict,occ_netlist,$(CHECKS_BUILD)/occ_bad/sim.log,OCC NETLIST PASS)

# FOUR-STATE RESET
RESET_SIM = cd $(1) && $(POPPY) $(SRAM_MODELS) $(CURDIR)/tests/own/reset_x_tb.sv $(2) --top reset_x_tb > sim.log 2>&1

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	@mkdir -p $(CHECKS_BUILD)/reset_rtl
	@($(call RESET_SIM,$(CHECKS_BUILD)/reset_rtl,$(addprefix $(CURDIR)/,$(RTL_FILES)) $(CELL_MODELS))) ; \
	  $(call verdict,reset_x_rtl,$(CHECKS_BUILD)/reset_rtl/sim.log,RESET X PASS)

check-reset-netlist:
	@$(call need,$(RESET_NETLIST),reset_x_netlist)
	@mkdir -p $(CHECKS_BUILD)/reset_netlist
	@($(call RESET_SIM,$(CHECKS_BUILD)/reset_netlist,$(abspath $(RESET_NETLIST)) $(CELL_MODELS) -nospecify)) ; \
	  $(call verdict,reset_x_netlist,$(CHECKS_BUILD)/reset_netlist/sim.log,RESET X PASS)

# The flop that drives m_axi_awvalid loses its reset and only holds its value.
fail-demo-reset:
	@$(call need,$(RESET_NETLIST),reset_x_netlist)
	@mkdir -p $(CHECKS_BUILD)/reset_bad
	@$(PYTHON) scripts/bad_inputs.py rewire $(RESET_NETLIST) $(CHECKS_BUILD)/reset_bad/netlist.v \
	  --pin "@m_axi_awvalid/RESET_B=1'b1" --pin "@m_axi_awvalid/D=m_axi_awvalid"
	@($(call RESET_SIM,$(CHECKS_BUILD)/reset_bad,netlist.v $(CELL_MODELS) -nospecify)) ; \
	  $(call verdict,reset_x_netlist,$(CHECKS_BUILD)/reset_bad/sim.log,RESET X PASS)

# SCAN SHIFT
# Cells come from the Liberty file's functions, with the clock gates modelled by hand: their flops update
# after every clock net has settled, so that a clock tree cannot make a bit overtake its neighbour.
$(CHECKS_BUILD)/cells_liberty.v: $(LIBERTY)
	@mkdir -p $(CHECKS_BUILD)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_buses $(LIBERTY); write_verilog -noattr $@.part"
	mv $@.part $@

SCAN_SIM = cd $(1) && $(POPPY) $(SRAM_MODELS) -I . $(CURDIR)/tests/own/scan_shift_tb.sv $(2) \
             $(abspath $(CHECKS_BUILD)/cells_liberty.v) $(CURDIR)/tests/own/clock_gate_cells.v \
             --top scan_shift_tb --seed 1 > sim.log 2>&1

check-scan: $(CHECKS_BUILD)/cells_liberty.v
	@$(call need,$(SCAN_NETLIST),scan_shift)
	@$(call need,$(SCAN_CHAINS),scan_shift)
	@mkdir -p $(CHECKS_BUILD)/scan
	@$(PYTHON) scripts/scan_chains.py $(SCAN_CHAINS) -o $(CHECKS_BUILD)/scan/chains.svh > $(CHECKS_BUILD)/scan/chains.log \
	  || { cat $(CHECKS_BUILD)/scan/chains.log; echo "scan_shift: FAIL"; exit 1; }
	@($(call SCAN_SIM,$(CHECKS_BUILD)/scan,$(abspath $(SCAN_NETLIST)))) ; \
	  $(call verdict,scan_shift,$(CHECKS_BUILD)/scan/sim.log,SCAN SHIFT PASS)

# The chain table claims one flop fewer on chain 3 than the netlist holds.
fail-demo-scan-length: $(CHECKS_BUILD)/cells_liberty.v
	@mkdir -p $(CHECKS_BUILD)/scan_length
	@$(PYTHON) scripts/bad_inputs.py chain-table $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_length/table.txt --chain 3 --delta -1
	@$(PYTHON) scripts/scan_chains.py $(CHECKS_BUILD)/scan_length/table.txt -o $(CHECKS_BUILD)/scan_length/chains.svh > /dev/null
	@($(call SCAN_SIM,$(CHECKS_BUILD)/scan_length,$(abspath $(SCAN_NETLIST)))) ; \
	  $(call verdict,scan_shift,$(CHECKS_BUILD)/scan_length/sim.log,SCAN SHIFT PASS)

# The scan input of chain 7's first flop is tied low.
fail-demo-scan-link: $(CHECKS_BUILD)/cells_liberty.v
	@mkdir -p $(CHECKS_BUILD)/scan_link
	@$(PYTHON) scripts/bad_inputs.py break-link $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_link/netlist.v --chain 7
	@$(PYTHON) scripts/scan_chains.py $(SCAN_CHAINS) -o $(CHECKS_BUILD)/scan_link/chains.svh > /dev/null
	@($(call SCAN_SIM,$(CHECKS_BUILD)/scan_link,netlist.v)) ; \
	  $(call verdict,scan_shift,$(CHECKS_BUILD)/scan_link/sim.log,SCAN SHIFT PASS)

# UTILIZATION AND REGION DENSITY
UTILIZATION = OUTLINE=$(or $(3),$(OUTLINE)) DEF=$(1) timeout 600 $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/utilization.tcl > $(2) 2>&1 ; \
              status=$$? ; grep '^utilization\|^region' $(2) ; \
              test $$status -eq 0 || { grep -q '^utilization: FAIL' $(2) || echo "utilization: FAIL (exit $$status, see $(2))"; exit 1; }

check-utilization:
	@$(call need,$(LAYOUT_DEF),utilization)
	@mkdir -p $(CHECKS_BUILD)
	@$(call UTILIZATION,$(LAYOUT_DEF),$(CHECKS_BUILD)/utilization.log)

check-utilization-placed:
	@$(call need,$(PLACED_DEF),utilization)
	@mkdir -p $(CHECKS_BUILD)
	@$(call UTILIZATION,$(PLACED_DEF),$(CHECKS_BUILD)/utilization_placed.log)

# 20,000 cells moved into the FFT channel between the symbol buffers.
fail-demo-utilization:
	@$(call need,$(PLACED_DEF),utilization)
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) scripts/bad_inputs.py crowd-def $(PLACED_DEF) $(CHECKS_BUILD)/crowded.def --box 100 240 1500 390
	@$(call UTILIZATION,$(CHECKS_BUILD)/crowded.def,$(CHECKS_BUILD)/utilization_crowded.log)

# The routed design judged against a 55% target, outside the band.
fail-demo-utilization-band:
	@$(call need,$(LAYOUT_DEF),utilization)
	@mkdir -p $(CHECKS_BUILD)
	@TARGET_UTILIZATION=55 $(call UTILIZATION,$(LAYOUT_DEF),$(CHECKS_BUILD)/utilization_band.log)

# The routed design judged as the other outline, whose die and regions it does not have.
fail-demo-utilization-outline:
	@$(call need,$(LAYOUT_DEF),utilization)
	@mkdir -p $(CHECKS_BUILD)
	@$(call UTILIZATION,$(LAYOUT_DEF),$(CHECKS_BUILD)/utilization_outline.log,$(OTHER_OUTLINE))

# CLOCK INSERTION AND SKEW
# Release 1.1's insertion bars apply to the wide outline only.
CLOCK_TREE = $(PYTHON) scripts/check_clock_tree.py --outline $(or $(1),$(OUTLINE)) --openroad $(OPENROAD) --threads $(CHECK_THREADS)

check-clock-tree:
	@$(call CLOCK_TREE) $(LAYOUT_DEF) $(if $(SPEF_SLOW),--spef-slow $(SPEF_SLOW)) $(if $(SPEF_FAST),--spef-fast $(SPEF_FAST)) \
	  --log-dir $(CHECKS_BUILD)/clock_tree

# The placed design has no clock tree yet.
fail-demo-clock-tree:
	@$(call CLOCK_TREE) $(PLACED_DEF) --log-dir $(CHECKS_BUILD)/clock_tree_placed

# The routed trees judged against a slow-corner skew bar of 0.2 ns, under what they reach.
fail-demo-clock-skew:
	@$(call CLOCK_TREE) $(LAYOUT_DEF) $(if $(SPEF_SLOW),--spef-slow $(SPEF_SLOW)) $(if $(SPEF_FAST),--spef-fast $(SPEF_FAST)) \
	  --skew-slow 0.2 --log-dir $(CHECKS_BUILD)/clock_skew_tight

# The routed design judged as the other outline.
fail-demo-clock-tree-outline:
	@$(call CLOCK_TREE,$(OTHER_OUTLINE)) $(LAYOUT_DEF) --log-dir $(CHECKS_BUILD)/clock_tree_outline

# The estimator macro's BIST clock pin moved onto the leaf net of the first symbol buffer's clock pin.
# The moved pin has no wire, so the parasitics are estimated from the placement.
fail-demo-clock-bist-net:
	@$(call need,$(LAYOUT_DEF),clock_tree)
	@mkdir -p $(CHECKS_BUILD)/clock_bist_net
	@$(PYTHON) scripts/move_def_pin.py $(LAYOUT_DEF) $(CHECKS_BUILD)/clock_bist_net/layout.def \
	  --pin u_chest.u_estimates.u_macro/A_BIST_CLK --onto "u_fft.g_bank[0].u_sram.u_macro/A_CLK"
	@$(call CLOCK_TREE) $(CHECKS_BUILD)/clock_bist_net/layout.def --log-dir $(CHECKS_BUILD)/clock_bist_net

# The staging macro's BIST clock pin left unconnected, so clk_fec reaches one SRAM clock pin too few.
fail-demo-clock-sram-pins:
	@$(call need,$(LAYOUT_DEF),clock_tree)
	@mkdir -p $(CHECKS_BUILD)/clock_sram_pins
	@$(PYTHON) scripts/move_def_pin.py $(LAYOUT_DEF) $(CHECKS_BUILD)/clock_sram_pins/layout.def \
	  --pin u_fec_front.u_staging.u_macro/A_BIST_CLK
	@$(call CLOCK_TREE) $(CHECKS_BUILD)/clock_sram_pins/layout.def --log-dir $(CHECKS_BUILD)/clock_sram_pins

# FLOORPLAN
# The floorplan check itself runs in CI from the top Makefile (check-floorplan). Here the placed design
# is judged as the other outline.
fail-demo-floorplan-outline:
	@$(call need,$(PLACED_DEF),check_floorplan)
	@$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --outline $(OTHER_OUTLINE)

# LONG FRAME
# Complete frames of both copies through the sample port, built in Verilator as the bench is. The stream
# and the model's expected slots and decodes are written into the build folder first (about a minute).
LONG_BUILD := $(CHECKS_BUILD)/long_frame
LONG_KIT   := $(addprefix $(KIT)/sg13g2_sram/verilog/, RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                RM_IHPSG13_2P_512x32_c2_bm_bist.v) \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LONG_TB    := tb/tb_dram.sv tb/tb_handshake.sv tb/tb_ring.sv tb/tb_samples.sv tb/tb_stream.sv tb/bbrx_long_tb.sv
LONG_SIM    = timeout 3600 $(LONG_BUILD)/obj/long_frame +cases=$(1) > $(2) 2>&1

# LONG_VERILATE BUILD NAME EXTRA: the top with the inputs in BUILD/cases, into BUILD/obj
LONG_VERILATE = mkdir -p $(1)/obj && timeout 1200 verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint \
                  -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique \
                  --x-assign unique $(3) -I$(1)/cases --top-module bbrx_long_tb --Mdir $(1)/obj -o long_frame -CFLAGS -O1 \
                  $(LONG_KIT) $(RTL_FILES) $(LONG_TB) > $(1)/build.log 2>&1 \
                  || { tail -n 20 $(1)/build.log; echo "$(2): FAIL (no build, see $(1)/build.log)"; exit 1; }

$(LONG_BUILD)/cases/long_frame.svh: scripts/gen_long_frame.py scripts/gen_cases.py $(wildcard model/*.py)
	@mkdir -p $(LONG_BUILD)/cases
	@timeout 1200 $(PYTHON) scripts/gen_long_frame.py --out $(LONG_BUILD)/cases > $(LONG_BUILD)/cases.log 2>&1 \
	  || { tail -n 20 $(LONG_BUILD)/cases.log; rm -f $@; echo "long_frame: FAIL (no inputs, see $(LONG_BUILD)/cases.log)"; exit 1; }

$(LONG_BUILD)/obj/long_frame: $(LONG_BUILD)/cases/long_frame.svh $(RTL_FILES) $(LONG_TB)
	@$(call LONG_VERILATE,$(LONG_BUILD),long_frame,)

check-long-frame: $(LONG_BUILD)/obj/long_frame
	@($(call LONG_SIM,$(LONG_BUILD)/cases,$(LONG_BUILD)/sim.log)) ; \
	  $(call verdict,long_frame,$(LONG_BUILD)/sim.log,LONG FRAME PASS)

# One word of the expected paired decode changed.
fail-demo-long-frame: $(LONG_BUILD)/obj/long_frame
	@mkdir -p $(LONG_BUILD)/cases_bad
	@for file in $(LONG_BUILD)/cases/*.hex; do ln -sf $$(realpath $$file) $(LONG_BUILD)/cases_bad/; done
	@rm -f $(LONG_BUILD)/cases_bad/long_decoded_pair.hex
	@$(PYTHON) scripts/bad_inputs.py hex-word $(LONG_BUILD)/cases/long_decoded_pair.hex \
	  $(LONG_BUILD)/cases_bad/long_decoded_pair.hex --word 1000
	@($(call LONG_SIM,$(LONG_BUILD)/cases_bad,$(LONG_BUILD)/sim_bad.log)) ; \
	  $(call verdict,long_frame,$(LONG_BUILD)/sim_bad.log,LONG FRAME PASS)

# FAILED WRITES
# The same top built with FAILED_WRITES: six frames into four slots with D = 1, where the DRAM rejects
# every write of four of them. Its simulation takes about half an hour, twice the one above.
FAILED_BUILD := $(CHECKS_BUILD)/long_failed_writes
FAILED_SIM    = timeout 5400 $(FAILED_BUILD)/obj/long_frame +cases=$(1) > $(2) 2>&1

$(FAILED_BUILD)/cases/long_frame.svh: scripts/gen_long_frame.py scripts/gen_cases.py $(wildcard model/*.py)
	@mkdir -p $(FAILED_BUILD)/cases
	@timeout 1200 $(PYTHON) scripts/gen_long_frame.py --scenario failed_writes --out $(FAILED_BUILD)/cases \
	  > $(FAILED_BUILD)/cases.log 2>&1 \
	  || { tail -n 20 $(FAILED_BUILD)/cases.log; rm -f $@; echo "long_frame_failed_writes: FAIL (no inputs, see $(FAILED_BUILD)/cases.log)"; exit 1; }

$(FAILED_BUILD)/obj/long_frame: $(FAILED_BUILD)/cases/long_frame.svh $(RTL_FILES) $(LONG_TB)
	@$(call LONG_VERILATE,$(FAILED_BUILD),long_frame_failed_writes,-DFAILED_WRITES)

check-long-frame-failed-writes: $(FAILED_BUILD)/obj/long_frame
	@($(call FAILED_SIM,$(FAILED_BUILD)/cases,$(FAILED_BUILD)/sim.log)) ; \
	  $(call verdict,long_frame_failed_writes,$(FAILED_BUILD)/sim.log,LONG FRAME PASS)

# The expected decode of frames 2 and 3 replaced by the decode that slot 2's stale frame gives with
# frame 3, as if the slot had not been marked.
fail-demo-long-frame-failed-writes: $(FAILED_BUILD)/obj/long_frame
	@mkdir -p $(FAILED_BUILD)/cases_bad
	@for file in $(FAILED_BUILD)/cases/*.hex; do ln -sf $$(realpath $$file) $(FAILED_BUILD)/cases_bad/; done
	@ln -sf $$(realpath $(FAILED_BUILD)/cases/long_unmarked_3.hex) $(FAILED_BUILD)/cases_bad/long_decoded_3.hex
	@($(call FAILED_SIM,$(FAILED_BUILD)/cases_bad,$(FAILED_BUILD)/sim_bad.log)) ; \
	  $(call verdict,long_frame_failed_writes,$(FAILED_BUILD)/sim_bad.log,LONG FRAME PASS)

# RECEIVE-ONLY POWER
# The routed netlist receives at the real sample rate, one sample every 160 clk_dsp cycles, and the
# simulator writes the nets' activity over two whole symbols after a warm-up of two. Its SAIF holds nets
# only, which the timer matches to top ports alone, so every cell pin is given its net's activity
# before the typical-corner power run. The cells come from the Liberty file, as in the scan check: with
# the kit's models the activity writer took minutes where it takes seconds with these, for the same SAIF.
POWER_NETLIST        ?= $(FINAL_NETLIST)
POWER_SPEF           ?= $(FLOW_BUILD)/6_final.spef
POWER_BUILD          ?= $(CHECKS_BUILD)/power_receive
POWER_WINDOW_FROM_NS ?= 6400000
POWER_WINDOW_CYCLES  ?= 691200
POWER_SCOPE          := receive_only_tb/dut
POWER_TB             := tb/tb_dram.sv tb/tb_handshake.sv tb/tb_ring.sv tb/tb_samples.sv tb/tb_stream.sv \
                        tests/own/receive_only_tb.sv
POWER_PASS            = status=$$? ; grep '^receive_power: \|^receive_only_power_mw' $(2) ; \
                        test $$status -eq 0 && grep -q '^receive_only_power_mw' $(2) && echo "$(1): PASS" \
                        || { grep -q '^receive_power: FAIL' $(2) || tail -n 20 $(2); echo "$(1): FAIL (exit $$status, see $(2))"; exit 1; }
POWER_RUN             = NETLIST=$(abspath $(POWER_NETLIST)) SPEF=$(abspath $(POWER_SPEF)) ACTIVITY=$(1) SCOPE=$(2) \
                        WINDOW_CYCLES=$(POWER_WINDOW_CYCLES) REPORTS=$(3) \
                        timeout 1200 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/receive_power.tcl

# The window start is given in the simulator's ticks of 1 ps.
$(POWER_BUILD)/nets.saif: $(POWER_NETLIST) $(POWER_TB) tests/cases/loop_samples.hex $(CHECKS_BUILD)/cells_liberty.v
	@mkdir -p $(POWER_BUILD)
	@rm -f $@
	@(cd $(POWER_BUILD) && timeout 1800 poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  --timescale 1ns/1ps $(SRAM_MODELS) -I $(CURDIR)/tests/cases $(addprefix $(CURDIR)/,$(POWER_TB)) \
	  $(abspath $(POWER_NETLIST)) -v $(abspath $(CHECKS_BUILD)/cells_liberty.v) -v $(CURDIR)/tests/own/clock_gate_cells.v \
	  -nospecify --top receive_only_tb +samples=$(CURDIR)/tests/cases/loop_samples.hex \
	  +window_from_ns=$(POWER_WINDOW_FROM_NS) +window_cycles=$(POWER_WINDOW_CYCLES) --activity nets.saif.part \
	  --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $$(( $(POWER_WINDOW_FROM_NS) * 1000 )) > sim.log 2>&1) ; \
	  $(call verdict,receive_only_sim,$(POWER_BUILD)/sim.log,RECEIVE ONLY PASS)
	@grep '^receive_only:' $(POWER_BUILD)/sim.log
	@mv $@.part $@

$(POWER_BUILD)/pins.saif: $(POWER_BUILD)/nets.saif scripts/saif_pins.py
	@$(PYTHON) scripts/saif_pins.py $(POWER_NETLIST) $< -o $@.part --scope $(POWER_SCOPE) > $(POWER_BUILD)/pins.log \
	  || { rm -f $@.part; cat $(POWER_BUILD)/pins.log; echo "receive_power: FAIL (no pin activity)"; exit 1; }
	@head -n 1 $(POWER_BUILD)/pins.log
	@mv $@.part $@

power-receive:
	@$(call need,$(POWER_NETLIST),receive_power)
	@$(call need,$(POWER_SPEF),receive_power)
	@$(MAKE) --no-print-directory -f tools/checks.mk $(POWER_BUILD)/pins.saif
	@$(call POWER_RUN,$(POWER_BUILD)/pins.saif,$(POWER_SCOPE),$(POWER_BUILD)) > $(POWER_BUILD)/power.log 2>&1 ; \
	  $(call POWER_PASS,receive_power,$(POWER_BUILD)/power.log)

# The activity read under the sign-off bench's scope, which names no instance of this file, so that
# almost no pin is annotated.
fail-demo-power-scope:
	@$(MAKE) --no-print-directory -f tools/checks.mk $(POWER_BUILD)/pins.saif
	@mkdir -p $(POWER_BUILD)/scope_bad
	@$(call POWER_RUN,$(POWER_BUILD)/pins.saif,bbrx_tb/dut,$(POWER_BUILD)/scope_bad) > $(POWER_BUILD)/scope_bad/power.log 2>&1 ; \
	  $(call POWER_PASS,receive_power,$(POWER_BUILD)/scope_bad/power.log)

# The simulator's own SAIF read as it is: only the top ports match.
fail-demo-power-nets:
	@$(MAKE) --no-print-directory -f tools/checks.mk $(POWER_BUILD)/nets.saif
	@mkdir -p $(POWER_BUILD)/nets_bad
	@$(call POWER_RUN,$(POWER_BUILD)/nets.saif,$(POWER_SCOPE),$(POWER_BUILD)/nets_bad) > $(POWER_BUILD)/nets_bad/power.log 2>&1 ; \
	  $(call POWER_PASS,receive_power,$(POWER_BUILD)/nets_bad/power.log)

# SELF-TEST POWER
# The routed netlist runs one domain's memory self-test, and the simulator writes the activity over a
# window inside its RUN state, as for the receive-only power. The FIFO lock lets only one test run at
# a time, so three runs are made: the idle block with both enables clear, the DSP test and the FEC
# test, each over the same window after the same start. Their typical-corner power, with the SRAM
# accesses counted from the BIST enables, bounds both tests at once, and the static drop at that
# power is derived from sign-off's in proportion to power.
MBIST_POWER_BUILD   ?= $(CHECKS_BUILD)/power_mbist
MBIST_START_NS      ?= 10000
MBIST_WINDOW_FROM_NS ?= 12000
MBIST_WINDOW_CYCLES ?= 11520
MBIST_WINDOWS       := idle dsp fec
MBIST_SCOPE         := mbist_power_tb/dut
MBIST_POWER_TB      := tb/tb_ring.sv tests/own/mbist_power_tb.sv
SIGNOFF_REPORT      ?= $(FLOW_BUILD)/signoff/report.json
MBIST_IR_GIVEN      ?=
MBIST_IR_SOURCE     ?=
MBIST_IR            = $(if $(MBIST_IR_GIVEN),--given $(MBIST_IR_GIVEN) --source "$(MBIST_IR_SOURCE)",--signoff-report $(SIGNOFF_REPORT))
MBIST_POWER_RUN      = NETLIST=$(abspath $(POWER_NETLIST)) SPEF=$(abspath $(POWER_SPEF)) ACTIVITY=$(1)/pins.saif \
                       SCOPE=$(MBIST_SCOPE) WINDOW_CYCLES=$(MBIST_WINDOW_CYCLES) REPORTS=$(1) \
                       timeout 1200 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/receive_power.tcl

.PRECIOUS: $(MBIST_POWER_BUILD)/%/nets.saif $(MBIST_POWER_BUILD)/%/pins.saif

# The window start is given in the simulator's ticks of 1 ps.
$(MBIST_POWER_BUILD)/%/nets.saif: $(POWER_NETLIST) $(MBIST_POWER_TB) $(CHECKS_BUILD)/cells_liberty.v
	@mkdir -p $(dir $@)
	@rm -f $@
	@(cd $(dir $@) && timeout 1800 poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  --timescale 1ns/1ps $(SRAM_MODELS) $(addprefix $(CURDIR)/,$(MBIST_POWER_TB)) $(abspath $(POWER_NETLIST)) \
	  -v $(abspath $(CHECKS_BUILD)/cells_liberty.v) -v $(CURDIR)/tests/own/clock_gate_cells.v -nospecify \
	  --top mbist_power_tb +domain=$* +start_ns=$(MBIST_START_NS) +window_from_ns=$(MBIST_WINDOW_FROM_NS) \
	  +window_cycles=$(MBIST_WINDOW_CYCLES) --activity nets.saif.part --activity-scope $(subst /,.,$(MBIST_SCOPE)) \
	  --activity-from $$(( $(MBIST_WINDOW_FROM_NS) * 1000 )) > sim.log 2>&1) ; \
	  $(call verdict,mbist_power_sim_$*,$(dir $@)sim.log,MBIST POWER PASS)
	@grep '^mbist_power: \(BIST_EN\|window\)' $(dir $@)sim.log
	@mv $@.part $@

$(MBIST_POWER_BUILD)/%/pins.saif: $(MBIST_POWER_BUILD)/%/nets.saif scripts/saif_pins.py
	@$(PYTHON) scripts/saif_pins.py $(POWER_NETLIST) $< -o $@.part --scope $(MBIST_SCOPE) > $(dir $@)pins.log \
	  || { rm -f $@.part; cat $(dir $@)pins.log; echo "mbist_power: FAIL (no pin activity for $*)"; exit 1; }
	@mv $@.part $@

# Each window's typical-corner power and its SRAM accesses counted from the BIST enables.
$(MBIST_POWER_BUILD)/%/macro.log: $(MBIST_POWER_BUILD)/%/pins.saif $(POWER_SPEF) scripts/receive_power.tcl \
                                  scripts/macro_access_power.py
	@($(call MBIST_POWER_RUN,$(dir $@))) > $(dir $@)power.log 2>&1 \
	  || { grep '^receive_power: FAIL' $(dir $@)power.log || tail -n 20 $(dir $@)power.log; \
	       echo "mbist_power: FAIL (no power for the $* window)"; exit 1; }
	@$(PYTHON) scripts/macro_access_power.py --bist $< $(dir $@)instances.tsv > $@.part 2>&1 \
	  || { cat $@.part; rm -f $@.part; echo "mbist_power: FAIL (no SRAM access count for the $* window)"; exit 1; }
	@mv $@.part $@

power-mbist:
	@$(call need,$(POWER_NETLIST),mbist_power)
	@$(call need,$(POWER_SPEF),mbist_power)
	@$(if $(MBIST_IR_GIVEN),,$(call need,$(SIGNOFF_REPORT),mbist_power))
	@$(MAKE) --no-print-directory -f tools/checks.mk $(foreach window,$(MBIST_WINDOWS),$(MBIST_POWER_BUILD)/$(window)/macro.log)
	@$(PYTHON) scripts/mbist_power.py $(MBIST_POWER_BUILD) $(MBIST_IR) > $(MBIST_POWER_BUILD)/mbist_power.log 2>&1 ; \
	  status=$$? ; cat $(MBIST_POWER_BUILD)/mbist_power.log ; exit $$status

# The window opens before the DSP test's start, so the activity is not that of its RUN state.
fail-demo-power-mbist-window:
	@$(call need,$(POWER_NETLIST),mbist_power)
	@$(MAKE) --no-print-directory -f tools/checks.mk $(CHECKS_BUILD)/power_mbist_early/dsp/nets.saif \
	  MBIST_POWER_BUILD=$(CHECKS_BUILD)/power_mbist_early MBIST_WINDOW_FROM_NS=8000

# A sign-off report without the ir check's drops: the derived figure cannot be made.
fail-demo-power-mbist-report:
	@mkdir -p $(CHECKS_BUILD)/power_mbist_report
	@echo '{"figures": {"power_mw": 42.27}, "checks": {"power": {"status": "pass", "items": []}}}' \
	  > $(CHECKS_BUILD)/power_mbist_report/report.json
	@$(MAKE) --no-print-directory -f tools/checks.mk power-mbist MBIST_IR_GIVEN= \
	  SIGNOFF_REPORT=$(CHECKS_BUILD)/power_mbist_report/report.json

# GATED SHARE
# Functional flops behind a functional clock gate, by unit, on the final netlist.
GATED_TARGET ?= 70
check-gating:
	@$(call need,$(FINAL_NETLIST),gated_share)
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) scripts/gated_share.py $(FINAL_NETLIST) --target $(GATED_TARGET) --ungated $(CHECKS_BUILD)/ungated_flops.txt

# No unit of the final netlist has every functional flop behind a gate.
fail-demo-gating:
	@$(MAKE) --no-print-directory -f tools/checks.mk check-gating GATED_TARGET=100

# Every clock gate of the self-test drives a net that no flop is on, so its flops count as ungated.
fail-demo-gating-self-test:
	@$(call need,$(FINAL_NETLIST),gated_share)
	@mkdir -p $(CHECKS_BUILD)/gating_self_test
	@$(PYTHON) scripts/bad_inputs.py rewire $(FINAL_NETLIST) $(CHECKS_BUILD)/gating_self_test/netlist.v \
	  $$(grep -o 'sg13g2_slgcp_1 \\u_mbist_[^ ]*' $(FINAL_NETLIST) | sed 's/.*\\\(.*\)/--pin \1\/GCLK=unused_gclk/')
	@$(PYTHON) scripts/gated_share.py $(CHECKS_BUILD)/gating_self_test/netlist.v --target $(GATED_TARGET)

# SCAN ENABLE DISTRIBUTION
# scan_en to every scan flop and gate within three clk_dsp periods at the slow corner.
check-scan-enable:
	@$(call need,$(FINAL_NETLIST),scan_enable_delay)
	@$(call need,$(SPEF_SLOW),scan_enable_delay)
	@mkdir -p $(CHECKS_BUILD)/scan_enable
	@NETLIST=$(abspath $(FINAL_NETLIST)) SPEF=$(abspath $(SPEF_SLOW)) $(BUDGET) timeout 900 sta -no_init -exit \
	  scripts/scan_enable_delay.tcl > $(CHECKS_BUILD)/scan_enable/sta.log 2>&1 ; \
	  $(call verdict,scan_enable_delay,$(CHECKS_BUILD)/scan_enable/sta.log,scan_enable_delay: PASS)
	@grep '^scan_en:' $(CHECKS_BUILD)/scan_enable/sta.log

# A limit of 1 ns, which the scan_en tree cannot meet.
fail-demo-scan-enable:
	@$(MAKE) --no-print-directory -f tools/checks.mk check-scan-enable BUDGET=BUDGET_NS=1.0

# A layout that does not exist.
fail-demo-missing:
	@$(MAKE) --no-print-directory -f tools/checks.mk check-utilization LAYOUT_DEF=$(CHECKS_BUILD)/missing.def

# The global route's gate on a log whose last route left an edge short of tracks.
fail-demo-overflow:
	@mkdir -p $(CHECKS_BUILD)
	@printf '%s\n' 'Total          3451760        376965           10.92%             0 /  2 /  2' \
	  '[INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 1 edges short of tracks.' > $(CHECKS_BUILD)/groute_short.log
	@python3 tools/check_overflow.py $(CHECKS_BUILD)/groute_short.log

# MEMORY SELF-TEST FAULT RUNS
include tools/mbist.mk

# MEMORY SELF-TEST CASES
include tools/mbist_cases.mk

# Every demonstration must fail.
FAIL_DEMOS = fail-demo-overflow fail-demo-occ fail-demo-reset fail-demo-scan-length fail-demo-scan-link fail-demo-utilization \
             fail-demo-utilization-band fail-demo-utilization-outline fail-demo-clock-tree fail-demo-clock-skew \
             fail-demo-clock-tree-outline fail-demo-clock-bist-net fail-demo-clock-sram-pins fail-demo-floorplan-outline \
             fail-demo-missing fail-demo-long-frame \
             fail-demo-long-frame-failed-writes fail-demo-gating fail-demo-gating-self-test fail-demo-scan-enable fail-demo-power-scope \
             fail-demo-power-nets fail-demo-power-mbist-window fail-demo-power-mbist-report \
             fail-demo-mbist-faults fail-demo-mbist-faults-netlist fail-demo-mbist-cases fail-demo-mbist-cases-lock

fail-demos:
	@mkdir -p $(CHECKS_BUILD)
	@for demo in $(FAIL_DEMOS); do \
	  if $(MAKE) --no-print-directory -f tools/checks.mk $$demo > $(CHECKS_BUILD)/$$demo.log 2>&1; then \
	    echo "$$demo: passed on its bad input"; exit 1; \
	  else \
	    echo "$$demo: failed as it must ($$(grep -h 'FAIL' $(CHECKS_BUILD)/$$demo.log | tail -n 1))"; \
	  fi; \
	done; echo "fail_demos: PASS"

# UNIT BENCH MUTANTS
include tools/unit_mutants.mk
