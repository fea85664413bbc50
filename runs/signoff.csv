name,figure,value
otisco_cag,bench_row_cycles,512
otisco_cag,cell_area_um2,398421
otisco_cag,core_area_um2,4.69704e+06
otisco_cag,die_area_um2,4.78848e+06
otisco_cag,excepted_endpoints,926
otisco_cag,exceptions,23
otisco_cag,hold_slack_ns,0.08569
otisco_cag,max_delays_ns,28
otisco_cag,period_ns,12
otisco_cag,power_mw,89.5542
otisco_cag,setup_slack_ns,0.077935
otisco_cag,synth_cells,36658
otisco_cag,timed_endpoints,26413
otisco_cag,wire_length_um,2.50436e+06
