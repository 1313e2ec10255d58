name,figure,value
cnc,bench_residual_msps,245.82
cnc,cell_area_um2,10783.5
cnc,core_area_um2,32702.1
cnc,die_area_um2,33510.2
cnc,excepted_endpoints,2782
cnc,exceptions,7
cnc,hold_slack_ns,0.00768
cnc,max_delays_ns,3.8
cnc,period_ns,1
cnc,power_mw,91.7294
cnc,setup_slack_ns,0.020018
cnc,synth_cells,56682
cnc,timed_endpoints,66914
cnc,wire_length_um,431301
cnc_1100mhz,bench_residual_msps,245.82
cnc_1100mhz,cell_area_um2,10809.3
cnc_1100mhz,core_area_um2,32702.1
cnc_1100mhz,die_area_um2,33510.2
cnc_1100mhz,excepted_endpoints,2798
cnc_1100mhz,exceptions,7
cnc_1100mhz,hold_slack_ns,0.008102
cnc_1100mhz,max_delays_ns,3.618
cnc_1100mhz,period_ns,0.909
cnc_1100mhz,power_mw,98.5113
cnc_1100mhz,setup_slack_ns,0.016969
cnc_1100mhz,synth_cells,56078
cnc_1100mhz,timed_endpoints,66970
cnc_1100mhz,wire_length_um,436256
cnc_bypass,bench_residual_msps,245.82
cnc_bypass,cell_area_um2,10800.4
cnc_bypass,core_area_um2,32702.1
cnc_bypass,die_area_um2,33510.2
cnc_bypass,excepted_endpoints,2798
cnc_bypass,exceptions,7
cnc_bypass,hold_slack_ns,0.00768
cnc_bypass,max_delays_ns,3.8
cnc_bypass,period_ns,1
cnc_bypass,power_mw,91.7535
cnc_bypass,setup_slack_ns,0.019922
cnc_bypass,synth_cells,57044
cnc_bypass,timed_endpoints,66970
cnc_bypass,wire_length_um,432751
