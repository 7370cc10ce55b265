name,figure,value
mackay_emu,bench_bins_per_kcycle,1000
mackay_emu,bench_samples_per_kcycle,1000
mackay_emu,bench_strobe_to_bin_cycles,12
mackay_emu,cell_area_um2,657364
mackay_emu,core_area_um2,5.31699e+06
mackay_emu,die_area_um2,5.44265e+06
mackay_emu,excepted_endpoints,12022
mackay_emu,exceptions,14
mackay_emu,hold_slack_ns,0.075813
mackay_emu,max_delays_ns,10
mackay_emu,period_ns,10
mackay_emu,power_mw,26.3389
mackay_emu,setup_slack_ns,1.10792
mackay_emu,synth_cells,26785
mackay_emu,timed_endpoints,37254
mackay_emu,wire_length_um,3.44794e+06
