# Layout stages for each level, and the views of the hardened partition

ifndef pnr_stage
include tools/pnr.mk
endif

THREADS ?= 4
OPENROAD ?= openroad
PYTHON ?= python3
LAYOUT_LEVELS ?= xbar_group
PARTITION_LEVELS ?= xbar_group
VIEW_CORNERS := SS TT FF
export FLOW_HOME

flow_common = $(addprefix flow/common/,setup.tcl scan.tcl report.tcl) flow/$(1)/setup.tcl flow/$(1)/settings.tcl
stage_env = BUILD_DIR=build/$(1) SDC_FILE=constraints/$(1).func.sdc

define layout_rules
.PHONY: floorplan-$(1) place-$(1) image-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/floorplan/$(1).odb
place-$(1): build/$(1)/place/$(1).odb
image-$(1): build/$(1)/place/$(1).png
check-floorplan-$(1): build/$(1)/place/$(1).odb
	$(PYTHON) scripts/check_floorplan.py --def build/$(1)/place/$(1).def --settings flow/$(1)/settings.tcl

build/$(1)/floorplan/$(1).odb: build/$(1)/synth/$(1).v constraints/$(1).func.sdc \
		flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pdn.tcl) $(call flow_common,$(1))
	mkdir -p $$(@D)
	$(call stage_env,$(1)) $$(call pnr_stage,flow/$(1)/floorplan.tcl,$$(@D)/floorplan.log)

build/$(1)/place/$(1).odb: build/$(1)/floorplan/$(1).odb flow/$(1)/place.tcl $(call flow_common,$(1))
	mkdir -p $$(@D)
	$(call stage_env,$(1)) $$(call pnr_stage,flow/$(1)/place.tcl,$$(@D)/place.log)

build/$(1)/place/$(1).png: build/$(1)/place/$(1).odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/$(1)/place/$(1).def IMAGE_FILE=$$@ \
		MACRO_LEFS="$(foreach macro,$(LAYOUT_MACROS_$(1)),$$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)" \
		$(OPENROAD) -no_splash -exit flow/common/image.tcl > $$(@D)/image.log 2>&1
endef

define view_rules
.PHONY: views-$(1)
views-$(1): build/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)

# The abstract is written in the slow corner's session.
build/$(1)/views/$(1).lef: build/$(1)/views/$(1)_SS.lib

build/$(1)/views/$(1)_%.lib: build/$(1)/place/$(1).odb flow/$(1)/views.tcl $(call flow_common,$(1))
	mkdir -p $$(@D)
	CORNER=$$* $(call stage_env,$(1)) $$(call pnr_stage,flow/$(1)/views.tcl,$$(@D)/views_$$*.log)
endef

LAYOUT_MACROS_xbar_group := fakeregfile_128x64 fakeregfile_64x64

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach level,$(PARTITION_LEVELS),$(eval $(call view_rules,$(level))))
