# Own checks of the laid-out block beside sign-off

checks_makefile := $(lastword $(MAKEFILE_LIST))

ifndef pnr_stage
include tools/pnr.mk
endif

THREADS ?= 4
PYTHON ?= python3
export FLOW_HOME

# Each check reads a copy of the layouts in CHECK_INPUTS, taken when it starts. The top is
# taken from its furthest stage that is not older than the one before it, unless
# CHECK_CORE_STAGE names one. Both levels are timed on sign-off's extraction, which the hand-off
# carries, and the checks fail where sign-off has not run on the layout they read;
# CHECK_PARASITICS=flow times them on the flow's own extraction instead.
CHECK_DIR ?= build/checks
CHECK_INPUTS ?= $(CHECK_DIR)/inputs
CHECK_GROUP_STAGE ?= final
CHECK_CORE_STAGE ?= current
CHECK_CORE_BUILD ?= build/xbar_core
CHECK_PARASITICS ?= signoff
CHECK_SDC_DIR ?= constraints
CHECK_SIGNOFF_xbar_group ?= build/signoff/xbar_group
CHECK_SIGNOFF_xbar_core ?= build/signoff/xbar_core
CHECK_MODES := func shift
CHECK_CORNERS := SS FF
OWN_CHECKS := flat-timing clock-report shares outline-check ir-split view-corners

.PHONY: check-inputs check-top-netlist own-checks path-classes $(OWN_CHECKS)

check-inputs:
	$(PYTHON) scripts/check_inputs.py --out $(CHECK_INPUTS) --group-stage $(CHECK_GROUP_STAGE) \
	    --core-stage $(CHECK_CORE_STAGE) --core-build $(CHECK_CORE_BUILD) --parasitics $(CHECK_PARASITICS) \
	    $(foreach level,xbar_group xbar_core,--signoff-run $(level)=$(CHECK_SIGNOFF_$(level)))

check-top-netlist: check-inputs
	@test -f $(CHECK_INPUTS)/xbar_core.def || { echo "no DEF of xbar_core"; exit 1; }
	CHECK_INPUTS=$(CHECK_INPUTS) $(call pnr_stage,flow/checks/top_parasitics.tcl,$(CHECK_INPUTS)/top.log) \
	    > /dev/null || { tail -5 $(CHECK_INPUTS)/top.log; exit 1; }

# $(call flat_sessions,SCRIPT,FOLDER,CORNERS): one session of SCRIPT for each mode and corner
define flat_sessions
	rm -rf $(2)
	mkdir -p $(2)
	@for mode in $(CHECK_MODES); do \
	    for corner in $(3); do \
	        echo "$(1) $$mode $$corner"; \
	        CHECK_INPUTS=$(CHECK_INPUTS) CHECK_OUT=$(2) MODE=$$mode CORNER=$$corner \
	            SDC_FILE=$(CHECK_SDC_DIR)/xbar_core.$$mode.sdc \
	            $(call pnr_stage,$(1),$(2)/$${mode}_$$corner.log) > /dev/null \
	            || tail -5 $(2)/$${mode}_$$corner.log; \
	    done; \
	done
endef

flat-timing: check-top-netlist
	$(call flat_sessions,flow/checks/flat_timing.tcl,$(CHECK_DIR)/flat_timing,$(CHECK_CORNERS))
	$(PYTHON) scripts/flat_timing.py --dir $(CHECK_DIR)/flat_timing --manifest $(CHECK_INPUTS)/manifest.json

# Worst setup path of each class and the spine interface split of each copy, flat in func at
# SS. Endpoints within PATH_SLACK_PS are read in full; the spine interface paths all are.
PATH_SLACK_PS ?= 250
path-classes: check-top-netlist
	rm -rf $(CHECK_DIR)/path_classes
	mkdir -p $(CHECK_DIR)/path_classes
	CHECK_INPUTS=$(CHECK_INPUTS) CHECK_OUT=$(CHECK_DIR)/path_classes MODE=func CORNER=SS SLACK_LIMIT=$(PATH_SLACK_PS) \
	    SDC_FILE=$(CHECK_SDC_DIR)/xbar_core.func.sdc \
	    $(call pnr_stage,flow/checks/path_classes.tcl,$(CHECK_DIR)/path_classes/func_SS.log) > /dev/null \
	    || { tail -5 $(CHECK_DIR)/path_classes/func_SS.log; exit 1; }
	cd $(CHECK_DIR)/path_classes && $(PYTHON) $(CURDIR)/scripts/path_classes.py func_SS.json \
	    --summary func_SS_summary.txt --csv classes.csv --means func_SS_means.csv \
	    --spine-outputs func_SS_spine_outputs_*.json --spine-inputs func_SS_spine_inputs_*.json --split-csv split.csv
	cat $(CHECK_DIR)/path_classes/func_SS_summary.txt

