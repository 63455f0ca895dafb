name,figure,value
kortrijk_spn,bench_latency_cycles,1559
kortrijk_spn,bench_pixels_per_kcycle,1000
kortrijk_spn,cell_area_um2,4399.17
kortrijk_spn,core_area_um2,31390.2
kortrijk_spn,die_area_um2,33592.3
kortrijk_spn,excepted_endpoints,0
kortrijk_spn,exceptions,2
kortrijk_spn,hold_slack_ns,0.010865
kortrijk_spn,period_ns,1
kortrijk_spn,power_mw,50.9121
kortrijk_spn,setup_slack_ns,0.134158
kortrijk_spn,synth_cells,27284
kortrijk_spn,timed_endpoints,27100
kortrijk_spn,wire_length_um,210061
