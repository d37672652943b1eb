name,figure,value
rpl32_top,bench_accept_rate,1
rpl32_top,bench_cycles,21540
rpl32_top,bench_fill_end_ns,13773.9
rpl32_top,bench_fill_start_ns,1621.7
rpl32_top,cell_area_um2,635757
rpl32_top,core_area_um2,4.09938e+06
rpl32_top,die_area_um2,4.19746e+06
rpl32_top,excepted_endpoints,2530
rpl32_top,exceptions,24
rpl32_top,hold_slack_ns,0.05942
rpl32_top,max_delays_ns,8.51
rpl32_top,period_ns,8.51
rpl32_top,power_mw,19.1075
rpl32_top,setup_slack_ns,0.076596
rpl32_top,synth_cells,22392
rpl32_top,timed_endpoints,25527
rpl32_top,wire_length_um,3.37635e+06
rpl32_top_compact,bench_accept_rate,1
rpl32_top_compact,bench_cycles,21540
rpl32_top_compact,bench_fill_end_ns,13773.9
rpl32_top_compact,bench_fill_start_ns,1621.7
rpl32_top_compact,cell_area_um2,629334
rpl32_top_compact,core_area_um2,3.27861e+06
rpl32_top_compact,die_area_um2,3.36639e+06
rpl32_top_compact,excepted_endpoints,2388
rpl32_top_compact,exceptions,24
rpl32_top_compact,hold_slack_ns,0.079095
rpl32_top_compact,max_delays_ns,8.51
rpl32_top_compact,period_ns,8.51
rpl32_top_compact,power_mw,13.6586
rpl32_top_compact,setup_slack_ns,0.081008
rpl32_top_compact,synth_cells,22124
rpl32_top_compact,timed_endpoints,25326
rpl32_top_compact,wire_length_um,3.52792e+06
rpl32_top_compact_133,bench_accept_rate,1
rpl32_top_compact_133,bench_cycles,24131
rpl32_top_compact_133,bench_fill_end_ns,11441.8
rpl32_top_compact_133,bench_fill_start_ns,1489.2
rpl32_top_compact_133,cell_area_um2,630651
rpl32_top_compact_133,core_area_um2,3.27861e+06
rpl32_top_compact_133,die_area_um2,3.36639e+06
rpl32_top_compact_133,excepted_endpoints,2908
rpl32_top_compact_133,exceptions,26
rpl32_top_compact_133,hold_slack_ns,0.06284
rpl32_top_compact_133,max_delays_ns,7.5
rpl32_top_compact_133,multicycles,3
rpl32_top_compact_133,period_ns,7.5
rpl32_top_compact_133,power_mw,14.1582
rpl32_top_compact_133,setup_slack_ns,0.089157
rpl32_top_compact_133,synth_cells,22239
rpl32_top_compact_133,timed_endpoints,25350
rpl32_top_compact_133,wire_length_um,3.43867e+06
rpl32_top_lp,bench_accept_rate,1
rpl32_top_lp,bench_cycles,21540
rpl32_top_lp,bench_fill_end_ns,13773.9
rpl32_top_lp,bench_fill_start_ns,1621.7
rpl32_top_lp,cell_area_um2,644030
rpl32_top_lp,core_area_um2,4.09938e+06
rpl32_top_lp,die_area_um2,4.19746e+06
rpl32_top_lp,excepted_endpoints,2440
rpl32_top_lp,exceptions,24
rpl32_top_lp,hold_slack_ns,0.066673
rpl32_top_lp,max_delays_ns,8.51
rpl32_top_lp,period_ns,8.51
rpl32_top_lp,power_mw,14.9078
rpl32_top_lp,setup_slack_ns,0.094749
rpl32_top_lp,synth_cells,22124
rpl32_top_lp,timed_endpoints,25378
rpl32_top_lp,wire_length_um,3.98153e+06
rpl_top,bench_accept_rate,1
rpl_top,bench_cycles,11053
rpl_top,bench_fill_end_ns,7680.8
rpl_top,bench_fill_start_ns,1621.7
rpl_top,cell_area_um2,596420
rpl_top,core_area_um2,3.23241e+06
rpl_top,die_area_um2,3.31953e+06
rpl_top,excepted_endpoints,2232
rpl_top,exceptions,24
rpl_top,hold_slack_ns,0.051909
rpl_top,max_delays_ns,8.51
rpl_top,period_ns,8.51
rpl_top,power_mw,15.218
rpl_top,setup_slack_ns,0.030519
rpl_top,synth_cells,22382
rpl_top,timed_endpoints,25189
rpl_top,wire_length_um,3.25395e+06
rpl_top-133,bench_accept_rate,1
rpl_top-133,bench_cycles,12435
rpl_top-133,bench_fill_end_ns,6799.2
rpl_top-133,bench_fill_start_ns,1489.2
rpl_top-133,cell_area_um2,604237
rpl_top-133,core_area_um2,3.23241e+06
rpl_top-133,die_area_um2,3.31953e+06
rpl_top-133,excepted_endpoints,2250
rpl_top-133,exceptions,24
rpl_top-133,hold_slack_ns,0.028842
rpl_top-133,max_delays_ns,7.5
rpl_top-133,period_ns,7.5
rpl_top-133,power_mw,16.677
rpl_top-133,setup_slack_ns,0.0226
rpl_top-133,synth_cells,22492
rpl_top-133,timed_endpoints,25207
rpl_top-133,wire_length_um,3.344e+06
rpl_top-133-base,bench_accept_rate,1
rpl_top-133-base,bench_cycles,12435
rpl_top-133-base,bench_fill_end_ns,6799.2
rpl_top-133-base,bench_fill_start_ns,1489.2
rpl_top-133-base,cell_area_um2,625912
rpl_top-133-base,core_area_um2,3.23241e+06
rpl_top-133-base,die_area_um2,3.31953e+06
rpl_top-133-base,excepted_endpoints,2380
rpl_top-133-base,exceptions,24
rpl_top-133-base,hold_slack_ns,0.050686
rpl_top-133-base,max_delays_ns,7.5
rpl_top-133-base,period_ns,7.5
rpl_top-133-base,power_mw,17.5448
rpl_top-133-base,setup_slack_ns,0.11926
rpl_top-133-base,synth_cells,22188
rpl_top-133-base,timed_endpoints,25280
rpl_top-133-base,wire_length_um,3.42693e+06
rpl_top-133-eco2,bench_accept_rate,1
rpl_top-133-eco2,bench_cycles,12435
rpl_top-133-eco2,bench_fill_end_ns,6799.2
rpl_top-133-eco2,bench_fill_start_ns,1489.2
rpl_top-133-eco2,cell_area_um2,621704
rpl_top-133-eco2,core_area_um2,3.23241e+06
rpl_top-133-eco2,die_area_um2,3.31953e+06
rpl_top-133-eco2,excepted_endpoints,2478
rpl_top-133-eco2,exceptions,24
rpl_top-133-eco2,hold_slack_ns,0.047695
rpl_top-133-eco2,max_delays_ns,7.5
rpl_top-133-eco2,period_ns,7.5
rpl_top-133-eco2,power_mw,17.8838
rpl_top-133-eco2,setup_slack_ns,0.071555
rpl_top-133-eco2,synth_cells,22343
rpl_top-133-eco2,timed_endpoints,25433
rpl_top-133-eco2,wire_length_um,3.4009e+06
rpl_top-eco1,bench_accept_rate,1
rpl_top-eco1,bench_cycles,11161
rpl_top-eco1,bench_fill_end_ns,7680.8
rpl_top-eco1,bench_fill_start_ns,1621.7
rpl_top-eco1,cell_area_um2,596836
rpl_top-eco1,core_area_um2,3.23241e+06
rpl_top-eco1,die_area_um2,3.31953e+06
rpl_top-eco1,excepted_endpoints,2250
rpl_top-eco1,exceptions,24
rpl_top-eco1,hold_slack_ns,0.051967
rpl_top-eco1,max_delays_ns,8.51
rpl_top-eco1,period_ns,8.51
rpl_top-eco1,power_mw,15.1631
rpl_top-eco1,setup_slack_ns,0.030519
rpl_top-eco1,synth_cells,22225
rpl_top-eco1,timed_endpoints,25207
rpl_top-eco1,wire_length_um,3.25865e+06
