THREADS ?= 8
BUILD ?= build

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

.PHONY: all synth-pg floorplan-pg pdn-pg scan-pg global-place-pg place-pg clock-tree-pg timing-repair-pg \
  global-route-pg route-pg final-pg gds-pg picture-pg route-picture-pg views-pg clean-pg FORCE
all: gds-pg

# slow corner libraries, lvt first since it gives the flops and clock buffers
VT_MAIN := LVT
VT_REPAIR := SLVT
slow_libs = $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz OA_$(1)_SS_nldm_211120.lib.gz \
  SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz)
corner_libs = $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz \
  SEQ_$(1)_$(2)_nldm_220123.lib SIMPLE_$(1)_$(2)_nldm_211120.lib.gz)

MACROS := fakeram7_128x64 fakeregfile_64x64
MACRO_LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))
MACRO_LEFS := $(addprefix $(LEF_DIR)/,$(addsuffix .lef,$(MACROS)))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
cell_lef = $(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_1x_220121a.lef

# DFFHQx4 has no scan twin, and the asynchronous flop none at all; scan flops
# come in after the floorplan
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*
DONT_USE_SYNTH := $(DONT_USE_LAYOUT) SDF*

# content stamps: a stage runs again only when the text of its inputs, its
# settings or the tool versions change, never for a newer date alone
define stamp
$(shell mkdir -p $(@D))$(file >$@.new,$(2))
@sha256sum $(1) >> $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# sources in the order that a design file lists them
design_files = $(foreach pattern,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(wildcard $(pattern)))

# constraints source the sign-off helpers for their port budgets
SDC_HELPER_DIR := /opt/signoff

include tools/flow.mk
-include tb/bench.mk
-include model/model.mk
-include tools/xcheck.mk

# port group partition
PG := xbs_port_group
PG_DIR := $(BUILD)/$(PG)
PG_SDC := constraints/$(PG).sdc
PG_RTL := $(call design_files,designs/$(PG).json)
PG_SETTINGS := flow/settings/$(PG).tcl

PG_SYNTH_LIBS := $(call slow_libs,$(VT_MAIN)) $(MACRO_LIBS)
PG_SYNTH_LEFS := $(TECH_LEF) $(call cell_lef,$(VT_MAIN)) $(MACRO_LEFS)
PG_LIBS := $(call slow_libs,$(VT_MAIN)) $(call slow_libs,$(VT_REPAIR)) $(MACRO_LIBS)
PG_FAST_LIBS := $(call corner_libs,$(VT_MAIN),FF) $(call corner_libs,$(VT_REPAIR),FF) $(MACRO_LIBS)
PG_LEFS := $(TECH_LEF) $(call cell_lef,$(VT_MAIN)) $(call cell_lef,$(VT_REPAIR)) $(MACRO_LEFS)

PG_NETLIST := $(PG_DIR)/synth.v
PG_STAGES := 1_floorplan 2_pdn 3_scan_replace 4_global_place 5_detail_place \
  6_clock_tree 7_timing_repair 8_global_route 9_detail_route final

synth-pg: $(PG_NETLIST)
floorplan-pg: $(PG_DIR)/1_floorplan.odb
pdn-pg: $(PG_DIR)/2_pdn.odb
scan-pg: $(PG_DIR)/3_scan_replace.odb
global-place-pg: $(PG_DIR)/4_global_place.odb
place-pg: $(PG_DIR)/5_detail_place.odb
clock-tree-pg: $(PG_DIR)/6_clock_tree.odb
timing-repair-pg: $(PG_DIR)/7_timing_repair.odb
global-route-pg: $(PG_DIR)/8_global_route.odb
route-pg: $(PG_DIR)/9_detail_route.odb
final-pg: $(PG_DIR)/final.odb
gds-pg: $(PG_DIR)/final.gds
picture-pg: $(PG_DIR)/place.png
route-picture-pg: $(PG_DIR)/route.png

$(PG_DIR)/synth.stamp: FORCE
	$(call stamp,$(PG_RTL) $(PG_SDC) $(SDC_HELPER_DIR)/sdc.tcl tools/synth.tcl,$(SYNTH_VERSION) $(PG) $(PG_RTL) $(PG_SYNTH_LIBS) $(PG_SYNTH_LEFS) $(DONT_USE_SYNTH) $(SYNTH_EFFORT))

$(PG_NETLIST): export DESIGN := $(PG)
$(PG_NETLIST): export SYNTH_DIR := $(PG_DIR)/synth
$(PG_NETLIST): export RTL_FILES := $(PG_RTL)
$(PG_NETLIST): export SDC_FILE := $(PG_SDC)
$(PG_NETLIST): export SDC_HELPER_DIR := $(SDC_HELPER_DIR)
$(PG_NETLIST): export NETLIST := $(PG_NETLIST)
$(PG_NETLIST): export LIB_FILES := $(PG_SYNTH_LIBS)
$(PG_NETLIST): export LEF_FILES := $(PG_SYNTH_LEFS)
$(PG_NETLIST): export DONT_USE_CELLS := $(DONT_USE_SYNTH)
$(PG_NETLIST): export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(PG_NETLIST): export THREADS := $(THREADS)
$(PG_NETLIST): $(PG_DIR)/synth.stamp
	@mkdir -p $(PG_DIR)/logs $(SYNTH_DIR)
	$(call run_synth,$(PG_DIR)/logs/synth.log)

# every stage reads the database of the one before and writes its own
PG_DBS := $(addprefix $(PG_DIR)/,$(addsuffix .odb,$(PG_STAGES)))
pg_prev_1_floorplan := $(PG_NETLIST)
pg_prev_2_pdn := $(PG_DIR)/1_floorplan.odb
pg_prev_3_scan_replace := $(PG_DIR)/2_pdn.odb
pg_prev_4_global_place := $(PG_DIR)/3_scan_replace.odb
pg_prev_5_detail_place := $(PG_DIR)/4_global_place.odb
pg_prev_6_clock_tree := $(PG_DIR)/5_detail_place.odb
pg_prev_7_timing_repair := $(PG_DIR)/6_clock_tree.odb
pg_prev_8_global_route := $(PG_DIR)/7_timing_repair.odb
pg_prev_9_detail_route := $(PG_DIR)/8_global_route.odb
pg_prev_final := $(PG_DIR)/9_detail_route.odb
pg_script_1_floorplan := flow/floorplan.tcl
pg_script_2_pdn := flow/pdn.tcl
pg_script_3_scan_replace := flow/scan_replace.tcl
pg_script_4_global_place := flow/global_place.tcl
pg_script_5_detail_place := flow/detail_place.tcl
pg_script_6_clock_tree := flow/clock_tree.tcl
pg_script_7_timing_repair := flow/timing_repair.tcl
pg_script_8_global_route := flow/global_route.tcl
pg_script_9_detail_route := flow/detail_route.tcl
pg_script_final := flow/fill.tcl

$(PG_DBS): export DESIGN := $(PG)
$(PG_DBS): export BUILD_DIR := $(PG_DIR)
$(PG_DBS): export SETTINGS := $(PG_SETTINGS)
$(PG_DBS): export NETLIST := $(PG_NETLIST)
$(PG_DBS): export SDC_FILE := $(PG_SDC)
$(PG_DBS): export LIB_FILES := $(PG_LIBS)
$(PG_DBS): export FAST_LIB_FILES := $(PG_FAST_LIBS)
$(PG_DBS): export LEF_FILES := $(PG_LEFS)
$(PG_DBS): export DONT_USE_CELLS := $(DONT_USE_LAYOUT)
$(PG_DBS): export PLATFORM_DIR := $(PLATFORM_DIR)
$(PG_DBS): export THREADS := $(THREADS)

.SECONDARY:
.SECONDEXPANSION:
$(PG_DIR)/%.stamp: FORCE | $$(pg_prev_$$*)
	$(call stamp,$(pg_prev_$*) $(pg_script_$*) flow/common.tcl $(ROUTER_HOOKS) $(PG_SETTINGS) $(PG_SDC) $(SDC_HELPER_DIR)/sdc.tcl,$(ROUTER_VERSION) $(PG) $(PG_LIBS) $(PG_FAST_LIBS) $(PG_LEFS) $(DONT_USE_LAYOUT))

$(PG_DIR)/%.odb: $(PG_DIR)/%.stamp
	@mkdir -p $(PG_DIR)/logs $(PG_DIR)/reports
	$(call run_router,$(pg_script_$*),$(PG_DIR)/logs/$*.log)

# layout pictures, drawn by OpenROAD from the DEF
$(PG_DIR)/place.png: $(PG_DIR)/5_detail_place.odb flow/picture.tcl
	DEF_FILE=$(PG_DIR)/5_detail_place.def LEF_FILES="$(PG_LEFS)" IMAGE=$@ IMAGE_WIDTH=200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PG_DIR)/logs/picture.log 2>&1

