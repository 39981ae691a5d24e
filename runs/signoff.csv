name,figure,value
pmc,bench_close_to_command_cycles,28
pmc,bench_estimate_cycles,8
pmc,bench_mbist_cycles,7685
pmc,cell_area_um2,7510.68
pmc,core_area_um2,24942.9
pmc,die_area_um2,24942.9
pmc,excepted_endpoints,680
pmc,exceptions,30
pmc,hold_slack_ns,0.015918
pmc,max_delays_ns,1.25
pmc,period_ns,1.25
pmc,power_mw,72.1847
pmc,setup_slack_ns,0.084621
pmc,synth_cells,43066
pmc,timed_endpoints,75721
pmc,wire_length_um,372630
pmc-thermal,bench_close_to_command_cycles,28
pmc-thermal,bench_estimate_cycles,8
pmc-thermal,bench_mbist_cycles,7685
pmc-thermal,cell_area_um2,7768.03
pmc-thermal,core_area_um2,24942.9
pmc-thermal,die_area_um2,24942.9
pmc-thermal,excepted_endpoints,680
pmc-thermal,exceptions,30
pmc-thermal,hold_slack_ns,0.009195
pmc-thermal,max_delays_ns,1.25
pmc-thermal,period_ns,1.25
pmc-thermal,power_mw,72.2121
pmc-thermal,setup_slack_ns,0.036004
pmc-thermal,synth_cells,43347
pmc-thermal,timed_endpoints,75945
pmc-thermal,wire_length_um,399680
pmc_1g,bench_close_to_command_cycles,28
pmc_1g,bench_estimate_cycles,8
pmc_1g,bench_mbist_cycles,7685
pmc_1g,cell_area_um2,7651.82
pmc_1g,core_area_um2,24942.9
pmc_1g,die_area_um2,24942.9
pmc_1g,excepted_endpoints,680
pmc_1g,exceptions,30
pmc_1g,hold_slack_ns,0.012367
pmc_1g,max_delays_ns,1
pmc_1g,period_ns,1
pmc_1g,power_mw,89.3749
pmc_1g,setup_slack_ns,0.017877
pmc_1g,synth_cells,43887
pmc_1g,timed_endpoints,75945
pmc_1g,wire_length_um,382169
pmc_1g-reset-values,bench_close_to_command_cycles,28
pmc_1g-reset-values,bench_estimate_cycles,8
pmc_1g-reset-values,bench_mbist_cycles,7685
pmc_1g-reset-values,cell_area_um2,7813.48
pmc_1g-reset-values,core_area_um2,24942.9
pmc_1g-reset-values,die_area_um2,24942.9
pmc_1g-reset-values,excepted_endpoints,680
pmc_1g-reset-values,exceptions,30
pmc_1g-reset-values,hold_slack_ns,0.012369
pmc_1g-reset-values,max_delays_ns,1
pmc_1g-reset-values,period_ns,1
pmc_1g-reset-values,power_mw,89.3756
pmc_1g-reset-values,setup_slack_ns,0.017781
pmc_1g-reset-values,synth_cells,44199
pmc_1g-reset-values,timed_endpoints,75945
pmc_1g-reset-values,wire_length_um,383173
pmc_1g-spares,bench_close_to_command_cycles,28
pmc_1g-spares,bench_estimate_cycles,8
pmc_1g-spares,bench_mbist_cycles,7685
pmc_1g-spares,cell_area_um2,7813.48
pmc_1g-spares,core_area_um2,24942.9
pmc_1g-spares,die_area_um2,24942.9
pmc_1g-spares,excepted_endpoints,680
pmc_1g-spares,exceptions,30
pmc_1g-spares,hold_slack_ns,0.012369
pmc_1g-spares,max_delays_ns,1
pmc_1g-spares,period_ns,1
pmc_1g-spares,power_mw,89.3755
pmc_1g-spares,setup_slack_ns,0.017736
pmc_1g-spares,synth_cells,43887
pmc_1g-spares,timed_endpoints,75945
pmc_1g-spares,wire_length_um,383062
pmc_lp,bench_close_to_command_cycles,28
pmc_lp,bench_estimate_cycles,8
pmc_lp,bench_mbist_cycles,7685
pmc_lp,cell_area_um2,8207.93
pmc_lp,core_area_um2,24942.9
pmc_lp,die_area_um2,24942.9
pmc_lp,excepted_endpoints,688
pmc_lp,exceptions,32
pmc_lp,hold_slack_ns,0.012514
pmc_lp,logic_power_mw,7.60908
pmc_lp,max_delays_ns,1
pmc_lp,period_ns,1
pmc_lp,power_mw,39.6852
pmc_lp,setup_slack_ns,0.033807
pmc_lp,synth_cells,44127
pmc_lp,timed_endpoints,77298
pmc_lp,wire_length_um,393372
