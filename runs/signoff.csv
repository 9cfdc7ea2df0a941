name,figure,value
nbe,bench_cycles,11920
nbe,bench_sustained_pct,99.69
nbe,cell_area_um2,9634.87
nbe,core_area_um2,42496.4
nbe,die_area_um2,44320.2
nbe,excepted_endpoints,0
nbe,exceptions,2
nbe,hold_slack_ns,0.009854
nbe,period_ns,1
nbe,power_mw,81.646
nbe,setup_slack_ns,0.024148
nbe,synth_cells,50868
nbe,timed_endpoints,47368
nbe,wire_length_um,530707
nbe_compact,bench_cycles,11920
nbe_compact,bench_sustained_pct,99.69
nbe_compact,cell_area_um2,9989.69
nbe_compact,core_area_um2,35984.1
nbe_compact,die_area_um2,37665.9
nbe_compact,excepted_endpoints,0
nbe_compact,exceptions,2
nbe_compact,hold_slack_ns,0.008696
nbe_compact,period_ns,0.833
nbe_compact,power_mw,73.4705
nbe_compact,setup_slack_ns,0.027409
nbe_compact,synth_cells,53648
nbe_compact,timed_endpoints,47404
nbe_compact,wire_length_um,538508
nbe_eco,bench_cycles,11920
nbe_eco,bench_sustained_pct,99.69
nbe_eco,cell_area_um2,9695.44
nbe_eco,core_area_um2,42496.4
nbe_eco,die_area_um2,44320.2
nbe_eco,excepted_endpoints,0
nbe_eco,exceptions,2
nbe_eco,hold_slack_ns,0.009854
nbe_eco,period_ns,1
nbe_eco,power_mw,81.7634
nbe_eco,setup_slack_ns,0.01934
nbe_eco,synth_cells,51199
nbe_eco,timed_endpoints,47390
nbe_eco,wire_length_um,533322
nbe_fast,bench_cycles,11920
nbe_fast,bench_sustained_pct,99.69
nbe_fast,cell_area_um2,9925.26
nbe_fast,core_area_um2,42496.4
nbe_fast,die_area_um2,44320.2
nbe_fast,excepted_endpoints,0
nbe_fast,exceptions,2
nbe_fast,hold_slack_ns,0.009973
nbe_fast,period_ns,0.833
nbe_fast,power_mw,72.9732
nbe_fast,setup_slack_ns,0.015844
nbe_fast,synth_cells,53648
nbe_fast,timed_endpoints,47404
nbe_fast,wire_length_um,541518
nbe_fix,bench_cycles,11920
nbe_fix,bench_sustained_pct,99.69
nbe_fix,cell_area_um2,10184.2
nbe_fix,core_area_um2,35984.1
nbe_fix,die_area_um2,37665.9
nbe_fix,excepted_endpoints,0
nbe_fix,exceptions,2
nbe_fix,hold_slack_ns,0.009272
nbe_fix,period_ns,0.833
nbe_fix,power_mw,73.3074
nbe_fix,setup_slack_ns,0.028543
nbe_fix,synth_cells,53821
nbe_fix,timed_endpoints,47422
nbe_fix,wire_length_um,517519
nbe_lp,bench_cycles,11920
nbe_lp,bench_sustained_pct,99.69
nbe_lp,cell_area_um2,9826.23
nbe_lp,core_area_um2,42496.4
nbe_lp,die_area_um2,44320.2
nbe_lp,excepted_endpoints,0
nbe_lp,exceptions,2
nbe_lp,hold_slack_ns,0.010045
nbe_lp,period_ns,1
nbe_lp,power_mw,60.9527
nbe_lp,setup_slack_ns,0.030383
nbe_lp,synth_cells,51280
nbe_lp,timed_endpoints,47404
nbe_lp,wire_length_um,554922
nbe_metal,bench_cycles,11920
nbe_metal,bench_sustained_pct,99.69
nbe_metal,cell_area_um2,10259.6
nbe_metal,core_area_um2,35984.1
nbe_metal,die_area_um2,37665.9
nbe_metal,excepted_endpoints,0
nbe_metal,exceptions,2
nbe_metal,hold_slack_ns,0.008849
nbe_metal,period_ns,0.833
nbe_metal,power_mw,73.952
nbe_metal,setup_slack_ns,0.004826
nbe_metal,synth_cells,53620
nbe_metal,timed_endpoints,47586
nbe_metal,wire_length_um,545993
nbe_respin,bench_cycles,11920
nbe_respin,bench_sustained_pct,99.69
nbe_respin,cell_area_um2,10184.2
nbe_respin,core_area_um2,35984.1
nbe_respin,die_area_um2,37665.9
nbe_respin,excepted_endpoints,0
nbe_respin,exceptions,2
nbe_respin,hold_slack_ns,0.009272
nbe_respin,period_ns,0.833
nbe_respin,power_mw,73.3073
nbe_respin,setup_slack_ns,0.028543
nbe_respin,synth_cells,53620
nbe_respin,timed_endpoints,47422
nbe_respin,wire_length_um,517394
nbe_spare,bench_cycles,11920
nbe_spare,bench_sustained_pct,99.69
nbe_spare,cell_area_um2,10259.6
nbe_spare,core_area_um2,35984.1
nbe_spare,die_area_um2,37665.9
nbe_spare,excepted_endpoints,0
nbe_spare,exceptions,2
nbe_spare,hold_slack_ns,0.008848
nbe_spare,period_ns,0.833
nbe_spare,power_mw,73.9516
nbe_spare,setup_slack_ns,0.004826
nbe_spare,synth_cells,53648
nbe_spare,timed_endpoints,47576
nbe_spare,wire_length_um,545735
