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
