name,figure,value
vborx,bench_bpp3_pixels_per_cycle,1.8768
vborx,bench_bpp5_pixels_per_cycle,1.5876
vborx,bench_cycles,14410
vborx,bench_lowrate_pixels_per_cycle,0.495
vborx,bench_pixels_per_cycle,1.8813
vborx,bench_steady_end_ns,15768
vborx,bench_steady_start_ns,3768
vborx,cell_area_um2,4181.02
vborx,core_area_um2,29397.7
vborx,die_area_um2,30257.6
vborx,excepted_endpoints,2588
vborx,exceptions,18
vborx,hold_slack_ns,0.000867
vborx,max_delays_ns,1
vborx,period_ns,1
vborx,power_mw,219.569
vborx,setup_slack_ns,0.042481
vborx,synth_cells,15811
vborx,timed_endpoints,26111
vborx,wire_length_um,351376
vborx_eco,bench_bpp3_pixels_per_cycle,1.8768
vborx_eco,bench_bpp5_pixels_per_cycle,1.5876
vborx_eco,bench_cycles,14410
vborx_eco,bench_lowrate_pixels_per_cycle,0.495
vborx_eco,bench_pixels_per_cycle,1.8813
vborx_eco,bench_steady_end_ns,15768
vborx_eco,bench_steady_start_ns,3768
vborx_eco,cell_area_um2,4181.02
vborx_eco,core_area_um2,29397.7
vborx_eco,die_area_um2,30257.6
vborx_eco,excepted_endpoints,2590
vborx_eco,exceptions,18
vborx_eco,hold_slack_ns,0.001021
vborx_eco,max_delays_ns,1
vborx_eco,period_ns,1
vborx_eco,power_mw,219.585
vborx_eco,setup_slack_ns,0.01792
vborx_eco,synth_cells,15685
vborx_eco,timed_endpoints,26124
vborx_eco,wire_length_um,353194
vborx_g11,bench_bpp3_pixels_per_cycle,1.8769
vborx_g11,bench_bpp5_pixels_per_cycle,1.5875
vborx_g11,bench_cycles,15864
vborx_g11,bench_lowrate_pixels_per_cycle,0.4499
vborx_g11,bench_pixels_per_cycle,1.8827
vborx_g11,bench_steady_end_ns,15519
vborx_g11,bench_steady_start_ns,3519
vborx_g11,cell_area_um2,4250.58
vborx_g11,core_area_um2,29397.7
vborx_g11,die_area_um2,30257.6
vborx_g11,excepted_endpoints,2588
vborx_g11,exceptions,18
vborx_g11,hold_slack_ns,0.00481
vborx_g11,max_delays_ns,0.909
vborx_g11,period_ns,0.909
vborx_g11,power_mw,233.039
vborx_g11,setup_slack_ns,0.079389
vborx_g11,synth_cells,15788
vborx_g11,timed_endpoints,26131
vborx_g11,wire_length_um,350399
vborx_quad,bench_bpp3_pixels_per_cycle,1.8768
vborx_quad,bench_bpp5_pixels_per_cycle,1.5876
vborx_quad,bench_cycles,14410
vborx_quad,bench_lowrate_pixels_per_cycle,0.495
vborx_quad,bench_pixels_per_cycle,1.8813
vborx_quad,bench_steady_end_ns,15768
vborx_quad,bench_steady_start_ns,3768
vborx_quad,cell_area_um2,1592.7
vborx_quad,core_area_um2,2742.5
vborx_quad,die_area_um2,2976.36
vborx_quad,excepted_endpoints,60
vborx_quad,exceptions,11
vborx_quad,hold_slack_ns,0.008973
vborx_quad,max_delays_ns,1.3
vborx_quad,period_ns,1
vborx_quad,power_mw,4.19223
vborx_quad,setup_slack_ns,0.096294
vborx_quad,synth_cells,9374
vborx_quad,timed_endpoints,10331
vborx_quad,wire_length_um,32209.5
vborx_quad_g11,bench_bpp3_pixels_per_cycle,1.8769
vborx_quad_g11,bench_bpp5_pixels_per_cycle,1.5875
vborx_quad_g11,bench_cycles,15864
vborx_quad_g11,bench_lowrate_pixels_per_cycle,0.4499
vborx_quad_g11,bench_pixels_per_cycle,1.8827
vborx_quad_g11,bench_steady_end_ns,15519
vborx_quad_g11,bench_steady_start_ns,3519
vborx_quad_g11,cell_area_um2,1563.81
vborx_quad_g11,core_area_um2,2762.44
vborx_quad_g11,die_area_um2,2997.01
vborx_quad_g11,excepted_endpoints,60
vborx_quad_g11,exceptions,11
vborx_quad_g11,hold_slack_ns,0.007518
vborx_quad_g11,max_delays_ns,0.3
vborx_quad_g11,period_ns,0.909
vborx_quad_g11,power_mw,4.66329
vborx_quad_g11,setup_slack_ns,0.053717
vborx_quad_g11,synth_cells,8994
vborx_quad_g11,timed_endpoints,10331
vborx_quad_g11,wire_length_um,31882.4
