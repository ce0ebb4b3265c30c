name,figure,value
xbar_quad,cell_area_um2,3637.83
xbar_quad,core_area_um2,12860.7
xbar_quad,die_area_um2,13122
xbar_quad,excepted_endpoints,0
xbar_quad,exceptions,2
xbar_quad,hold_slack_ns,0.008567
xbar_quad,period_ns,1.176
xbar_quad,power_mw,27.6131
xbar_quad,setup_slack_ns,0.099163
xbar_quad,synth_cells,22339
xbar_quad,timed_endpoints,19658
xbar_quad,wire_length_um,248233
xbar_quad_b1,b1_cells_changed,26
xbar_quad_b1,cell_area_um2,3640.36
xbar_quad_b1,core_area_um2,12860.7
xbar_quad_b1,die_area_um2,13122
xbar_quad_b1,excepted_endpoints,0
xbar_quad_b1,exceptions,2
xbar_quad_b1,hold_slack_ns,0.008723
xbar_quad_b1,period_ns,1.176
xbar_quad_b1,power_mw,27.5683
xbar_quad_b1,setup_slack_ns,0.098917
xbar_quad_b1,synth_cells,22399
xbar_quad_b1,timed_endpoints,19662
xbar_quad_b1,wire_length_um,248267