$(PG_DIR)/route.png: $(PG_DIR)/final.odb flow/picture.tcl
	DEF_FILE=$(PG_DIR)/final.def LEF_FILES="$(PG_LEFS)" IMAGE=$@ IMAGE_WIDTH=600 PICTURE=routing QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PG_DIR)/logs/route_picture.log 2>&1

# layout merged by KLayout with the cells' GDS; the SRAMs have none and stay
# empty cells, which sign-off takes as black boxes
PG_GDS_FILES := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,$(addsuffix _220121a.gds,$(patsubst %VT,%,$(VT_MAIN) $(VT_REPAIR))))
PG_GDS_EMPTY := fake.*

$(PG_DIR)/gds.stamp: FORCE | $(PG_DIR)/final.odb
	$(call stamp,$(PG_DIR)/final.def flow/stream.py $(PG_GDS_FILES) $(PG_LEFS),$(shell klayout -v) $(PG_GDS_EMPTY))

$(PG_DIR)/final.gds: $(PG_DIR)/gds.stamp
	klayout -zz -r flow/stream.py -rd def_file=$(PG_DIR)/final.def -rd lef_files="$(PG_LEFS)" \
	  -rd gds_files="$(PG_GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd allow_empty='$(PG_GDS_EMPTY)' -rd out_file=$@ > $(PG_DIR)/logs/stream.log 2>&1 \
	  || { tail -20 $(PG_DIR)/logs/stream.log; rm -f $@; exit 1; }

