name,figure,value
elmali_fec,bench_bist_cycles,21593
elmali_fec,bench_busy_end_ns,390785
elmali_fec,bench_busy_start_ns,83489
elmali_fec,bench_decode_cycles,38412
elmali_fec,bench_idle_end_ns,407681
elmali_fec,bench_idle_start_ns,391681
elmali_fec,cell_area_um2,3.264e+06
elmali_fec,core_area_um2,6.56891e+06
elmali_fec,die_area_um2,6.68495e+06
elmali_fec,excepted_endpoints,128674
elmali_fec,exceptions,42
elmali_fec,hold_slack_ns,0.126928
elmali_fec,max_delays_ns,118
elmali_fec,period_ns,8
elmali_fec,power_mw,101.42
elmali_fec,setup_slack_ns,0.252507
elmali_fec,synth_cells,134557
elmali_fec,timed_endpoints,535010
elmali_fec,wire_length_um,1.356e+07
