name,figure,value
giu,bench_report_cycles,5663
giu,cell_area_um2,14319.8
giu,core_area_um2,81881.3
giu,die_area_um2,83148
giu,excepted_endpoints,94
giu,exceptions,13
giu,hold_slack_ns,0.011067
giu,max_delays_ns,0.909
giu,period_ns,0.909
giu,power_mw,119.062
giu,setup_slack_ns,0.026059
giu,synth_cells,79812
giu,timed_endpoints,120689
giu,wire_length_um,1.10364e+06
giu_eco,bench_report_cycles,5663
giu_eco,cell_area_um2,14356
giu_eco,core_area_um2,81881.3
giu_eco,die_area_um2,83148
giu_eco,excepted_endpoints,138
giu_eco,exceptions,13
giu_eco,hold_slack_ns,0.011067
giu_eco,max_delays_ns,0.909
giu_eco,period_ns,0.909
giu_eco,power_mw,119.135
giu_eco,setup_slack_ns,0.024303
giu_eco,synth_cells,80043
giu_eco,timed_endpoints,121001
giu_eco,wire_length_um,1.11359e+06
giu_eco2,bench_report_cycles,5663
giu_eco2,cell_area_um2,14405
giu_eco2,core_area_um2,81881.3
giu_eco2,die_area_um2,83148
giu_eco2,excepted_endpoints,1188
giu_eco2,exceptions,9
giu_eco2,hold_slack_ns,0.005321
giu_eco2,max_delays_ns,0.909
giu_eco2,period_ns,0.909
giu_eco2,power_mw,119.146
giu_eco2,setup_slack_ns,0.006198
giu_eco2,synth_cells,81568
giu_eco2,timed_endpoints,178214
giu_eco2,wire_length_um,1.11968e+06
giu_eco3,bench_report_cycles,5663
giu_eco3,cell_area_um2,14426.9
giu_eco3,core_area_um2,81881.3
giu_eco3,die_area_um2,83148
giu_eco3,excepted_endpoints,1188
giu_eco3,exceptions,9
giu_eco3,hold_slack_ns,0.004604
giu_eco3,max_delays_ns,0.909
giu_eco3,period_ns,0.909
giu_eco3,power_mw,119.147
giu_eco3,setup_slack_ns,0.006333
giu_eco3,synth_cells,80183
giu_eco3,timed_endpoints,178214
giu_eco3,wire_length_um,1.12143e+06
