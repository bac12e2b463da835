.PHONY: synth-top floorplan-top pdn-top scan-top global-place-top place-top clock-tree-top timing-repair-top \
  global-route-top route-top route-repair-top final-top gds-top picture-top route-picture-top clean-top

# top level; OUTLINE=narrow lays the same netlist out in the narrow outline
TOP := xbs_top
OUTLINE ?= base
TOP_DIR := $(BUILD)/$(TOP)
TOP_LAYOUT_DIR := $(TOP_DIR)$(if $(filter narrow,$(OUTLINE)),/narrow)
TOP_SDC := constraints/$(TOP).sdc
TOP_RTL := $(call design_files,designs/$(TOP).json)
TOP_SETTINGS := flow/settings/$(TOP).tcl

# the partition as a hardened block: its abstract, its slow and fast corner
# views and its layout
TOP_PG_LEF ?= $(PG_DIR)/$(PG).lef
TOP_PG_LIB ?= $(PG_DIR)/$(PG)_SS.lib
TOP_PG_FAST_LIB ?= $(PG_DIR)/$(PG)_FF.lib
TOP_PG_GDS ?= $(PG_DIR)/final.gds
TOP_PG_CLOCK ?= $(PG_DIR)/$(PG)_SS.clock
TOP_PG_FAST_CLOCK ?= $(PG_DIR)/$(PG)_FF.clock

TOP_SYNTH_LIBS := $(call slow_libs,$(VT_MAIN)) $(TOP_PG_LIB)
TOP_SYNTH_LEFS := $(TECH_LEF) $(call cell_lef,$(VT_MAIN)) $(TOP_PG_LEF)
TOP_LIBS := $(call slow_libs,$(VT_MAIN)) $(call slow_libs,$(VT_REPAIR)) $(TOP_PG_LIB)
TOP_FAST_LIBS := $(call corner_libs,$(VT_MAIN),FF) $(call corner_libs,$(VT_REPAIR),FF) $(TOP_PG_FAST_LIB)
TOP_LEFS := $(TECH_LEF) $(call cell_lef,$(VT_MAIN)) $(call cell_lef,$(VT_REPAIR)) $(TOP_PG_LEF)

# the reset synchronizers hold the top's only flops with an asynchronous clear
TOP_DONT_USE_SYNTH := $(filter-out DFFASRHQN*,$(DONT_USE_SYNTH))
TOP_DONT_USE_LAYOUT := $(filter-out DFFASRHQN*,$(DONT_USE_LAYOUT))

TOP_NETLIST := $(TOP_DIR)/synth.v
TOP_STAGES := 1_floorplan 2_pdn 3_scan_replace 4_global_place 5_detail_place \
  6_clock_tree 7_timing_repair 8_global_route 9_detail_route 10_route_repair final

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_LAYOUT_DIR)/1_floorplan.odb
pdn-top: $(TOP_LAYOUT_DIR)/2_pdn.odb
scan-top: $(TOP_LAYOUT_DIR)/3_scan_replace.odb
global-place-top: $(TOP_LAYOUT_DIR)/4_global_place.odb
place-top: $(TOP_LAYOUT_DIR)/5_detail_place.odb
clock-tree-top: $(TOP_LAYOUT_DIR)/6_clock_tree.odb
timing-repair-top: $(TOP_LAYOUT_DIR)/7_timing_repair.odb
global-route-top: $(TOP_LAYOUT_DIR)/8_global_route.odb
route-top: $(TOP_LAYOUT_DIR)/9_detail_route.odb
route-repair-top: $(TOP_LAYOUT_DIR)/10_route_repair.odb
final-top: $(TOP_LAYOUT_DIR)/final.odb
gds-top: $(TOP_LAYOUT_DIR)/final.gds
picture-top: $(TOP_LAYOUT_DIR)/place.png
route-picture-top: $(TOP_LAYOUT_DIR)/route.png

$(TOP_DIR)/synth.stamp: FORCE $(TOP_PG_LIB) $(TOP_PG_LEF)
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SDC_HELPER_DIR)/sdc.tcl $(TOP_PG_LIB) $(TOP_PG_LEF) tools/synth_top.tcl,$(SYNTH_VERSION) $(TOP) $(TOP_RTL) $(TOP_SYNTH_LIBS) $(TOP_SYNTH_LEFS) $(TOP_DONT_USE_SYNTH) $(SYNTH_EFFORT))

