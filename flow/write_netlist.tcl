foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(NETLIST_SOURCE)
write_verilog $::env(LAYOUT_NETLIST)
