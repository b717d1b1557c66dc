# FUNCTIONAL ECO
# A change to a frozen routed database: the RTL of the release stays as it is, a patch in eco/
# states the change, and the partition's routed database is edited by script (flow/eco/edit.tcl)
# rather than laid out again. Release 1.1 was built so (commit 4483553), with sign-off
# configurations of its own for the ECO levels, which bound the change and list the frozen cells;
# the next ECO writes its own. With no patch in eco/ there is no ECO, and its targets stop with a
# message rather than build anything. Release 2.0 took 1.1's two patches into rtl/.
ECO_OUT := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TARGETS := eco eco-rtl eco-link eco-link-abstract eco-top

ifeq ($(ECO_PATCHES),)
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "no patch in eco/: there is no ECO to build"; exit 1
else

# PATCHED RTL
# The released RTL stays as it is. A copy of it takes every patch in eco/, in name order.
ECO_RTL := $(patsubst rtl/%,$(ECO_OUT)/src/rtl/%,$(wildcard rtl/*))

$(ECO_RTL) &: $(wildcard rtl/*) $(ECO_PATCHES)
	rm -rf $(ECO_OUT)/src
	mkdir -p $(ECO_OUT)/src/rtl
	cp rtl/* $(ECO_OUT)/src/rtl/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_OUT)/src < $$patch || exit 1; done

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)

# LINK PARTITION
# The edit starts from the released routed database and writes the routed checkpoint that the
# flow's own repair stage and finish then take, each in the ECO's folder.
ECO_LINK := $(ECO_OUT)/fde_link
ECO_LINK_ENV = LEVEL=fde_link OUT=$(ECO_LINK) NETLIST=$(ECO_LINK)/synth.v SDC=constraints/fde_link.func.sdc \
	PARTITION_VIEWS=$(VIEWS) PNR_HOOKS=$(PNR_HOOKS) START_DB=build/fde_link/6_final.odb \
	RELEASE_NETLIST=build/fde_link/synth.v
ECO_LINK_VIEWS := $(ECO_LINK)/abstract

$(ECO_LINK)/5_route.odb $(ECO_LINK)/scan_chains.txt &: $(ECO_LINK)/synth.v build/fde_link/6_final.odb build/fde_link/synth.v \
		build/fde_link/scan_chains.txt flow/common.tcl flow/fde_link/settings.tcl flow/eco/edit.tcl flow/eco/procs.tcl \
		flow/eco/fde_link.tcl
	mkdir -p $(ECO_LINK)/logs
	$(ECO_LINK_ENV) $(PNR) -threads $(THREADS) -exit -no_splash \
		-log $(ECO_LINK)/logs/5_route_edit.log flow/eco/edit.tcl

$(ECO_LINK)/5_2_eco.odb: $(ECO_LINK)/5_route.odb flow/eco.tcl constraints/fde_link.shift.sdc \
		$(wildcard tools/hooks/eco.tcl)
	$(ECO_LINK_ENV) ECO_PASS=func $(PNR) -threads $(THREADS) -exit -no_splash \
		-log $(ECO_LINK)/logs/5_2_eco_func.log flow/eco.tcl
	$(ECO_LINK_ENV) ECO_PASS=shift SDC=constraints/fde_link.shift.sdc $(PNR) -threads $(THREADS) -exit -no_splash \
		-log $(ECO_LINK)/logs/5_2_eco_shift.log flow/eco.tcl
	$(ECO_LINK_ENV) ECO_PASS=check $(PNR) -threads $(THREADS) -exit -no_splash \
		-log $(ECO_LINK)/logs/5_2_eco_check.log flow/eco.tcl

$(ECO_LINK)/6_final.odb $(ECO_LINK)/6_final.def $(ECO_LINK)/6_final.v &: $(ECO_LINK)/5_2_eco.odb flow/finish.tcl
	$(ECO_LINK_ENV) $(PNR) -threads $(THREADS) -exit -no_splash \
		-log $(ECO_LINK)/logs/6_final.log flow/finish.tcl

$(ECO_LINK)/6_final.gds: $(ECO_LINK)/6_final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py fde_link $(ECO_LINK)/6_final.def $@

$(ECO_LINK)/eco_changes.rpt: $(ECO_LINK)/6_final.odb flow/eco/report.tcl flow/eco/procs.tcl
	$(ECO_LINK_ENV) $(PNR) -threads $(THREADS) -exit -no_splash \
		-log $(ECO_LINK)/logs/eco_changes.log flow/eco/report.tcl

# PARTITION VIEWS
# As for the release, one session for each corner, from constraints without a driving cell.
$(ECO_LINK_VIEWS)/views.sdc: constraints/fde_link.func.sdc
	mkdir -p $(ECO_LINK_VIEWS)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $< > $@

$(ECO_LINK_VIEWS)/fde_link.lef: $(ECO_LINK)/6_final.odb flow/abstract.tcl $(ECO_LINK_VIEWS)/views.sdc
	LEVEL=fde_link OUT=$(ECO_LINK) VIEWS=$(ECO_LINK_VIEWS) CORNER=slow WRITE_LEF=1 \
		$(PNR) -threads $(THREADS) -exit -no_splash -log $(ECO_LINK)/logs/abstract_slow.log flow/abstract.tcl

$(ECO_LINK_VIEWS)/fde_link_slow.lib: $(ECO_LINK_VIEWS)/fde_link.lef

$(ECO_LINK_VIEWS)/fde_link_typ.lib $(ECO_LINK_VIEWS)/fde_link_fast.lib: $(ECO_LINK_VIEWS)/fde_link_%.lib: \
		$(ECO_LINK)/6_final.odb flow/abstract.tcl $(ECO_LINK_VIEWS)/views.sdc
	LEVEL=fde_link OUT=$(ECO_LINK) VIEWS=$(ECO_LINK_VIEWS) CORNER=$* \
		$(PNR) -threads $(THREADS) -exit -no_splash -log $(ECO_LINK)/logs/abstract_$*.log flow/abstract.tcl

.PHONY: eco-link eco-link-abstract
eco-link: $(ECO_LINK)/6_final.gds $(ECO_LINK)/eco_changes.rpt
	sed -n '1,10p' $(ECO_LINK)/eco_changes.rpt

eco-link-abstract: $(ECO_LINK_VIEWS)/fde_link.lef $(foreach corner,$(CORNERS),$(ECO_LINK_VIEWS)/fde_link_$(corner).lib)

endif
