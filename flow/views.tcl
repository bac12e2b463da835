foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)

# views leave out the neighbours' drivers, since the top times its own
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(VIEW_LIB)
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
