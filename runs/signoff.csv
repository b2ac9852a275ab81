name,figure,value
uhuru_sme,bench_full_load_end_ns,403013
uhuru_sme,bench_full_load_start_ns,163924
uhuru_sme,bench_idle_end_ns,20217.9
uhuru_sme,bench_idle_start_ns,801.91
uhuru_sme,bench_pose_cycles,16
uhuru_sme,bench_roi_load_end_ns,41516.3
uhuru_sme,bench_roi_load_start_ns,208.722
uhuru_sme,cell_area_um2,802342
uhuru_sme,core_area_um2,5.94495e+06
uhuru_sme,die_area_um2,6.56852e+06
uhuru_sme,excepted_endpoints,2052
uhuru_sme,exceptions,16
uhuru_sme,hold_slack_ns,0.078525
uhuru_sme,max_delays_ns,9.708
uhuru_sme,period_ns,9.708
uhuru_sme,power_mw,81.785
uhuru_sme,setup_slack_ns,1.17497
uhuru_sme,synth_cells,34796
uhuru_sme,timed_endpoints,47931
uhuru_sme,wire_length_um,4.34424e+06
