name,figure,value
botda,bench_fit_cycles_per_bin,8
botda,cell_area_um2,516563
botda,core_area_um2,8.65013e+06
botda,die_area_um2,9.3229e+06
botda,excepted_endpoints,8246
botda,exceptions,6
botda,hold_slack_ns,0.086718
botda,max_delays_ns,9.5238
botda,period_ns,9.5238
botda,power_mw,134.971
botda,setup_slack_ns,1.04161
botda,synth_cells,23703
botda,timed_endpoints,25421
botda,wire_length_um,1.57048e+06
botda13,bench_fit_cycles_per_bin,8
botda13,cell_area_um2,509132
botda13,core_area_um2,8.65013e+06
botda13,die_area_um2,9.3229e+06
botda13,excepted_endpoints,8246
botda13,exceptions,6
botda13,hold_slack_ns,0.12707
botda13,max_delays_ns,9.5238
botda13,period_ns,9.5238
botda13,power_mw,134.144
botda13,setup_slack_ns,0.6873
botda13,synth_cells,23703
botda13,timed_endpoints,25453
botda13,wire_length_um,1.57593e+06
botda14,bench_fit_cycles_per_bin,8
botda14,cell_area_um2,515867
botda14,core_area_um2,8.65013e+06
botda14,die_area_um2,9.3229e+06
botda14,excepted_endpoints,8248
botda14,exceptions,6
botda14,hold_slack_ns,0.131403
botda14,max_delays_ns,9.5238
botda14,period_ns,9.5238
botda14,power_mw,134.557
botda14,setup_slack_ns,1.07012
botda14,synth_cells,23672
botda14,timed_endpoints,25459
botda14,wire_length_um,1.63072e+06
botda_115,bench_fit_cycles_per_bin,8
botda_115,cell_area_um2,504107
botda_115,core_area_um2,8.65013e+06
botda_115,die_area_um2,9.3229e+06
botda_115,excepted_endpoints,8416
botda_115,exceptions,6
botda_115,hold_slack_ns,0.135024
botda_115,max_delays_ns,8.6957
botda_115,period_ns,8.6957
botda_115,power_mw,140.932
botda_115,setup_slack_ns,0.336972
botda_115,synth_cells,21993
botda_115,timed_endpoints,26219
botda_115,wire_length_um,1.39915e+06
botda_eco,bench_fit_cycles_per_bin,8
botda_eco,cell_area_um2,516563
botda_eco,core_area_um2,8.65013e+06
botda_eco,die_area_um2,9.3229e+06
botda_eco,excepted_endpoints,8246
botda_eco,exceptions,6
botda_eco,hold_slack_ns,0.086718
botda_eco,max_delays_ns,9.5238
botda_eco,period_ns,9.5238
botda_eco,power_mw,135.057
botda_eco,setup_slack_ns,1.04161
botda_eco,synth_cells,23703
botda_eco,timed_endpoints,25421
botda_eco,wire_length_um,1.57048e+06
botda_fiber,bench_updates_per_cycle,1
botda_fiber,cell_area_um2,357981
botda_fiber,core_area_um2,581018
botda_fiber,die_area_um2,1.74305e+06
botda_fiber,excepted_endpoints,5276
botda_fiber,exceptions,6
botda_fiber,hold_slack_ns,0.087125
botda_fiber,max_delays_ns,9.5238
botda_fiber,period_ns,9.5238
botda_fiber,power_mw,26.2401
botda_fiber,setup_slack_ns,1.11648
botda_fiber,synth_cells,18547
botda_fiber,timed_endpoints,16207
botda_fiber,wire_length_um,950605
botda_fiber14,bench_updates_per_cycle,1
botda_fiber14,cell_area_um2,358578
botda_fiber14,core_area_um2,581018
botda_fiber14,die_area_um2,1.74305e+06
botda_fiber14,excepted_endpoints,5282
botda_fiber14,exceptions,6
botda_fiber14,hold_slack_ns,0.076995
botda_fiber14,max_delays_ns,9.5238
botda_fiber14,period_ns,9.5238
botda_fiber14,power_mw,26.0762
botda_fiber14,setup_slack_ns,1.007
botda_fiber14,synth_cells,18548
botda_fiber14,timed_endpoints,16225
botda_fiber14,wire_length_um,963348
botda_fiber_115,bench_updates_per_cycle,1
botda_fiber_115,cell_area_um2,351847
botda_fiber_115,core_area_um2,581018
botda_fiber_115,die_area_um2,1.74305e+06
botda_fiber_115,excepted_endpoints,5282
botda_fiber_115,exceptions,6
botda_fiber_115,hold_slack_ns,0.09822
botda_fiber_115,max_delays_ns,8.6957
botda_fiber_115,period_ns,8.6957
botda_fiber_115,power_mw,28.4881
botda_fiber_115,setup_slack_ns,0.169602
botda_fiber_115,synth_cells,18620
botda_fiber_115,timed_endpoints,16225
botda_fiber_115,wire_length_um,959352
botda_fiber_eco,bench_updates_per_cycle,1
botda_fiber_eco,cell_area_um2,357981
botda_fiber_eco,core_area_um2,581018
botda_fiber_eco,die_area_um2,1.74305e+06
botda_fiber_eco,excepted_endpoints,5278
botda_fiber_eco,exceptions,6
botda_fiber_eco,hold_slack_ns,0.087249
botda_fiber_eco,max_delays_ns,9.5238
botda_fiber_eco,period_ns,9.5238
botda_fiber_eco,power_mw,26.2617
botda_fiber_eco,setup_slack_ns,0.629726
botda_fiber_eco,synth_cells,18552
botda_fiber_eco,timed_endpoints,16213
botda_fiber_eco,wire_length_um,956116
botda_fiber_sp,bench_updates_per_cycle,1
botda_fiber_sp,cell_area_um2,362949
botda_fiber_sp,core_area_um2,1.22493e+06
botda_fiber_sp,die_area_um2,1.22493e+06
botda_fiber_sp,excepted_endpoints,5582
botda_fiber_sp,exceptions,6
botda_fiber_sp,hold_slack_ns,0.103412
botda_fiber_sp,max_delays_ns,9.5238
botda_fiber_sp,period_ns,9.5238
botda_fiber_sp,power_mw,29.4828
botda_fiber_sp,setup_slack_ns,1.1994
botda_fiber_sp,synth_cells,18913
botda_fiber_sp,timed_endpoints,17055
botda_fiber_sp,wire_length_um,877879
