# PORT_ENABLE reset change: patched copies of the release sources and the bench through the sign-off command

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(shell find rtl tb model -type f -not -path '*/__pycache__/*')

# Patches must apply exactly. A hunk that needs fuzz is rejected, so a release source that moved
# under a patch stops the build instead of being patched at a guessed place.
$(ECO_SRC)/designs/xbar_core.json: $(ECO_INPUTS) $(ECO_PATCHES) designs/xbar_core.json scripts/eco_design.py eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb model $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    (cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 --reject-file=- \
	        -i $(CURDIR)/$$patch) || { echo "$$patch does not apply to the current sources"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py designs/xbar_core.json --root $(ECO_SRC) --out $@

.PHONY: eco-sources bench-xbar_core_eco
eco-sources: $(ECO_SRC)/designs/xbar_core.json

bench-xbar_core_eco: eco-sources
	$(SIGNOFF) run signoff/xbar_core_eco.toml --only lock,design,bench --out build/signoff/xbar_core_eco.bench