# views for the top: abstract and one timing view a corner, each corner in a
# session of its own so that the fast view keeps its own clock-to-output
PG_VIEW_SOURCE ?= $(PG_DIR)/final.odb
PG_CORNERS := SS TT FF
PG_VIEWS := $(addprefix $(PG_DIR)/$(PG)_,$(addsuffix .lib,$(PG_CORNERS)))
views-pg: $(PG_VIEWS) $(PG_DIR)/$(PG).lef

$(PG_DIR)/views_%.stamp: FORCE | $(PG_VIEW_SOURCE)
	$(call stamp,$(PG_VIEW_SOURCE) flow/views.tcl $(ROUTER_HOOKS) $(PG_SDC) $(SDC_HELPER_DIR)/sdc.tcl,$(ROUTER_VERSION) $(PG) $*)

$(PG_DIR)/$(PG)_%.lib: export DESIGN := $(PG)
$(PG_DIR)/$(PG)_%.lib: export SDC_FILE := $(PG_SDC)
$(PG_DIR)/$(PG)_%.lib: export PLATFORM_DIR := $(PLATFORM_DIR)
$(PG_DIR)/$(PG)_%.lib: export VIEW_SOURCE := $(PG_VIEW_SOURCE)
$(PG_DIR)/$(PG)_%.lib: export VIEW_LEF := $(PG_DIR)/$(PG).lef
$(PG_DIR)/$(PG)_%.lib: $(PG_DIR)/views_%.stamp
	@mkdir -p $(PG_DIR)/logs
	CORNER=$* VIEW_LIB=$@ VIEW_CLOCK=$(@:.lib=.clock) LIB_FILES="$(call corner_libs,$(VT_MAIN),$*) $(call corner_libs,$(VT_REPAIR),$*) $(MACRO_LIBS)" \
	  $(call run_router,flow/views.tcl,$(PG_DIR)/logs/views_$*.log)

$(PG_DIR)/$(PG).lef: $(PG_DIR)/$(PG)_SS.lib
$(PG_DIR)/$(PG)_%.clock: $(PG_DIR)/$(PG)_%.lib ;

clean-pg:
	rm -rf $(PG_DIR)

# top level, after the partition whose views it reads
include tools/top.mk
include tools/equivalence.mk
include tools/checks.mk
-include checks/pins.mk
-include tools/handoff.mk

# floorplan and scan check of each placed level
check_lefs = $(TECH_LEF) $(call cell_lef,$(VT_MAIN)) $(call cell_lef,$(VT_REPAIR))
define floorplan_check
LEVEL=$(1) VARIANT=$(2) DEF_FILE=$(3) SETTINGS=flow/settings/$(1).tcl LEF_FILES="$(call check_lefs) $(4)" \
  openroad -no_init -no_splash -exit checks/floorplan_check.tcl > $(5) 2>&1 || { grep -v '^\[INFO' $(5) | tail -30; exit 1; }
