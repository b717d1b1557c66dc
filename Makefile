include tools/tools.mk

THREADS ?= 8
LEVELS := fde_link fde_top
CORNERS := slow typ fast
VIEWS := build/fde_link/abstract
PNR_HOOKS ?= tools/hooks

.PHONY: all ci place route images check-floorplan check-floorplan-bad clean-layout
all: place

# CONTINUOUS INTEGRATION
# The bench at both levels, the flow through placement at full size, the early sign-off of
# each placed level and the floorplan check, with its run on a bad layout.
SIGNOFF := signoff
CI_OUT := build/ci
CI_TARGETS += tools-present ci-bench check-floorplan-bad check-floorplan ci-early
ci: $(CI_TARGETS)

.PHONY: ci-bench ci-early
ci-bench:
	$(SIGNOFF) run signoff/fde_link.toml --only lock,design,bench --out $(CI_OUT)/fde_link
	$(SIGNOFF) run signoff/fde_top.toml --only lock,design,bench --out $(CI_OUT)/fde_top

ci-early: place
	$(SIGNOFF) run signoff/fde_link.toml --early build/fde_link/3_place.def --out $(CI_OUT)/fde_link.early
	$(SIGNOFF) run signoff/fde_top.toml --early build/fde_top/3_place.def --out $(CI_OUT)/fde_top.early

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

build/$(1)/4_cts.odb: build/$(1)/3_place.odb flow/cts.tcl $$(wildcard tools/hooks/cts.tcl)
	$$(STAGE_ENV_$(1)) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/4_cts.log flow/cts.tcl

build/$(1)/5_route.odb: build/$(1)/4_cts.odb flow/route.tcl
	$$(STAGE_ENV_$(1)) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log build/$(1)/logs/5_route.log flow/route.tcl

doc/img/$(1)_placed.png: build/$(1)/3_place.odb flow/image.tcl
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) OUT=build/$(1) DEF=build/$(1)/3_place.def PNG=$$@ PARTITION_VIEWS=$(VIEWS) \
		$$(OPENROAD) -threads $$(THREADS) -exit -no_splash -log build/$(1)/logs/image.log flow/image.tcl

.PHONY: $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-route check-floorplan-$(1)
$(1)-floorplan: build/$(1)/1_floorplan.odb
$(1)-pdn: build/$(1)/2_pdn.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-cts: build/$(1)/4_cts.odb
$(1)-route: build/$(1)/5_route.odb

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

$(VIEWS)/fde_link.lef: build/fde_link/5_route.odb flow/abstract.tcl $(VIEWS)/views.sdc
	LEVEL=fde_link OUT=build/fde_link VIEWS=$(VIEWS) CORNER=slow WRITE_LEF=1 \
		$(PNR) -threads $(THREADS) -exit -no_splash -log build/fde_link/logs/abstract_slow.log flow/abstract.tcl

$(VIEWS)/fde_link_slow.lib: $(VIEWS)/fde_link.lef

$(VIEWS)/fde_link_typ.lib $(VIEWS)/fde_link_fast.lib: $(VIEWS)/fde_link_%.lib: build/fde_link/5_route.odb flow/abstract.tcl $(VIEWS)/views.sdc
	LEVEL=fde_link OUT=build/fde_link VIEWS=$(VIEWS) CORNER=$* \
		$(PNR) -threads $(THREADS) -exit -no_splash -log build/fde_link/logs/abstract_$*.log flow/abstract.tcl

build/fde_top/1_floorplan.odb: $(VIEWS)/fde_link.lef $(foreach corner,$(CORNERS),$(VIEWS)/fde_link_$(corner).lib)

.PHONY: fde_link-abstract
fde_link-abstract: $(VIEWS)/fde_link.lef $(foreach corner,$(CORNERS),$(VIEWS)/fde_link_$(corner).lib)

# SUMMARY TARGETS
place: $(foreach level,$(LEVELS),build/$(level)/3_place.odb)
route: $(foreach level,$(LEVELS),build/$(level)/5_route.odb)
images: $(foreach level,$(LEVELS),doc/img/$(level)_placed.png)
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# The check must fail on this layout, which breaks several of its rules on purpose.
BAD_FLOORPLAN := tests/cases/floorplan_bad

$(BAD_FLOORPLAN)/floorplan_bad.def: $(BAD_FLOORPLAN)/make_bad.tcl $(BAD_FLOORPLAN)/bad.v flow/tracks.tcl
	$(OPENROAD) -exit -no_splash $(BAD_FLOORPLAN)/make_bad.tcl

check-floorplan-bad: $(BAD_FLOORPLAN)/floorplan_bad.def
	mkdir -p build/tests
	if LEVEL=fde_link DEF=$< $(OPENROAD) -exit -no_splash checks/floorplan_check.tcl \
		> build/tests/floorplan_bad.log 2>&1; then \
		cat build/tests/floorplan_bad.log; echo "floorplan check passed a bad layout"; exit 1; fi
	grep -E '^(PASS|FAIL)' build/tests/floorplan_bad.log
	for item in keep_outs pin_sides macro_orientation scan_chains; do \
		grep -q "^FAIL $$item:" build/tests/floorplan_bad.log || { echo "bad $$item not caught"; exit 1; }; done

clean-layout:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/[0-9]_*.* build/$(level)/logs) $(VIEWS)
