# own checks beside the sign-off command, included after tools/top.mk
.PHONY: check-scan check-scan-pg check-flat-timing check-slvt check-ir check-sram-power check-netlists

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_SEED ?= 1

# the placed layout of a level stands in until it has a final DEF
CHECK_PG_STAGE ?= $(if $(wildcard $(PG_DIR)/final.def),final,placed)
CHECK_TOP_STAGE ?= $(if $(wildcard $(TOP_LAYOUT_DIR)/final.def),final,placed)
check_def = $(1)/$(if $(filter final,$(2)),final,5_detail_place).def
CHECK_PG_DEF := $(call check_def,$(PG_DIR),$(CHECK_PG_STAGE))
CHECK_TOP_DEF := $(call check_def,$(TOP_LAYOUT_DIR),$(CHECK_TOP_STAGE))

# sign-off runs of both levels
CHECK_PG_RUN ?= $(BUILD)/signoff/$(PG)-base
CHECK_TOP_RUN ?= $(BUILD)/signoff/$(TOP)-$(OUTLINE)

define require
@for input in $(1); do test -f $$input || { echo "FAIL missing input $$input"; exit 1; }; done
endef

# netlists written from the DEF, with parasitics estimated from the placement
CHECK_NETLIST_DIR := $(CHECKS_DIR)/netlist
CHECK_PG_NETLIST := $(CHECK_NETLIST_DIR)/$(PG)_$(CHECK_PG_STAGE).v
CHECK_TOP_NETLIST := $(CHECK_NETLIST_DIR)/$(TOP)_$(OUTLINE)_$(CHECK_TOP_STAGE).v

define write_netlist
@mkdir -p $(@D)
LEF_FILES="$(1)" LIB_FILES="$(2)" DEF_FILE=$(3) NETLIST=$@ SPEF=$(@:.v=.spef) PLATFORM_DIR=$(PLATFORM_DIR) \
  openroad -no_init -no_splash -exit checks/write_netlist.tcl > $(@:.v=.log) 2>&1 \
  || { grep -e FAIL -e ERROR $(@:.v=.log) | head -5; echo "FAIL netlist of $(3), see $(@:.v=.log)"; rm -f $@; exit 1; }
endef

$(CHECK_PG_NETLIST): $(wildcard $(CHECK_PG_DEF)) checks/write_netlist.tcl
	$(call require,$(CHECK_PG_DEF))
	$(call write_netlist,$(PG_LEFS),$(PG_LIBS),$(CHECK_PG_DEF))

$(CHECK_TOP_NETLIST): $(wildcard $(CHECK_TOP_DEF)) checks/write_netlist.tcl
	$(call require,$(CHECK_TOP_DEF) $(TOP_PG_LEF) $(TOP_PG_LIB))
	$(call write_netlist,$(TOP_LEFS),$(TOP_LIBS),$(CHECK_TOP_DEF))

check-netlists: $(CHECK_PG_NETLIST) $(CHECK_TOP_NETLIST)

# scan shift in the simulator, from X, through every chain of each level
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MODELS := $(SCAN_DIR)/cells/cells_L.v $(SCAN_DIR)/cells/cells_SL.v $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv)

