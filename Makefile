# Kassel-XBAR switch core

THREADS ?= 4
LEVELS := xbar_group xbar_core
SIGNOFF ?= signoff
PYTHON ?= python3
export THREADS

.PHONY: all
all: place-xbar_group place-xbar_core

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include flow/flow.mk
-include flow/xbar_core.mk
include flow/checks.mk
include tests/spine/spine.mk
include formal/formal.mk

# Reference model
.PHONY: model test-model
model:
	$(PYTHON) -m model.run --slots 3 --workload all

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_registers.py

# The project's own checks on small hand-written inputs, good and bad
.PHONY: test-checks
test-checks:
	$(PYTHON) -m pytest -q tests/checks

# Testbench, coverage (from RTL freeze on) and mutants through the sign-off command
.PHONY: lock $(addprefix bench-,$(LEVELS)) $(addprefix mutants-,$(LEVELS))
lock:
	$(SIGNOFF) lock

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

$(addprefix mutants-,$(LEVELS)): mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$*.mutants

# SRAM clock activity of the workload on the RTL
# The testbench lets an SRAM clock pin rise in a cycle that does not access its side, so a clock
# gate held open passes every bench run. This check fails it on the edges it adds. The monitor is
# bound into the SRAM models here only, because sign-off's bench check refuses a bind.
SRAM_ACTIVITY_DIR := build/sram_activity
SRAM_ACTIVITY_MONITOR := tests/activity/xbar_sram_monitor.sv
.PHONY: sram-activity
sram-activity:
	mkdir -p $(SRAM_ACTIVITY_DIR)
	rm -f $(SRAM_ACTIVITY_DIR)/workload.log
	$(call core_bench_run,workload,$(SRAM_ACTIVITY_DIR)/workload.log,$(SRAM_ACTIVITY_MONITOR)) \
	    || { tail -20 $(SRAM_ACTIVITY_DIR)/workload.log; echo "workload run failed"; exit 1; }
	$(PYTHON) scripts/sram_activity.py $(SRAM_ACTIVITY_DIR)/workload.log

# Constraints and taps before routing
.PHONY: early-xbar_group early-xbar_core
early-xbar_group: place-xbar_group
	$(SIGNOFF) run signoff/xbar_group.toml --early build/xbar_group/place/xbar_group.def --out build/signoff/xbar_group.early

early-xbar_core: synth-xbar_core
	$(SIGNOFF) run signoff/xbar_core.toml --early build/xbar_core/synth/xbar_core.v --out build/signoff/xbar_core.early

# Continuous integration
CI_STEPS := test-model test-checks arbiter-replay test-spine sram-activity mutants-xbar_core bench-xbar_group \
	synth-xbar_group place-xbar_group check-floorplan-xbar_group spare-distance-xbar_group eq-place-xbar_group \
	early-xbar_group \
	synth-xbar_core early-xbar_core +formal

.PHONY: ci
ci:
	$(PYTHON) scripts/run_steps.py $(CI_STEPS)

# Small copy of a stage's picture for a run record, e.g.
# make record-picture LEVEL=xbar_group STAGE=final NAME=xbar_group_final
.PHONY: record-picture
record-picture:
	convert build/$(LEVEL)/$(STAGE)/$(LEVEL).png -resize 480x480 -colors 64 PNG8:runs/images/$(NAME).png

# Whole sign-off of every level from its sources, then the project's own checks. The verdict
# of each step is printed; failures are the next work.
SIGNOFF_CONFIGS := $(LEVELS)
.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) signoff
# Each whole run records its figures in runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS)

SIGNOFF_STEPS := final-xbar_group views-xbar_group signoff-run-xbar_group final-xbar_core \
	signoff-run-xbar_core spare-distance-xbar_group spare-distance-xbar_core own-checks scan-shift-xbar_group \
	scan-shift-xbar_core xstate xstate-netlist sram-activity power-baseline

# Power of each level by group against release 1.5, from the whole sign-off runs;
# doc/power_baseline.rst is a copy. The partition can be run alone with POWER_LEVELS=xbar_group.
POWER_LEVELS ?= $(LEVELS)
POWER_RUNS ?= build/signoff
POWER_DIR ?= build/power
POWER_BEFORE ?= 1.6=doc/power_1_6.csv
.PHONY: power-baseline
power-baseline:
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py $(foreach level,$(POWER_LEVELS),--run $(level)=$(POWER_RUNS)/$(level) \
	    --limits signoff/$(level).limits.toml) --before $(POWER_BEFORE) --rst $(POWER_DIR)/power_baseline.rst

signoff:
	STEP_LOG_DIR=build/signoff-steps $(PYTHON) scripts/run_steps.py $(SIGNOFF_STEPS)

# After a new checkout beside a kept build folder: date the sources by their commits, so that
# only stages whose inputs changed are redone.
.PHONY: restore-dates
restore-dates:
	$(PYTHON) scripts/restore_dates.py

# Hand-off for chip integration: abstract, GDS, timing views, netlist, parasitics and constraints
# of both levels, with the partition's budgets and the clock report
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_GROUP := build/xbar_group/final/xbar_group.gds build/xbar_group/final/xbar_group.v \
	build/xbar_group/views/xbar_group.lef \
	$(foreach corner,$(HANDOFF_CORNERS),build/xbar_group/views/xbar_group_$(corner).lib)
HANDOFF_CORE := build/xbar_core/final/xbar_core.gds build/xbar_core/final/xbar_core.v \
	$(foreach corner,$(HANDOFF_CORNERS),build/xbar_core/views/xbar_core_$(corner).lib)

