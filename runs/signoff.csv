name,figure,value
tva_tile,cell_area_um2,5807.64
tva_tile,core_area_um2,8650.81
tva_tile,die_area_um2,8836.21
tva_tile,excepted_endpoints,0
tva_tile,exceptions,1
tva_tile,hold_slack_ns,0.007098
tva_tile,period_ns,0.943
tva_tile,power_mw,5.12245
tva_tile,setup_slack_ns,0.031146
tva_tile,synth_cells,28931
tva_tile,timed_endpoints,34061
tva_tile,wire_length_um,229380
