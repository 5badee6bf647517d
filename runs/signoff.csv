name,figure,value
vma-base,bench_load_latency_cycles,6
vma-base,bench_sustained_bits_per_cycle,256
vma-base,cell_area_um2,700178
vma-base,core_area_um2,5.70811e+06
vma-base,die_area_um2,5.75924e+06
vma-base,excepted_endpoints,3840
vma-base,exceptions,16
vma-base,hold_slack_ns,0.097921
vma-base,max_delays_ns,18.75
vma-base,period_ns,12.5
vma-base,power_mw,158.827
vma-base,setup_slack_ns,-1.9018
vma-base,synth_cells,64433
vma-base,timed_endpoints,41289
vma-base,wire_length_um,7.66819e+06
vma-eco,bench_load_latency_cycles,6
vma-eco,bench_sustained_bits_per_cycle,256
vma-eco,cell_area_um2,702000
vma-eco,core_area_um2,5.70811e+06
vma-eco,die_area_um2,5.75924e+06
vma-eco,eco_changed_pct,0.228047
vma-eco,excepted_endpoints,3872
vma-eco,exceptions,16
vma-eco,hold_slack_ns,0.09736
vma-eco,max_delays_ns,18.75
vma-eco,period_ns,12.5
vma-eco,setup_slack_ns,-37.6463
vma-eco,synth_cells,64541
vma-eco,timed_endpoints,41385
vma-eco,wire_length_um,7.92705e+06
