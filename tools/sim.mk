# SIMULATION MODELS
# The kit's cell and SRAM models. A netlist runs on them without specify blocks, from X.
sim_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
sim_models := $(sim_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(sim_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# NETLISTS
SIM_OUT ?= build/sim
# Each level's final netlist is taken as the flow writes it. Until a level has one, its netlist is
# written from the latest layout database, without fill, decap and antenna cells. STAGE_fde_link
# or STAGE_fde_top picks another stage.
latest_stage = $(or $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(if $(wildcard build/$(1)/$(stage).odb),$(stage)))),6_final)
STAGE_fde_link ?= $(call latest_stage,fde_link)
STAGE_fde_top ?= $(call latest_stage,fde_top)

define sim_netlist_rule
$(SIM_OUT)/$(1)/$(2).v: build/$(1)/$(2).odb checks/scan/write_netlist.tcl
	mkdir -p $(SIM_OUT)/$(1)
	DATABASE=$$< NETLIST=$$@ $$(PNR) -threads 2 -exit -no_splash checks/scan/write_netlist.tcl \
		> $(SIM_OUT)/$(1)/$(2)_netlist.log 2>&1 || { tail -n 20 $(SIM_OUT)/$(1)/$(2)_netlist.log; rm -f $$@; exit 1; }
endef
$(foreach level,fde_link fde_top,$(foreach stage,3_place 4_cts 5_route,$(eval $(call sim_netlist_rule,$(level),$(stage)))))

stage_netlist = $(if $(filter 6_final,$(STAGE_$(1))),build/$(1)/6_final.v,$(SIM_OUT)/$(1)/$(STAGE_$(1)).v)
netlist_fde_link = $(or $(SIM_NETLIST_fde_link),$(call stage_netlist,fde_link))
netlist_fde_top = $(or $(SIM_NETLIST_fde_top),$(call stage_netlist,fde_top))

# SCAN CHAINS
# The chains are traced in the netlists, and the simulator then shifts a pattern through each.
$(SIM_OUT)/fde_link/chains.txt: $(netlist_fde_link) checks/scan/find_chains.tcl
	mkdir -p $(SIM_OUT)/fde_link
	tclsh checks/scan/find_chains.tcl fde_link $@ $(netlist_fde_link) > $(SIM_OUT)/fde_link/chains.log 2>&1 \
		|| { cat $(SIM_OUT)/fde_link/chains.log; rm -f $@; exit 1; }
	cat $(SIM_OUT)/fde_link/chains.log

$(SIM_OUT)/fde_top/chains.txt: $(netlist_fde_link) $(netlist_fde_top) checks/scan/find_chains.tcl
	mkdir -p $(SIM_OUT)/fde_top
	tclsh checks/scan/find_chains.tcl fde_top $@ $(netlist_fde_link) $(netlist_fde_top) > $(SIM_OUT)/fde_top/chains.log 2>&1 \
		|| { cat $(SIM_OUT)/fde_top/chains.log; rm -f $@; exit 1; }
	cat $(SIM_OUT)/fde_top/chains.log

scan_defines_fde_link :=
scan_defines_fde_top := +define+TOP_LEVEL
scan_netlists_fde_link = $(netlist_fde_link)
scan_netlists_fde_top = $(netlist_fde_link) $(netlist_fde_top)

# $(1) level
define scan_rule
$(SIM_OUT)/$(1)/scan.log: $(SIM_OUT)/$(1)/chains.txt $$(scan_netlists_$(1)) checks/scan/scan_tb.sv
	printf '%s\n' $$(sim_models) $$(scan_netlists_$(1)) checks/scan/scan_tb.sv > $(SIM_OUT)/$(1)/scan.f
	echo "netlists: $$(scan_netlists_$(1))"
	$$(POPPY) -nospecify $$(scan_defines_$(1)) -f $(SIM_OUT)/$(1)/scan.f --top scan_tb \
		+chains=$(SIM_OUT)/$(1)/chains.txt > $(SIM_OUT)/$(1)/scan.run 2>&1 \
		|| { tail -n 40 $(SIM_OUT)/$(1)/scan.run; exit 1; }
	grep -E '^(CHAIN|SCAN)' $(SIM_OUT)/$(1)/scan.run
	grep -q '^SCAN PASS' $(SIM_OUT)/$(1)/scan.run
	mv $(SIM_OUT)/$(1)/scan.run $$@
endef
$(foreach level,fde_link fde_top,$(eval $(call scan_rule,$(level))))

.PHONY: scan-sim scan-sim-bad scan-length-bad scan-cut-bad
scan-sim: $(SIM_OUT)/fde_link/scan.log $(SIM_OUT)/fde_top/scan.log

