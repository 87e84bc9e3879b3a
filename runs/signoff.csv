name,figure,value
plywood,bench_cycles_per_hit,4.007
plywood,bench_drain_cycles,96.22
plywood,bench_hit_fifo_words,261
plywood,bench_peaks_per_hit,0.243
plywood,cell_area_um2,884426
plywood,core_area_um2,3.53117e+06
plywood,die_area_um2,6.79077e+06
plywood,excepted_endpoints,16474
plywood,exceptions,11
plywood,hold_slack_ns,0.033476
plywood,max_delays_ns,7
plywood,period_ns,7.299
plywood,power_mw,90.5041
plywood,setup_slack_ns,0.061231
plywood,synth_cells,32097
plywood,timed_endpoints,50007
plywood,wire_length_um,2.92689e+06