# The insertion delay limits are set at SS. The interface pairs, the partitions' boundary
# registers and the port registers' distance from their mean are judged at every corner, the
# last by a bar that follows the period of designs/xbar_core.json.
clock-report: check-top-netlist
	$(call flat_sessions,flow/checks/clock_sinks.tcl,$(CHECK_DIR)/clock,$(CHECK_CORNERS))
	$(PYTHON) scripts/clock_report.py --dir $(CHECK_DIR)/clock --corners $(CHECK_CORNERS) \
	    --manifest $(CHECK_INPUTS)/manifest.json --design designs/xbar_core.json --csv $(CHECK_DIR)/clock_sinks.csv

shares: check-inputs
	$(PYTHON) scripts/shares.py --partition $(CHECK_INPUTS)/xbar_group.def --top $(CHECK_INPUTS)/xbar_core.def \
	    --partition-lef $(CHECK_INPUTS)/xbar_group.lef

outline-check: check-inputs
	$(PYTHON) scripts/outline_check.py --partition $(CHECK_INPUTS)/xbar_group.def \
	    --top $(CHECK_INPUTS)/xbar_core.def --partition-lef $(CHECK_INPUTS)/xbar_group.lef

ir-split: check-inputs
	$(PYTHON) scripts/ir_split.py --dir $(CHECK_INPUTS)/signoff --layouts $(CHECK_INPUTS) --limits signoff

# Corner order of the partition's timing views, on which the top is built and timed: a fast
# view that carries slow clock-to-output times would hide hold misses at the top.
CHECK_VIEWS ?= build/xbar_group/views/xbar_group
view-corners:
	$(PYTHON) scripts/view_corners.py $(CHECK_VIEWS)

# Spare cells on the placed base: every register near a spare flop of its own clock, and every
# logic cell near a spare cluster
SPARE_LIMIT_UM ?= 30
spare_lefs_xbar_group = $(KIT_LEFS) $(foreach macro,$(LAYOUT_MACROS_xbar_group),$(ASAP7)/lef/$(macro).lef)
spare_lefs_xbar_core = $(KIT_LEFS) $(PARTITION_VIEWS)/xbar_group.lef

define spare_distance_rule
.PHONY: spare-distance-$(1)
spare-distance-$(1): build/$(1)/place/$(1).odb
	$(PYTHON) scripts/spare_distance.py --def build/$(1)/place/$(1).def --limit $(SPARE_LIMIT_UM) \
	    $$(addprefix --lef ,$$(spare_lefs_$(1)))
endef
$(foreach level,xbar_group xbar_core,$(eval $(call spare_distance_rule,$(level))))

# Every check runs, whatever the one before it gave.
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(checks_makefile) $$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Standard-cell area of both levels by class, and the partition's hold slack and scan hops,
# from the final layouts
AREA_DIR ?= build/area
.PHONY: area-breakdown hold-profile
area-breakdown:
	mkdir -p $(AREA_DIR)
	$(PYTHON) scripts/area_breakdown.py build/xbar_group/final/xbar_group.def --label xbar_group \
	    --csv $(AREA_DIR)/xbar_group.csv > $(AREA_DIR)/xbar_group.txt || { cat $(AREA_DIR)/xbar_group.txt; exit 1; }
	$(PYTHON) scripts/area_breakdown.py build/xbar_core/final/xbar_core.def --label xbar_core \
	    --lef build/xbar_group/views/xbar_group.lef --csv $(AREA_DIR)/xbar_core.csv > $(AREA_DIR)/xbar_core.txt \
	    || { cat $(AREA_DIR)/xbar_core.txt; exit 1; }
	cat $(AREA_DIR)/xbar_group.txt $(AREA_DIR)/xbar_core.txt

hold-profile:
	rm -rf $(AREA_DIR)/hold
	mkdir -p $(AREA_DIR)
	HOLD_PROFILE_DIR=$(AREA_DIR)/hold HOLD_STAGE=final BUILD_DIR=build/xbar_group \
	    SDC_FILE=constraints/xbar_group.func.sdc SHIFT_SDC_FILE=constraints/xbar_group.shift.sdc \
	    $(call pnr_stage,flow/checks/hold_profile.tcl,$(AREA_DIR)/hold_profile.log) > /dev/null \
	    || { tail -5 $(AREA_DIR)/hold_profile.log; exit 1; }
	$(PYTHON) scripts/hold_profile.py $(AREA_DIR)/hold > $(AREA_DIR)/hold_profile.txt; status=$$?; \
	    cat $(AREA_DIR)/hold_profile.txt; exit $$status
