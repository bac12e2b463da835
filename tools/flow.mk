# tool versions, part of every stage's stamp
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
ROUTER_VERSION := $(shell laypnr --version 2>&1 | head -1)

SYNTH_EFFORT ?= medium

# synthesis: $(1) log file
define run_synth
gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(1) 2>&1 \
  || { tail -30 $(1); exit 1; }
endef

# laypnr's own commands, behind procedures that the layout scripts call;
# part of every layout stage's stamp
ROUTER_HOOKS := tools/router.tcl

# one stage of the layout flow: $(1) stage script, $(2) log file
define run_router
ROUTER_HOOKS=$(ROUTER_HOOKS) laypnr -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
endef
