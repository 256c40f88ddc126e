name,figure,value
giu,bench_report_cycles,5663
giu,cell_area_um2,14332.3
giu,core_area_um2,81881.3
giu,die_area_um2,83148
giu,excepted_endpoints,94
giu,exceptions,13
giu,hold_slack_ns,0.011955
giu,max_delays_ns,0.909
giu,period_ns,0.909
giu,power_mw,129.511
giu,setup_slack_ns,0.026908
giu,synth_cells,78687
giu,timed_endpoints,120224
giu,wire_length_um,1.07541e+06
