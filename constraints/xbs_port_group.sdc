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
set crossbar_outputs {xbar_beat_valid xbar_beat_data}
set band_outputs {res_req_valid res_req_sched res_req_retry res_req_output res_req_class res_req_entry res_req_seq mat_req_bits}
set band_inputs {res_rsp_valid res_rsp_ack res_rsp_entry mat_gnt_valid mat_gnt_output rst_n slot_start}
set register_inputs {cfg_req_valid cfg_req_write cfg_req_port cfg_req_voq cfg_req_field cfg_req_tag}
set register_outputs {cfg_rsp_valid cfg_rsp_tag cfg_rsp_data}

# core clock
set clk_period [dict get {func 952 shift 10000} $timing_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories with a typical view only
set memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# test controls
if {$timing_mode eq "func"} {
  # functional operation never shifts
  set_case_analysis 0 [get_ports scan_en]
}

# top's drivers and loads
# the flow writes the timing views with TIMING_VIEW set, since a view would add the clock port's driver to every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets against the mean clock arrival of the partition's registers
set outside [at_mean_arrival clk]
set test_share [expr {0.4 * $clk_period}]

# The top drives the ingress pins from its south ports through one port
# buffer each, in a strip of rows too narrow for hold buffers, and the scan
# inputs likewise from the west ports. At FF its registers' mean ran up to
# 70 ps ahead of the partition's registers, derates and uncertainty
# included, so the partition keeps that hold margin on its ingress and scan
# inputs. Its ingress outputs, which the same offset favours, keep the
# derates' share.
set straight_input_min -80
set straight_output_min -40
set straight_inputs [concat $ingress_inputs scan_in]
set straight_outputs $ingress_outputs

if {$timing_mode eq "func"} {
  # ingress pins, 4 um inside the block's south pins
  set_input_delay {*}$outside -max 430 [get_ports $ingress_inputs]
  set_input_delay {*}$outside -min $straight_input_min [get_ports $ingress_inputs]
  set_output_delay {*}$outside -max 430 [get_ports $ingress_outputs]
  set_output_delay {*}$outside -min $straight_output_min [get_ports $ingress_outputs]

  # crossbar beats, 47 um below the block's north pins
  set_output_delay {*}$outside -max 600 [get_ports $crossbar_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $crossbar_outputs]

  # resolver, matcher, reset tree and slot timer, up to 400 um away in the band
  set_output_delay {*}$outside -max 620 [get_ports $band_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $band_outputs]
  set_input_delay {*}$outside -max 620 [get_ports $band_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $band_inputs]

  # register file, up to 750 um away
  set_input_delay {*}$outside -max 650 [get_ports $register_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $register_inputs]
  set_output_delay {*}$outside -max 650 [get_ports $register_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $register_outputs]

  # scan chains, west in and east out
  set_input_delay {*}$outside -max $test_share [get_ports scan_in]
  set_input_delay {*}$outside -min $straight_input_min [get_ports scan_in]
  set_output_delay {*}$outside -max $test_share [get_ports scan_out]
  set_output_delay {*}$outside -min 0 [get_ports scan_out]
} else {
  # tester, every port against clk
  set test_inputs [concat $band_inputs $register_inputs scan_en]
  set test_outputs [concat $crossbar_outputs $band_outputs $register_outputs scan_out]
  set_input_delay {*}$outside -max $test_share [get_ports [concat $test_inputs $straight_inputs]]
  set_input_delay {*}$outside -min 0 [get_ports $test_inputs]
  set_input_delay {*}$outside -min $straight_input_min [get_ports $straight_inputs]
  set_output_delay {*}$outside -max $test_share [get_ports [concat $test_outputs $straight_outputs]]
  set_output_delay {*}$outside -min 0 [get_ports $test_outputs]
  set_output_delay {*}$outside -min $straight_output_min [get_ports $straight_outputs]
}
