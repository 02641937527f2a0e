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

flow_common = $(addprefix flow/common/,setup.tcl scan.tcl spares.tcl report.tcl clock.tcl) flow/$(1)/setup.tcl flow/$(1)/settings.tcl \
	$(PNR_HOOKS)
stage_env = BUILD_DIR=build/$(1) SDC_FILE=constraints/$(1).func.sdc
modes_env = $(call stage_env,$(1)) SHIFT_SDC_FILE=constraints/$(1).shift.sdc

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
views-$(1): build/$(1)/views/$(1).lef build/$(1)/views/$(1)_clock_arrivals.rpt \
	build/$(1)/views/$(1)_clock_arrivals_FF.rpt $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)

# The abstract is written in the slow corner's session, the clock arrivals in the slow and the
# fast corner's.
build/$(1)/views/$(1).lef build/$(1)/views/$(1)_clock_arrivals.rpt build/$(1)/views/$(1)_port_arrivals.rpt: \
		build/$(1)/views/$(1)_SS.lib
build/$(1)/views/$(1)_clock_arrivals_FF.rpt build/$(1)/views/$(1)_port_arrivals_FF.rpt: build/$(1)/views/$(1)_FF.lib

build/$(1)/views/$(1)_%.lib: build/$(1)/final/$(1).odb flow/$(1)/views.tcl $(call flow_common,$(1))
	mkdir -p $$(@D)
	CORNER=$$* $(call stage_env,$(1)) $$(call pnr_stage,flow/$(1)/views.tcl,$$(@D)/views_$$*.log)
endef

# Clock tree, routing, fill and GDS of a hardened partition. Every stage from the tree on
# times both modes at SS and FF.
ASAP7 = $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS = $(foreach flavor,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

define partition_rules
.PHONY: cts-$(1) route-$(1) eco-$(1) vt-$(1) final-$(1)
cts-$(1): build/$(1)/cts/$(1).odb
route-$(1): build/$(1)/route/$(1).odb
eco-$(1): build/$(1)/eco/$(1).odb
vt-$(1): build/$(1)/vt/$(1).odb
final-$(1): build/$(1)/final/$(1).gds build/$(1)/final/$(1).png

build/$(1)/cts/$(1).odb: build/$(1)/place/$(1).odb constraints/$(1).shift.sdc flow/$(1)/cts.tcl \
		$(call flow_common,$(1))
	mkdir -p $$(@D)
	$(call modes_env,$(1)) $$(call pnr_stage,flow/$(1)/cts.tcl,$$(@D)/cts.log)

build/$(1)/route/$(1).odb: build/$(1)/cts/$(1).odb constraints/$(1).shift.sdc flow/$(1)/route.tcl \
		$(call flow_common,$(1))
	mkdir -p $$(@D)
	$(call modes_env,$(1)) $$(call pnr_stage,flow/$(1)/route.tcl,$$(@D)/route.log)

build/$(1)/eco/$(1).odb: build/$(1)/route/$(1).odb constraints/$(1).shift.sdc flow/$(1)/eco.tcl \
		$(call flow_common,$(1))
	mkdir -p $$(@D)
	$(call modes_env,$(1)) $$(call pnr_stage,flow/$(1)/eco.tcl,$$(@D)/eco.log)

build/$(1)/vt/$(1).odb: build/$(1)/eco/$(1).odb constraints/$(1).shift.sdc flow/$(1)/vt.tcl flow/common/resize.tcl \
		$(call flow_common,$(1))
	mkdir -p $$(@D)
	$(call modes_env,$(1)) $$(call pnr_stage,flow/$(1)/vt.tcl,$$(@D)/vt.log)

# The final database and netlist are written with the DEF.
build/$(1)/final/$(1).odb: build/$(1)/final/$(1).def

build/$(1)/final/$(1).def: build/$(1)/vt/$(1).odb constraints/$(1).shift.sdc flow/$(1)/finish.tcl \
		$(call flow_common,$(1))
	mkdir -p $$(@D)
	$(call modes_env,$(1)) $$(call pnr_stage,flow/$(1)/finish.tcl,$$(@D)/final.log)

build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $$< --tech $$(ASAP7)/KLayout/asap7.lyt \
		$$(addprefix --lef ,$$(KIT_LEFS) $(foreach macro,$(LAYOUT_MACROS_$(1)),$$(ASAP7)/lef/$(macro).lef)) \
		$$(addprefix --gds ,$$(KIT_GDS)) --allow-empty '$(GDS_ALLOW_EMPTY_$(1))' --out $$@ \
		> $$(@D)/gds.log 2>&1 || { cat $$(@D)/gds.log; exit 1; }
	cat $$(@D)/gds.log

build/$(1)/final/$(1).png: build/$(1)/final/$(1).def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$< IMAGE_FILE=$$@ \
		MACRO_LEFS="$(foreach macro,$(LAYOUT_MACROS_$(1)),$$(ASAP7)/lef/$(macro).lef)" \
		$(OPENROAD) -no_splash -exit flow/common/image.tcl > $$(@D)/image.log 2>&1
endef

LAYOUT_MACROS_xbar_group := fakeregfile_128x64 fakeregfile_64x64
# The kit's register files have no layout, so they stay empty cells in the GDS.
GDS_ALLOW_EMPTY_xbar_group := fakeregfile_.*

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach level,$(PARTITION_LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(PARTITION_LEVELS),$(eval $(call partition_rules,$(level))))