@grep -v '^\[INFO' $(5) | grep -v '^  '
endef

.PHONY: check-floorplan check-flow
check-floorplan: gds-pg views-pg
	$(MAKE) place-top
	$(MAKE) OUTLINE=narrow place-top
	@mkdir -p $(BUILD)/checks
	$(call floorplan_check,$(PG),base,$(PG_DIR)/final.def,$(MACRO_LEFS),$(BUILD)/checks/floorplan_$(PG).log)
	$(call floorplan_check,$(TOP),base,$(TOP_DIR)/5_detail_place.def,$(PG_DIR)/$(PG).lef,$(BUILD)/checks/floorplan_$(TOP).log)
	$(call floorplan_check,$(TOP),narrow,$(TOP_DIR)/narrow/5_detail_place.def,$(PG_DIR)/$(PG).lef,$(BUILD)/checks/floorplan_$(TOP)_narrow.log)

# router markers and slack of the last stage of each level; the narrow
# outline is routed by make signoff and held here when it has been
check-flow: gds-pg
	python3 checks/flow_results.py $(PG) $(PG_DIR)/reports/final.figures $(PG_DIR)/reports/final.drc.rpt signoff/pending
	$(MAKE) gds-top
	python3 checks/flow_results.py $(TOP) $(TOP_DIR)/reports/final.figures $(TOP_DIR)/reports/final.drc.rpt signoff/pending \
	  $(TOP_DIR)/reports/final.balance
	@if [ -f $(TOP_DIR)/narrow/final.odb ]; then \
	  python3 checks/flow_results.py $(TOP)-narrow $(TOP_DIR)/narrow/reports/final.figures $(TOP_DIR)/narrow/reports/final.drc.rpt signoff/pending \
	    $(TOP_DIR)/narrow/reports/final.balance; \
	else echo "narrow outline not routed in this build: not held"; fi

# continuous integration: the sources against the limits, the bench, its
# coverage and mutants, beside the flow at full size through routing at
# every level and in both outlines, held to the constraints, the floorplan
# and the RTL
.PHONY: ci ci-sources ci-flow ci-layouts signoff
ci:
	$(MAKE) -j 2 ci-sources ci-flow

ci-sources:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 4
	signoff run signoff/$(PG).toml --only lock,design

# both outlines side by side once the partition and the netlist are built;
# the narrow one starts later, so that the two never write a shared stamp
# at once
ci-layouts:
	$(MAKE) gds-pg views-pg synth-top
	@$(MAKE) gds-top > $(BUILD)/ci-base.log 2>&1 & base=$$!; sleep 45; \
	$(MAKE) OUTLINE=narrow gds-top > $(BUILD)/ci-narrow.log 2>&1; narrow=$$?; \
	wait $$base; status=$$?; tail -n 3 $(BUILD)/ci-base.log $(BUILD)/ci-narrow.log; \
	[ $$status -eq 0 ] && [ $$narrow -eq 0 ]

ci-flow: ci-layouts
	$(MAKE) check-floorplan
	$(MAKE) check-flow
	$(MAKE) -j 3 ci-early-pg ci-early-base ci-early-narrow
	$(MAKE) equiv-pg EQUIV_PG_SOURCE=$(PG_DIR)/final.odb
	$(MAKE) equiv-top EQUIV_TOP_SOURCE=$(TOP_DIR)/final.odb
	$(MAKE) OUTLINE=narrow equiv-top EQUIV_TOP_SOURCE=$(TOP_DIR)/narrow/final.odb

# early sign-off of each level and outline, side by side; the equivalence
# checks run one after the other, since each make checks the stamps that
# they share
.PHONY: ci-early-pg ci-early-base ci-early-narrow
ci-early-pg:
	signoff run signoff/$(PG).toml --early $(PG_DIR)/final.def
ci-early-base:
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/5_detail_place.def
ci-early-narrow:
	signoff run signoff/$(TOP).toml -D variant=narrow --early $(TOP_DIR)/narrow/5_detail_place.def

# sign-off: every level rebuilt to GDS, the command at each level and
# outline, then the own checks. The partition's run ends before either top
# run starts, since the top's check of levels reads its verdict; the two
# outlines then run side by side, each with the jobs that memory allows
# beside the other. Each step runs even when one before failed, and the
# target fails if any did.
SIGNOFF_PG_JOBS ?= 12
SIGNOFF_TOP_JOBS ?= 4
signoff_step = { echo "== $(1)"; $(1) || { echo "FAILED: $(1)"; failed="$$failed\n  $(1)"; }; };

