# Simulator checks outside sign-off: scan shift through the laid-out netlists, the four-state
# reset run of the RTL top and of the netlists, and the top-level testbench's runs for the
# project's own checks.
# Include after tools.mk, which gives rtl_files.

THREADS ?= 4
PYTHON ?= python3
POPPY ?= poppy

KIT_CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(wildcard $(KIT_CELL_MODEL_DIR)/asap7sc7p5t_*.v)
SRAM_MODELS := tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv

# scan shift
# Each level is checked on the newest stage that wrote a netlist, unless a stage or a
# netlist is given on the command line. The top runs with the partition's netlist in
# all four instances, so its check covers all twenty chains.
SCAN_STAGES := final eco route cts place
newest_netlist_stage = $(firstword $(foreach stage,$(SCAN_STAGES),$(if $(wildcard build/$(1)/$(stage)/$(1).v),$(stage))))
SCAN_STAGE_xbar_group ?= $(call newest_netlist_stage,xbar_group)
SCAN_STAGE_xbar_core ?= $(call newest_netlist_stage,xbar_core)
SCAN_NETLIST_xbar_group ?= build/xbar_group/$(SCAN_STAGE_xbar_group)/xbar_group.v
SCAN_NETLIST_xbar_core ?= build/xbar_core/$(SCAN_STAGE_xbar_core)/xbar_core.v
SCAN_OUT ?= build/scan

# Chains are stitched during placement, and that stage's log keeps their lengths.
SCAN_STITCH_LOG_xbar_group ?= build/xbar_group/place/place.log
SCAN_STITCH_LOG_xbar_core ?= build/xbar_core/place/place.log

scan_group_dir := $(SCAN_OUT)/xbar_group
scan_core_dir := $(SCAN_OUT)/xbar_core
SCAN_NETLISTS_xbar_group = $(scan_group_dir)/xbar_group.v
SCAN_NETLISTS_xbar_core = $(scan_core_dir)/xbar_core.v $(scan_core_dir)/xbar_group.v
SCAN_TRACE_xbar_group = --stitched 0:$(scan_group_dir)/stitched_xbar_group.txt
SCAN_TRACE_xbar_core = --stitched 16:$(scan_core_dir)/stitched_xbar_core.txt \
	$(foreach first,0 4 8 12,--stitched $(first):$(scan_core_dir)/stitched_xbar_group.txt) \
	--through u_group0:0 --through u_group1:4 --through u_group2:8 --through u_group3:12

# $(call scan_shift,LEVEL,FOLDER): trace the chains, then shift through them
define scan_shift
	$(PYTHON) scripts/kit_cell_aliases.py --models $(KIT_CELL_MODEL_DIR) \
	    --output $(2)/kit_cell_aliases.v $(SCAN_NETLISTS_$(1))
	@status=0; \
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLISTS_$(1)) --top $(1) $(SCAN_TRACE_$(1)) \
	    --list $(2)/chains.txt --plusargs $(2)/expected.args > $(2)/trace.txt || status=1; \
	cat $(2)/trace.txt; \
	$(POPPY) sim --threads $(THREADS) --top $(1)_scan_tb -nospecify $(KIT_CELL_MODELS) \
	    $(2)/kit_cell_aliases.v $(SRAM_MODELS) $(SCAN_NETLISTS_$(1)) \
	    tests/scan/xbar_scan_checker.sv tests/scan/$(1)_scan_tb.sv -f $(2)/expected.args \
	    > $(2)/shift.log 2>&1 || status=1; \
	grep -E '^(chain|SCAN|ERROR)|cycles shifted' $(2)/shift.log; \
	tail -n 1 $(2)/shift.log | grep -q '^SCAN PASS' || status=1; \
	exit $$status
endef

.PHONY: scan-shift-xbar_group scan-shift-xbar_core
scan-shift-xbar_group:
	@test -f "$(SCAN_NETLIST_xbar_group)" || { echo "no laid-out netlist of xbar_group"; exit 1; }
	rm -rf $(scan_group_dir)
	mkdir -p $(scan_group_dir)
	cp $(SCAN_NETLIST_xbar_group) $(scan_group_dir)/xbar_group.v
	grep '^scan chain lengths:' $(SCAN_STITCH_LOG_xbar_group) > $(scan_group_dir)/stitched_xbar_group.txt
	$(call scan_shift,xbar_group,$(scan_group_dir))

scan-shift-xbar_core:
	@test -f "$(SCAN_NETLIST_xbar_core)" || { echo "no laid-out netlist of xbar_core"; exit 1; }
	@test -f "$(SCAN_NETLIST_xbar_group)" || { echo "no laid-out netlist of xbar_group"; exit 1; }
	rm -rf $(scan_core_dir)
	mkdir -p $(scan_core_dir)
	cp $(SCAN_NETLIST_xbar_core) $(scan_core_dir)/xbar_core.v
	cp $(SCAN_NETLIST_xbar_group) $(scan_core_dir)/xbar_group.v
	grep '^scan chain lengths:' $(SCAN_STITCH_LOG_xbar_core) > $(scan_core_dir)/stitched_xbar_core.txt
	grep '^scan chain lengths:' $(SCAN_STITCH_LOG_xbar_group) > $(scan_core_dir)/stitched_xbar_group.txt
	$(call scan_shift,xbar_core,$(scan_core_dir))

