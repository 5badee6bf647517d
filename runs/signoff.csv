name,figure,value
vma-base,bench_load_latency_cycles,6
vma-base,bench_sustained_bits_per_cycle,256
vma-base,cell_area_um2,698609
vma-base,core_area_um2,5.70811e+06
vma-base,die_area_um2,5.75924e+06
vma-base,excepted_endpoints,3840
vma-base,exceptions,16
vma-base,hold_slack_ns,0.089076
vma-base,max_delays_ns,12.5
vma-base,period_ns,12.5
vma-base,power_mw,158.496
vma-base,setup_slack_ns,-1.88021
vma-base,synth_cells,64433
vma-base,timed_endpoints,41289
vma-base,wire_length_um,7.6606e+06
