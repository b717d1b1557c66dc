# HAND-OFF
# Every view that chip integration takes, one folder per level, with a manifest. The partition's
# LEF and Liberty are copied from the views that the top's layout and sign-off read, and are never
# written a second time.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
TOP_VIEWS := $(HANDOFF_WORK)/fde_top

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.odb .gds .lef .v _pg.v \
	$(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
handoff_copy = mkdir -p $(@D) && cp $< $@

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	$(PYTHON_EXE) flow/handoff_manifest.py $(HANDOFF) $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# LAYOUT, NETLISTS AND CONSTRAINTS
# The final stage writes the netlist with supplies beside the one without. Each mode's SDC is the
# committed file that every stage and sign-off read.
define handoff_rules
build/$(1)/6_final_pg.v: build/$(1)/6_final.odb

$(HANDOFF)/$(1)/$(1).odb: build/$(1)/6_final.odb
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/6_final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: build/$(1)/6_final.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_pg.v: build/$(1)/6_final_pg.v
	$$(handoff_copy)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc): $(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	$$(handoff_copy)

# PARASITICS
# The platform gives one set of extraction rules, without corner models, so the slow and fast files
# are copies of the typical extraction.
$(HANDOFF)/$(1)/$(1)_typ.spef: build/$(1)/6_final.odb flow/parasitics.tcl
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/logs
	LEVEL=$(1) OUT=build/$(1) SPEF=$$@ $$(PNR) -threads $$(THREADS) -exit -no_splash \
		-log $(HANDOFF_WORK)/logs/$(1)_parasitics.log flow/parasitics.tcl

$(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef: $(HANDOFF)/$(1)/$(1)_typ.spef
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# PARTITION VIEWS
$(HANDOFF)/fde_link/fde_link.lef: $(VIEWS)/fde_link.lef
	$(handoff_copy)

$(foreach corner,$(CORNERS),$(HANDOFF)/fde_link/fde_link_$(corner).lib): $(HANDOFF)/fde_link/fde_link_%.lib: \
		$(VIEWS)/fde_link_%.lib
	$(handoff_copy)

# TOP VIEWS
# Written as the partition's are, one session per corner and from constraints without a driving
# cell. Each corner's model reads the partition's Liberty of the same corner.
$(TOP_VIEWS)/views.sdc: constraints/fde_top.func.sdc
	mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $< > $@

$(TOP_VIEWS)/fde_top.lef: build/fde_top/6_final.odb flow/abstract.tcl $(TOP_VIEWS)/views.sdc $(VIEWS)/fde_link_slow.lib
	mkdir -p $(HANDOFF_WORK)/logs
	LEVEL=fde_top OUT=build/fde_top VIEWS=$(TOP_VIEWS) PARTITION_VIEWS=$(VIEWS) CORNER=slow WRITE_LEF=1 \
		$(PNR) -threads $(THREADS) -exit -no_splash -log $(HANDOFF_WORK)/logs/fde_top_abstract_slow.log flow/abstract.tcl

$(TOP_VIEWS)/fde_top_slow.lib: $(TOP_VIEWS)/fde_top.lef

$(TOP_VIEWS)/fde_top_typ.lib $(TOP_VIEWS)/fde_top_fast.lib: $(TOP_VIEWS)/fde_top_%.lib: build/fde_top/6_final.odb \
		flow/abstract.tcl $(TOP_VIEWS)/views.sdc $(VIEWS)/fde_link_%.lib
	mkdir -p $(HANDOFF_WORK)/logs
	LEVEL=fde_top OUT=build/fde_top VIEWS=$(TOP_VIEWS) PARTITION_VIEWS=$(VIEWS) CORNER=$* \
		$(PNR) -threads $(THREADS) -exit -no_splash -log $(HANDOFF_WORK)/logs/fde_top_abstract_$*.log flow/abstract.tcl

$(HANDOFF)/fde_top/fde_top.lef: $(TOP_VIEWS)/fde_top.lef
	$(handoff_copy)

$(foreach corner,$(CORNERS),$(HANDOFF)/fde_top/fde_top_$(corner).lib): $(HANDOFF)/fde_top/fde_top_%.lib: \
		$(TOP_VIEWS)/fde_top_%.lib
	$(handoff_copy)
