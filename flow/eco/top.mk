# TOP WITH THE ECO PARTITION
# An ECO of the partition changes nothing at the top's own level, so the top's routed database
# stays the release database. Its GDS takes the partition's ECO layout, and its sign-off reads the
# partition's views written again from the ECO database. Nothing here is built without a patch
# in eco/.
ifneq ($(ECO_PATCHES),)
ECO_VIEWS := $(ECO_OUT)/fde_link/abstract

$(ECO_OUT)/fde_top/6_final.gds: build/fde_top/6_final.def flow/merge_gds.py $(ECO_VIEWS)/fde_link.lef \
		$(ECO_OUT)/fde_link/6_final.gds
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/merge_gds.py fde_top build/fde_top/6_final.def $@ $(ECO_VIEWS)/fde_link.lef \
		$(ECO_OUT)/fde_link/6_final.gds

.PHONY: eco-top eco
eco-top: $(ECO_OUT)/fde_top/6_final.gds
eco: eco-link eco-link-abstract eco-top

# OWN CHECKS ON AN ECO
# The same checks and reports, on the ECO partition and the patched RTL, each in a folder of its
# own: make -k $(SIGNOFF_CHECKS) $(ECO_CHECK_VARS). The floorplan check reads the placed release
# databases, which an ECO keeps. The sign-off runs are those of the ECO's own configurations.
ECO_CHECK_VARS := CHECK_DB_fde_link=$(ECO_OUT)/fde_link/6_final.odb CHECK_VIEWS=$(ECO_VIEWS) \
	CHECKS_OUT=$(ECO_OUT)/own/checks SIM_OUT=$(ECO_OUT)/own/sim SIM_NETLIST_fde_link=$(ECO_OUT)/fde_link/6_final.v \
	DESIGN_fde_link=fde_link_eco DESIGN_fde_top=fde_top_eco EQUIV_OUT=$(ECO_OUT)/own/equiv \
	SYNTH_DIR_fde_link=$(ECO_OUT)/fde_link REPORTS_OUT=$(ECO_OUT)/own/reports \
	LINK_SIGNOFF_RUN=build/signoff/fde_link-eco TOP_SIGNOFF_RUN=build/signoff/fde_top-eco

# HAND-OFF OF AN ECO
# The partition's ECO database and views, and the top's GDS with them; the top's database is the
# release's: make handoff $(ECO_HANDOFF_VARS).
ECO_HANDOFF_VARS := HANDOFF_DB_fde_link=$(ECO_OUT)/fde_link HANDOFF_GDS_fde_top=$(ECO_OUT)/fde_top/6_final.gds \
	HANDOFF_VIEWS=$(ECO_VIEWS)
endif