# The parasitics are sign-off's extraction of each corner. A
# SPEF that is missing, or older than its level's final DEF, stops the target, because
# integration would time the wrong wires.
HANDOFF_PARASITICS_xbar_group ?= build/signoff/xbar_group/parasitics
HANDOFF_PARASITICS_xbar_core ?= build/signoff/xbar_core/parasitics
HANDOFF_DEF_xbar_group := build/xbar_group/final/xbar_group.def
HANDOFF_DEF_xbar_core := build/xbar_core/final/xbar_core.def

# Sources of each level's layout. The budgets and the clock report name the last commit that
# changed them. Uncommitted changes stop the target before anything is built, because the layout
# that make would hand over could then not be named. The partition's views script belongs to the
# top's sources, since it changes the views that the top is built on and not the partition. The
# top's own views script and the make include change no layout, so they are left out.
handoff_sources_xbar_group = $(call rtl_files,xbar_group) designs/xbar_group.json \
	constraints/xbar_group.func.sdc constraints/xbar_group.shift.sdc flow/common flow/flow.mk \
	$(filter-out flow/xbar_group/views.tcl,$(wildcard flow/xbar_group/*.tcl)) \
	tools/synth.tcl tools/tools.mk tools/pnr.mk tools/pnr_hooks.tcl scripts/merge_gds.py
handoff_sources_xbar_core = $(sort $(handoff_sources_xbar_group) flow/xbar_group/views.tcl \
	$(call rtl_files,xbar_core) designs/xbar_core.json constraints/xbar_core.func.sdc \
	constraints/xbar_core.shift.sdc \
	$(filter-out flow/xbar_core/views.tcl,$(wildcard flow/xbar_core/*.tcl)))
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
handoff_changes := $(shell git status --porcelain -- $(handoff_sources_xbar_core))
ifneq ($(handoff_changes),)
$(error layout sources with uncommitted changes: $(handoff_changes))
endif
HANDOFF_LAYOUT_xbar_group ?= $(shell git log -1 --format=%h -- $(handoff_sources_xbar_group))
HANDOFF_LAYOUT_xbar_core ?= $(shell git log -1 --format=%h -- $(handoff_sources_xbar_core))
endif
handoff_layouts = --group-layout $(HANDOFF_LAYOUT_xbar_group) \
	--core-layout $(HANDOFF_LAYOUT_xbar_core)

# $(call handoff_parasitics,LEVEL)
define handoff_parasitics
	@for corner in $(HANDOFF_CORNERS); do \
	    spef=$(HANDOFF_PARASITICS_$(1))/$$corner.spef; \
	    test -f $$spef || { echo "no $$spef: run the sign-off of $(1) on its final layout"; exit 1; }; \
	    test $$spef -nt $(HANDOFF_DEF_$(1)) \
	        || { echo "$$spef is older than $(HANDOFF_DEF_$(1)): run the sign-off of $(1) again"; exit 1; }; \
	    cp $$spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	done
endef

.PHONY: handoff
handoff: final-xbar_group views-xbar_group final-xbar_core views-xbar_core
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/xbar_group $(HANDOFF)/xbar_core $(HANDOFF)/reports $(HANDOFF)/logs
	cp $(HANDOFF_GROUP) $(foreach mode,$(HANDOFF_MODES),constraints/xbar_group.$(mode).sdc) $(HANDOFF)/xbar_group/
	$(call handoff_parasitics,xbar_group)
	cp $(HANDOFF_CORE) $(foreach mode,$(HANDOFF_MODES),constraints/xbar_core.$(mode).sdc) $(HANDOFF)/xbar_core/
	$(call handoff_parasitics,xbar_core)
	DATABASE_FILE=build/xbar_core/final/xbar_core.odb LEF_FILE=$(HANDOFF)/xbar_core/xbar_core.lef \
	    $(call pnr_stage,flow/checks/core_abstract.tcl,$(HANDOFF)/logs/core_abstract.log) > /dev/null \
	    || { tail -5 $(HANDOFF)/logs/core_abstract.log; exit 1; }
	$(MAKE) --no-print-directory path-classes
	$(PYTHON) scripts/budgets.py $(handoff_layouts) --flat $(CHECK_DIR)/flat_timing \
	    --split $(CHECK_DIR)/path_classes/split.csv --out $(HANDOFF)/reports/budgets.rst
	$(PYTHON) scripts/clock_summary.py $(handoff_layouts) --sinks $(CHECK_DIR)/clock_sinks.csv \
	    --pairs $(CHECK_DIR)/clock --manifest $(CHECK_INPUTS)/manifest.json --design designs/xbar_core.json \
	    --out $(HANDOFF)/reports/clock_report.rst
	cp $(CHECK_DIR)/clock_sinks.csv $(HANDOFF)/reports/
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CHECK_CORNERS),cp $(CHECK_DIR)/clock/pairs_$(mode)_$(corner).csv \
	    $(HANDOFF)/reports/clock_pairs_$(mode)_$(corner).csv;))
	@for report in budgets clock_report; do \
	    cmp -s $(HANDOFF)/reports/$$report.rst doc/$$report.rst \
	        || echo "doc/$$report.rst differs from the hand-off's copy: generate it again and commit it"; \
	done
	$(PYTHON) scripts/view_corners.py $(HANDOFF)/xbar_group/xbar_group $(HANDOFF)/xbar_core/xbar_core \
	    > $(HANDOFF)/reports/view_corners.txt || { cat $(HANDOFF)/reports/view_corners.txt; exit 1; }
	cd $(HANDOFF) && sha256sum xbar_group/* xbar_core/* reports/* > manifest.sha256
	@echo "hand-off in $(HANDOFF)"
