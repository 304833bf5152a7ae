name,figure,value
spinette_mer,bench_cells_per_cycle,1
spinette_mer,bench_cycles,99306
spinette_mer,bench_full_end_ns,1.14329e+06
spinette_mer,bench_full_start_ns,765189
spinette_mer,bench_idle_end_ns,1.19655e+06
spinette_mer,bench_idle_start_ns,1.14655e+06
spinette_mer,bench_lock_frames,2
spinette_mer,cell_area_um2,623477
spinette_mer,core_area_um2,7.24498e+06
spinette_mer,die_area_um2,7.35998e+06
spinette_mer,excepted_endpoints,2285
spinette_mer,exceptions,27
spinette_mer,hold_slack_ns,0.068045
spinette_mer,max_delays_ns,12
spinette_mer,period_ns,12.056
spinette_mer,power_mw,83.004
spinette_mer,setup_slack_ns,0.003891
spinette_mer,synth_cells,36642
spinette_mer,timed_endpoints,38076
spinette_mer,wire_length_um,2.57499e+06
spinette_mer-lock_irq,bench_cells_per_cycle,1
spinette_mer-lock_irq,bench_cycles,99306
spinette_mer-lock_irq,bench_full_end_ns,1.14329e+06
spinette_mer-lock_irq,bench_full_start_ns,765189
spinette_mer-lock_irq,bench_idle_end_ns,1.19655e+06
spinette_mer-lock_irq,bench_idle_start_ns,1.14655e+06
spinette_mer-lock_irq,bench_lock_frames,2
spinette_mer-lock_irq,cell_area_um2,626396
spinette_mer-lock_irq,core_area_um2,7.24607e+06
spinette_mer-lock_irq,die_area_um2,7.36108e+06
spinette_mer-lock_irq,excepted_endpoints,2293
spinette_mer-lock_irq,exceptions,27
spinette_mer-lock_irq,hold_slack_ns,0.088911
spinette_mer-lock_irq,max_delays_ns,12
spinette_mer-lock_irq,period_ns,12.056
spinette_mer-lock_irq,power_mw,83.4909
spinette_mer-lock_irq,setup_slack_ns,0.202964
spinette_mer-lock_irq,synth_cells,36510
spinette_mer-lock_irq,timed_endpoints,38086
spinette_mer-lock_irq,wire_length_um,2.61497e+06
