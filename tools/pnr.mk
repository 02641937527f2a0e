# Layout tool

PNR ?= laypnr
PNR_HOOKS ?= tools/pnr_hooks.tcl

# $(call pnr_stage,SCRIPT,LOG) runs one stage script and stops on its first error
pnr_stage = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -no_splash -threads $(THREADS) -log $(2) -exit $(1)
