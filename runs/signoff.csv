name,figure,value
xbs_port_group-base,bench_cells_per_slot,32
xbs_port_group-base,bench_cycles,2509
xbs_port_group-base,cell_area_um2,8120.74
xbs_port_group-base,core_area_um2,20330.4
xbs_port_group-base,die_area_um2,21052.8
xbs_port_group-base,excepted_endpoints,0
xbs_port_group-base,exceptions,1
xbs_port_group-base,hold_slack_ns,0.006808
xbs_port_group-base,period_ns,0.952
xbs_port_group-base,power_mw,54.8839
xbs_port_group-base,setup_slack_ns,0.069313
xbs_port_group-base,synth_cells,35679
xbs_port_group-base,timed_endpoints,73929
xbs_port_group-base,wire_length_um,453272
xbs_top-base,bench_cells_per_slot,32
xbs_top-base,bench_cycles,2509
xbs_top-base,cell_area_um2,7237.22
xbs_top-base,core_area_um2,231987
xbs_top-base,die_area_um2,234416
xbs_top-base,excepted_endpoints,24
xbs_top-base,exceptions,5
xbs_top-base,hold_slack_ns,0.008472
xbs_top-base,max_delays_ns,0.952
xbs_top-base,period_ns,0.952
xbs_top-base,power_mw,459.307
xbs_top-base,setup_slack_ns,0.052973
xbs_top-base,synth_cells,38592
xbs_top-base,timed_endpoints,49656
xbs_top-base,wire_length_um,1.11982e+06
xbs_top-narrow,bench_cells_per_slot,32
xbs_top-narrow,bench_cycles,2509
xbs_top-narrow,cell_area_um2,7209.77
xbs_top-narrow,core_area_um2,220114
xbs_top-narrow,die_area_um2,222456
xbs_top-narrow,excepted_endpoints,24
xbs_top-narrow,exceptions,5
xbs_top-narrow,hold_slack_ns,0.00436
xbs_top-narrow,max_delays_ns,0.952
xbs_top-narrow,period_ns,0.952
xbs_top-narrow,power_mw,458.979
xbs_top-narrow,setup_slack_ns,0.039495
xbs_top-narrow,synth_cells,38592
xbs_top-narrow,timed_endpoints,49656
xbs_top-narrow,wire_length_um,1.10914e+06
