source $::env(ROUTER_HOOKS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)

# a routed source has its clock tree and its wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# views leave out the neighbours' drivers, since the top times its own
set ::env(TIMING_VIEW) 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_routes $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# the registers' mean clock arrival below the latest, which the view's
# max_clock_tree_path gives; the top balances its own registers to the mean
set arrivals [dict values [lindex [::clock_arrival::sinks clk] 1]]
if {[llength $arrivals] == 0} {
  error "no register clock arrivals"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [tcl::mathfunc::max {*}$arrivals]
set file [open $::env(VIEW_CLOCK) w]
puts $file [format "registers %d\nregister_mean_ps %.2f\nregister_latest_ps %.2f\nmean_below_latest_ps %.2f" \
  [llength $arrivals] $mean $latest [expr {$latest - $mean}]]
close $file

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(VIEW_LIB)
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
