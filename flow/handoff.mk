# HAND-OFF
# Every view that chip integration takes, one folder per level, with a manifest. The partition's
# LEF and Liberty are copied from the views that the top's layout and sign-off read, and are never
# written a second time. The database folders and the partition's views can be pointed elsewhere,
# for an ECO's databases, and the top's GDS apart from its database, since an ECO of the partition
# changes the top's layout only in its GDS.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
HANDOFF_DB_fde_link ?= build/fde_link
HANDOFF_DB_fde_top ?= build/fde_top
HANDOFF_GDS_fde_link ?= $(HANDOFF_DB_fde_link)/6_final.gds
HANDOFF_GDS_fde_top ?= $(HANDOFF_DB_fde_top)/6_final.gds
HANDOFF_VIEWS ?= $(VIEWS)
TOP_VIEWS := $(HANDOFF_WORK)/fde_top

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.odb .gds .lef .v _pg.v \
	$(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),.$(mode).$(corner).sdc)))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
handoff_copy = mkdir -p $(@D) && cp $< $@

# The manifest is written only once the constraints and parasitics have passed their checks.
.PHONY: handoff
handoff: $(HANDOFF_FILES) handoff-check
	$(PYTHON_EXE) flow/handoff_manifest.py $(HANDOFF) $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# LAYOUT AND NETLISTS
# The final stage writes the netlist with supplies beside the one without.
define handoff_rules
$(HANDOFF_DB_$(1))/6_final_pg.v: $(HANDOFF_DB_$(1))/6_final.odb

$(HANDOFF)/$(1)/$(1).odb: $(HANDOFF_DB_$(1))/6_final.odb
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_DB_$(1))/6_final.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_pg.v: $(HANDOFF_DB_$(1))/6_final_pg.v
	$$(handoff_copy)

# PARASITICS
# One extraction with the kit's nominal rules, written at the nominal, maximum and minimum RC
# corners under the names of the typical, slow and fast corners.
$(addprefix $(HANDOFF)/$(1)/$(1)_,$(addsuffix .spef,$(CORNERS))) &: $(HANDOFF_DB_$(1))/6_final.def \
		flow/parasitics.tcl $(if $(filter fde_top,$(1)),$(HANDOFF_VIEWS)/fde_link.lef)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/logs
	LEVEL=$(1) OUT=$(HANDOFF_DB_$(1)) PARTITION_VIEWS=$(HANDOFF_VIEWS) SPEF_PREFIX=$(HANDOFF)/$(1)/$(1) \
		$$(OPENROAD) -threads $$(THREADS) -exit -no_splash -log $(HANDOFF_WORK)/logs/$(1)_parasitics.log \
		flow/parasitics.tcl > /dev/null
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# CONSTRAINTS
# Each mode's constraints as sign-off times the final database, one file per corner: the committed
# file read with the propagated clock tree and the corner's parasitics, and written back as plain
# SDC. A port budget that counts from the mean clock arrival names the register nearest that mean
# at the corner, which is why the files differ between corners.
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF_CHECKS)/$(1).$(2).committed.$(3).txt &: constraints/$(1).$(2).sdc \
		$(HANDOFF_DB_$(1))/6_final.def $(HANDOFF)/$(1)/$(1)_$(3).spef flow/handoff_sdc.tcl \
		$(if $(filter fde_top,$(1)),$(HANDOFF_VIEWS)/fde_link.lef $(HANDOFF_VIEWS)/fde_link_$(3).lib)
	mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_CHECKS)
	LEVEL=$(1) OUT=$(HANDOFF_DB_$(1)) PARTITION_VIEWS=$(HANDOFF_VIEWS) CORNER=$(3) SDC=$$< \
		SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc \
		SLACK=$(HANDOFF_CHECKS)/$(1).$(2).committed.$(3).txt $$(OPENROAD) -threads $$(THREADS) -exit -no_splash \
		-log $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_sdc.log flow/handoff_sdc.tcl > /dev/null
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS), \
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# PARTITION VIEWS
$(HANDOFF)/fde_link/fde_link.lef: $(HANDOFF_VIEWS)/fde_link.lef
	$(handoff_copy)

$(foreach corner,$(CORNERS),$(HANDOFF)/fde_link/fde_link_$(corner).lib): $(HANDOFF)/fde_link/fde_link_%.lib: \
		$(HANDOFF_VIEWS)/fde_link_%.lib
	$(handoff_copy)

