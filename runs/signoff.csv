name,figure,value
rpl_top,bench_accept_rate,1
rpl_top,bench_cycles,10997
rpl_top,bench_fill_end_ns,7638.2
rpl_top,bench_fill_start_ns,1621.7
rpl_top,cell_area_um2,503004
rpl_top,core_area_um2,3.06926e+06
rpl_top,die_area_um2,3.15422e+06
rpl_top,excepted_endpoints,2224
rpl_top,exceptions,24
rpl_top,hold_slack_ns,0.063819
rpl_top,max_delays_ns,8.51
rpl_top,period_ns,8.51
rpl_top,power_mw,13.8737
rpl_top,setup_slack_ns,0.102295
rpl_top,synth_cells,19766
rpl_top,timed_endpoints,21029
rpl_top,wire_length_um,2.5728e+06