# four-state reset run
# Registers start unknown, which is the simulator's default.
XSTATE_OUT ?= build/xstate
XSTATE_RELEASES := together core_first axi_first
XSTATE_FILES = $(call rtl_files,xbar_core) $(SRAM_MODELS) \
	$(wildcard tb/cells/*.sv) tb/xbar_axi_master.sv tests/xstate/xbar_xstate_tb.sv

.PHONY: xstate
xstate:
	mkdir -p $(XSTATE_OUT)
	@status=0; \
	for release in $(XSTATE_RELEASES); do \
	    log=$(XSTATE_OUT)/$$release.log; \
	    $(POPPY) sim --threads $(THREADS) --top xbar_xstate_tb $(XSTATE_FILES) +release=$$release \
	        > $$log 2>&1 || status=1; \
	    grep -E '^(FINDING|ERROR)' $$log; \
	    echo "$$release: $$(tail -n 1 $$log)"; \
	    tail -n 1 $$log | grep -q '^XSTATE PASS' || status=1; \
	done; \
	exit $$status

# four-state reset run of the laid-out netlists
# The top's netlist runs with the partition's in all four instances, on the kit's cell models
# as in the scan shift run. A probe bound into the flop models fails the run when a flop is
# known before the first clock edge or a spare flop ever becomes known.
# XSTATE_NETLIST_EDIT is a command run on the copy of the top's netlist, for a fault.
XSTATE_NETLIST_xbar_core ?= build/xbar_core/final/xbar_core.v
XSTATE_NETLIST_xbar_group ?= build/xbar_group/final/xbar_group.v
XSTATE_NETLIST_OUT ?= build/xstate_netlist
XSTATE_NETLIST_EDIT ?=
XSTATE_NETLIST_SIM_OPTIONS ?=
XSTATE_NETLISTS = $(XSTATE_NETLIST_OUT)/xbar_core.v $(XSTATE_NETLIST_OUT)/xbar_group.v
XSTATE_NETLIST_FILES = $(KIT_CELL_MODELS) $(XSTATE_NETLIST_OUT)/kit_cell_aliases.v $(SRAM_MODELS) \
	$(XSTATE_NETLISTS) tb/xbar_axi_master.sv tests/xstate/xbar_xstate_tb.sv tests/xstate/xbar_xstate_flops.sv

.PHONY: xstate-netlist
xstate-netlist:
	@test -f "$(XSTATE_NETLIST_xbar_core)" || { echo "no laid-out netlist of xbar_core"; exit 1; }
	@test -f "$(XSTATE_NETLIST_xbar_group)" || { echo "no laid-out netlist of xbar_group"; exit 1; }
	rm -rf $(XSTATE_NETLIST_OUT)
	mkdir -p $(XSTATE_NETLIST_OUT)
	cp $(XSTATE_NETLIST_xbar_core) $(XSTATE_NETLIST_OUT)/xbar_core.v
	cp $(XSTATE_NETLIST_xbar_group) $(XSTATE_NETLIST_OUT)/xbar_group.v
	$(if $(XSTATE_NETLIST_EDIT),$(XSTATE_NETLIST_EDIT) $(XSTATE_NETLIST_OUT)/xbar_core.v)
	$(PYTHON) scripts/kit_cell_aliases.py --models $(KIT_CELL_MODEL_DIR) \
	    --output $(XSTATE_NETLIST_OUT)/kit_cell_aliases.v $(XSTATE_NETLISTS)
	@status=0; \
	for release in $(XSTATE_RELEASES); do \
	    log=$(XSTATE_NETLIST_OUT)/$$release.log; \
	    $(POPPY) sim --threads $(THREADS) --top xbar_xstate_tb --top xbar_xstate_flops -nospecify \
	        $(XSTATE_NETLIST_SIM_OPTIONS) $(XSTATE_NETLIST_FILES) +release=$$release +netlist \
	        > $$log 2>&1 || status=1; \
	    grep -E '^(FINDING|ERROR|flops|spare flops|cycle|scan_out last|[0-9]+ credits)|: [0-9]+ samples$$' $$log; \
	    echo "$$release: $$(grep -E '^(XSTATE|FLOPS) (PASS|FAIL)' $$log | tr '\n' ' ')"; \
	    grep -q '^XSTATE PASS' $$log && grep -q '^FLOPS PASS' $$log || status=1; \
	done; \
	exit $$status

# top-level testbench on the RTL
# The bench gets the files, top, timescale, clock period and time limit of its design file, and
# the defines and cell models that sign-off gives it, so that its figures match sign-off's.
design_value = $(shell python3 -c "import json; value = json.load(open('designs/$(1).json'))$(2); \
    print(' '.join(value) if isinstance(value, list) else value)")
CORE_BENCH_FILES = $(SRAM_MODELS) $(wildcard tb/cells/*.sv) $(call rtl_files,xbar_core) \
	$(call design_value,xbar_core,['bench']['files'])

# $(call core_bench_run,TEST,LOG,MORE_FILES): one run of the bench, its output in LOG. MORE_FILES
# are compiled after the bench's own, for monitors that are bound into it.
core_bench_run = timeout $(call design_value,xbar_core,['bench']['seconds']) \
	$(POPPY) sim --threads 1 --seed $(SIM_SEED) --top $(call design_value,xbar_core,['bench']['top']) \
	--timescale $(call design_value,xbar_core,['bench']['timescale']) -DFUNCTIONAL -DUNIT_DELAY= \
	$(CORE_BENCH_FILES) $(3) +test=$(1) +period_ns=$(call design_value,xbar_core,['clocks'][0]['period_ns']) \
	> $(2) 2>&1
