name,figure,value
vma-base,bench_load_latency_cycles,6
vma-base,bench_sustained_bits_per_cycle,256
vma-base,cell_area_um2,650241
vma-base,core_area_um2,5.70811e+06
vma-base,die_area_um2,5.75924e+06
vma-base,excepted_endpoints,3856
vma-base,exceptions,16
vma-base,hold_slack_ns,0.091358
vma-base,max_delays_ns,12.5
vma-base,period_ns,12.5
vma-base,power_mw,143.912
vma-base,setup_slack_ns,-5.91063
vma-base,synth_cells,64433
vma-base,timed_endpoints,37905
vma-base,wire_length_um,7.68582e+06