# Both bad cases must fail: a chain table that gives one chain a flop too many, and a partition
# netlist with one scan link cut, which the tracing finds.
scan-sim-bad: scan-length-bad scan-cut-bad

scan-length-bad: $(SIM_OUT)/fde_link/chains.txt
	mkdir -p $(SIM_OUT)/bad
	awk '$$1 == "chain" && $$2 == 2 { $$3 += 1 } { print }' $< > $(SIM_OUT)/bad/chains_long.txt
	printf '%s\n' $(sim_models) $(netlist_fde_link) checks/scan/scan_tb.sv > $(SIM_OUT)/bad/scan.f
	if $(POPPY) -nospecify -f $(SIM_OUT)/bad/scan.f --top scan_tb +chains=$(SIM_OUT)/bad/chains_long.txt \
		> $(SIM_OUT)/bad/scan_long.log 2>&1; then \
		tail -n 8 $(SIM_OUT)/bad/scan_long.log; echo "scan check passed a wrong chain length"; exit 1; fi
	grep -E '^CHAIN  2 .*FAIL' $(SIM_OUT)/bad/scan_long.log

scan-cut-bad: $(netlist_fde_link) tests/cases/scan_cut_link/cut_link.tcl
	mkdir -p $(SIM_OUT)/bad
	tclsh tests/cases/scan_cut_link/cut_link.tcl $(netlist_fde_link) $(SIM_OUT)/bad/cut_link.v
	if tclsh checks/scan/find_chains.tcl fde_link $(SIM_OUT)/bad/chains_cut.txt $(SIM_OUT)/bad/cut_link.v \
		> $(SIM_OUT)/bad/chains_cut.log 2>&1; then \
		cat $(SIM_OUT)/bad/chains_cut.log; echo "chain tracing passed a cut chain"; exit 1; fi
	grep -E "^FAIL chain" $(SIM_OUT)/bad/chains_cut.log

# FOUR-STATE RUN
# The RTL top from X, SRAM contents included, with every reset at its minimum length and then
# traffic on all links. No control output may be unknown after the resets end.
four_state_rtl = $(call design_files,$(DESIGN_fde_top))
four_state_flags := --timescale 1ns/1ps -nospecify

$(SIM_OUT)/four_state/run.log: $(four_state_rtl) model/fde_model.sv checks/four_state/four_state_tb.sv
	mkdir -p $(SIM_OUT)/four_state
	printf '%s\n' $(four_state_rtl) $(sim_models) model/fde_model.sv checks/four_state/four_state_tb.sv \
		> $(SIM_OUT)/four_state/files.f
	$(POPPY) $(four_state_flags) -f $(SIM_OUT)/four_state/files.f --top four_state_tb \
		> $(SIM_OUT)/four_state/run.out 2>&1 || { tail -n 30 $(SIM_OUT)/four_state/run.out; exit 1; }
	grep -E '^(X|LINK|SAMPLES|NOTE|FOUR-STATE)' $(SIM_OUT)/four_state/run.out
	grep -q '^FOUR-STATE PASS' $(SIM_OUT)/four_state/run.out
	mv $(SIM_OUT)/four_state/run.out $@

.PHONY: four-state four-state-bad
four-state: $(SIM_OUT)/four_state/run.log

# The same run on a copy of the encoder that lacks the reset of its running disparity must fail,
# with the transmit data unknown.
four-state-bad: tests/cases/four_state_no_reset/drop_reset.tcl
	mkdir -p $(SIM_OUT)/four_state_bad
	tclsh tests/cases/four_state_no_reset/drop_reset.tcl $(filter %/tx_encode.sv,$(four_state_rtl)) rd_q \
		$(SIM_OUT)/four_state_bad/tx_encode.sv
	printf '%s\n' $(patsubst %/tx_encode.sv,$(SIM_OUT)/four_state_bad/tx_encode.sv,$(four_state_rtl)) \
		$(sim_models) model/fde_model.sv checks/four_state/four_state_tb.sv > $(SIM_OUT)/four_state_bad/files.f
	if $(POPPY) $(four_state_flags) -f $(SIM_OUT)/four_state_bad/files.f --top four_state_tb \
		> $(SIM_OUT)/four_state_bad/run.log 2>&1; then \
		tail -n 8 $(SIM_OUT)/four_state_bad/run.log; echo "four-state check passed a missing reset"; exit 1; fi
	grep -E '^(X SUMMARY|FOUR-STATE)' $(SIM_OUT)/four_state_bad/run.log
	grep -q '^X SUMMARY serdes_tx' $(SIM_OUT)/four_state_bad/run.log
