name,figure,value
wrb_part,bench_transfers_per_cycle,0.9845
wrb_part,cell_area_um2,4933.46
wrb_part,core_area_um2,13048.3
wrb_part,die_area_um2,13620.8
wrb_part,excepted_endpoints,0
wrb_part,exceptions,2
wrb_part,hold_slack_ns,0.00512
wrb_part,period_ns,0.909
wrb_part,power_mw,67.4533
wrb_part,setup_slack_ns,0.019677
wrb_part,synth_cells,25807
wrb_part,timed_endpoints,22324
wrb_part,wire_length_um,330048
wrb_top,bench_transfers_per_cycle,0.9845
wrb_top,cell_area_um2,19462.1
wrb_top,core_area_um2,104804
wrb_top,die_area_um2,233101
wrb_top,excepted_endpoints,686
wrb_top,exceptions,19
wrb_top,hold_slack_ns,0.001819
wrb_top,max_delays_ns,8.727
wrb_top,period_ns,0.909
wrb_top,power_mw,695.234
wrb_top,setup_slack_ns,-0.011142
wrb_top,synth_cells,28769
wrb_top,timed_endpoints,81534
wrb_top,wire_length_um,4.40442e+06
wrb_top_eco,bench_transfers_per_cycle,0.9845
wrb_top_eco,cell_area_um2,19484
wrb_top_eco,core_area_um2,104804
wrb_top_eco,die_area_um2,233101
wrb_top_eco,excepted_endpoints,686
wrb_top_eco,exceptions,19
wrb_top_eco,hold_slack_ns,0.000339
wrb_top_eco,max_delays_ns,8.727
wrb_top_eco,period_ns,0.909
wrb_top_eco,power_mw,695.301
wrb_top_eco,setup_slack_ns,-0.005989
wrb_top_eco,synth_cells,28778
wrb_top_eco,timed_endpoints,81538
wrb_top_eco,wire_length_um,4.40446e+06
