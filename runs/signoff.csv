name,figure,value
cnc,bench_residual_msps,245.82
cnc,cell_area_um2,10882.6
cnc,core_area_um2,32702.1
cnc,die_area_um2,33510.2
cnc,excepted_endpoints,2782
cnc,exceptions,7
cnc,hold_slack_ns,0.007313
cnc,max_delays_ns,3.8
cnc,period_ns,1
cnc,power_mw,91.8684
cnc,setup_slack_ns,0.019838
cnc,synth_cells,56682
cnc,timed_endpoints,67004
cnc,wire_length_um,431252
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
cnc_1100mhz_repair,bench_residual_msps,245.82
cnc_1100mhz_repair,cell_area_um2,10839
cnc_1100mhz_repair,core_area_um2,32702.1
cnc_1100mhz_repair,die_area_um2,33510.2
cnc_1100mhz_repair,excepted_endpoints,2798
cnc_1100mhz_repair,exceptions,7
cnc_1100mhz_repair,hold_slack_ns,0.006369
cnc_1100mhz_repair,max_delays_ns,3.618
cnc_1100mhz_repair,period_ns,0.909
cnc_1100mhz_repair,power_mw,98.3638
cnc_1100mhz_repair,setup_slack_ns,0.01404
cnc_1100mhz_repair,synth_cells,56888
cnc_1100mhz_repair,timed_endpoints,67066
cnc_1100mhz_repair,wire_length_um,440828
cnc_bus_error,bench_residual_msps,245.82
cnc_bus_error,cell_area_um2,10899.4
cnc_bus_error,core_area_um2,32702.1
cnc_bus_error,die_area_um2,33510.2
cnc_bus_error,excepted_endpoints,2798
cnc_bus_error,exceptions,7
cnc_bus_error,hold_slack_ns,0.007313
cnc_bus_error,max_delays_ns,3.8
cnc_bus_error,period_ns,1
cnc_bus_error,power_mw,91.8929
cnc_bus_error,setup_slack_ns,0.019807
cnc_bus_error,synth_cells,57019
cnc_bus_error,timed_endpoints,67060
cnc_bus_error,wire_length_um,432923
cnc_bus_error_repair,bench_residual_msps,245.82
cnc_bus_error_repair,cell_area_um2,10864.8
cnc_bus_error_repair,core_area_um2,32702.1
cnc_bus_error_repair,die_area_um2,33510.2
cnc_bus_error_repair,excepted_endpoints,2798
cnc_bus_error_repair,exceptions,7
cnc_bus_error_repair,hold_slack_ns,0.007019
cnc_bus_error_repair,max_delays_ns,3.8
cnc_bus_error_repair,period_ns,1
cnc_bus_error_repair,power_mw,91.7435
cnc_bus_error_repair,setup_slack_ns,0.018991
cnc_bus_error_repair,synth_cells,55074
cnc_bus_error_repair,timed_endpoints,67170
cnc_bus_error_repair,wire_length_um,445712
cnc_bypass,bench_residual_msps,245.82
cnc_bypass,cell_area_um2,10899.4
cnc_bypass,core_area_um2,32702.1
cnc_bypass,die_area_um2,33510.2
cnc_bypass,excepted_endpoints,2798
cnc_bypass,exceptions,7
cnc_bypass,hold_slack_ns,0.007313
cnc_bypass,max_delays_ns,3.8
cnc_bypass,period_ns,1
cnc_bypass,power_mw,91.8919
cnc_bypass,setup_slack_ns,0.019807
cnc_bypass,synth_cells,57044
cnc_bypass,timed_endpoints,67060
cnc_bypass,wire_length_um,432718
cnc_bypass_repair,bench_residual_msps,245.82
cnc_bypass_repair,cell_area_um2,10854.5
cnc_bypass_repair,core_area_um2,32702.1
cnc_bypass_repair,die_area_um2,33510.2
cnc_bypass_repair,excepted_endpoints,2798
cnc_bypass_repair,exceptions,7
cnc_bypass_repair,hold_slack_ns,0.007166
cnc_bypass_repair,max_delays_ns,3.8
cnc_bypass_repair,period_ns,1
cnc_bypass_repair,power_mw,91.953
cnc_bypass_repair,setup_slack_ns,0.025476
cnc_bypass_repair,synth_cells,55738
cnc_bypass_repair,timed_endpoints,67166
cnc_bypass_repair,wire_length_um,431049
cnc_ram128x64,bench_residual_msps,245.82
cnc_ram128x64,cell_area_um2,11608.4
cnc_ram128x64,core_area_um2,32702.1
cnc_ram128x64,die_area_um2,33510.2
cnc_ram128x64,excepted_endpoints,2798
cnc_ram128x64,exceptions,7
cnc_ram128x64,hold_slack_ns,0.006887
cnc_ram128x64,max_delays_ns,3.8
cnc_ram128x64,period_ns,1
cnc_ram128x64,power_mw,55.4159
cnc_ram128x64,setup_slack_ns,0.027249
cnc_ram128x64,synth_cells,59714
cnc_ram128x64,timed_endpoints,72670
cnc_ram128x64,wire_length_um,484147
cnc_ram128x64_repair,bench_residual_msps,245.82
cnc_ram128x64_repair,cell_area_um2,11641.6
cnc_ram128x64_repair,core_area_um2,32702.1
cnc_ram128x64_repair,die_area_um2,33510.2
cnc_ram128x64_repair,excepted_endpoints,2798
cnc_ram128x64_repair,exceptions,7
cnc_ram128x64_repair,hold_slack_ns,0.007054
cnc_ram128x64_repair,max_delays_ns,3.8
cnc_ram128x64_repair,period_ns,1
cnc_ram128x64_repair,power_mw,55.476
cnc_ram128x64_repair,setup_slack_ns,0.019951
cnc_ram128x64_repair,synth_cells,59852
cnc_ram128x64_repair,timed_endpoints,72766
cnc_ram128x64_repair,wire_length_um,487722
cnc_repair,bench_residual_msps,245.82
cnc_repair,cell_area_um2,10886.3
cnc_repair,core_area_um2,32702.1
cnc_repair,die_area_um2,33510.2
cnc_repair,excepted_endpoints,2782
cnc_repair,exceptions,7
cnc_repair,hold_slack_ns,0.007521
cnc_repair,max_delays_ns,3.8
cnc_repair,period_ns,1
cnc_repair,power_mw,91.8822
cnc_repair,setup_slack_ns,0.021489
cnc_repair,synth_cells,56434
cnc_repair,timed_endpoints,67108
cnc_repair,wire_length_um,435498
