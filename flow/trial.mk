# FLOORPLAN TRIALS
# A trial builds both levels up to global routing with settings of its own, in its own folder, so
# that the released flow stays the default. flow/trials/NAME/LEVEL.tcl changes the settings of a
# level; a level without such a file is built with its released settings. The top reads the
# trial partition's abstract, written from its globally routed database, with the released
# partition's timing views, because the trial leaves the partition's logic as it is.
#
#   make trial TRIAL=NAME
TRIAL ?=
TRIAL_DIR := build/trial/$(TRIAL)
TRIAL_VIEWS := $(TRIAL_DIR)/views
TRIAL_STAGES := 1_floorplan 2_pdn 3_place 4_cts 5_1_grt

# The edges of the bank field in arrangement A: its north edge with the column beside the
# partitions, the gap between the bank rows and the field's west edge.
TRIAL_CUTS ?= field_north {y 1456.25 1530.24 2605.44} rows_gap {y 740 1530.24 2605.44} \
	field_west {x 1643.04 0 1456.25}

trial_settings = $(wildcard flow/trials/$(TRIAL)/$(1).tcl)
trial_env = LEVEL=$(1) OUT=$(TRIAL_DIR)/$(1) NETLIST=build/$(1)/synth.v SDC=constraints/$(1).func.sdc \
	PNR_HOOKS=$(PNR_HOOKS) $(if $(call trial_settings,$(1)),TRIAL_SETTINGS=$(call trial_settings,$(1)))

# $(1) level, $(2) partition views
define trial_rules
$(TRIAL_DIR)/$(1)/1_floorplan.odb: build/$(1)/synth.v flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl \
		flow/$(1)/pins.tcl $(call trial_settings,$(1)) $(3)
	mkdir -p $(TRIAL_DIR)/$(1)/logs
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/1_floorplan.log flow/$(1)/floorplan.tcl

$(TRIAL_DIR)/$(1)/2_pdn.odb: $(TRIAL_DIR)/$(1)/1_floorplan.odb flow/$(1)/pdn.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/2_pdn.log flow/$(1)/pdn.tcl

$(TRIAL_DIR)/$(1)/3_place.odb: $(TRIAL_DIR)/$(1)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/3_place.log flow/place.tcl

$(TRIAL_DIR)/$(1)/4_cts.odb: $(TRIAL_DIR)/$(1)/3_place.odb flow/cts.tcl flow/shift_hold.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/4_cts.log flow/cts.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) SDC=constraints/$(1).shift.sdc $$(PNR) -threads $$(THREADS) \
		-exit -no_splash -log $(TRIAL_DIR)/$(1)/logs/4_cts_shift.log flow/shift_hold.tcl

$(TRIAL_DIR)/$(1)/5_1_grt.odb: $(TRIAL_DIR)/$(1)/4_cts.odb flow/global_route.tcl flow/edge_diodes.tcl
	-$(call trial_env,$(1)) PARTITION_VIEWS=$(2) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/5_1_grt.log flow/global_route.tcl
	test -f $$@

$(TRIAL_DIR)/$(1)/5_route.odb: $(TRIAL_DIR)/$(1)/5_1_grt.odb flow/route.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/5_route.log flow/route.tcl

# A trial that routes can go on through the post-route ECO stage to its final database.
$(TRIAL_DIR)/$(1)/5_2_eco.odb: $(TRIAL_DIR)/$(1)/5_route.odb flow/eco.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) ECO_PASS=func $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/5_2_eco_func.log flow/eco.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) ECO_PASS=shift SDC=constraints/$(1).shift.sdc $$(PNR) \
		-threads $$(THREADS) -exit -no_splash -log $(TRIAL_DIR)/$(1)/logs/5_2_eco_shift.log flow/eco.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) ECO_PASS=check $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/5_2_eco_check.log flow/eco.tcl

$(TRIAL_DIR)/$(1)/6_final.odb: $(TRIAL_DIR)/$(1)/5_2_eco.odb flow/finish.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/6_final.log flow/finish.tcl

