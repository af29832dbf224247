name,figure,value
sloe_pxp,bench_cycles,6981
sloe_pxp,bench_indirect_pixel_stages_per_cycle,2
sloe_pxp,bench_pixel_stages_per_cycle,2
sloe_pxp,cell_area_um2,1.64902e+06
sloe_pxp,core_area_um2,4.81364e+06
sloe_pxp,die_area_um2,5.09003e+06
sloe_pxp,excepted_endpoints,5873
sloe_pxp,exceptions,38
sloe_pxp,hold_slack_ns,0.017709
sloe_pxp,max_delays_ns,7.407
sloe_pxp,period_ns,7.407
sloe_pxp,power_mw,119.521
sloe_pxp,setup_slack_ns,0.340027
sloe_pxp,synth_cells,123526
sloe_pxp,timed_endpoints,54507
sloe_pxp,wire_length_um,7.65535e+06
sloe_pxp_b,bench_cycles,6981
sloe_pxp_b,bench_indirect_pixel_stages_per_cycle,2
sloe_pxp_b,bench_pixel_stages_per_cycle,2
sloe_pxp_b,cell_area_um2,1.64902e+06
sloe_pxp_b,core_area_um2,4.81364e+06
sloe_pxp_b,die_area_um2,5.09003e+06
sloe_pxp_b,excepted_endpoints,5875
sloe_pxp_b,exceptions,38
sloe_pxp_b,hold_slack_ns,0.017709
sloe_pxp_b,max_delays_ns,7.407
sloe_pxp_b,period_ns,7.407
sloe_pxp_b,power_mw,119.55
sloe_pxp_b,setup_slack_ns,0.340026
sloe_pxp_b,synth_cells,124124
sloe_pxp_b,timed_endpoints,54513
sloe_pxp_b,wire_length_um,7.65801e+06