$(SCAN_DIR)/cells/cells_L.v: checks/cell_models.py $(wildcard tb/cells/*.sv)
	python3 checks/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --vt L --vt SL \
	  $(addprefix --own ,$(wildcard tb/cells/*.sv)) --out $(@D)
$(SCAN_DIR)/cells/cells_SL.v: $(SCAN_DIR)/cells/cells_L.v

# $(1) level, $(2) netlists, $(3) simulator options
define scan_shift
@mkdir -p $(SCAN_DIR)
python3 checks/scan_chains.py $(addprefix --lib ,$(PG_LIBS)) $(addprefix --netlist ,$(2)) --top $(1) \
  --plusargs $(SCAN_DIR)/$(1).plusargs > $(SCAN_DIR)/$(1)_chains.log 2>&1; \
  status=$$?; cat $(SCAN_DIR)/$(1)_chains.log; exit $$status
printf '%s\n' $(SCAN_MODELS) $(2) checks/scan_shift_tb.sv > $(SCAN_DIR)/$(1).f
cat $(SCAN_DIR)/$(1).plusargs >> $(SCAN_DIR)/$(1).f
@start=$$(date +%s); \
poppy sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) -f $(SCAN_DIR)/$(1).f $(3) \
  --top scan_shift_tb --seed $(CHECK_SEED) > $(SCAN_DIR)/$(1).log 2>&1; \
status=$$?; \
grep -e "^chain" -e "SCAN" -e "rror" $(SCAN_DIR)/$(1).log | head -n 20; \
echo "$(1) shift simulation: $$(( $$(date +%s) - start )) s"; \
if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $(SCAN_DIR)/$(1).log; then \
  echo "FAIL $(1) scan shift (exit $$status, $(SCAN_DIR)/$(1).log)"; exit 1; \
fi
endef

check-scan-pg: $(CHECK_PG_NETLIST) $(SCAN_DIR)/cells/cells_L.v
	$(call scan_shift,$(PG),$(CHECK_PG_NETLIST),+define+PARTITION)

check-scan: check-scan-pg $(CHECK_TOP_NETLIST)
	$(call scan_shift,$(TOP),$(CHECK_PG_NETLIST) $(CHECK_TOP_NETLIST),)

# flat timing of the top with eight partition copies, setup at SS and hold at FF.
# A final level is read as its sign-off run left it, a placed one with
# estimated parasitics, and clocks propagate once the top has its tree.
FLAT_DIR := $(CHECKS_DIR)/flat_timing/$(OUTLINE)
ifeq ($(CHECK_PG_STAGE),final)
FLAT_PG_NETLIST := $(CHECK_PG_RUN)/layout/final.v
flat_pg_spef = $(CHECK_PG_RUN)/parasitics/$(1).spef
else
FLAT_PG_NETLIST := $(CHECK_PG_NETLIST)
flat_pg_spef = $(CHECK_PG_NETLIST:.v=.spef)
endif
ifeq ($(CHECK_TOP_STAGE),final)
FLAT_TOP_NETLIST := $(CHECK_TOP_RUN)/layout/final.v
flat_top_spef = $(CHECK_TOP_RUN)/parasitics/$(1).spef
FLAT_CLOCKS := propagated
else
FLAT_TOP_NETLIST := $(CHECK_TOP_NETLIST)
flat_top_spef = $(CHECK_TOP_NETLIST:.v=.spef)
FLAT_CLOCKS := ideal
endif
FLAT_CLOCK_WINDOW_PS ?= 10
flat_libs = $(call corner_libs,$(VT_MAIN),$(1)) $(call corner_libs,$(VT_REPAIR),$(1)) $(MACRO_LIBS)

# $(1) mode, $(2) corner, $(3) setup or hold
define flat_run
MODE=$(1) CORNER=$(2) CHECK=$(3) CLOCKS=$(FLAT_CLOCKS) CLOCK_WINDOW_PS=$(FLAT_CLOCK_WINDOW_PS) SDC_FILE=$(TOP_SDC) LIB_FILES="$(call flat_libs,$(2))" \
  PARTITION_NETLIST=$(FLAT_PG_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  PARTITION_SPEF=$(call flat_pg_spef,$(2)) TOP_SPEF=$(call flat_top_spef,$(2)) \
  REPORT=$(FLAT_DIR)/$(3)_$(1)_$(2).rpt \
  laypnr -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/flat_timing.tcl > $(FLAT_DIR)/$(3)_$(1)_$(2).log 2>&1; \
  status=$$?; grep -e "^PASS" -e "^FAIL" -e "^clock" -e "^linked" -e "^  no parasitics" -e "ERROR" $(FLAT_DIR)/$(3)_$(1)_$(2).log | head -n 20; \
  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(FLAT_DIR)/$(3)_$(1)_$(2).log; then failed=$$((failed + 1)); fi;
endef

check-flat-timing: $(filter $(CHECK_NETLIST_DIR)/%,$(FLAT_PG_NETLIST) $(FLAT_TOP_NETLIST))
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing of the $(CHECK_PG_STAGE) partition and the $(CHECK_TOP_STAGE) top, $(FLAT_CLOCKS) clocks"
	@start=$$(date +%s); failed=0; \
	$(call flat_run,func,SS,setup) \
	$(call flat_run,func,FF,hold) \
	$(call flat_run,shift,SS,setup) \
	$(call flat_run,shift,FF,hold) \
	echo "flat timing: $$failed of 4 runs failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# slvt share of each level
check-slvt:
	python3 checks/slvt_share.py $(CHECK_PG_DEF) $(CHECK_TOP_DEF)

# static IR drop of the top and a partition added per rail
check-ir:
	python3 checks/ir_sum.py $(CHECK_TOP_RUN) $(CHECK_PG_RUN)

# SRAM power of the partition's workload against the budgets, and the SRAM clocks
# of the sustained workload against the floor of the SRAM liberty, counted by a
# bench build of its own with checks/sram_clocks.sv bound into the macro models
SRAM_BENCH_DIR := $(CHECKS_DIR)/sram_bench
SRAM_BENCH_BINARY := $(SRAM_BENCH_DIR)/obj/Vxbs_tb

$(SRAM_BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) checks/sram_clocks.sv
	@mkdir -p $(SRAM_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  --top-module xbs_tb -Mdir $(SRAM_BENCH_DIR)/obj -o Vxbs_tb $(BENCH_RTL) $(BENCH_SOURCES) checks/sram_clocks.sv \
	  > $(SRAM_BENCH_DIR)/build.log 2>&1 || { tail -40 $(SRAM_BENCH_DIR)/build.log; exit 1; }

check-sram-power: $(SRAM_BENCH_BINARY)
	@mkdir -p $(CHECKS_DIR)
	$(SRAM_BENCH_BINARY) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(CHECKS_DIR)/sram_workload.log 2>&1
	python3 checks/sram_power.py --bench $(CHECKS_DIR)/sram_workload.log --liberty $(MACRO_LIBS) \
	  --design designs/$(PG).json $(CHECK_PG_RUN)
