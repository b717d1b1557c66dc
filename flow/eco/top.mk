# TOP WITH THE ECO PARTITION
# The ECO changes nothing at the top's own level, so its routed database stays the release
# database. Its GDS takes the partition's ECO layout, and its sign-off reads the partition's views
# written again from the ECO database.
ECO_VIEWS := $(ECO_OUT)/fde_link/abstract

$(ECO_OUT)/fde_top/6_final.gds: build/fde_top/6_final.def flow/merge_gds.py $(ECO_VIEWS)/fde_link.lef \
		$(ECO_OUT)/fde_link/6_final.gds
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/merge_gds.py fde_top build/fde_top/6_final.def $@ $(ECO_VIEWS)/fde_link.lef \
		$(ECO_OUT)/fde_link/6_final.gds

.PHONY: eco-top eco
eco-top: $(ECO_OUT)/fde_top/6_final.gds
eco: eco-link eco-link-abstract eco-top

# OWN CHECKS ON THE ECO
# The same checks and reports, on the ECO partition and the patched RTL, each in a folder of its
# own. The floorplan check reads the placed release databases, which the ECO keeps.
ECO_CHECK_VARS := CHECK_DB_fde_link=$(ECO_OUT)/fde_link/6_final.odb CHECK_VIEWS=$(ECO_VIEWS) \
	CHECKS_OUT=$(ECO_OUT)/own/checks SIM_OUT=$(ECO_OUT)/own/sim SIM_NETLIST_fde_link=$(ECO_OUT)/fde_link/6_final.v \
	DESIGN_fde_link=fde_link_eco DESIGN_fde_top=fde_top_eco EQUIV_OUT=$(ECO_OUT)/own/equiv \
	SYNTH_DIR_fde_link=$(ECO_OUT)/fde_link REPORTS_OUT=$(ECO_OUT)/own/reports \
	LINK_SIGNOFF_RUN=build/signoff/fde_link-eco TOP_SIGNOFF_RUN=build/signoff/fde_top-eco

# HAND-OFF
# The release hands off the ECO: the partition's database and views, and the top's GDS with it.
# The top's database is the release's.
HANDOFF_DB_fde_link ?= $(ECO_OUT)/fde_link
HANDOFF_GDS_fde_top ?= $(ECO_OUT)/fde_top/6_final.gds
HANDOFF_VIEWS ?= $(ECO_VIEWS)

# BENCH SWEEPS
# The full reset sweep and the RTD case at bit offset 0 on the patched RTL, and the sample sweep
# and the RTD case on the release RTL, where each must fail.
ECO_BENCH_VARS = BENCH_DIR=$(ECO_OUT)/tb BENCH_RTL="$(filter-out %/fde_pkg.sv,$(filter %.sv,$(ECO_RTL)))"

.PHONY: bench-sweeps
bench-sweeps: eco-rtl
	status=0; \
	$(MAKE) -f tb/bench.mk reset-sweep rtd-offset0 $(ECO_BENCH_VARS) || status=1; \
	$(MAKE) -f tb/bench.mk reset-sweep-bad rtd-offset0-bad BENCH_DIR=build/tb || status=1; \
	exit $$status
