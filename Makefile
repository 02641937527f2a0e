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

# Reference model
.PHONY: model test-model
model:
	$(PYTHON) -m model.run --slots 3 --workload all

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Testbench, coverage (from RTL freeze on) and mutants through the sign-off command
.PHONY: lock $(addprefix bench-,$(LEVELS)) $(addprefix mutants-,$(LEVELS))
lock:
	$(SIGNOFF) lock

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

$(addprefix mutants-,$(LEVELS)): mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$*.mutants

# Constraints and taps before routing
.PHONY: early-xbar_group early-xbar_core
early-xbar_group: place-xbar_group
	$(SIGNOFF) run signoff/xbar_group.toml --early build/xbar_group/place/xbar_group.def --out build/signoff/xbar_group.early

early-xbar_core: synth-xbar_core
	$(SIGNOFF) run signoff/xbar_core.toml --early build/xbar_core/synth/xbar_core.v --out build/signoff/xbar_core.early

# Continuous integration
CI_STEPS := test-model arbiter-replay test-spine mutants-xbar_core bench-xbar_group \
	synth-xbar_group place-xbar_group check-floorplan-xbar_group eq-place-xbar_group early-xbar_group \
	synth-xbar_core early-xbar_core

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
.PHONY: $(addprefix signoff-run-,$(LEVELS)) signoff
$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS)

SIGNOFF_STEPS := final-xbar_group views-xbar_group signoff-run-xbar_group final-xbar_core \
	signoff-run-xbar_core own-checks scan-shift-xbar_group scan-shift-xbar_core xstate

signoff:
	STEP_LOG_DIR=build/signoff-steps $(PYTHON) scripts/run_steps.py $(SIGNOFF_STEPS)

# After a new checkout beside a kept build folder: date the sources by their commits, so that
# only stages whose inputs changed are redone.
.PHONY: restore-dates
restore-dates:
	$(PYTHON) scripts/restore_dates.py

# Hand-off views for chip integration: the partition's abstract, timing views, GDS, netlist,
# parasitics and constraints, and the assembled top's GDS, netlist, parasitics and constraints
HANDOFF := build/handoff
HANDOFF_GROUP := $(addprefix build/xbar_group/final/xbar_group.,gds v spef def) \
	build/xbar_group/views/xbar_group.lef \
	$(foreach corner,SS TT FF,build/xbar_group/views/xbar_group_$(corner).lib)
HANDOFF_CORE := $(addprefix build/xbar_core/final/xbar_core.,gds v spef def)

.PHONY: handoff
handoff: final-xbar_group views-xbar_group final-xbar_core
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/xbar_group $(HANDOFF)/xbar_core
	cp $(HANDOFF_GROUP) constraints/xbar_group.func.sdc constraints/xbar_group.shift.sdc $(HANDOFF)/xbar_group/
	cp $(HANDOFF_CORE) constraints/xbar_core.func.sdc constraints/xbar_core.shift.sdc $(HANDOFF)/xbar_core/
	cd $(HANDOFF) && sha256sum */* > manifest.sha256
	@echo "hand-off views in $(HANDOFF)"
