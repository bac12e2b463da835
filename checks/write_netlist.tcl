# netlist of one placed or routed level, and parasitics estimated from its placement
# environment: LEF_FILES, LIB_FILES, DEF_FILE, NETLIST, and optionally SPEF and PLATFORM_DIR

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# the libraries group the bus pins of macros and partitions into vectors. A
# standard cell library must come first, because the first sets the units in
# which the kit's layer RC values are read.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {![file exists $::env(DEF_FILE)]} {
  puts "FAIL missing input $::env(DEF_FILE)"
  exit 1
}
read_def $::env(DEF_FILE)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

if {[info exists ::env(SPEF)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
