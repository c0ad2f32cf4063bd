name,figure,value
etu,cell_area_um2,1.33129e+06
etu,core_area_um2,3.91213e+06
etu,die_area_um2,3.99999e+06
etu,excepted_endpoints,133696
etu,exceptions,13
etu,hold_slack_ns,0.045364
etu,max_delays_ns,43
etu,period_ns,8.333
etu,setup_slack_ns,0.13606
etu,synth_cells,59282
etu,timed_endpoints,108415
etu,wire_length_um,6.92045e+06
