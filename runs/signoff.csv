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
botda_115,bench_fit_cycles_per_bin,8
botda_115,cell_area_um2,505779
botda_115,core_area_um2,8.65013e+06
botda_115,die_area_um2,9.3229e+06
botda_115,excepted_endpoints,8414
botda_115,exceptions,6
botda_115,hold_slack_ns,0.150787
botda_115,max_delays_ns,8.6957
botda_115,period_ns,8.6957
botda_115,power_mw,140.226
botda_115,setup_slack_ns,0.353361
botda_115,synth_cells,21956
botda_115,timed_endpoints,26213
botda_115,wire_length_um,1.39092e+06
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
botda_fiber_115,bench_updates_per_cycle,1
botda_fiber_115,cell_area_um2,351910
botda_fiber_115,core_area_um2,581018
botda_fiber_115,die_area_um2,1.74305e+06
botda_fiber_115,excepted_endpoints,5278
botda_fiber_115,exceptions,6
botda_fiber_115,hold_slack_ns,0.095291
botda_fiber_115,max_delays_ns,8.6957
botda_fiber_115,period_ns,8.6957
botda_fiber_115,power_mw,28.4248
botda_fiber_115,setup_slack_ns,0.177719
botda_fiber_115,synth_cells,18739
botda_fiber_115,timed_endpoints,16213
botda_fiber_115,wire_length_um,942603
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
botda_fiber_sp,cell_area_um2,364101
botda_fiber_sp,core_area_um2,1.22435e+06
botda_fiber_sp,die_area_um2,1.22435e+06
botda_fiber_sp,excepted_endpoints,5578
botda_fiber_sp,exceptions,6
botda_fiber_sp,hold_slack_ns,0.122107
botda_fiber_sp,max_delays_ns,9.5238
botda_fiber_sp,period_ns,9.5238
botda_fiber_sp,power_mw,29.6607
botda_fiber_sp,setup_slack_ns,1.17172
botda_fiber_sp,synth_cells,18936
botda_fiber_sp,timed_endpoints,17043
botda_fiber_sp,wire_length_um,875299
