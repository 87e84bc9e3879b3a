name,figure,value
plywood,bench_cycles_per_hit,4.007
plywood,bench_drain_cycles,96.21
plywood,bench_hit_fifo_words,261
plywood,bench_peaks_per_hit,0.243
plywood,cell_area_um2,899716
plywood,core_area_um2,3.53117e+06
plywood,die_area_um2,6.79077e+06
plywood,excepted_endpoints,168
plywood,exceptions,12
plywood,hold_slack_ns,0.030156
plywood,max_delays_ns,7
plywood,period_ns,7.299
plywood,power_mw,87.5446
plywood,setup_slack_ns,0.203322
plywood,synth_cells,32189
plywood,timed_endpoints,42150
plywood,wire_length_um,3.00003e+06
plywood-rev2,bench_cycles_per_hit,4.007
plywood-rev2,bench_drain_cycles,96.22
plywood-rev2,bench_hit_fifo_words,261
plywood-rev2,bench_peaks_per_hit,0.243
plywood-rev2,cell_area_um2,875040
plywood-rev2,core_area_um2,3.53117e+06
plywood-rev2,die_area_um2,6.79077e+06
plywood-rev2,excepted_endpoints,168
plywood-rev2,exceptions,12
plywood-rev2,hold_slack_ns,0.026281
plywood-rev2,max_delays_ns,7
plywood-rev2,period_ns,7.299
plywood-rev2,power_mw,88.078
plywood-rev2,setup_slack_ns,0.06207
plywood-rev2,synth_cells,32273
plywood-rev2,timed_endpoints,41997
plywood-rev2,wire_length_um,2.93021e+06
