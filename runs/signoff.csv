name,figure,value
quadrant,bench_cycles,2792
quadrant,bench_dispatch_rate_pct,100
quadrant,bench_merged_dispatch_rate_pct,75.19
quadrant,bench_operand_latency_cycles,5
quadrant,cell_area_um2,5617.76
quadrant,core_area_um2,17995.2
quadrant,die_area_um2,18632.5
quadrant,excepted_endpoints,0
quadrant,exceptions,2
quadrant,hold_slack_ns,-0.010654
quadrant,period_ns,0.943
quadrant,power_mw,108.886
quadrant,setup_slack_ns,-0.118264
quadrant,synth_cells,35413
quadrant,timed_endpoints,27472
quadrant,wire_length_um,615168
regfile,bench_cycles,2792
regfile,bench_dispatch_rate_pct,100
regfile,bench_merged_dispatch_rate_pct,75.19
regfile,bench_operand_latency_cycles,5
regfile,cell_area_um2,5593.66
regfile,core_area_um2,93825.2
regfile,die_area_um2,95292.3
regfile,excepted_endpoints,0
regfile,exceptions,2
regfile,hold_slack_ns,-0.006822
regfile,period_ns,0.943
regfile,power_mw,470.881
regfile,setup_slack_ns,-0.309232
regfile,synth_cells,27916
regfile,timed_endpoints,28663
regfile,wire_length_um,718819