# The placement picture and the global router's congestion report drawn over the macros.
$(TRIAL_DIR)/$(1)/place.png: $(TRIAL_DIR)/$(1)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(call trial_env,$(1)) DEF=$(TRIAL_DIR)/$(1)/3_place.def PNG=$$@ \
		PARTITION_VIEWS=$(2) $$(OPENROAD) -threads $$(THREADS) -exit -no_splash \
		-log $(TRIAL_DIR)/$(1)/logs/image.log flow/image.tcl

$(TRIAL_DIR)/$(1)/congestion.png: $(TRIAL_DIR)/$(1)/4_cts.odb flow/congestion_map.py
	test -f $(TRIAL_DIR)/$(1)/5_1_grt_congestion.rpt
	$$(PYTHON_EXE) flow/congestion_map.py $(TRIAL_DIR)/$(1)/4_cts.def $(TRIAL_DIR)/$(1)/5_1_grt_congestion.rpt $$@ \
		$(2)/fde_link.lef $(kit_libs)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Signal nets that must cross each cut of TRIAL_CUTS, from the placed database.
$(TRIAL_DIR)/$(1)/cuts.txt: $(TRIAL_DIR)/$(1)/3_place.odb flow/cut_demand.tcl
	$(call trial_env,$(1)) PARTITION_VIEWS=$(2) DB=$(TRIAL_DIR)/$(1)/3_place.odb CUTS="$$(TRIAL_CUTS)" \
		$$(PNR) -threads 4 -exit -no_splash flow/cut_demand.tcl | grep ' nets$$$$' > $$@
	cat $$@
endef

# The partition's abstract from the trial's globally routed database, with the released timing views.
ifneq ($(call trial_settings,fde_link),)
$(eval $(call trial_rules,fde_link,$(VIEWS),))
$(TRIAL_VIEWS)/fde_link.lef: $(TRIAL_DIR)/fde_link/5_1_grt.odb flow/abstract.tcl
	mkdir -p $(TRIAL_VIEWS)
	cp $(VIEWS)/views.sdc $(foreach corner,$(CORNERS),$(VIEWS)/fde_link_$(corner).lib) $(TRIAL_VIEWS)/
	$(call trial_env,fde_link) VIEWS=$(TRIAL_VIEWS) CORNER=slow WRITE_LEF=1 ABSTRACT_STAGE=5_1_grt \
		LEF_ONLY=1 $(PNR) -threads $(THREADS) -exit -no_splash -log $(TRIAL_DIR)/fde_link/logs/abstract.log \
		flow/abstract.tcl
TRIAL_TOP_VIEWS := $(TRIAL_VIEWS)
TRIAL_LINK := $(TRIAL_DIR)/fde_link/5_1_grt.odb
else
TRIAL_TOP_VIEWS := $(VIEWS)
TRIAL_LINK :=
endif
$(eval $(call trial_rules,fde_top,$(TRIAL_TOP_VIEWS),$(if $(TRIAL_LINK),$(TRIAL_VIEWS)/fde_link.lef)))

.PHONY: trial trial-check
# The floorplan check on each placed level of the trial, with no pending list.
trial-check:
	status=0; for level in $(if $(TRIAL_LINK),fde_link) fde_top; do \
		views=$(if $(TRIAL_LINK),$(TRIAL_VIEWS),$(VIEWS)); \
		settings=$$(ls flow/trials/$(TRIAL)/$$level.tcl 2>/dev/null); \
		env LEVEL=$$level DEF=$(TRIAL_DIR)/$$level/3_place.def PARTITION_VIEWS=$$views PENDING=/dev/null \
			$${settings:+TRIAL_SETTINGS=$$settings} $(OPENROAD) -exit -no_splash checks/floorplan_check.tcl \
			> $(TRIAL_DIR)/$$level/floorplan_check.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)|passed' $(TRIAL_DIR)/$$level/floorplan_check.log; done; exit $$status

trial:
	@test -n "$(TRIAL)" && test -d flow/trials/$(TRIAL) || { echo "TRIAL must name a folder in flow/trials"; exit 1; }
	$(MAKE) $(TRIAL_LINK) $(TRIAL_DIR)/fde_top/5_1_grt.odb
