name,figure,value
quillback_dfe,bench_burst_cycles,18
quillback_dfe,bench_lane_msps,121.88
quillback_dfe,cell_area_um2,1.93791e+06
quillback_dfe,core_area_um2,4.60978e+06
quillback_dfe,die_area_um2,4.73918e+06
quillback_dfe,excepted_endpoints,750
quillback_dfe,exceptions,14
quillback_dfe,hold_slack_ns,0.032785
quillback_dfe,max_delays_ns,47.293
quillback_dfe,period_ns,7.293
quillback_dfe,power_mw,159.695
quillback_dfe,setup_slack_ns,0.112406
quillback_dfe,synth_cells,175452
quillback_dfe,timed_endpoints,64571
quillback_dfe,wire_length_um,6.38422e+06
quillback_dfe_b,bench_burst_cycles,18
quillback_dfe_b,bench_lane_msps,121.88
quillback_dfe_b,cell_area_um2,1.93791e+06
quillback_dfe_b,core_area_um2,4.60978e+06
quillback_dfe_b,die_area_um2,4.73918e+06
quillback_dfe_b,excepted_endpoints,750
quillback_dfe_b,exceptions,14
quillback_dfe_b,hold_slack_ns,0.03149
quillback_dfe_b,max_delays_ns,47.293
quillback_dfe_b,period_ns,7.293
quillback_dfe_b,power_mw,159.831
quillback_dfe_b,setup_slack_ns,0.109809
quillback_dfe_b,synth_cells,175293
quillback_dfe_b,timed_endpoints,64607
quillback_dfe_b,wire_length_um,6.4305e+06
