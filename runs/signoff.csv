name,figure,value
agadez_chip,bench_dsc_cycles,8
agadez_chip,bench_gnt_cycles,8
agadez_chip,bench_window_end_ns,853887
agadez_chip,bench_window_start_ns,543887
agadez_chip,cell_area_um2,97.9776
agadez_chip,core_area_um2,3714.08
agadez_chip,die_area_um2,7.89026e+06
agadez_chip,excepted_endpoints,14
agadez_chip,exceptions,12
agadez_chip,hold_slack_ns,0.595623
agadez_chip,max_delays_ns,10
agadez_chip,period_ns,10
agadez_chip,power_mw,33.0017
agadez_chip,setup_slack_ns,0.410722
agadez_chip,synth_cells,46
agadez_chip,timed_endpoints,86
agadez_chip,wire_length_um,31028.7
agadez_chip_sp,bench_dsc_cycles,8
agadez_chip_sp,bench_gnt_cycles,8
agadez_chip_sp,bench_window_end_ns,853887
agadez_chip_sp,bench_window_start_ns,543887
agadez_chip_sp,cell_area_um2,97.9776
agadez_chip_sp,core_area_um2,3714.08
agadez_chip_sp,die_area_um2,6.90386e+06
agadez_chip_sp,excepted_endpoints,14
agadez_chip_sp,exceptions,12
agadez_chip_sp,hold_slack_ns,0.493912
agadez_chip_sp,max_delays_ns,10
agadez_chip_sp,period_ns,10
agadez_chip_sp,power_mw,32.2399
agadez_chip_sp,setup_slack_ns,0.285592
agadez_chip_sp,synth_cells,46
agadez_chip_sp,timed_endpoints,86
agadez_chip_sp,wire_length_um,26655.4
agadez_core,bench_dsc_cycles,8
agadez_core,bench_gnt_cycles,8
agadez_core,bench_window_end_ns,853887
agadez_core,bench_window_start_ns,543887
agadez_core,cell_area_um2,766256
agadez_core,core_area_um2,3.98338e+06
agadez_core,die_area_um2,4.22845e+06
agadez_core,excepted_endpoints,1682
agadez_core,exceptions,54
agadez_core,hold_slack_ns,0.087735
agadez_core,max_delays_ns,10
agadez_core,period_ns,10
agadez_core,power_mw,12.1523
agadez_core,setup_slack_ns,0.829822
agadez_core,synth_cells,30255
agadez_core,timed_endpoints,35770
agadez_core,wire_length_um,2.73476e+06
agadez_core_sp,bench_dsc_cycles,8
agadez_core_sp,bench_gnt_cycles,8
agadez_core_sp,bench_window_end_ns,853887
agadez_core_sp,bench_window_start_ns,543887
agadez_core_sp,cell_area_um2,771058
agadez_core_sp,core_area_um2,3.29205e+06
agadez_core_sp,die_area_um2,3.51518e+06
agadez_core_sp,excepted_endpoints,1682
agadez_core_sp,exceptions,54
agadez_core_sp,hold_slack_ns,0.076733
agadez_core_sp,max_delays_ns,10
agadez_core_sp,period_ns,10
agadez_core_sp,power_mw,11.4002
agadez_core_sp,setup_slack_ns,0.698066
agadez_core_sp,synth_cells,30672
agadez_core_sp,timed_endpoints,35422
agadez_core_sp,wire_length_um,2.68992e+06
