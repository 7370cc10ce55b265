name,figure,value
mackay_emu,bench_bins_per_kcycle,1000
mackay_emu,bench_samples_per_kcycle,1000
mackay_emu,bench_strobe_to_bin_cycles,12
mackay_emu,cell_area_um2,629082
mackay_emu,core_area_um2,5.21264e+06
mackay_emu,die_area_um2,5.33706e+06
mackay_emu,excepted_endpoints,11286
mackay_emu,exceptions,14
mackay_emu,hold_slack_ns,0.075878
mackay_emu,max_delays_ns,10
mackay_emu,period_ns,10
mackay_emu,power_mw,20.8491
mackay_emu,setup_slack_ns,1.5035
mackay_emu,synth_cells,24248
mackay_emu,timed_endpoints,35144
mackay_emu,wire_length_um,3.15934e+06
mackay_emu-eco,bench_bins_per_kcycle,1000
mackay_emu-eco,bench_samples_per_kcycle,1000
mackay_emu-eco,bench_strobe_to_bin_cycles,12
mackay_emu-eco,cell_area_um2,629082
mackay_emu-eco,core_area_um2,5.21264e+06
mackay_emu-eco,die_area_um2,5.33706e+06
mackay_emu-eco,excepted_endpoints,11292
mackay_emu-eco,exceptions,14
mackay_emu-eco,hold_slack_ns,0.075204
mackay_emu-eco,max_delays_ns,10
mackay_emu-eco,period_ns,10
mackay_emu-eco,power_mw,20.871
mackay_emu-eco,setup_slack_ns,1.50352
mackay_emu-eco,synth_cells,24311
mackay_emu-eco,timed_endpoints,35162
mackay_emu-eco,wire_length_um,3.16319e+06
mackay_emu_125,bench_bins_per_kcycle,1000
mackay_emu_125,bench_samples_per_kcycle,1000
mackay_emu_125,bench_strobe_to_bin_cycles,12
mackay_emu_125,cell_area_um2,638052
mackay_emu_125,core_area_um2,5.21264e+06
mackay_emu_125,die_area_um2,5.33706e+06
mackay_emu_125,excepted_endpoints,11202
mackay_emu_125,exceptions,16
mackay_emu_125,hold_slack_ns,0.038498
mackay_emu_125,max_delays_ns,8
mackay_emu_125,period_ns,8
mackay_emu_125,power_mw,23.9469
mackay_emu_125,setup_slack_ns,0.106961
mackay_emu_125,synth_cells,24245
mackay_emu_125,timed_endpoints,35110
mackay_emu_125,wire_length_um,3.33462e+06
mackay_emu_wide,bench_bins_per_kcycle,1000
mackay_emu_wide,bench_samples_per_kcycle,1000
mackay_emu_wide,bench_strobe_to_bin_cycles,12
mackay_emu_wide,cell_area_um2,624513
mackay_emu_wide,core_area_um2,8.80193e+06
mackay_emu_wide,die_area_um2,8.94291e+06
mackay_emu_wide,excepted_endpoints,11346
mackay_emu_wide,exceptions,16
mackay_emu_wide,hold_slack_ns,0.026603
mackay_emu_wide,max_delays_ns,10
mackay_emu_wide,period_ns,10
mackay_emu_wide,power_mw,21.7346
mackay_emu_wide,setup_slack_ns,0.256979
mackay_emu_wide,synth_cells,24488
mackay_emu_wide,timed_endpoints,35528
mackay_emu_wide,wire_length_um,3.23878e+06
