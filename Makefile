# Levels that route. One that has not yet routed is taken through its clock trees, and its
# scan, equivalence and timing checks read that stage.
ROUTED_LEVELS ?= fde_link fde_top
$(foreach level,$(filter-out $(ROUTED_LEVELS),fde_link fde_top),$(eval STAGE_$(level) ?= 4_cts)$(eval CHECK_STAGE_$(level) ?= 4_cts))

include tools/tools.mk
include checks/checks.mk
include checks/reports.mk

THREADS ?= 8
LEVELS := fde_link fde_top
CORNERS := slow typ fast
VIEWS := build/fde_link/abstract
PYTHON_EXE ?= python3
PNR_HOOKS ?= tools/hooks
include flow/eco/eco.mk
include flow/eco/top.mk
include flow/handoff.mk
include flow/trial.mk

.PHONY: all ci place route final images check-floorplan check-floorplan-bad clean-layout
all: place

# CONTINUOUS INTEGRATION
# The bench with its coverage and mutants at both levels, the flow at full size, the early
# sign-off of each placed level, the floorplan check with its run on a bad layout, the scan and
# four-state simulations, and the equivalence of each level's last netlist to the RTL, each with
# its bad case. The routing stage stops on a router violation, an unrouted net or negative slack
# that signoff/pending does not list. A level that has not yet routed goes as far as its clock trees,
# and its last netlist is taken from there.
SIGNOFF := signoff
CI_OUT := build/ci
CI_TARGETS += tools-present ci-bench ci-layout check-floorplan-bad check-floorplan ci-early \
	four-state four-state-bad scan-sim scan-sim-bad equiv-final equiv-final-bad equiv-bad-verdict-bad
ci: $(CI_TARGETS)

.PHONY: ci-bench ci-layout ci-early
ci-bench:
	$(SIGNOFF) run signoff/fde_link.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fde_link
	$(SIGNOFF) run signoff/fde_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fde_top

ci-layout: $(foreach level,$(ROUTED_LEVELS),build/$(level)/5_route.odb) \
	$(foreach level,$(filter-out $(ROUTED_LEVELS),$(LEVELS)),build/$(level)/4_cts.odb)

ci-early: ci-layout
	$(SIGNOFF) run signoff/fde_link.toml --early build/fde_link/3_place.def --out $(CI_OUT)/fde_link.early
	$(SIGNOFF) run signoff/fde_top.toml --early build/fde_top/3_place.def --out $(CI_OUT)/fde_top.early

# SIGN-OFF
# Every level to GDS, the sign-off command on each level, partition first, since the top reads
# the partition's run, and the project's own checks and reports. Every part runs even when an
# earlier one fails, and the target fails if any did. The integration reports read the sign-off
# runs, so they come after them.
SIGNOFF_CHECKS := check-floorplan check-floorplan-bad check-flat check-flat-bad scan-sim scan-sim-bad \
	four-state four-state-bad equiv-final equiv-final-bad equiv-bad-verdict-bad reports reports-bad
RELEASE_CONFIGS := signoff/fde_link.toml signoff/fde_top.toml
RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions
.PHONY: signoff release
signoff:
	status=0; \
	$(MAKE) final fde_link-abstract images || status=1; \
	for config in $(RELEASE_CONFIGS); do \
		$(SIGNOFF) run $$config --out build/signoff/$$(basename $$config .toml) || status=1; done; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) bench-sweeps || status=1; \
	exit $$status

# RELEASE
# A run that records the figures comes first, at each level, since a release run cannot record.
# The release runs then judge the same databases with the release bars, and the hand-off views
# follow. A miss that signoff/pending lists fails a release run.
release:
	status=0; \
	$(MAKE) final fde_link-abstract images || status=1; \
	for config in $(RELEASE_CONFIGS); do \
		name=$$(basename $$config .toml); \
		$(SIGNOFF) run $$config --record --only $(RECORD_CHECKS) --out build/signoff/$$name.record || status=1; \
		$(SIGNOFF) run $$config --release --out build/signoff/$$name || status=1; done; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) bench-sweeps || status=1; \
	$(MAKE) handoff handoff-check-bad || status=1; \
	exit $$status

