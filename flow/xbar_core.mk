# Layout stages of the top level, on the partition's abstract and timing views

ifndef pnr_stage
include tools/pnr.mk
endif

THREADS ?= 4
OPENROAD ?= openroad
PARTITION_VIEWS ?= build/xbar_group/views
export FLOW_HOME

core_build := build/xbar_core
core_scripts := $(addprefix flow/,common/setup.tcl common/scan.tcl common/spares.tcl common/report.tcl common/clock.tcl \
    xbar_core/setup.tcl xbar_core/settings.tcl)
core_views := $(PARTITION_VIEWS)/xbar_group.lef $(PARTITION_VIEWS)/xbar_group_SS.lib
core_env := BUILD_DIR=$(core_build) SDC_FILE=constraints/xbar_core.func.sdc PARTITION_VIEWS=$(PARTITION_VIEWS)

.PHONY: floorplan-xbar_core place-xbar_core image-xbar_core
floorplan-xbar_core: $(core_build)/floorplan/xbar_core.odb
place-xbar_core: $(core_build)/place/xbar_core.odb
image-xbar_core: $(core_build)/place/xbar_core.png

$(core_build)/floorplan/xbar_core.odb: $(core_build)/synth/xbar_core.v constraints/xbar_core.func.sdc \
		$(core_views) flow/xbar_core/floorplan.tcl flow/xbar_core/pdn.tcl $(core_scripts)
	mkdir -p $(@D)
	$(core_env) $(call pnr_stage,flow/xbar_core/floorplan.tcl,$(@D)/floorplan.log)

$(core_build)/place/xbar_core.odb: $(core_build)/floorplan/xbar_core.odb flow/xbar_core/place.tcl $(core_scripts)
	mkdir -p $(@D)
	$(core_env) $(call pnr_stage,flow/xbar_core/place.tcl,$(@D)/place.log)

$(core_build)/place/xbar_core.png: $(core_build)/place/xbar_core.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(core_build)/place/xbar_core.def IMAGE_FILE=$@ \
		MACRO_LEFS=$(PARTITION_VIEWS)/xbar_group.lef \
		$(OPENROAD) -no_splash -exit flow/common/image.tcl > $(@D)/image.log 2>&1

# Clock tree, routing, fill and GDS of the top, timed in both modes at SS and FF
PARTITION_GDS ?= build/xbar_group/final/xbar_group.gds
core_modes_env := $(core_env) SHIFT_SDC_FILE=constraints/xbar_core.shift.sdc
core_timing_views := $(foreach corner,SS FF,$(PARTITION_VIEWS)/xbar_group_$(corner).lib) \
    $(PARTITION_VIEWS)/xbar_group_clock_arrivals.rpt $(PARTITION_VIEWS)/xbar_group_port_arrivals.rpt \
    $(PARTITION_VIEWS)/xbar_group_clock_arrivals_FF.rpt $(PARTITION_VIEWS)/xbar_group_port_arrivals_FF.rpt

.PHONY: cts-xbar_core route-xbar_core eco-xbar_core vt-xbar_core final-xbar_core
cts-xbar_core: $(core_build)/cts/xbar_core.odb
route-xbar_core: $(core_build)/route/xbar_core.odb
eco-xbar_core: $(core_build)/eco/xbar_core.odb
vt-xbar_core: $(core_build)/vt/xbar_core.odb
final-xbar_core: $(core_build)/final/xbar_core.gds $(core_build)/final/xbar_core.png

$(core_build)/cts/xbar_core.odb: $(core_build)/place/xbar_core.odb constraints/xbar_core.shift.sdc \
		$(core_timing_views) flow/xbar_core/cts.tcl flow/xbar_core/clock.tcl $(core_scripts)
	mkdir -p $(@D)
	$(core_modes_env) $(call pnr_stage,flow/xbar_core/cts.tcl,$(@D)/cts.log)

$(core_build)/route/xbar_core.odb: $(core_build)/cts/xbar_core.odb flow/xbar_core/route.tcl $(core_scripts)
	mkdir -p $(@D)
	$(core_modes_env) $(call pnr_stage,flow/xbar_core/route.tcl,$(@D)/route.log)

$(core_build)/eco/xbar_core.odb: $(core_build)/route/xbar_core.odb flow/xbar_core/eco.tcl flow/xbar_core/clock.tcl \
		flow/common/resize.tcl $(core_timing_views) $(core_scripts)
	mkdir -p $(@D)
	$(core_modes_env) $(call pnr_stage,flow/xbar_core/eco.tcl,$(@D)/eco.log)

$(core_build)/vt/xbar_core.odb: $(core_build)/eco/xbar_core.odb flow/xbar_core/vt.tcl flow/common/resize.tcl \
		$(core_timing_views) $(core_scripts)
	mkdir -p $(@D)
	$(core_modes_env) $(call pnr_stage,flow/xbar_core/vt.tcl,$(@D)/vt.log)

# The final database and netlist are written with the DEF.
$(core_build)/final/xbar_core.odb: $(core_build)/final/xbar_core.def

$(core_build)/final/xbar_core.def: $(core_build)/vt/xbar_core.odb flow/xbar_core/finish.tcl $(core_scripts)
	mkdir -p $(@D)
	$(core_modes_env) $(call pnr_stage,flow/xbar_core/finish.tcl,$(@D)/final.log)

# The partitions' GDS fills their cells, and the register files inside them stay empty. The
# layer map finds a relative LEF path from the DEF's folder, so the partition's paths are made
# absolute.
$(core_build)/final/xbar_core.gds: $(core_build)/final/xbar_core.def $(PARTITION_GDS) scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(KIT_LEFS) $(abspath $(PARTITION_VIEWS)/xbar_group.lef)) \
		$(addprefix --gds ,$(KIT_GDS) $(abspath $(PARTITION_GDS))) --allow-empty 'fakeregfile_.*' --out $@ \
		> $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log

$(core_build)/final/xbar_core.png: $(core_build)/final/xbar_core.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS=$(PARTITION_VIEWS)/xbar_group.lef \
		$(OPENROAD) -no_splash -exit flow/common/image.tcl > $(@D)/image.log 2>&1

# Timing views of the top for chip integration, one corner a session
CORE_VIEW_CORNERS := SS TT FF

.PHONY: views-xbar_core
views-xbar_core: $(foreach corner,$(CORE_VIEW_CORNERS),$(core_build)/views/xbar_core_$(corner).lib)

$(core_build)/views/xbar_core_%.lib: $(core_build)/final/xbar_core.def $(PARTITION_VIEWS)/xbar_group_%.lib \
		flow/xbar_core/views.tcl $(core_scripts)
	mkdir -p $(@D)
	CORNER=$* $(core_env) $(call pnr_stage,flow/xbar_core/views.tcl,$(@D)/views_$*.log)

# Hold endpoints under HOLD_NARROW_PS by kind, three port paths with their clocks, and the hold
# cells by the endpoint that they pad. HOLD_STAGE=cts reads the tree stage on global routes, as
# the route stage's hold repair sees it.
HOLD_STAGE ?= final
HOLD_NARROW_PS ?= 30

.PHONY: hold-paths-xbar_core
hold-paths-xbar_core:
	mkdir -p $(core_build)/hold_paths
	HOLD_REPORT_DIR=$(core_build)/hold_paths HOLD_NARROW_PS=$(HOLD_NARROW_PS) HOLD_STAGE=$(HOLD_STAGE) \
	    $(core_modes_env) $(call pnr_stage,flow/checks/hold_paths.tcl,$(core_build)/hold_paths/$(HOLD_STAGE).log)
