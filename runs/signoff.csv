name,figure,value
elmali_fec,bench_bist_cycles,21593
elmali_fec,bench_busy_end_ns,390785
elmali_fec,bench_busy_start_ns,83489
elmali_fec,bench_decode_cycles,38412
elmali_fec,bench_idle_end_ns,407681
elmali_fec,bench_idle_start_ns,391681
elmali_fec,cell_area_um2,3.2847e+06
elmali_fec,core_area_um2,6.85475e+06
elmali_fec,die_area_um2,6.97327e+06
elmali_fec,excepted_endpoints,128906
elmali_fec,exceptions,40
elmali_fec,hold_slack_ns,0.023427
elmali_fec,max_delays_ns,118
elmali_fec,period_ns,8
elmali_fec,power_mw,108.724
elmali_fec,setup_slack_ns,-5.69622
elmali_fec,synth_cells,134912
elmali_fec,timed_endpoints,534699
elmali_fec,wire_length_um,1.45e+07
