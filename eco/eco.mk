# STATUS register change: patched copies of the release sources, and their benches

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model doc tests
ECO_INPUTS := $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*')

# Patches must apply exactly. A hunk that needs fuzz is rejected, so a release source that moved
# under a patch stops the build instead of being patched at a guessed place.
$(ECO_SRC)/designs/xbar_core.json: $(ECO_INPUTS) $(ECO_PATCHES) designs/xbar_core.json scripts/eco_design.py eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r $(ECO_TREES) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    (cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 --reject-file=- \
	        -i $(CURDIR)/$$patch) || { echo "$$patch does not apply to the current sources"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py designs/xbar_core.json --root $(ECO_SRC) --out $@

.PHONY: eco-sources bench-xbar_core_eco test-spine-eco test-model-eco
eco-sources: $(ECO_SRC)/designs/xbar_core.json

bench-xbar_core_eco: eco-sources
	$(SIGNOFF) run signoff/xbar_core_eco.toml --only lock,design,bench --out build/signoff/xbar_core_eco.bench

# Unit benches of the spine on the patched copy
test-spine-eco: eco-sources
	$(foreach bench,$(SPINE_BENCHES),$(MAKE) sim SIM_TOP=$(bench) \
	    SIM_FILES="$(addprefix $(ECO_SRC)/,$(SPINE_BENCH_FILES_$(bench)))" &&) true

test-model-eco: eco-sources
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_registers.py tests/test_model.py
