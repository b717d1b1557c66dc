# FINAL NETLISTS
# The last netlist of the layout flow is proved against the RTL, with scan_en held at 0. The
# scan outputs are taken off both sides, because the stitched chains have no RTL counterpart.
# The top keeps fde_link as a black box on both sides.
FINAL_EQUIV_THREADS ?= 4
EQUIV_OUT ?= build/equiv
SYNTH_DIR_fde_link ?= build/fde_link
SYNTH_DIR_fde_top ?= build/fde_top
equiv_lib_files := $(kit_libs)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(kit_libs)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(kit_libs)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
equiv_boxes_fde_link :=
equiv_boxes_fde_top := --blackbox fde_link

# The port list and declaration of scan_out go, and its bits stay as internal wires.
drop_scan_out := awk 'header && /^ *scan_out,? *$$/ { next } header && /^ *scan_out\);/ { print ");"; header = 0; next } \
	/^module / { header = 1 } header && /\);/ { header = 0 } \
	/^ *output +(\[[0-9]+:0\] +)?scan_out;/ { sub(/output/, "wire") } { print }'

# $(1) level, $(2) job folder below $(EQUIV_OUT)
define equiv_job
	printf '%s\n' \
		"input_paths:" \
		"  - ['$(1)/reference.v', '$(1)/reference.v.boxes']" \
		"  - ['$(2)/netlist.v', '$(1)/reference.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(equiv_libs)]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$(equiv_clocks_$(1))]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		$(if $(wildcard $(SYNTH_DIR_$(1))/synth_stages),"hints: ['$(1)/stages']") \
		"threads: $(FINAL_EQUIV_THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: '$(2)/equiv.json'" \
		"log_file: '$(2)/equiv.log'" > $(EQUIV_OUT)/$(2)/job.yaml
endef

# $(1) level
define equiv_final_rule
$(EQUIV_OUT)/$(1)/reference.v: $$(call design_files,$(DESIGN_$(1)))
	mkdir -p $(EQUIV_OUT)/$(1)
	$$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(equiv_lib_files)) $$(equiv_boxes_$(1)) --remove-port scan_out \
		--findings $(EQUIV_OUT)/$(1)/reference_findings.txt -o $$@ $$(call design_files,$(DESIGN_$(1))) \
		> $(EQUIV_OUT)/$(1)/reference.log 2>&1 || { tail -n 20 $(EQUIV_OUT)/$(1)/reference.log; exit 1; }

$(EQUIV_OUT)/$(1)/final/netlist.v: $$(netlist_$(1))
	mkdir -p $(EQUIV_OUT)/$(1)/final
	$$(drop_scan_out) $$< > $$@
	echo $$< > $(EQUIV_OUT)/$(1)/final/netlist_source.txt

# The inner stages of synthesis guide the search and are copied next to the job, since the
# checker reads nothing outside its own folder.
$(EQUIV_OUT)/$(1)/final/equiv.json: $(EQUIV_OUT)/$(1)/reference.v $(EQUIV_OUT)/$(1)/final/netlist.v
	rm -rf $(EQUIV_OUT)/$(1)/stages
	$$(if $$(wildcard $(SYNTH_DIR_$(1))/synth_stages),cp -r $(SYNTH_DIR_$(1))/synth_stages $(EQUIV_OUT)/$(1)/stages)
	$$(call equiv_job,$(1),$(1)/final)
	echo "$(1): $$$$(cat $(EQUIV_OUT)/$(1)/final/netlist_source.txt)"
	cd $$$$(realpath $(EQUIV_OUT)) && start=$$$$(date +%s) && \
		{ $$(EQCHECK) --config $(1)/final/job.yaml > $(1)/final/equiv.out 2>&1; status=$$$$?; } ; \
		grep -m1 Verdict $(1)/final/equiv.out; \
		echo "$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
		case $$$$status in \
			0) ;; \
			2) echo "$(1): no answer within the budget, which is a failure"; rm -f $(1)/final/equiv.json; exit 1 ;; \
			*) tail -n 20 $(1)/final/equiv.out; rm -f $(1)/final/equiv.json; exit 1 ;; \
		esac
endef
$(foreach level,fde_link fde_top,$(eval $(call equiv_final_rule,$(level))))

.PHONY: equiv-final equiv-final-bad
equiv-final: $(EQUIV_OUT)/fde_link/final/equiv.json $(EQUIV_OUT)/fde_top/final/equiv.json

# The proof must fail on a copy of a final netlist in which one NAND2 has become a NOR2, and the
# checker must lay the failure on that gate. Its manual allows a real fault to end without an
# answer (exit 2), where no run from a start that it can reach shows the difference in its budget;
# the proof rule above fails on that as on exit 1. So the case passes on NOT-EQUIVALENT (exit 1),
# or on INCONCLUSIVE (exit 2), when a diagnosis line names the damaged instance, as a NOR2, among
# the suspects. Any other exit, or no suspect at that gate, fails it. The verdict is read by
# equiv_bad_verdict.sh, whose own bad cases run in equiv-bad-verdict-bad.
EQUIV_BAD_LEVEL ?= fde_link

equiv-final-bad: $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/reference.v $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/final/netlist.v
	mkdir -p $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/bad
	awk '!done && /sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); print $$2 > "/dev/stderr"; done = 1 } { print }' \
		$(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/final/netlist.v > $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/bad/netlist.v \
		2> $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/bad/damaged.txt
	test -s $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/bad/damaged.txt || { echo "no NAND2 to damage"; exit 1; }
	rm -rf $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/stages
	$(if $(wildcard $(SYNTH_DIR_$(EQUIV_BAD_LEVEL))/synth_stages),cp -r $(SYNTH_DIR_$(EQUIV_BAD_LEVEL))/synth_stages $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/stages)
	$(call equiv_job,$(EQUIV_BAD_LEVEL),$(EQUIV_BAD_LEVEL)/bad)
	cd $$(realpath $(EQUIV_OUT)) && { $(EQCHECK) --config $(EQUIV_BAD_LEVEL)/bad/job.yaml > $(EQUIV_BAD_LEVEL)/bad/equiv.out 2>&1; status=$$?; } ; \
		echo $$status > $(EQUIV_BAD_LEVEL)/bad/status.txt
	tools/equiv_bad_verdict.sh $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/bad/equiv.out \
		$$(cat $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/bad/status.txt) $$(cat $(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/bad/damaged.txt)

# The verdict reader must refuse a pass, a missing verdict, a suspect other than the damaged
# gate, and an answer that names the damaged gate but with another exit. Each case is a copy of
# the checker's verdict lines from tools/tests/equiv_bad_verdict, with the instance or exit
# changed.
.PHONY: equiv-bad-verdict-bad
equiv-bad-verdict-bad:
	tools/equiv_bad_verdict.sh tools/tests/equiv_bad_verdict/inconclusive.out 2 _19052_
	tools/equiv_bad_verdict.sh tools/tests/equiv_bad_verdict/not_equivalent.out 1 _18929_
	for args in "inconclusive.out 2 _19053_" "inconclusive.out 0 _19052_" "inconclusive.out 5 _19052_" \
		"not_equivalent.out 0 _18929_" "not_equivalent.out 1 _19052_" "equivalent.out 0 _19052_" "equivalent.out 2 _19052_" \
		"empty.out 2 _19052_"; do \
		set -- $$args; \
		if tools/equiv_bad_verdict.sh tools/tests/equiv_bad_verdict/$$1 $$2 $$3 > /dev/null; then \
			echo "verdict reader passed $$args"; exit 1; fi; done
	echo "verdict reader refused its eight bad cases"
