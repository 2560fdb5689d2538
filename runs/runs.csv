run,netlist_cells,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,overflow,router_markers,drc,cell_area_um2,utilization_pct,insertion_ps,skew_ps,clock_slew_tt_ps,ir_drop_pct,signoff
r01,48179,final,+79.8,0,-23.1,-295.6,0,29,0,8285.8,51.4,311,148,104.7,4.66,FAIL (mutants crossings ir slack clocks goals record)
r02,48179,final,+130.4,0,+12.3,0,0,0,,,,292,65,105.0,,partial (slack electrical clocks; clocks FAIL)
r03,48179,final,+57.2,0,+10.3,0,0,0,0,8403.1,51.9,293,59,92.7,1.73,FAIL (crossings clocks goals record)
r04,47841,final,,,,,0,0,,,,269,41,,,not run
r05,47841,final,+106.0,0,+12.2,0,0,0,0,8269.6,51.3,271,39,24.4,1.38,PASS
