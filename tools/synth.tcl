set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries, macros last since the first sets the units
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

read_rtl -top $top {*}$::env(RTL_FILES)

# registers stay as written, so that the rtl check and scan see every one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -per_port
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# instantiated clock gates stay, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "instantiated clock gates: [llength $gates]"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_checks -path_count 20 > $out/timing.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist -flat $::env(NETLIST)
write_cell_counts -netlist $::env(NETLIST) -top $top $out/cell_counts.rpt
