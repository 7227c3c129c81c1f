name,figure,value
angklung_edi,bench_cycles,343885
angklung_edi,bench_cycles_per_output_pixel,2.017
angklung_edi,bench_first_output_ns,92981
angklung_edi,bench_last_output_ns,3.04344e+06
angklung_edi,cell_area_um2,1.36834e+06
angklung_edi,core_area_um2,6.21559e+06
angklung_edi,die_area_um2,6.28272e+06
angklung_edi,excepted_endpoints,32
angklung_edi,exceptions,6
angklung_edi,hold_slack_ns,0.089241
angklung_edi,max_delays_ns,4.464
angklung_edi,period_ns,8.928
angklung_edi,power_mw,239.936
angklung_edi,setup_slack_ns,0.160695
angklung_edi,synth_cells,107049
angklung_edi,timed_endpoints,104792
angklung_edi,wire_length_um,5.63274e+06