# BENCH SWEEPS
# The full reset sweep, RTD at bit offset 0 and the hop re-arm runs on the RTL, and the bad cases
# on earlier RTL, each a copy of rtl/ with patches taken out again (tests/cases/release_2_0_rtl,
# tests/cases/release_2_2_rtl and tests/cases/release_2_3_rtl, README.rst in each):
# - the RTL of release 2.3, where each part of test=hop_tx_align, test=hop_core_reset and
#   test=rx_reset_race must fail on its own check;
# - the RTL of release 2.2, where each part of test=hop_rearm must fail on its own check;
# - the RTL of release 2.0 with the simulated synchronizer route, where each run that came with a
#   mend of 2.1 must fail on the fault that it mends;
# - the RTL of release 2.0 itself;
# - the frozen RTL of releases 1.0 and 1.1, where the reset sweep and RTD at bit offset 0 must fail.
RELEASE_23_RTL := build/release_2_3_rtl
RELEASE_22_RTL := build/release_2_2_rtl
ROUTED_20_RTL := build/release_2_0_route_rtl
RELEASE_20_RTL := build/release_2_0_rtl
FROZEN_RTL := build/frozen_rtl
MENDS_24 := tests/cases/release_2_3_rtl/mends.patch
HOP_MENDS := tests/cases/release_2_2_rtl/mends.patch
MENDS_21 := tests/cases/release_2_0_rtl/2_mends.patch
ROUTE_21 := tests/cases/release_2_0_rtl/1_route.patch
FROZEN_RTL_FIXES := $(sort $(wildcard tests/cases/frozen_rtl/*.patch))
earlier_rtl_files = $(patsubst rtl/%,$(1)/rtl/%,$(filter-out rtl/fde_pkg.sv,$(wildcard rtl/*.sv)))
RELEASE_23_RTL_FILES := $(call earlier_rtl_files,$(RELEASE_23_RTL))
RELEASE_22_RTL_FILES := $(call earlier_rtl_files,$(RELEASE_22_RTL))
ROUTED_20_RTL_FILES := $(call earlier_rtl_files,$(ROUTED_20_RTL))
RELEASE_20_RTL_FILES := $(call earlier_rtl_files,$(RELEASE_20_RTL))
FROZEN_RTL_FILES := $(call earlier_rtl_files,$(FROZEN_RTL))

# Copy folder $(2) to $(3) and take the patches $(1) out of it, in reverse name order.
take_out = rm -rf $(3) && mkdir -p $(3) && cp -r $(2) $(3)/ && \
	for patch in $$(echo $(1) | tr ' ' '\n' | sort -r); do \
	echo "taking out $$patch"; patch -R -p1 --no-backup-if-mismatch -d $(3) < $$patch || exit 1; done

# Without its patch a copy is rtl/ itself, so a mend that lands without one fails its bad cases.
$(RELEASE_23_RTL_FILES) &: $(wildcard rtl/*) $(wildcard $(MENDS_24))
	$(call take_out,$(wildcard $(MENDS_24)),rtl,$(RELEASE_23_RTL))

$(RELEASE_22_RTL_FILES) &: $(wildcard rtl/*) $(wildcard $(HOP_MENDS))
	$(call take_out,$(wildcard $(HOP_MENDS)),rtl,$(RELEASE_22_RTL))

$(ROUTED_20_RTL_FILES) &: $(wildcard rtl/*) $(MENDS_21)
	$(call take_out,$(MENDS_21),rtl,$(ROUTED_20_RTL))

$(RELEASE_20_RTL_FILES) &: $(ROUTED_20_RTL_FILES) $(ROUTE_21)
	$(call take_out,$(ROUTE_21),$(ROUTED_20_RTL)/rtl,$(RELEASE_20_RTL))

$(FROZEN_RTL_FILES) &: $(RELEASE_20_RTL_FILES) $(FROZEN_RTL_FIXES)
	$(call take_out,$(FROZEN_RTL_FIXES),$(RELEASE_20_RTL)/rtl,$(FROZEN_RTL))

.PHONY: bench-sweeps
bench-sweeps: $(RELEASE_23_RTL_FILES) $(RELEASE_22_RTL_FILES) $(ROUTED_20_RTL_FILES) $(FROZEN_RTL_FILES)
	status=0; \
	$(MAKE) -f tb/bench.mk reset-sweep rtd-offset0 hop-bringup hop-rearm hop-align hop-core-reset rx-reset-race \
		BENCH_DIR=build/tb || status=1; \
	$(MAKE) -f tb/bench.mk hop-align-bad hop-core-reset-bad rx-reset-race-bad BENCH_DIR=build/tb_release_2_3 \
		BENCH_RTL="$(RELEASE_23_RTL_FILES)" BENCH_PKG=$(RELEASE_23_RTL)/rtl/fde_pkg.sv || status=1; \
	$(MAKE) -f tb/bench.mk hop-rearm-bad BENCH_DIR=build/tb_release_2_2 \
		BENCH_RTL="$(RELEASE_22_RTL_FILES)" BENCH_PKG=$(RELEASE_22_RTL)/rtl/fde_pkg.sv || status=1; \
	$(MAKE) -f tb/bench.mk mends-bad BENCH_DIR=build/tb_release_2_0 BENCH_DEFINES= \
		BENCH_RTL="$(ROUTED_20_RTL_FILES)" BENCH_PKG=$(ROUTED_20_RTL)/rtl/fde_pkg.sv || status=1; \
	$(MAKE) -f tb/bench.mk reset-sweep-bad rtd-offset0-bad BENCH_DIR=build/tb_frozen BENCH_DEFINES= \
		BENCH_RTL="$(FROZEN_RTL_FILES)" BENCH_PKG=$(FROZEN_RTL)/rtl/fde_pkg.sv || status=1; \
	exit $$status

# LAYOUT
# Each stage reads the checkpoint of the one before and writes its own, with a DEF beside it.
define layout_rules
NETLIST_$(1) ?= build/$(1)/synth.v
SDC_$(1) ?= constraints/$(1).func.sdc
STAGE_ENV_$(1) = LEVEL=$(1) OUT=build/$(1) NETLIST=$$(NETLIST_$(1)) SDC=$$(SDC_$(1)) \
	PARTITION_VIEWS=$(VIEWS) PNR_HOOKS=$(PNR_HOOKS)

build/$(1)/1_floorplan.odb: $$(NETLIST_$(1)) $$(SDC_$(1)) flow/common.tcl flow/tracks.tcl flow/scan_replace.tcl \
		flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl
	mkdir -p build/$(1)/logs
	$$(STAGE_ENV_$(1)) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/1_floorplan.log flow/$(1)/floorplan.tcl

build/$(1)/2_pdn.odb: build/$(1)/1_floorplan.odb flow/$(1)/pdn.tcl
	$$(STAGE_ENV_$(1)) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/2_pdn.log flow/$(1)/pdn.tcl

build/$(1)/3_place.odb: build/$(1)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl
	$$(STAGE_ENV_$(1)) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/3_place.log flow/place.tcl

build/$(1)/4_cts.odb: build/$(1)/3_place.odb flow/cts.tcl flow/shift_hold.tcl constraints/$(1).shift.sdc \
		$$(wildcard tools/hooks/cts.tcl)
	$$(STAGE_ENV_$(1)) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/4_cts.log flow/cts.tcl
	$$(STAGE_ENV_$(1)) SDC=constraints/$(1).shift.sdc $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/4_cts_shift.log flow/shift_hold.tcl

build/$(1)/5_1_grt.odb: build/$(1)/4_cts.odb flow/global_route.tcl flow/edge_diodes.tcl
	$$(STAGE_ENV_$(1)) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/5_1_grt.log flow/global_route.tcl

build/$(1)/5_route.odb: build/$(1)/5_1_grt.odb flow/route.tcl $$(wildcard tools/hooks/route.tcl)
	$$(STAGE_ENV_$(1)) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/5_route.log flow/route.tcl

# The ECO repairs each mode in a session of its own, shift-mode hold around the nets that the
# functional pass found late, and a last session times the functional mode again.
build/$(1)/5_2_eco.odb: build/$(1)/5_route.odb flow/eco.tcl flow/parasitics.tcl constraints/$(1).shift.sdc \
		$$(wildcard tools/hooks/eco.tcl)
	$$(STAGE_ENV_$(1)) ECO_PASS=func PARASITICS_CMD="$$(OPENROAD) -exit -no_splash flow/parasitics.tcl" $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/5_2_eco_func.log flow/eco.tcl
	$$(STAGE_ENV_$(1)) ECO_PASS=shift SDC=constraints/$(1).shift.sdc $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/5_2_eco_shift.log flow/eco.tcl
	$$(STAGE_ENV_$(1)) ECO_PASS=check $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/5_2_eco_check.log flow/eco.tcl

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v &: build/$(1)/5_2_eco.odb flow/finish.tcl
	$$(STAGE_ENV_$(1)) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/6_final.log flow/finish.tcl

build/$(1)/6_final.gds: build/$(1)/6_final.def flow/merge_gds.py $$(GDS_BLOCKS_$(1))
	$$(PYTHON_EXE) flow/merge_gds.py $(1) build/$(1)/6_final.def $$@ $$(GDS_BLOCKS_$(1))

doc/img/$(1)_routed.png: build/$(1)/6_final.def flow/image.tcl flow/$(1)/settings.tcl
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) OUT=build/$(1) DEF=build/$(1)/6_final.def PNG=$$@ PARTITION_VIEWS=$(VIEWS) \
		$$(OPENROAD) -threads $$(THREADS) -exit -no_splash -log build/$(1)/logs/image.log flow/image.tcl

.PHONY: $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final check-floorplan-$(1)
$(1)-floorplan: build/$(1)/1_floorplan.odb
$(1)-pdn: build/$(1)/2_pdn.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_2_eco.odb
$(1)-final: build/$(1)/6_final.gds

check-floorplan-$(1): build/$(1)/3_place.odb
	LEVEL=$(1) DEF=build/$(1)/3_place.def PARTITION_VIEWS=$(VIEWS) \
		$$(OPENROAD) -exit -no_splash checks/floorplan_check.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# PARTITION VIEWS
# The top reads the partition as a LEF abstract and one Liberty file per corner. Each corner is
# written in a session of its own, because a session with several corners mixes their delays,
# and from constraints without a driving cell, which would be counted into every arc.
$(VIEWS)/views.sdc: $(SDC_fde_link)
	mkdir -p $(VIEWS)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $< > $@

$(VIEWS)/fde_link.lef: build/fde_link/6_final.odb flow/abstract.tcl $(VIEWS)/views.sdc
	LEVEL=fde_link OUT=build/fde_link VIEWS=$(VIEWS) CORNER=slow WRITE_LEF=1 \
		$(PNR) -threads $(THREADS) -exit -no_splash -log build/fde_link/logs/abstract_slow.log flow/abstract.tcl

$(VIEWS)/fde_link_slow.lib: $(VIEWS)/fde_link.lef

$(VIEWS)/fde_link_typ.lib $(VIEWS)/fde_link_fast.lib: $(VIEWS)/fde_link_%.lib: build/fde_link/6_final.odb flow/abstract.tcl $(VIEWS)/views.sdc
	LEVEL=fde_link OUT=build/fde_link VIEWS=$(VIEWS) CORNER=$* \
		$(PNR) -threads $(THREADS) -exit -no_splash -log build/fde_link/logs/abstract_$*.log flow/abstract.tcl

build/fde_top/1_floorplan.odb: $(VIEWS)/fde_link.lef $(foreach corner,$(CORNERS),$(VIEWS)/fde_link_$(corner).lib)

.PHONY: fde_link-abstract
fde_link-abstract: $(VIEWS)/fde_link.lef $(foreach corner,$(CORNERS),$(VIEWS)/fde_link_$(corner).lib)

# The top's GDS takes the partition's drawn layout, with its abstract for the placement.
GDS_BLOCKS_fde_top := $(VIEWS)/fde_link.lef build/fde_link/6_final.gds

# SUMMARY TARGETS
place: $(foreach level,$(LEVELS),build/$(level)/3_place.odb)
route: $(foreach level,$(LEVELS),build/$(level)/5_route.odb)
final: $(foreach level,$(LEVELS),build/$(level)/6_final.gds)
images: $(foreach level,$(LEVELS),doc/img/$(level)_routed.png)
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# The check must fail on this layout, which breaks several of its rules on purpose.
BAD_FLOORPLAN := tests/cases/floorplan_bad

$(BAD_FLOORPLAN)/floorplan_bad.def: $(BAD_FLOORPLAN)/make_bad.tcl $(BAD_FLOORPLAN)/bad.v flow/tracks.tcl
	$(OPENROAD) -exit -no_splash $(BAD_FLOORPLAN)/make_bad.tcl

check-floorplan-bad: $(BAD_FLOORPLAN)/floorplan_bad.def build/fde_top/3_place.odb
	mkdir -p build/tests
	if LEVEL=fde_link DEF=$< $(OPENROAD) -exit -no_splash checks/floorplan_check.tcl \
		> build/tests/floorplan_bad.log 2>&1; then \
		cat build/tests/floorplan_bad.log; echo "floorplan check passed a bad layout"; exit 1; fi
	grep -E '^(PASS|FAIL)' build/tests/floorplan_bad.log
	for item in keep_outs pin_sides macro_orientation scan_chains; do \
		grep -q "^FAIL $$item:" build/tests/floorplan_bad.log || { echo "bad $$item not caught"; exit 1; }; done
	if LEVEL=fde_top DEF=build/fde_top/3_place.def SETTINGS=$(BAD_FLOORPLAN)/top_settings.tcl PENDING=/dev/null \
		PARTITION_VIEWS=$(VIEWS) \
		$(OPENROAD) -exit -no_splash checks/floorplan_check.tcl > build/tests/floorplan_bad_top.log 2>&1; then \
		cat build/tests/floorplan_bad_top.log; echo "floorplan check passed bad top settings"; exit 1; fi
	grep -E '^(PASS|FAIL)' build/tests/floorplan_bad_top.log
	for item in channels l_area notch_share; do \
		grep -q "^FAIL $$item:" build/tests/floorplan_bad_top.log || { echo "bad $$item not caught"; exit 1; }; done

clean-layout:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/[0-9]_*.* build/$(level)/logs) $(VIEWS)
