# FLAT TIMING OVER BOTH LEVELS
# CHECK_STAGE_fde_link or CHECK_STAGE_fde_top can name an earlier database than the final one.
# Its wires are then estimated from the placement, which is only good for trying the checks.
CHECKS_OUT := build/checks
CHECK_THREADS ?= 4
CHECK_STAGE_fde_link ?= 6_final
CHECK_STAGE_fde_top ?= 6_final
CHECK_DB_fde_link ?= build/fde_link/$(CHECK_STAGE_fde_link).odb
CHECK_DB_fde_top ?= build/fde_top/$(CHECK_STAGE_fde_top).odb
CHECK_VIEWS ?= $(VIEWS)
CHECK_RUN = $(PNR) -threads $(CHECK_THREADS) -exit -no_splash
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

# $(1) level
define check_extract_rule
$(CHECKS_OUT)/$(1).v $(CHECKS_OUT)/$(1).spef &: $$(CHECK_DB_$(1)) checks/extract.tcl
	mkdir -p $(CHECKS_OUT)/logs
	LEVEL=$(1) DATABASE=$$< NETLIST_OUT=$(CHECKS_OUT)/$(1).v SPEF_OUT=$(CHECKS_OUT)/$(1).spef \
		PARTITION_VIEWS=$$(CHECK_VIEWS) $$(CHECK_RUN) -log $(CHECKS_OUT)/logs/extract_$(1).log checks/extract.tcl \
		> $(CHECKS_OUT)/logs/extract_$(1).out 2>&1 || { tail -n 20 $(CHECKS_OUT)/logs/extract_$(1).out; exit 1; }
	grep -E '^(NOTE|FAIL)' $(CHECKS_OUT)/logs/extract_$(1).out || true
endef
$(foreach level,fde_link fde_top,$(eval $(call check_extract_rule,$(level))))

CHECK_INPUTS := $(foreach level,fde_link fde_top,$(CHECKS_OUT)/$(level).v $(CHECKS_OUT)/$(level).spef)
CHECK_SCRIPTS := checks/flat_design.tcl

# A check passes only when its script runs to the end with nothing failed. The log keeps
# everything, and the result lines are shown.
# $(1) log name, $(2) environment, $(3) script
define run_check
	mkdir -p $(CHECKS_OUT)/logs
	CHECKS_OUT=$(CHECKS_OUT) $(2) $(CHECK_RUN) $(3) > $(CHECKS_OUT)/logs/$(1).log 2>&1; status=$$?; \
		grep -vE '^(read |wrote |generated-by|\[INFO)' $(CHECKS_OUT)/logs/$(1).log; \
		grep -qE '^[0-9]+ passed, 0 failed$$' $(CHECKS_OUT)/logs/$(1).log && [ $$status -eq 0 ]
endef

# A bad input must make the check fail, and on the item that the input was made to break.
# $(1) log name, $(2) environment, $(3) script, $(4) pattern of the expected failure
define run_bad_check
	mkdir -p $(CHECKS_OUT)/logs
	if CHECKS_OUT=$(CHECKS_OUT) $(2) $(CHECK_RUN) $(3) > $(CHECKS_OUT)/logs/$(1).log 2>&1; then \
		grep -E '^(PASS|FAIL|[0-9]+ passed)' $(CHECKS_OUT)/logs/$(1).log; echo "$(3) passed a bad input"; exit 1; fi
	grep -E '$(4)' $(CHECKS_OUT)/logs/$(1).log || { tail -n 20 $(CHECKS_OUT)/logs/$(1).log; \
		echo "$(3) failed, but not on $(4)"; exit 1; }
endef

.PHONY: check-flat check-flat-bad check-flat-timing check-clocks check-gray-buses \
	$(foreach run,$(FLAT_RUNS),check-flat-timing-$(run)) check-flat-timing-bad check-clocks-bad check-gray-buses-bad
check-flat: check-flat-timing check-clocks check-gray-buses
check-flat-bad: check-flat-timing-bad check-clocks-bad check-gray-buses-bad

# SLACK
# One session for each mode and corner, as sign-off times them.
check-flat-timing: $(foreach run,$(FLAT_RUNS),check-flat-timing-$(run))

$(foreach run,$(FLAT_RUNS),check-flat-timing-$(run)): check-flat-timing-%: $(CHECK_INPUTS) $(CHECK_SCRIPTS) checks/flat_timing.tcl
	$(call run_check,flat_timing_$*,MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)),checks/flat_timing.tcl)

# CLOCKS
check-clocks: $(CHECK_INPUTS) $(CHECK_SCRIPTS) checks/clock_report.tcl
	$(call run_check,clock_report,MODE=func CORNER=slow,checks/clock_report.tcl)

# GRAY POINTER BUSES
check-gray-buses: $(CHECK_INPUTS) $(CHECK_SCRIPTS) checks/gray_bus.tcl
	$(call run_check,gray_bus,MODE=func CORNER=slow,checks/gray_bus.tcl)

# BAD INPUTS
# Each case folder holds the script that makes its input from the good one.
CASES := tests/cases
CASES_OUT := $(CHECKS_OUT)/cases

# Every wire capacitance of the partition twenty times too large.
$(CASES_OUT)/slow_wires/fde_link.spef: $(CASES)/slow_wires/make_case.tcl $(CHECKS_OUT)/fde_link.spef
	mkdir -p $(@D)
	tclsh $< $(CHECKS_OUT)/fde_link.spef $@

SLOW_WIRES := MODE=func CORNER=slow LINK_SPEF=$(CASES_OUT)/slow_wires/fde_link.spef REPORT=$(CASES_OUT)/slow_wires/flat_timing.rpt

check-flat-timing-bad: $(CASES_OUT)/slow_wires/fde_link.spef $(CHECK_INPUTS) $(CHECK_SCRIPTS) checks/flat_timing.tcl
	$(call run_bad_check,flat_timing_bad,$(SLOW_WIRES),checks/flat_timing.tcl,^FAIL flat-setup-func-slow:)

# A skew target of 10 ps, which no tree of this size meets.
TIGHT_SKEW := MODE=func CORNER=slow CLOCK_TARGETS="core_clk skew 0.01"

check-clocks-bad: $(CHECK_INPUTS) $(CHECK_SCRIPTS) checks/clock_report.tcl
	$(call run_bad_check,clock_report_bad,$(TIGHT_SKEW),checks/clock_report.tcl,^FAIL clock-core_clk-skew:)

# One partition netlist that has lost the first stage of one bit of a Gray bus.
$(CASES_OUT)/missing_bit/fde_link.v $(CASES_OUT)/missing_bit/fde_link.spef &: $(CASES)/missing_bit/make_case.tcl \
		$(CHECKS_OUT)/fde_link.v $(CHECKS_OUT)/fde_link.spef
	mkdir -p $(CASES_OUT)/missing_bit
	tclsh $< $(CHECKS_OUT) $(CASES_OUT)/missing_bit

MISSING_BIT := MODE=func CORNER=slow LINK_NETLIST=$(CASES_OUT)/missing_bit/fde_link.v \
	LINK_SPEF=$(CASES_OUT)/missing_bit/fde_link.spef

check-gray-buses-bad: $(CASES_OUT)/missing_bit/fde_link.v $(CASES_OUT)/missing_bit/fde_link.spef $(CHECK_INPUTS) \
		$(CHECK_SCRIPTS) checks/gray_bus.tcl
	$(call run_bad_check,gray_bus_bad,$(MISSING_BIT),checks/gray_bus.tcl,^FAIL gray-.*u_wptr_sync: 8 of 9 bits)
