LAYPNR ?= laypnr
PNR_THREADS ?= 8
PNR_HOOKS := tools/pnr_hooks.tcl

PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# $(call pnr_run,SCRIPT,LOG): one layout stage in a fresh session
pnr_run = PNR_HOOKS=$(PNR_HOOKS) $(LAYPNR) -no_init -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1
