# Simulator recipes

SIM_SEED ?= 1
SIM_ARGS ?=
SIM_PARAMS ?=

# One testbench run: make sim SIM_TOP=tb SIM_FILES="a.sv b.sv" SIM_PARAMS="N=V" SIM_ARGS="+test=x"
.PHONY: sim
sim:
	poppy sim --threads 1 --seed $(SIM_SEED) --top $(SIM_TOP) $(addprefix -G ,$(SIM_PARAMS)) $(SIM_FILES) $(SIM_ARGS)

# Arbiter against the reference model's grants, every trace at its own ARB_SLOTS
ARBITER_TRACES := $(sort $(wildcard tests/cases/arbiter/*.stim))

.PHONY: arbiter-replay
arbiter-replay:
	@mkdir -p build/arbiter/replay
	@status=0; \
	for stim in $(ARBITER_TRACES); do \
	    name=$$(basename $$stim .stim); \
	    slots=$${name##*_s}; \
	    cycles=$$(wc -l < $$stim); \
	    log=build/arbiter/replay/$$name.log; \
	    poppy sim --threads 1 --top xbar_arbiter_replay_tb -G ARB_SLOTS=$$slots \
	        rtl/xbar_arbiter.sv rtl/xbar_assertion_guard.sv tests/arbiter/xbar_arbiter_replay_tb.sv \
	        +stim=$$stim +grants=tests/cases/arbiter/$$name.grants +cycles=$$cycles > $$log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && tail -n 1 $$log | grep -q '^REPLAY PASS'; then \
	        echo "pass $$name"; \
	    else \
	        echo "FAIL $$name (exit $$code, $$log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
