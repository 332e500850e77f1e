name,figure,value
oliveira_dsp,bench_fir_kernel_mmacs,84.6
oliveira_dsp,bench_fir_mmacs,230
oliveira_dsp,cell_area_um2,866679
oliveira_dsp,core_area_um2,1.78575e+06
oliveira_dsp,die_area_um2,1.80663e+06
oliveira_dsp,excepted_endpoints,5078
oliveira_dsp,exceptions,16
oliveira_dsp,hold_slack_ns,0.021471
oliveira_dsp,max_delays_ns,48.695
oliveira_dsp,period_ns,8.695
oliveira_dsp,power_mw,59.9433
oliveira_dsp,setup_slack_ns,-1.27246
oliveira_dsp,synth_cells,37392
oliveira_dsp,timed_endpoints,21617
oliveira_dsp,wire_length_um,3.89454e+06