# TOP VIEWS
# Written as the partition's are, one session per corner and from constraints without a driving
# cell. Each corner's model reads the partition's Liberty of the same corner.
$(TOP_VIEWS)/views.sdc: constraints/fde_top.func.sdc
	mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $< > $@

$(TOP_VIEWS)/fde_top.lef: $(HANDOFF_DB_fde_top)/6_final.odb flow/abstract.tcl $(TOP_VIEWS)/views.sdc \
		$(HANDOFF_VIEWS)/fde_link.lef $(HANDOFF_VIEWS)/fde_link_slow.lib
	mkdir -p $(HANDOFF_WORK)/logs
	LEVEL=fde_top OUT=$(HANDOFF_DB_fde_top) VIEWS=$(TOP_VIEWS) PARTITION_VIEWS=$(HANDOFF_VIEWS) CORNER=slow \
		WRITE_LEF=1 $(PNR) -threads $(THREADS) -exit -no_splash -log $(HANDOFF_WORK)/logs/fde_top_abstract_slow.log \
		flow/abstract.tcl

$(TOP_VIEWS)/fde_top_slow.lib: $(TOP_VIEWS)/fde_top.lef

$(TOP_VIEWS)/fde_top_typ.lib $(TOP_VIEWS)/fde_top_fast.lib: $(TOP_VIEWS)/fde_top_%.lib: \
		$(HANDOFF_DB_fde_top)/6_final.odb flow/abstract.tcl $(TOP_VIEWS)/views.sdc $(HANDOFF_VIEWS)/fde_link_%.lib
	mkdir -p $(HANDOFF_WORK)/logs
	LEVEL=fde_top OUT=$(HANDOFF_DB_fde_top) VIEWS=$(TOP_VIEWS) PARTITION_VIEWS=$(HANDOFF_VIEWS) CORNER=$* \
		$(PNR) -threads $(THREADS) -exit -no_splash -log $(HANDOFF_WORK)/logs/fde_top_abstract_$*.log \
		flow/abstract.tcl

$(HANDOFF)/fde_top/fde_top.lef: $(TOP_VIEWS)/fde_top.lef
	$(handoff_copy)

$(foreach corner,$(CORNERS),$(HANDOFF)/fde_top/fde_top_$(corner).lib): $(HANDOFF)/fde_top/fde_top_%.lib: \
		$(TOP_VIEWS)/fde_top_%.lib
	$(handoff_copy)

# CHECKS
# Each hand-off SDC must hold plain SDC only, and must give the worst setup and hold slack of the
# committed constraints within 1 ps when plain OpenSTA reads it alone, in a fresh session, with the
# hand-off netlist and SPEF of its corner. Each scaled SPEF must hold the nominal capacitance of
# every net times its factor, and say in its header which RC corner it is.
HANDOFF_STA := sta -no_init -no_splash -threads 1 -exit
HANDOFF_BAD := $(HANDOFF_WORK)/bad
spef_factor_slow := 1.12
spef_factor_fast := 0.88
spef_label_slow := max
spef_label_fast := min
handoff_sdc_handoff = $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc
handoff_sdc_bad = $(HANDOFF_BAD)/$(1).$(2).$(3).sdc

# $(1) level, $(2) mode, $(3) corner, $(4) handoff or bad
define handoff_slack_rule
$(HANDOFF_CHECKS)/$(1).$(2).$(4).$(3).txt: $(call handoff_sdc_$(4),$(1),$(2),$(3)) $(HANDOFF)/$(1)/$(1).v \
		$(HANDOFF)/$(1)/$(1)_$(3).spef checks/handoff_slack.tcl \
		$(if $(filter fde_top,$(1)),$(HANDOFF_VIEWS)/fde_link_$(3).lib)
	mkdir -p $(HANDOFF_CHECKS)
	LEVEL=$(1) OUT=$(HANDOFF_DB_$(1)) PARTITION_VIEWS=$(HANDOFF_VIEWS) CORNER=$(3) SDC=$$< \
		NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
		$$(HANDOFF_STA) checks/handoff_slack.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	grep '^SLACK' $$@.log > $$@
endef

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_check_rule
$(call handoff_slack_rule,$(1),$(2),$(3),handoff)