.PHONY: signoff-pg signoff-top signoff-top-base signoff-top-narrow signoff-checks
signoff-top-base:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_TOP_JOBS) --record > $(BUILD)/signoff-$(TOP)-base.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff-$(TOP)-base.log; exit $$status

signoff-top-narrow:
	signoff run signoff/$(TOP).toml -D variant=narrow -j $(SIGNOFF_TOP_JOBS) --record > $(BUILD)/signoff-$(TOP)-narrow.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff-$(TOP)-narrow.log; exit $$status

# the partition's run needs no top layout, so both outlines of the top are
# laid out beside it, side by side as in ci-layouts, each with its log in
# build/; the narrow one starts later, so that the two never write a shared
# stamp at once
.PHONY: layouts-top
layouts-top:
	@$(MAKE) gds-top > $(BUILD)/layout-base.log 2>&1 & base=$$!; sleep 45; \
	$(MAKE) OUTLINE=narrow gds-top > $(BUILD)/layout-narrow.log 2>&1; narrow=$$?; \
	wait $$base; status=$$?; tail -n 3 $(BUILD)/layout-base.log $(BUILD)/layout-narrow.log; \
	[ $$status -eq 0 ] && [ $$narrow -eq 0 ]

signoff-pg:
	@failed=""; \
	$(call signoff_step,$(MAKE) gds-pg views-pg synth-top) \
	$(MAKE) layouts-top > $(BUILD)/signoff-layouts.log 2>&1 & layouts=$$!; \
	$(call signoff_step,signoff run signoff/$(PG).toml -j $(SIGNOFF_PG_JOBS) --record) \
	echo "== $(MAKE) layouts-top (beside the partition's run)"; \
	if wait $$layouts; then tail -n 6 $(BUILD)/signoff-layouts.log; \
	else tail -n 30 $(BUILD)/signoff-layouts.log; echo "FAILED: $(MAKE) layouts-top"; failed="$$failed\n  $(MAKE) layouts-top"; fi; \
	if [ -n "$$failed" ]; then printf "sign-off steps that failed:$$failed\n"; exit 1; fi

signoff-top:
	$(MAKE) -j 2 -k signoff-top-base signoff-top-narrow

signoff-checks:
	@failed=""; \
	$(call signoff_step,$(MAKE) check-floorplan) \
	$(call signoff_step,$(MAKE) check-flow) \
	$(call signoff_step,$(MAKE) check-pins) \
	$(call signoff_step,$(MAKE) xcheck) \
	$(call signoff_step,$(MAKE) check-scan) \
	$(call signoff_step,$(MAKE) check-scan OUTLINE=narrow) \
	$(call signoff_step,$(MAKE) check-flat-timing) \
	$(call signoff_step,$(MAKE) check-flat-timing OUTLINE=narrow) \
	$(call signoff_step,$(MAKE) check-slvt) \
	$(call signoff_step,$(MAKE) check-slvt OUTLINE=narrow) \
	$(call signoff_step,$(MAKE) check-ir) \
	$(call signoff_step,$(MAKE) check-ir OUTLINE=narrow) \
	$(call signoff_step,$(MAKE) check-sram-power) \
	if [ -n "$$failed" ]; then printf "sign-off steps that failed:$$failed\n"; exit 1; fi

signoff:
	@start=$$(date +%s); failed=""; \
	$(call signoff_step,$(MAKE) signoff-pg) \
	$(call signoff_step,$(MAKE) signoff-top) \
	$(call signoff_step,$(MAKE) signoff-checks) \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then printf "sign-off steps that failed:$$failed\n"; exit 1; fi; \
	echo "every sign-off step passed"

# the layout pictures in doc/images, drawn from the DEFs and scaled down
.PHONY: images
images: picture-pg route-picture-pg picture-top route-picture-top
	convert $(PG_DIR)/place.png -resize 260x doc/images/$(PG)_placed.png
	convert $(PG_DIR)/route.png -resize 260x doc/images/$(PG)_routed.png
	convert $(TOP_DIR)/place.png -resize 800x doc/images/$(TOP)_placed.png
	convert $(TOP_DIR)/route.png -resize 1000x doc/images/$(TOP)_routed.png
	$(MAKE) OUTLINE=narrow route-picture-top
	convert $(TOP_DIR)/narrow/route.png -resize 800x doc/images/$(TOP)_narrow_routed.png
