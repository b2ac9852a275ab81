name,figure,value
uhuru_sme,bench_full_load_end_ns,403013
uhuru_sme,bench_full_load_start_ns,163924
uhuru_sme,bench_idle_end_ns,20217.9
uhuru_sme,bench_idle_start_ns,801.91
uhuru_sme,bench_pose_cycles,16
uhuru_sme,bench_roi_load_end_ns,41516.3
uhuru_sme,bench_roi_load_start_ns,208.722
uhuru_sme,cell_area_um2,805205
uhuru_sme,core_area_um2,5.94495e+06
uhuru_sme,die_area_um2,6.56852e+06
uhuru_sme,excepted_endpoints,2052
uhuru_sme,exceptions,16
uhuru_sme,hold_slack_ns,0.086942
uhuru_sme,max_delays_ns,9.708
uhuru_sme,period_ns,9.708
uhuru_sme,power_mw,81.3635
uhuru_sme,setup_slack_ns,1.70361
uhuru_sme,synth_cells,34777
uhuru_sme,timed_endpoints,47931
uhuru_sme,wire_length_um,4.39716e+06
uhuru_sme-eco,bench_full_load_end_ns,403013
uhuru_sme-eco,bench_full_load_start_ns,163924
uhuru_sme-eco,bench_idle_end_ns,20217.9
uhuru_sme-eco,bench_idle_start_ns,801.91
uhuru_sme-eco,bench_pose_cycles,16
uhuru_sme-eco,bench_roi_load_end_ns,41516.3
uhuru_sme-eco,bench_roi_load_start_ns,208.722
uhuru_sme-eco,cell_area_um2,818717
uhuru_sme-eco,core_area_um2,5.94495e+06
uhuru_sme-eco,die_area_um2,6.56852e+06
uhuru_sme-eco,excepted_endpoints,2052
uhuru_sme-eco,exceptions,16
uhuru_sme-eco,hold_slack_ns,0.088877
uhuru_sme-eco,max_delays_ns,9.708
uhuru_sme-eco,period_ns,9.708
uhuru_sme-eco,power_mw,81.9033
uhuru_sme-eco,setup_slack_ns,1.84658
uhuru_sme-eco,synth_cells,34975
uhuru_sme-eco,timed_endpoints,47931
uhuru_sme-eco,wire_length_um,4.44793e+06
uhuru_sme_120,bench_full_load_end_ns,345974
uhuru_sme_120,bench_full_load_start_ns,140724
uhuru_sme_120,bench_idle_end_ns,17356.6
uhuru_sme_120,bench_idle_start_ns,688.555
uhuru_sme_120,bench_pose_cycles,16
uhuru_sme_120,bench_roi_load_end_ns,35640.4
uhuru_sme_120,bench_roi_load_start_ns,179.181
uhuru_sme_120,cell_area_um2,805205
uhuru_sme_120,core_area_um2,5.94495e+06
uhuru_sme_120,die_area_um2,6.56852e+06
uhuru_sme_120,excepted_endpoints,2052
uhuru_sme_120,exceptions,16
uhuru_sme_120,hold_slack_ns,0.086942
uhuru_sme_120,max_delays_ns,8.333
uhuru_sme_120,period_ns,8.333
uhuru_sme_120,power_mw,94.7641
uhuru_sme_120,setup_slack_ns,0.328614
uhuru_sme_120,synth_cells,34777
uhuru_sme_120,timed_endpoints,47931
uhuru_sme_120,wire_length_um,4.39716e+06
uhuru_sme_120-eco,bench_full_load_end_ns,345974
uhuru_sme_120-eco,bench_full_load_start_ns,140724
uhuru_sme_120-eco,bench_idle_end_ns,17356.6
uhuru_sme_120-eco,bench_idle_start_ns,688.555
uhuru_sme_120-eco,bench_pose_cycles,16
uhuru_sme_120-eco,bench_roi_load_end_ns,35640.4
uhuru_sme_120-eco,bench_roi_load_start_ns,179.181
uhuru_sme_120-eco,cell_area_um2,818717
uhuru_sme_120-eco,core_area_um2,5.94495e+06
uhuru_sme_120-eco,die_area_um2,6.56852e+06
uhuru_sme_120-eco,excepted_endpoints,2052
uhuru_sme_120-eco,exceptions,16
uhuru_sme_120-eco,hold_slack_ns,0.088877
uhuru_sme_120-eco,max_delays_ns,8.333
uhuru_sme_120-eco,period_ns,8.333
uhuru_sme_120-eco,power_mw,95.3938
uhuru_sme_120-eco,setup_slack_ns,0.47158
uhuru_sme_120-eco,synth_cells,34975
uhuru_sme_120-eco,timed_endpoints,47931
uhuru_sme_120-eco,wire_length_um,4.44793e+06
