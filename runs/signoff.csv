name,figure,value
fde_antenna,bench_sc_block_cycles,1668.75
fde_antenna,bench_symbol_cycles,1335
fde_antenna,cell_area_um2,5846.68
fde_antenna,core_area_um2,19940.3
fde_antenna,die_area_um2,20555
fde_antenna,excepted_endpoints,0
fde_antenna,exceptions,1
fde_antenna,hold_slack_ns,0.008899
fde_antenna,period_ns,1.176
fde_antenna,power_mw,72.4885
fde_antenna,setup_slack_ns,0.049705
fde_antenna,synth_cells,38338
fde_antenna,timed_endpoints,16986
fde_antenna,wire_length_um,288994
