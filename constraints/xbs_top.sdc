# mode from the flow or the sign-off configuration, func unless set
set timing_mode func
if {[info exists ::env(MODE)]} {
  set timing_mode $::env(MODE)
}
if {$timing_mode ni {func shift}} {
  error "MODE must be func or shift, not $timing_mode"
}

source /opt/signoff/sdc.tcl

# ports by interface
set ingress_inputs {ing_cell_valid ing_cell_data ing_enq_valid ing_enq_voq}
set ingress_outputs {ing_cell_ready ing_enq_ready ing_deq_valid ing_deq_voq}
set crossbar_inputs {xbar_out_ready}
set crossbar_outputs {xbar_beat_valid xbar_beat_data xbar_sel_valid xbar_sel_port}
set egress_outputs {egr_valid egr_src_port egr_class egr_resend egr_seq}
set axi_inputs {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}
set axi_outputs {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}
set reset_inputs {rst_n axi_aresetn}

# core clock
set clk_period [dict get {func 952 shift 10000} $timing_mode]
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock and its forwarded copy
set divider_gate u_clock_div.u_gate.u_icg/GCLK
if {$timing_mode eq "func"} {
  # the divider's clock gate passes every second rising edge of clk
  create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} [get_pins $divider_gate]
  create_generated_clock -name axi_aclk -source [get_pins $divider_gate] -master_clock axi_clk -divide_by 1 [get_ports axi_aclk]
} else {
  # while shifting, scan_en opens the divider's gate and every flop runs on clk
  create_generated_clock -name axi_aclk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports axi_aclk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$timing_mode eq "func"} {
  # functional operation uses the reset synchronizers and never shifts
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan test bypasses the reset synchronizers, and scan_en stays timed for the change from shift to capture
  set_case_analysis 1 [get_ports test_mode]
}

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean clock arrival of the block's registers
set outside [at_mean_arrival clk]
set test_share [expr {0.4 * $clk_period}]

if {$timing_mode eq "func"} {
  # ingress buffer, south edge
  set_input_delay {*}$outside -max 380 [get_ports $ingress_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $ingress_inputs]
  set_output_delay {*}$outside -max 380 [get_ports $ingress_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $ingress_outputs]

  # data crossbar, north edge
  set_input_delay {*}$outside -max 475 [get_ports $crossbar_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $crossbar_inputs]
  set_output_delay {*}$outside -max 525 [get_ports $crossbar_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $crossbar_outputs]

  # egress summary, east edge
  set_output_delay {*}$outside -max 430 [get_ports $egress_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $egress_outputs]

  # AXI4-Lite, west edge, against the forwarded clock at its pin
  set_input_delay -clock axi_aclk -max 950 [get_ports $axi_inputs]
  set_input_delay -clock axi_aclk -min 0 [get_ports $axi_inputs]
  set_output_delay -clock axi_aclk -max 950 [get_ports $axi_outputs]
  set_output_delay -clock axi_aclk -min 0 [get_ports $axi_outputs]

  # scan chains, west edge
  set_input_delay {*}$outside -max $test_share [get_ports scan_in]
  set_input_delay {*}$outside -min 0 [get_ports scan_in]
  set_output_delay {*}$outside -max $test_share [get_ports scan_out]
  set_output_delay {*}$outside -min 0 [get_ports scan_out]

  # both resets assert asynchronously into two-flop synchronizers, so only the wire to them is bounded
  set_max_delay 952 -ignore_clock_latency -from [get_ports $reset_inputs]
  # the synchronizers release in their own clock, so the raw reset has no hold relation
  set_false_path -hold -from [get_ports $reset_inputs]
} else {
  # tester, every port against clk
  set test_inputs [concat $ingress_inputs $crossbar_inputs $axi_inputs $reset_inputs scan_en scan_in]
  set test_outputs [concat $ingress_outputs $crossbar_outputs $egress_outputs $axi_outputs scan_out]
  set_input_delay {*}$outside -max $test_share [get_ports $test_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $test_inputs]
  set_output_delay {*}$outside -max $test_share [get_ports $test_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $test_outputs]
}
