# Synthesis and equivalence recipes, and the layout tool's name

THREADS ?= 4
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr
EQ_WALL_SECONDS ?= 1800

# libraries
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LIBS := $(SLOW_LIBS) $(SRAM_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)

# sources, as the design files list them
rtl_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# The top is built with the partition as a black box, which layout places as a hard macro.
BLACKBOX_xbar_core := xbar_group
BLACKBOX_xbar_group :=

# Cells that have no scan twin and stay out of the chains
NO_SCAN_xbar_core := u_clock_reset.*
NO_SCAN_xbar_group :=

ARB_SLOTS_TRIALS := 2 3 4

# synthesis
define synth_recipe
.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
	python3 scripts/cell_counts.py build/$(1)/synth/$(1).v --top $(1) $(foreach pattern,$(NO_SCAN_$(1)),--no-scan '$(pattern)') \
	    > build/$(1)/synth/$(1).counts.txt; status=$$$$?; cat build/$(1)/synth/$(1).counts.txt; exit $$$$status

build/$(1)/synth/$(1).v: $$(call rtl_files,$(1)) designs/$(1).json constraints/$(1).func.sdc tools/synth.tcl
	mkdir -p build/$(1)/synth
	$(GATESYN) tools/synth.tcl -top $(1) -out build/$(1)/synth -sdc constraints/$(1).func.sdc -threads $(THREADS) \
	    $(addprefix -lib ,$(SYNTH_LIBS)) $(addprefix -blackbox ,$(BLACKBOX_$(1))) $$(call rtl_files,$(1)) \
	    > build/$(1)/synth/$(1).log 2>&1 || { tail -30 build/$(1)/synth/$(1).log; exit 1; }
	grep -E "FLOW-040|FLOW-042" build/$(1)/synth/$(1).log || true
endef
$(foreach level,xbar_group xbar_core,$(eval $(call synth_recipe,$(level))))

# Area trials of the partition at each accepted ARB_SLOTS; the design keeps the RTL default.
.PHONY: synth-trials-xbar_group
synth-trials-xbar_group: $(foreach slots,$(ARB_SLOTS_TRIALS),build/xbar_group/synth/arb_slots_$(slots)/xbar_group.v)
	python3 scripts/cell_counts.py --table $^

build/xbar_group/synth/arb_slots_%/xbar_group.v: $(call rtl_files,xbar_group) constraints/xbar_group.func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top xbar_group -out $(@D) -sdc constraints/xbar_group.func.sdc -threads $(THREADS) \
	    $(addprefix -lib ,$(SYNTH_LIBS)) -parameter ARB_SLOTS=$* $(call rtl_files,xbar_group) \
	    > $(@D)/xbar_group.log 2>&1 || { tail -30 $(@D)/xbar_group.log; exit 1; }

# equivalence
# The checker refuses inputs in its working folder and paths through links, so each job runs
# in the real path of its folder with the inputs copied one folder below.
EQ_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))
EQ_CLOCKS_xbar_group := clk
EQ_CLOCKS_xbar_core := clk
EQ_CONTROL_RULE_xbar_group := on
EQ_CONTROL_RULE_xbar_core := off

define eq_recipe
.PHONY: eq-$(1)
eq-$(1): build/$(1)/synth/$(1).v
	rm -rf build/eq/$(1)
	mkdir -p build/eq/$(1)/in
	cp -r build/$(1)/synth/$(1).v build/$(1)/synth/stages build/eq/$(1)/in/
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(BLACKBOX_$(1))) \
	    --findings build/eq/$(1)/in/ref.findings -o build/eq/$(1)/in/ref.v $$(call rtl_files,$(1)) \
	    > build/eq/$(1)/ref.log 2>&1 || { tail -20 build/eq/$(1)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@CLOCKS@|'$(EQ_CLOCKS_$(1))'|" \
	    -e 's|@CONTROL_RULE@|$(EQ_CONTROL_RULE_$(1))|' -e 's|@WALL@|$(EQ_WALL_SECONDS)|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/eq/job.yaml > build/eq/$(1)/job.yaml
	cd "$$$$(cd build/eq/$(1) && pwd -P)" && $(EQCHECK) --config job.yaml > eq.log 2>&1; status=$$$$?; \
	    tail -5 eq.log; echo "eqcheck exit $$$$status"; exit $$$$status
endef
$(foreach level,xbar_group xbar_core,$(eval $(call eq_recipe,$(level))))

# Equivalence of the placed partition, scan chains included, to the RTL. The scan outputs are
# tied low in the RTL and driven by the chains in layout, so both sides drop them, and scan_en
# is held at 0 by the job.
.PHONY: eq-place-xbar_group
eq-place-xbar_group: build/xbar_group/place/xbar_group.odb
	rm -rf build/eq/place_xbar_group
	mkdir -p build/eq/place_xbar_group/in
	python3 scripts/strip_ports.py build/xbar_group/place/xbar_group.v \
	    build/eq/place_xbar_group/in/xbar_group.v --port scan_out
	cp -r build/xbar_group/synth/stages build/eq/place_xbar_group/in/
	$(GATESYN) ref --top xbar_group $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings build/eq/place_xbar_group/in/ref.findings -o build/eq/place_xbar_group/in/ref.v \
	    $(call rtl_files,xbar_group) > build/eq/place_xbar_group/ref.log 2>&1 \
	    || { tail -20 build/eq/place_xbar_group/ref.log; exit 1; }
	sed -e 's|@TOP@|xbar_group|g' -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@CLOCKS@|'clk'|" \
	    -e 's|@CONTROL_RULE@|on|' -e 's|@WALL@|$(EQ_WALL_SECONDS)|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/eq/job.yaml > build/eq/place_xbar_group/job.yaml
	cd "$$(cd build/eq/place_xbar_group && pwd -P)" && $(EQCHECK) --config job.yaml > eq.log 2>&1; status=$$?; \
	    tail -5 eq.log; echo "eqcheck exit $$status"; exit $$status
