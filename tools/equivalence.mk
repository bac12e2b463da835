.PHONY: equiv-pg equiv-top

# the last layout database of each level, its netlist beside it and a folder
# for the check; eqcheck refuses paths through a link, so it runs in the
# resolved folder with every input one folder below
EQUIV_PG_SOURCE ?= $(PG_DIR)/5_detail_place.odb
EQUIV_TOP_SOURCE ?= $(TOP_LAYOUT_DIR)/5_detail_place.odb
EQUIV_PG_NETLIST = $(basename $(EQUIV_PG_SOURCE)).v
EQUIV_TOP_NETLIST = $(basename $(EQUIV_TOP_SOURCE)).v
EQUIV_PG_DIR = $(basename $(EQUIV_PG_SOURCE))_equiv
EQUIV_TOP_DIR = $(basename $(EQUIV_TOP_SOURCE))_equiv

EQUIV_BUDGET_S ?= 600
EQUIV_SCAN_OUTPUTS := scan_out

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(1)))]

# netlist of a database: $(1) libraries, $(2) log
define equiv_write_netlist
@mkdir -p $(dir $(2))
LIB_FILES="$(1)" NETLIST_SOURCE=$< LAYOUT_NETLIST=$@ $(call run_router,flow/write_netlist.tcl,$(2))
endef

$(EQUIV_PG_NETLIST): $(EQUIV_PG_SOURCE) flow/write_netlist.tcl
	$(call equiv_write_netlist,$(PG_LIBS),$(EQUIV_PG_DIR)/write_netlist.log)

$(EQUIV_TOP_NETLIST): $(EQUIV_TOP_SOURCE) flow/write_netlist.tcl
	$(call equiv_write_netlist,$(TOP_LIBS),$(EQUIV_TOP_DIR)/write_netlist.log)

# reference from the RTL without the scan outputs: $(1) folder, $(2) top,
# $(3) options, $(4) sources, $(5) synthesis stages
define write_reference
@test -d $(5) || { echo "equivalence: no synthesis stages $(5)"; exit 1; }
@rm -rf $(1)/in && mkdir -p $(1)/in
gatesyn ref --top $(2) $(3) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# job file: $(1) top, $(2) libraries, $(3) synthesis stages, $(4) golden
# inputs, $(5) netlist inputs, $(6) more keys
define equiv_job
input_paths:
  - $(4)
  - $(5)
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call equiv_list,$(realpath $(2)))
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['$(realpath $(3))']
budget_wall_s: $(EQUIV_BUDGET_S)
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
$(6)
endef

# passes on exit 0 with an equivalent verdict only: $(1) folder
define run_equiv
@cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; \
status=$$?; \
grep -h 'Verdict' run.log | cut -c 1-600; \
if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; then \
  echo "equivalence: FAIL (exit $$status, $(1)/run.log)"; exit 1; \
fi; \
echo "equivalence: pass ($(1))"; }
endef

# partition, with the SRAMs compared at their pins as cells of their libraries
equiv-pg: $(EQUIV_PG_NETLIST) $(PG_NETLIST) $(PG_LIBS)
	$(call write_reference,$(EQUIV_PG_DIR),$(PG),$(addprefix --lib ,$(PG_SYNTH_LIBS)),$(PG_RTL),$(PG_DIR)/synth/stages)
	python3 tools/remove_ports.py $(EQUIV_PG_NETLIST) $(EQUIV_PG_DIR)/in/net.v $(EQUIV_SCAN_OUTPUTS)
	$(shell mkdir -p $(EQUIV_PG_DIR))$(file >$(EQUIV_PG_DIR)/job.yaml,$(call equiv_job,$(PG),$(PG_LIBS),$(PG_DIR)/synth/stages,['in/ref.v'$(equiv_comma) 'in/ref.v.boxes'],['in/net.v'$(equiv_comma) 'in/ref.v.boxes']))
	$(call run_equiv,$(EQUIV_PG_DIR))

# top, with each partition a box given by its timing view as in synthesis, so
# that the stages read it too. The control rule is off because of the second
# clock (axi_aclk, gated from clk) and because the scan chains read the
# partitions' scan outputs where the RTL does not
equiv-top: $(EQUIV_TOP_NETLIST) $(TOP_NETLIST) $(TOP_LIBS)
	$(call write_reference,$(EQUIV_TOP_DIR),$(TOP),--blackbox $(PG) $(addprefix --lib ,$(call slow_libs,$(VT_MAIN))),$(TOP_RTL),$(TOP_DIR)/synth/stages)
	python3 tools/remove_ports.py $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_DIR)/in/net.v $(EQUIV_SCAN_OUTPUTS)
	$(shell mkdir -p $(EQUIV_TOP_DIR))$(file >$(EQUIV_TOP_DIR)/job.yaml,$(call equiv_job,$(TOP),$(TOP_LIBS),$(TOP_DIR)/synth/stages,['in/ref.v'],['in/net.v'],control_rule: off))
	$(call run_equiv,$(EQUIV_TOP_DIR))
