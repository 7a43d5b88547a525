name,figure,value
dimity_asrc,bench_cycles,231904
dimity_asrc,bench_outputs_per_kcycle,1000
dimity_asrc,bench_window_end_ns,1.68589e+06
dimity_asrc,bench_window_start_ns,1.64953e+06
dimity_asrc,cell_area_um2,611810
dimity_asrc,core_area_um2,2.21522e+06
dimity_asrc,die_area_um2,2.27471e+06
dimity_asrc,excepted_endpoints,1852
dimity_asrc,exceptions,16
dimity_asrc,hold_slack_ns,0.068011
dimity_asrc,max_delays_ns,34.5432
dimity_asrc,period_ns,7.2727
dimity_asrc,power_mw,60.2525
dimity_asrc,setup_slack_ns,1.24167
dimity_asrc,synth_cells,33432
dimity_asrc,timed_endpoints,19290
dimity_asrc,wire_length_um,2.08318e+06
dimity_asrc_156m,bench_cycles,250002
dimity_asrc_156m,bench_outputs_per_kcycle,1000
dimity_asrc_156m,bench_window_end_ns,1.59933e+06
dimity_asrc_156m,bench_window_start_ns,1.56733e+06
dimity_asrc_156m,cell_area_um2,611810
dimity_asrc_156m,core_area_um2,2.21522e+06
dimity_asrc_156m,die_area_um2,2.27471e+06
dimity_asrc_156m,excepted_endpoints,1852
dimity_asrc_156m,exceptions,16
dimity_asrc_156m,hold_slack_ns,0.068011
dimity_asrc_156m,max_delays_ns,32.798
dimity_asrc_156m,period_ns,6.4
dimity_asrc_156m,power_mw,72.3346
dimity_asrc_156m,setup_slack_ns,0.368974
dimity_asrc_156m,synth_cells,33432
dimity_asrc_156m,timed_endpoints,19290
dimity_asrc_156m,wire_length_um,2.08318e+06
dimity_asrc_156m_spare_trial,bench_cycles,250002
dimity_asrc_156m_spare_trial,bench_outputs_per_kcycle,1000
dimity_asrc_156m_spare_trial,bench_window_end_ns,1.59933e+06
dimity_asrc_156m_spare_trial,bench_window_start_ns,1.56733e+06
dimity_asrc_156m_spare_trial,cell_area_um2,611810
dimity_asrc_156m_spare_trial,core_area_um2,2.21522e+06
dimity_asrc_156m_spare_trial,die_area_um2,2.27471e+06
dimity_asrc_156m_spare_trial,excepted_endpoints,1852
dimity_asrc_156m_spare_trial,exceptions,16
dimity_asrc_156m_spare_trial,hold_slack_ns,0.068011
dimity_asrc_156m_spare_trial,max_delays_ns,32.798
dimity_asrc_156m_spare_trial,period_ns,6.4
dimity_asrc_156m_spare_trial,power_mw,72.3364
dimity_asrc_156m_spare_trial,setup_slack_ns,0.368974
dimity_asrc_156m_spare_trial,synth_cells,33432
dimity_asrc_156m_spare_trial,timed_endpoints,19292
dimity_asrc_156m_spare_trial,wire_length_um,2.08329e+06
dimity_asrc_spare_trial,bench_cycles,231904
dimity_asrc_spare_trial,bench_outputs_per_kcycle,1000
dimity_asrc_spare_trial,bench_window_end_ns,1.68589e+06
dimity_asrc_spare_trial,bench_window_start_ns,1.64953e+06
dimity_asrc_spare_trial,cell_area_um2,611810
dimity_asrc_spare_trial,core_area_um2,2.21522e+06
dimity_asrc_spare_trial,die_area_um2,2.27471e+06
dimity_asrc_spare_trial,excepted_endpoints,1852
dimity_asrc_spare_trial,exceptions,16
dimity_asrc_spare_trial,hold_slack_ns,0.068011
dimity_asrc_spare_trial,max_delays_ns,34.5432
dimity_asrc_spare_trial,period_ns,7.2727
dimity_asrc_spare_trial,power_mw,60.2535
dimity_asrc_spare_trial,setup_slack_ns,1.24167
dimity_asrc_spare_trial,synth_cells,33432
dimity_asrc_spare_trial,timed_endpoints,19292
dimity_asrc_spare_trial,wire_length_um,2.08329e+06
dimity_asrc_t6,bench_cycles,175606
dimity_asrc_t6,bench_outputs_per_kcycle,1000
dimity_asrc_t6,bench_window_end_ns,1.27645e+06
dimity_asrc_t6,bench_window_start_ns,1.24009e+06
dimity_asrc_t6,cell_area_um2,496041
dimity_asrc_t6,core_area_um2,1.86941e+06
dimity_asrc_t6,die_area_um2,1.924e+06
dimity_asrc_t6,excepted_endpoints,1840
dimity_asrc_t6,exceptions,16
dimity_asrc_t6,hold_slack_ns,0.07423
dimity_asrc_t6,max_delays_ns,34.5432
dimity_asrc_t6,period_ns,7.2727
dimity_asrc_t6,power_mw,52.4835
dimity_asrc_t6,setup_slack_ns,1.15156
dimity_asrc_t6,synth_cells,26743
dimity_asrc_t6,timed_endpoints,16566
dimity_asrc_t6,wire_length_um,1.60553e+06