$(TOP_NETLIST): export DESIGN := $(TOP)
$(TOP_NETLIST): export SYNTH_DIR := $(TOP_DIR)/synth
$(TOP_NETLIST): export RTL_FILES := $(TOP_RTL)
$(TOP_NETLIST): export BLACKBOX_MODULES := $(PG)
$(TOP_NETLIST): export SDC_FILE := $(TOP_SDC)
$(TOP_NETLIST): export SDC_HELPER_DIR := $(SDC_HELPER_DIR)
$(TOP_NETLIST): export NETLIST := $(TOP_NETLIST)
$(TOP_NETLIST): export LIB_FILES := $(TOP_SYNTH_LIBS)
$(TOP_NETLIST): export LEF_FILES := $(TOP_SYNTH_LEFS)
$(TOP_NETLIST): export DONT_USE_CELLS := $(TOP_DONT_USE_SYNTH)
$(TOP_NETLIST): export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(TOP_NETLIST): export THREADS := $(THREADS)
$(TOP_NETLIST): $(TOP_DIR)/synth.stamp
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/synth
	gatesyn --run-record $(TOP_DIR)/synth/run.json tools/synth_top.tcl > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/synth.log; exit 1; }

top_prev_1_floorplan := $(TOP_NETLIST)
top_prev_2_pdn := $(TOP_LAYOUT_DIR)/1_floorplan.odb
top_prev_3_scan_replace := $(TOP_LAYOUT_DIR)/2_pdn.odb
top_prev_4_global_place := $(TOP_LAYOUT_DIR)/3_scan_replace.odb
top_prev_5_detail_place := $(TOP_LAYOUT_DIR)/4_global_place.odb
top_prev_6_clock_tree := $(TOP_LAYOUT_DIR)/5_detail_place.odb
top_prev_7_timing_repair := $(TOP_LAYOUT_DIR)/6_clock_tree.odb
top_prev_8_global_route := $(TOP_LAYOUT_DIR)/7_timing_repair.odb
top_prev_9_detail_route := $(TOP_LAYOUT_DIR)/8_global_route.odb
top_prev_10_route_repair := $(TOP_LAYOUT_DIR)/9_detail_route.odb
top_prev_final := $(TOP_LAYOUT_DIR)/10_route_repair.odb
top_script_final := flow/$(TOP)_fill.tcl
top_script = $(or $(top_script_$(1)),flow/$(TOP)_$(subst $(firstword $(subst _, ,$(1)))_,,$(1)).tcl)
top_outputs := $(addprefix $(TOP_LAYOUT_DIR)/,$(addsuffix .odb,$(TOP_STAGES)))

# procedures that several stages share
top_sources_4_global_place := flow/$(TOP)_scan_chains.tcl
top_sources_5_detail_place := flow/$(TOP)_scan_chains.tcl
top_sources_6_clock_tree := flow/$(TOP)_scan_chains.tcl flow/$(TOP)_balance.tcl
top_sources_7_timing_repair := flow/$(TOP)_scan_chains.tcl flow/$(TOP)_nets.tcl flow/$(TOP)_balance.tcl
top_sources_8_global_route := flow/$(TOP)_scan_chains.tcl flow/$(TOP)_nets.tcl flow/$(TOP)_balance.tcl
top_sources_9_detail_route := flow/$(TOP)_balance.tcl
top_sources_10_route_repair := flow/$(TOP)_scan_chains.tcl flow/$(TOP)_nets.tcl flow/$(TOP)_balance.tcl
top_sources_final := flow/$(TOP)_balance.tcl

