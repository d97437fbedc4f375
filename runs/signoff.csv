name,figure,value
quillback_dfe,bench_burst_cycles,18
quillback_dfe,bench_lane_msps,121.88
quillback_dfe,cell_area_um2,2.18212e+06
quillback_dfe,core_area_um2,4.80662e+06
quillback_dfe,die_area_um2,4.93874e+06
quillback_dfe,excepted_endpoints,750
quillback_dfe,exceptions,14
quillback_dfe,hold_slack_ns,0.02426
quillback_dfe,max_delays_ns,47.293
quillback_dfe,period_ns,7.293
quillback_dfe,power_mw,197.878
quillback_dfe,setup_slack_ns,0.022006
quillback_dfe,synth_cells,175452
quillback_dfe,timed_endpoints,64653
quillback_dfe,wire_length_um,6.5289e+06
quillback_dfe_b,bench_burst_cycles,18
quillback_dfe_b,bench_lane_msps,121.88
quillback_dfe_b,cell_area_um2,2.18271e+06
quillback_dfe_b,core_area_um2,4.80662e+06
quillback_dfe_b,die_area_um2,4.93874e+06
quillback_dfe_b,excepted_endpoints,750
quillback_dfe_b,exceptions,14
quillback_dfe_b,hold_slack_ns,0.043906
quillback_dfe_b,max_delays_ns,47.293
quillback_dfe_b,period_ns,7.293
quillback_dfe_b,power_mw,197.991
quillback_dfe_b,setup_slack_ns,0.057332
quillback_dfe_b,synth_cells,175293
quillback_dfe_b,timed_endpoints,64689
quillback_dfe_b,wire_length_um,6.56834e+06