.PHONY: handoff-sdc-check-$(1)-$(2)-$(3)
handoff-sdc-check: handoff-sdc-check-$(1)-$(2)-$(3)
handoff-sdc-check-$(1)-$(2)-$(3): $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF_CHECKS)/$(1).$(2).committed.$(3).txt \
		$(HANDOFF_CHECKS)/$(1).$(2).handoff.$(3).txt checks/handoff_sdc.py
	@echo "$(1).$(2).$(3).sdc"
	$$(PYTHON_EXE) checks/handoff_sdc.py $$(filter-out checks/%,$$^)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS), \
	$(eval $(call handoff_sdc_check_rule,$(level),$(mode),$(corner))))))

# $(1) level, $(2) corner
define handoff_spef_check_rule
.PHONY: handoff-spef-check-$(1)-$(2)
handoff-spef-check: handoff-spef-check-$(1)-$(2)
handoff-spef-check-$(1)-$(2): $(HANDOFF)/$(1)/$(1)_typ.spef $(HANDOFF)/$(1)/$(1)_$(2).spef checks/handoff_spef.py
	@echo "$(1)_$(2).spef"
	$$(PYTHON_EXE) checks/handoff_spef.py $$(filter-out checks/%,$$^) $$(spef_factor_$(2)) $$(spef_label_$(2))
endef
$(foreach level,$(LEVELS),$(foreach corner,slow fast,$(eval $(call handoff_spef_check_rule,$(level),$(corner)))))

.PHONY: handoff-check handoff-check-bad handoff-sdc-check handoff-spef-check
handoff-check: handoff-sdc-check handoff-spef-check

# Both checks must fail on bad inputs, each on the item that the input breaks: the partition's
# functional SDC of the slow corner with the late input delay of serdes_rx_data[0] raised by 8 ns,
# the committed SDC, which sources the helper, and the nominal SPEF given as the maximum one.
HANDOFF_BAD_PORT := serdes_rx_data[0]

$(HANDOFF_BAD)/fde_link.func.slow.sdc: $(HANDOFF)/fde_link/fde_link.func.slow.sdc
	mkdir -p $(@D)
	awk -v port='{$(HANDOFF_BAD_PORT)}]' '!done && /^set_input_delay/ && / -max / && index($$0, port) { $$2 = sprintf("%.6f", $$2 + 8.0); done = 1 } { print }' $< > $@
	diff $< $@ | grep '^>' || { echo "no late input delay of $(HANDOFF_BAD_PORT) in $<"; exit 1; }

$(eval $(call handoff_slack_rule,fde_link,func,slow,bad))

# $(1) log name, $(2) command, $(3) pattern of the expected failure
define handoff_bad_run
	mkdir -p $(HANDOFF_BAD)
	if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then cat $(HANDOFF_BAD)/$(1).log; echo "$(1): check passed a bad input"; exit 1; fi
	grep -E '^FAIL' $(HANDOFF_BAD)/$(1).log
	grep -qE '$(3)' $(HANDOFF_BAD)/$(1).log || { cat $(HANDOFF_BAD)/$(1).log; echo "$(1): failed, but not on $(3)"; exit 1; }
endef

HANDOFF_COMMITTED_SLOW := $(HANDOFF_CHECKS)/fde_link.func.committed.slow.txt
handoff-check-bad: $(HANDOFF_BAD)/fde_link.func.slow.sdc $(HANDOFF_COMMITTED_SLOW) $(HANDOFF_CHECKS)/fde_link.func.bad.slow.txt \
		$(HANDOFF)/fde_link/fde_link_typ.spef checks/handoff_sdc.py checks/handoff_spef.py
	$(call handoff_bad_run,sdc_port_delay,$(PYTHON_EXE) checks/handoff_sdc.py $(HANDOFF_BAD)/fde_link.func.slow.sdc \
		$(HANDOFF_COMMITTED_SLOW) $(HANDOFF_CHECKS)/fde_link.func.bad.slow.txt,^FAIL slack/setup)
	$(call handoff_bad_run,sdc_committed,$(PYTHON_EXE) checks/handoff_sdc.py constraints/fde_link.func.sdc \
		$(HANDOFF_COMMITTED_SLOW) $(HANDOFF_COMMITTED_SLOW),^FAIL content/source)
	$(call handoff_bad_run,spef_nominal,$(PYTHON_EXE) checks/handoff_spef.py $(HANDOFF)/fde_link/fde_link_typ.spef \
		$(HANDOFF)/fde_link/fde_link_typ.spef 1.12 max,^FAIL ratio)
