# Layout tool

PNR ?= laypnr

# $(call pnr_stage,SCRIPT,LOG) runs one stage script and stops on its first error
pnr_stage = $(PNR) -no_splash -threads $(THREADS) -log $(2) -exit $(1)