$(top_outputs): export DESIGN := $(TOP)
$(top_outputs): export OUTLINE := $(OUTLINE)
$(top_outputs): export BUILD_DIR := $(TOP_LAYOUT_DIR)
$(top_outputs): export SETTINGS := $(TOP_SETTINGS)
$(top_outputs): export NETLIST := $(TOP_NETLIST)
$(top_outputs): export SDC_FILE := $(TOP_SDC)
$(top_outputs): export LIB_FILES := $(TOP_LIBS)
$(top_outputs): export FAST_LIB_FILES := $(TOP_FAST_LIBS)
$(top_outputs): export PARTITION_VIEW := $(TOP_PG_LIB)
$(top_outputs): export PARTITION_FAST_VIEW := $(TOP_PG_FAST_LIB)
$(top_outputs): export PARTITION_CLOCK := $(TOP_PG_CLOCK)
$(top_outputs): export PARTITION_FAST_CLOCK := $(TOP_PG_FAST_CLOCK)
$(top_outputs): export LEF_FILES := $(TOP_LEFS)
$(top_outputs): export DONT_USE_CELLS := $(TOP_DONT_USE_LAYOUT)
$(top_outputs): export PLATFORM_DIR := $(PLATFORM_DIR)
$(top_outputs): export THREADS := $(THREADS)

.SECONDARY:
.SECONDEXPANSION:
$(TOP_LAYOUT_DIR)/%.stamp: FORCE $$(top_prev_$$*)
	$(call stamp,$(top_prev_$*) $(call top_script,$*) $(top_sources_$*) flow/common.tcl $(ROUTER_HOOKS) $(TOP_SETTINGS) $(TOP_SDC) $(SDC_HELPER_DIR)/sdc.tcl $(TOP_PG_LIB) $(TOP_PG_FAST_LIB) $(TOP_PG_LEF) $(TOP_PG_CLOCK) $(TOP_PG_FAST_CLOCK),$(ROUTER_VERSION) $(TOP) $(OUTLINE) $(TOP_LIBS) $(TOP_FAST_LIBS) $(TOP_LEFS) $(TOP_DONT_USE_LAYOUT))

$(TOP_LAYOUT_DIR)/%.odb: $(TOP_LAYOUT_DIR)/%.stamp $$(top_prev_$$*)
	@mkdir -p $(TOP_LAYOUT_DIR)/logs $(TOP_LAYOUT_DIR)/reports
	$(call run_router,$(call top_script,$*),$(TOP_LAYOUT_DIR)/logs/$*.log)

$(TOP_LAYOUT_DIR)/place.png: $(TOP_LAYOUT_DIR)/5_detail_place.odb flow/xbs_top_picture.tcl
	DEF_FILE=$(TOP_LAYOUT_DIR)/5_detail_place.def LEF_FILES="$(TOP_LEFS)" IMAGE=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/xbs_top_picture.tcl > $(TOP_LAYOUT_DIR)/logs/picture.log 2>&1

$(TOP_LAYOUT_DIR)/route.png: $(TOP_LAYOUT_DIR)/final.odb flow/$(TOP)_picture.tcl
	DEF_FILE=$(TOP_LAYOUT_DIR)/final.def LEF_FILES="$(TOP_LEFS)" IMAGE=$@ IMAGE_WIDTH=1600 PICTURE=routing QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/$(TOP)_picture.tcl > $(TOP_LAYOUT_DIR)/logs/route_picture.log 2>&1

# layout merged by KLayout with the partition's own GDS and the cells'; the
# partition's SRAMs stay empty cells, which sign-off takes as black boxes
TOP_GDS_FILES := $(PG_GDS_FILES)
TOP_GDS_EMPTY := fake.*

$(TOP_LAYOUT_DIR)/gds.stamp: FORCE $(TOP_LAYOUT_DIR)/final.odb
	$(call stamp,$(TOP_LAYOUT_DIR)/final.def flow/$(TOP)_stream.py $(TOP_PG_GDS) $(TOP_GDS_FILES) $(TOP_LEFS),$(shell klayout -v) $(TOP_GDS_EMPTY))

$(TOP_LAYOUT_DIR)/final.gds: $(TOP_LAYOUT_DIR)/gds.stamp
	klayout -zz -r flow/$(TOP)_stream.py -rd def_file=$(TOP_LAYOUT_DIR)/final.def -rd lef_files="$(TOP_LEFS)" \
	  -rd gds_files="$(TOP_GDS_FILES)" -rd block_gds=$(TOP_PG_GDS) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd allow_empty='$(TOP_GDS_EMPTY)' -rd out_file=$@ > $(TOP_LAYOUT_DIR)/logs/stream.log 2>&1 \
	  || { tail -20 $(TOP_LAYOUT_DIR)/logs/stream.log; rm -f $@; exit 1; }

clean-top:
	rm -rf $(TOP_DIR)
