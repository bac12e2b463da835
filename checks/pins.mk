# pin plans of the routed levels, and the edges that the narrow outline keeps
.PHONY: pin-plan check-pins

PIN_PLAN_DIR := doc/pins
PIN_BASE_DEF := $(TOP_DIR)/final.def
PIN_NARROW_DEF := $(TOP_DIR)/narrow/final.def

pin-plan:
	@mkdir -p $(PIN_PLAN_DIR)
	python3 checks/pin_plan.py $(PIN_BASE_DEF) $(PIN_PLAN_DIR)/$(TOP)_base.csv
	python3 checks/pin_plan.py $(PIN_NARROW_DEF) $(PIN_PLAN_DIR)/$(TOP)_narrow.csv
	python3 checks/pin_plan.py $(PG_DIR)/final.def $(PIN_PLAN_DIR)/$(PG).csv

check-pins:
	python3 checks/kept_edges.py $(PIN_BASE_DEF) $(PIN_NARROW_DEF)

# supply feed points of the top's bumps, which sign-off's static drop reads
.PHONY: bumps
bumps:
	python3 checks/bumps.py $(PIN_BASE_DEF) signoff/$(TOP).base.bumps.toml
	python3 checks/bumps.py $(PIN_NARROW_DEF) signoff/$(TOP).narrow.bumps.toml
