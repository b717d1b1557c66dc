# TOOL COMMANDS
# Runs never take more than eight threads. The layout rules pass $(THREADS) to laypnr and
# openroad, and the simulator and equivalence checker get their own counts here.
THREADS ?= 8
GATESYN := gatesyn
PNR := laypnr
OPENROAD := openroad
POPPY := poppy sim --threads 4
EQCHECK := eqcheck
EQCHECK_THREADS := 8

# A missing command stops a run before any step starts.
.PHONY: tools-present
tools-present:
	@for command in $(GATESYN) $(PNR) $(OPENROAD) $(firstword $(POPPY)) $(EQCHECK) signoff python3; do \
		command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

# The including Makefile keeps its own default goal.
included_goal := $(.DEFAULT_GOAL)

# RTL FILE LISTS
# Each level's list is the "files" entry of its design description, package first. A change to the
# bench entries of that file does not start synthesis again.
DESIGN_fde_link ?= fde_link
DESIGN_fde_top ?= fde_top
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# SYNTHESIS
# $(1) level, $(2) output folder, $(3) design description, $(4) black boxes
define synth_rule
$(2)/synth.v $(2)/synth_counts.txt &: tools/synth.tcl constraints/$(1).func.sdc $$(call design_files,$(3))
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=constraints/$(1).func.sdc SYNTH_BLACKBOX="$(4)" \
		SYNTH_FILES="$$(call design_files,$(3))" SYNTH_THREADS=$$(THREADS) \
		$$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(2)/synth.log | sort | uniq -c | sort -rn | head -n 20
	cat $(2)/synth_counts.txt
endef

$(eval $(call synth_rule,fde_link,build/fde_link,fde_link,))
$(eval $(call synth_rule,fde_top,build/fde_top,fde_top,fde_link))

# The link partition again from the RTL with the ECO patches applied.
$(eval $(call synth_rule,fde_link,build/eco/fde_link,fde_link_eco,))

# The whole design in one netlist, only to count cells when CONTEXTS is set.
$(eval $(call synth_rule,fde_top,build/synth/flat,fde_top,))

.PHONY: synth synth-flat
synth: build/fde_link/synth.v build/fde_top/synth.v
synth-flat: build/synth/flat/synth.v

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own folder, so it runs in
# the real build folder and reads each level's files one folder below. The job pairs nothing,
# and glitches and crossings are left to the crossing check because the partition has three clocks.
kit_libs := $(PDK_ROOT)/ihp-sg13g2/libs.ref
equiv_libs = '$(kit_libs)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', \
	'$(kit_libs)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib', \
	'$(kit_libs)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib'
equiv_clocks_fde_link := 'core_clk', 'rx_clk', 'tx_clk'
equiv_clocks_fde_top := 'core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'tx_clk', 'scan_clk'

# $(1) level
define equiv_rule
build/$(1)/equiv_synth.json: build/$(1)/synth.v
	printf '%s\n' \
		"input_paths:" \
		"  - ['$(1)/synth_reference.v', '$(1)/synth_reference.v.boxes']" \
		"  - ['$(1)/synth.v', '$(1)/synth_reference.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$$(equiv_libs)]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$$(equiv_clocks_$(1))]" \
		"control_rule: off" \
		"hints: ['$(1)/synth_stages']" \
		"threads: $$(EQCHECK_THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: '$(1)/equiv_synth.json'" \
		"log_file: '$(1)/equiv_synth.log'" > build/$(1)/equiv_synth.yaml
	cd $$$$(realpath build) && $$(EQCHECK) --config $(1)/equiv_synth.yaml > $(1)/equiv_synth.out 2>&1 \
		|| { tail -n 20 $(1)/equiv_synth.out; rm -f $(1)/equiv_synth.json; exit 1; }
	grep -m1 Verdict build/$(1)/equiv_synth.out
endef

$(foreach level,fde_link fde_top,$(eval $(call equiv_rule,$(level))))

.PHONY: equiv-synth
equiv-synth: build/fde_link/equiv_synth.json build/fde_top/equiv_synth.json

# The proof must fail on a netlist in which one NAND2 has become a NOR2.
.PHONY: equiv-synth-bad
equiv-synth-bad: build/fde_link/equiv_synth.json
	rm -rf build/synth/equiv_bad
	mkdir -p build/synth/equiv_bad/fde_link
	cp build/fde_link/synth_reference.v build/fde_link/synth_reference.v.boxes build/synth/equiv_bad/fde_link/
	awk '!done && /sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
		build/fde_link/synth.v > build/synth/equiv_bad/fde_link/synth.v
	grep -v '^hints:' build/fde_link/equiv_synth.yaml > build/synth/equiv_bad/job.yaml
	cd $$(realpath build/synth/equiv_bad) && $(EQCHECK) --config job.yaml > equiv.out 2>&1; \
		status=$$?; grep -m1 Verdict equiv.out; \
		if [ $$status -ne 1 ]; then echo "equivalence passed a damaged netlist (exit $$status)"; exit 1; fi

include tools/sim.mk tools/equiv.mk

.DEFAULT_GOAL := $(included_goal)
