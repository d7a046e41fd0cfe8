name,figure,value
fde_antenna,bench_sc_block_cycles,1668.75
fde_antenna,bench_symbol_cycles,1335
fde_antenna,cell_area_um2,5878.71
fde_antenna,core_area_um2,19712.2
fde_antenna,die_area_um2,20323.4
fde_antenna,excepted_endpoints,0
fde_antenna,exceptions,1
fde_antenna,hold_slack_ns,0.013863
fde_antenna,period_ns,1.176
fde_antenna,power_mw,72.5134
fde_antenna,setup_slack_ns,0.023222
fde_antenna,synth_cells,38338
fde_antenna,timed_endpoints,16986
fde_antenna,wire_length_um,289779
