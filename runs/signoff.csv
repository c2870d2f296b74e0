name,figure,value
skip_engine,bench_cycles_per_ctu,384
skip_engine,bench_row_cycles,23093
skip_engine,cell_area_um2,10286.8
skip_engine,core_area_um2,40515.3
skip_engine,die_area_um2,42288.6
skip_engine,excepted_endpoints,0
skip_engine,exceptions,2
skip_engine,hold_slack_ns,0.00512
skip_engine,period_ns,0.9375
skip_engine,power_mw,59.2016
skip_engine,setup_slack_ns,0.020588
skip_engine,synth_cells,58790
skip_engine,timed_endpoints,50752
skip_engine,wire_length_um,460528
