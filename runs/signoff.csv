name,figure,value
fde_antenna,bench_mask_outage_n256_cycles,2112
fde_antenna,bench_sc_block_cycles,1668.75
fde_antenna,bench_symbol_cycles,1335
fde_antenna,cell_area_um2,5795.29
fde_antenna,core_area_um2,19940.3
fde_antenna,die_area_um2,20555
fde_antenna,excepted_endpoints,0
fde_antenna,exceptions,2
fde_antenna,hold_slack_ns,0.013509
fde_antenna,period_ns,1.176
fde_antenna,power_mw,72.3314
fde_antenna,setup_slack_ns,0.02851
fde_antenna,synth_cells,38338
fde_antenna,timed_endpoints,16988
fde_antenna,wire_length_um,290048
fde_top,bench_mask_outage_n256_cycles,2112
fde_top,bench_sc_block_cycles,1668.75
fde_top,bench_symbol_cycles,1335
fde_top,cell_area_um2,3196.65
fde_top,core_area_um2,149518
fde_top,die_area_um2,151228
fde_top,excepted_endpoints,684
fde_top,exceptions,8
fde_top,hold_slack_ns,0.003955
fde_top,max_delays_ns,1.176
fde_top,period_ns,1.176
fde_top,power_mw,322.828
fde_top,setup_slack_ns,0.009063
fde_top,synth_cells,17373
fde_top,timed_endpoints,14311
fde_top,wire_length_um,300730
