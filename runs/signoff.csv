name,figure,value
pfd_part,bench_cycles_per_tile,64
pfd_part,cell_area_um2,3224
pfd_part,core_area_um2,18174.8
pfd_part,die_area_um2,18289.2
pfd_part,excepted_endpoints,0
pfd_part,exceptions,12
pfd_part,hold_slack_ns,0.007938
pfd_part,period_ns,0.941
pfd_part,power_mw,55.7258
pfd_part,setup_slack_ns,0.026367
pfd_part,synth_cells,18798
pfd_part,timed_endpoints,32185
pfd_part,wire_length_um,172654
pfd_top,bench_cycles_per_tile,64
pfd_top,cell_area_um2,2720.26
pfd_top,core_area_um2,102753
pfd_top,die_area_um2,104598
pfd_top,excepted_endpoints,2266
pfd_top,exceptions,71
pfd_top,hold_slack_ns,0.009463
pfd_top,max_delays_ns,29.941
pfd_top,period_ns,0.941
pfd_top,power_mw,246.974
pfd_top,setup_slack_ns,0.046285
pfd_top,synth_cells,14765
pfd_top,timed_endpoints,28771
pfd_top,wire_length_um,216934
