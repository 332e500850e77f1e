name,figure,value
oliveira_dsp,bench_fir_kernel_mmacs,90.9
oliveira_dsp,bench_fir_mmacs,230
oliveira_dsp,cell_area_um2,757833
oliveira_dsp,core_area_um2,1.78575e+06
oliveira_dsp,die_area_um2,1.80663e+06
oliveira_dsp,excepted_endpoints,4788
oliveira_dsp,exceptions,16
oliveira_dsp,hold_slack_ns,0.01393
oliveira_dsp,max_delays_ns,48.695
oliveira_dsp,period_ns,8.695
oliveira_dsp,power_mw,47.2014
oliveira_dsp,setup_slack_ns,-1.28416
oliveira_dsp,synth_cells,34861
oliveira_dsp,timed_endpoints,18123
oliveira_dsp,wire_length_um,3.46536e+06
