# Layout stages of the top level, on the partition's abstract and timing views

ifndef pnr_stage
include tools/pnr.mk
endif

THREADS ?= 4
OPENROAD ?= openroad
PARTITION_VIEWS ?= build/xbar_group/views
export FLOW_HOME

core_build := build/xbar_core
core_scripts := $(addprefix flow/,common/setup.tcl common/scan.tcl common/report.tcl \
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
