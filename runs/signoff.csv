name,figure,value
harissa_bde,bench_newton_loop_cycles,42
harissa_bde,bench_ray_interval_cycles,192
harissa_bde,cell_area_um2,12669.6
harissa_bde,core_area_um2,76455.6
harissa_bde,die_area_um2,76622.7
harissa_bde,excepted_endpoints,140
harissa_bde,exceptions,18
harissa_bde,hold_slack_ns,0.005598
harissa_bde,max_delays_ns,1.111
harissa_bde,period_ns,1.111
harissa_bde,power_mw,117.947
harissa_bde,setup_slack_ns,0.037665
harissa_bde,synth_cells,74619
harissa_bde,timed_endpoints,57196
harissa_bde,wire_length_um,1.08135e+06
harissa_bde-1g,bench_newton_loop_cycles,42
harissa_bde-1g,bench_ray_interval_cycles,192
harissa_bde-1g,cell_area_um2,12669.6
harissa_bde-1g,core_area_um2,76455.6
harissa_bde-1g,die_area_um2,76622.7
harissa_bde-1g,excepted_endpoints,140
harissa_bde-1g,exceptions,18
harissa_bde-1g,hold_slack_ns,0.005598
harissa_bde-1g,max_delays_ns,2.111
harissa_bde-1g,period_ns,1
harissa_bde-1g,power_mw,119.749
harissa_bde-1g,setup_slack_ns,0.025624
harissa_bde-1g,synth_cells,74619
harissa_bde-1g,timed_endpoints,57196
harissa_bde-1g,wire_length_um,1.08135e+06
harissa_bde-1g-first_view,bench_newton_loop_cycles,41
harissa_bde-1g-first_view,bench_ray_interval_cycles,192
harissa_bde-1g-first_view,cell_area_um2,12653.9
harissa_bde-1g-first_view,core_area_um2,76455.6
harissa_bde-1g-first_view,die_area_um2,76622.7
harissa_bde-1g-first_view,excepted_endpoints,134
harissa_bde-1g-first_view,exceptions,18
harissa_bde-1g-first_view,hold_slack_ns,0.005602
harissa_bde-1g-first_view,max_delays_ns,2.111
harissa_bde-1g-first_view,period_ns,1
harissa_bde-1g-first_view,power_mw,120.019
harissa_bde-1g-first_view,setup_slack_ns,0.031497
harissa_bde-1g-first_view,synth_cells,76852
harissa_bde-1g-first_view,timed_endpoints,58674
harissa_bde-1g-first_view,wire_length_um,1.05502e+06
harissa_bde-first_view,bench_newton_loop_cycles,41
harissa_bde-first_view,bench_ray_interval_cycles,192
harissa_bde-first_view,cell_area_um2,12653.9
harissa_bde-first_view,core_area_um2,76455.6
harissa_bde-first_view,die_area_um2,76622.7
harissa_bde-first_view,excepted_endpoints,134
harissa_bde-first_view,exceptions,18
harissa_bde-first_view,hold_slack_ns,0.005602
harissa_bde-first_view,max_delays_ns,1.111
harissa_bde-first_view,period_ns,1.111
harissa_bde-first_view,power_mw,118.177
harissa_bde-first_view,setup_slack_ns,0.031497
harissa_bde-first_view,synth_cells,76852
harissa_bde-first_view,timed_endpoints,58674
harissa_bde-first_view,wire_length_um,1.05502e+06
harissa_bde-ray_flags,bench_newton_loop_cycles,41
harissa_bde-ray_flags,bench_ray_interval_cycles,192
harissa_bde-ray_flags,cell_area_um2,12775.4
harissa_bde-ray_flags,core_area_um2,76455.6
harissa_bde-ray_flags,die_area_um2,76622.7
harissa_bde-ray_flags,excepted_endpoints,334
harissa_bde-ray_flags,exceptions,18
harissa_bde-ray_flags,hold_slack_ns,0.005119
harissa_bde-ray_flags,max_delays_ns,1.111
harissa_bde-ray_flags,period_ns,1.111
harissa_bde-ray_flags,power_mw,171.078
harissa_bde-ray_flags,setup_slack_ns,0.037174
harissa_bde-ray_flags,synth_cells,74268
harissa_bde-ray_flags,timed_endpoints,58624
harissa_bde-ray_flags,wire_length_um,1.06342e+06
