# Metal-only ECO of the routed top. ECO_EDIT is the ECO's own script, which reconnects cells of
# the base's final database and writes $(ECO_BUILD)/edit/xbar_core.def without touching a wire.
# The stubs of moved pins are cut, the new branches are routed on M2 to ECO_TOP_LAYER in a
# scratch session, spliced into the DEF and checked.

ifndef pnr_stage
include tools/pnr.mk
endif

# The base is the top's final database, DEF and netlist. A clean build makes it again from the
# sources, exactly as it was frozen, before the change is applied.
ECO_BUILD ?= build/xbar_core_eco
ECO_BASE ?= build/xbar_core/final
ECO_EDIT ?= flow/eco/status.tcl
ECO_MAP ?= eco/status_map.csv
ECO_TOP_LAYER ?= M5
ECO_FROZEN_LAYERS ?= M6 M7 M8 M9 V5 V6 V7 V8
eco_routing := $(ECO_BUILD)/route
eco_env := PARTITION_VIEWS=$(PARTITION_VIEWS) ECO_TOP_LAYER=$(ECO_TOP_LAYER)
eco_lefs := --tech-lef $(firstword $(KIT_LEFS)) $(addprefix --lef ,$(wordlist 2,4,$(KIT_LEFS)) \
    $(PARTITION_VIEWS)/xbar_group.lef)

.PHONY: eco-edit-xbar_core eco-route-xbar_core eco-gds-xbar_core eco-masks-xbar_core
eco-edit-xbar_core: $(ECO_BUILD)/edit/xbar_core.def
eco-route-xbar_core: $(ECO_BUILD)/final/xbar_core.def
eco-gds-xbar_core: $(ECO_BUILD)/final/xbar_core.gds

# The map's taps are proved on the base's netlist and written as instance pins for the edit.
$(ECO_BUILD)/edit/anchors.tcl: $(ECO_BASE)/xbar_core.v $(ECO_MAP) scripts/eco_map.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_map.py $< $(ECO_MAP) --anchors $@ > $(@D)/map.rpt || { cat $(@D)/map.rpt; exit 1; }
	cat $(@D)/map.rpt

$(ECO_BUILD)/edit/xbar_core.def: $(ECO_BASE)/xbar_core.odb $(ECO_BUILD)/edit/anchors.tcl $(ECO_EDIT)
	mkdir -p $(@D)
	ECO_BASE_DATABASE=$< ECO_ANCHORS=$(ECO_BUILD)/edit/anchors.tcl ECO_EDITED_DEF=$@ \
	    ECO_CANDIDATES=$(@D)/candidates.txt $(call pnr_stage,$(ECO_EDIT),$(@D)/edit.log)

# Layers of every net that the edit taps or cuts, on the base. A tap or a cut that would need a
# layer above the change stops the stage.
$(ECO_BUILD)/edit/net_layers.rpt: $(ECO_BUILD)/edit/xbar_core.def scripts/net_layers.py
	$(PYTHON) scripts/net_layers.py $(ECO_BASE)/xbar_core.def --candidates $(@D)/candidates.txt $(eco_lefs) \
	    --top-layer $(ECO_TOP_LAYER) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

$(eco_routing)/scratch.def: $(ECO_BUILD)/edit/xbar_core.def $(ECO_BUILD)/edit/net_layers.rpt $(ECO_BASE)/xbar_core.def \
		scripts/eco_splice.py scripts/def_wiring.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_splice.py scratch --base $(ECO_BASE)/xbar_core.def --edited $< $(eco_lefs) \
	    --top-layer $(ECO_TOP_LAYER) --patched $(@D)/cut.def --scratch $@ \
	    > $(@D)/changes.rpt || { cat $(@D)/changes.rpt; exit 1; }
	cat $(@D)/changes.rpt

$(eco_routing)/routed.def: $(eco_routing)/scratch.def flow/eco/route_branches.tcl
	$(eco_env) ECO_SCRATCH_DEF=$< ECO_ROUTED_DEF=$@ ECO_SCRATCH_DRC=$(@D)/scratch_drc.rpt \
	    $(call pnr_stage,flow/eco/route_branches.tcl,$(@D)/route.log)

$(eco_routing)/spliced.def: $(eco_routing)/routed.def scripts/eco_splice.py
	$(PYTHON) scripts/eco_splice.py splice --patched $(@D)/cut.def --routed $< \
	    --routed-nets $(@D)/scratch.def.nets --tech-lef $(firstword $(KIT_LEFS)) --out $@ \
	    > $(@D)/branches.rpt || { cat $(@D)/branches.rpt; exit 1; }
	cat $(@D)/branches.rpt

$(ECO_BUILD)/final/xbar_core.def: $(eco_routing)/spliced.def flow/eco/check_patch.tcl
	mkdir -p $(@D)
	$(eco_env) ECO_PATCHED_DEF=$< ECO_OUT_DIR=$(@D) $(call pnr_stage,flow/eco/check_patch.tcl,$(@D)/check.log)

# Both GDS files are streamed here from their DEFs with the same partition GDS, so that the
# comparison sees only the top's own changes.
define eco_merge_gds
	mkdir -p $(@D)
	$(GDS_PYTHON) scripts/merge_gds.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(KIT_LEFS) $(abspath $(PARTITION_VIEWS)/xbar_group.lef)) \
		$(addprefix --gds ,$(KIT_GDS) $(abspath $(PARTITION_GDS))) --allow-empty 'fakeregfile_.*' --out $@ \
		> $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log
endef

$(ECO_BUILD)/final/xbar_core.gds: $(ECO_BUILD)/final/xbar_core.def $(PARTITION_GDS) scripts/merge_gds.py
	$(eco_merge_gds)

$(ECO_BUILD)/base/xbar_core.gds: $(ECO_BASE)/xbar_core.def $(PARTITION_GDS) scripts/merge_gds.py
	$(eco_merge_gds)

# Masks of the change: the layers whose shapes differ from the base's GDS
eco-masks-xbar_core: $(ECO_BUILD)/base/xbar_core.gds $(ECO_BUILD)/final/xbar_core.gds
	$(GDS_PYTHON) scripts/gds_compare.py --tech $(ASAP7)/KLayout/asap7.lyt $(addprefix --frozen ,$(ECO_FROZEN_LAYERS)) \
	    $^ > $(ECO_BUILD)/final/masks.rpt; status=$$?; cat $(ECO_BUILD)/final/masks.rpt; exit $$status

# Timing views of the changed top for chip integration, one corner a session
.PHONY: views-xbar_core_eco
views-xbar_core_eco: $(foreach corner,SS TT FF,$(ECO_BUILD)/views/xbar_core_$(corner).lib)

$(ECO_BUILD)/views/xbar_core_%.lib: $(ECO_BUILD)/final/xbar_core.def $(PARTITION_VIEWS)/xbar_group_%.lib \
		flow/xbar_core/views.tcl
	mkdir -p $(@D)
	CORNER=$* BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/xbar_core.func.sdc PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    $(call pnr_stage,flow/xbar_core/views.tcl,$(@D)/views_$*.log)
