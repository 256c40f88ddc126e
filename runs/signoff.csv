name,figure,value
giu,bench_report_cycles,5663
giu,cell_area_um2,14782.1
giu,core_area_um2,81881.3
giu,die_area_um2,83148
giu,excepted_endpoints,94
giu,exceptions,13
giu,hold_slack_ns,0.010533
giu,max_delays_ns,0.909
giu,period_ns,0.909
giu,power_mw,130.572
giu,setup_slack_ns,0.040374
giu,synth_cells,78687
giu,timed_endpoints,120224
giu,wire_length_um,1.08076e+06
