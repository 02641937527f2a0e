# ECO of the routed top: PORT_ENABLE resets to 0. The base top's final database is the start,
# and the partitions' views and GDS are the base's own files.

ifndef pnr_stage
include tools/pnr.mk
endif

eco_build := build/xbar_core_eco
eco_base := build/xbar_core/final
eco_env := BUILD_DIR=$(eco_build) SDC_FILE=constraints/xbar_core.func.sdc \
    SHIFT_SDC_FILE=constraints/xbar_core.shift.sdc PARTITION_VIEWS=$(PARTITION_VIEWS) \
    BASE_DATABASE=$(eco_base)/xbar_core.odb BASE_SPEF=$(eco_base)/xbar_core.spef

.PHONY: eco-layout-xbar_core final-xbar_core_eco
eco-layout-xbar_core: $(eco_build)/final/xbar_core.def
final-xbar_core_eco: $(eco_build)/final/xbar_core.gds $(eco_build)/final/xbar_core.png

# The database, netlist and parasitics are written with the DEF.
$(eco_build)/final/xbar_core.odb: $(eco_build)/final/xbar_core.def

$(eco_build)/final/xbar_core.def: $(eco_base)/xbar_core.def flow/eco/port_enable_reset.tcl \
		$(core_timing_views) $(core_scripts)
	mkdir -p $(eco_build)/eco $(@D)
	$(eco_env) $(call pnr_stage,flow/eco/port_enable_reset.tcl,$(eco_build)/eco/eco.log)

$(eco_build)/final/xbar_core.gds: $(eco_build)/final/xbar_core.def $(PARTITION_GDS) scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(KIT_LEFS) $(abspath $(PARTITION_VIEWS)/xbar_group.lef)) \
		$(addprefix --gds ,$(KIT_GDS) $(abspath $(PARTITION_GDS))) --allow-empty 'fakeregfile_.*' --out $@ \
		> $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log

$(eco_build)/final/xbar_core.png: $(eco_build)/final/xbar_core.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS=$(PARTITION_VIEWS)/xbar_group.lef \
		$(OPENROAD) -no_splash -exit flow/common/image.tcl > $(@D)/image.log 2>&1

# Timing views of the ECO'd top for chip integration, one corner a session
.PHONY: views-xbar_core_eco
views-xbar_core_eco: $(foreach corner,$(CORE_VIEW_CORNERS),$(eco_build)/views/xbar_core_$(corner).lib)

$(eco_build)/views/xbar_core_%.lib: $(eco_build)/final/xbar_core.def $(PARTITION_VIEWS)/xbar_group_%.lib \
		flow/xbar_core/views.tcl $(core_scripts)
	mkdir -p $(@D)
	CORNER=$* $(eco_env) $(call pnr_stage,flow/xbar_core/views.tcl,$(@D)/views_$*.log)

# Own checks, scan shift and the four-state run on the ECO'd top
# The ECO's build holds only its final stage, so the checks are pointed at it.
.PHONY: own-checks-eco scan-shift-eco xstate-eco
own-checks-eco:
	$(MAKE) --no-print-directory own-checks CHECK_CORE_BUILD=$(eco_build) CHECK_CORE_STAGE=final \
	    CHECK_SIGNOFF_xbar_core=build/signoff/xbar_core_eco

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift-xbar_core SCAN_NETLIST_xbar_core=$(eco_build)/final/xbar_core.v \
	    SCAN_OUT=build/scan_eco

xstate-eco: eco-sources
	$(MAKE) --no-print-directory xstate XSTATE_RTL_DIR=$(ECO_SRC)/rtl XSTATE_OUT=build/xstate_eco
