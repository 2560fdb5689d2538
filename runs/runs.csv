run,revision,netlist_cells,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,overflow,router_markers,drc,cell_area_um2,utilization_pct,insertion_ps,skew_ps,clock_slew_tt_ps,ir_drop_pct,signoff
r01,first,48179,final,+79.8,0,-23.1,-295.6,0,29,0,8285.8,51.4,311,148,104.7,4.66,FAIL (mutants crossings ir slack clocks goals record)
r02,first,48179,final,+130.4,0,+12.3,0,0,0,,,,292,65,105.0,,partial (slack electrical clocks; clocks FAIL)
r03,first,48179,final,+57.2,0,+10.3,0,0,0,0,8403.1,51.9,293,59,92.7,1.73,FAIL (crossings clocks goals record)
r04,first,47830,final,,,,,0,0,,,,269,41,,,not run
r05,first,47830,final,+106.0,0,+12.2,0,0,0,0,8269.6,51.3,271,39,24.4,1.38,PASS
r06,second,47830,final,+80.7,0,+7.7,0,0,0,0,8300.0,55.0,276.3,39.1,23.4,1.39,FAIL (design; mutants error)
r07,first,47830,final,+51.8,0,+20.0,0,0,0,0,8572.7,52.8,271.1,39.6,25.2,1.38,PASS
r07,second,47830,final,+59.9,0,+15.8,0,0,0,0,8577.5,56.2,276.8,39.5,23.5,1.39,PASS
r08,first,47830,final,+51.8,0,+20.0,0,0,0,0,8572.7,52.8,271.1,39.6,25.2,1.38,PASS (release)
r08,second,47830,final,+59.9,0,+15.8,0,0,0,0,8577.5,56.2,276.8,39.5,23.5,1.39,PASS (release)
r09,1ghz step A,48496,final,+24.3,0,+13.5,0,,,,,53.4,293.3,67.7,,,partial (timing)
r09,1ghz step B,48496,final,+32.1,0,+18.6,0,,,,,52.1,260.3,51.7,,,partial (timing)
r09,1ghz step C,48496,final,+50.4,0,+15.8,0,,,,,51.2,,,,,partial (timing)
r09,1ghz step D,48496,final,+91.3,0,+13.3,0,,,,,52.1,,,,,partial (timing)
r09,1ghz step E,49238,final,+85.1,0,+13.5,0,,,,,51.8,272.5,64.2,,,partial (timing)
r10,first,47830,final,+51.8,0,+20.0,0,0,0,0,8572.7,52.8,271.1,39.6,25.2,1.38,PASS (and release)
r10,second,47830,final,+59.9,0,+15.8,0,0,0,0,8577.5,56.2,276.8,39.5,23.5,1.39,PASS (and release)
r10,1ghz,49238,final,+85.1,0,+13.5,0,0,0,0,8352.5,51.8,272.5,64.2,,1.56,FAIL (goals: ir_drop_pct)
r11,first,47830,final,+51.8,0,+20.0,0,0,0,0,8572.7,52.8,271.1,39.6,25.2,1.38,PASS (and release)
r11,second,47830,final,+59.9,0,+15.8,0,0,0,0,8577.5,56.2,276.8,39.5,23.5,1.39,PASS (and release)
r11,1ghz,49238,final,+84.7,0,+13.9,0,0,0,0,8347.5,51.8,265.6,56.0,,1.41,PASS (and release)
r13,first,,final,,,,,,,,,,284.3,86.0,,,"partial (own clock check FAIL: skew at SS, step B)"
r13,1ghz,48873,final,+90.1,0,+13.7,0,0,0,0,8229.5,51.3,277.4,62.2,23.8,0.78,PASS (step D)
r14,first,49592,final,+80.6,0,+14.9,0,0,0,0,8175.1,51.1,280.5,44.3,24.0,0.77,PASS (and release)
r14,second,49592,final,+86.6,0,+11.3,0,0,0,0,8255.2,54.8,258.5,29.9,24.4,0.88,PASS (and release)
r14,1ghz,48873,final,+90.1,0,+13.7,0,0,0,0,8229.5,51.3,277.4,62.2,23.8,0.78,PASS (and release)
r15,4lane,64149,final,+102.1,0,+11.9,0,1,0,0,10680.4,52.1,295.3,34.1,24.6,0.66,FAIL (record only)
r16,4lane,64149,final,+102.1,0,+11.9,0,1,0,0,10680.4,52.1,295.3,34.1,24.6,0.66,PASS (and release)
r16,first,49592,final,+80.6,0,+14.9,0,0,0,0,8175.1,51.1,280.5,44.3,24.0,0.77,PASS (and release)
r16,second,49592,final,+86.6,0,+11.3,0,0,0,0,8255.2,54.8,258.5,29.9,24.4,0.88,PASS (and release)
r16,1ghz,48873,final,+90.1,0,+13.7,0,0,0,0,8229.5,51.3,277.4,62.2,23.8,0.78,PASS (and release)
r17,first,48905,final,+108.7,0,+15.8,0,0,0,0,8351.7,51.7,261.5,28.0,23.8,0.79,PASS (record)
r17,second,48905,final,+130.3,0,+12.5,0,0,0,0,8479.9,55.6,267.6,40.8,24.9,0.91,PASS (record)
r17,1ghz,49029,final,+81.0,0,+15.0,0,0,0,0,8409.4,51.9,277.9,62.7,23.9,0.85,PASS (record)
r17,4lane,64206,final,+92.6,0,+14.2,0,0,0,0,10945.8,52.9,272.5,26.3,26.7,0.71,PASS (record)
r17,trial,48951,eco,+108.7,0,+15.8,0,0,0,0,8351.7,51.7,,,,0.79,PASS (record)
r18,first,48905,final,+108.7,0,+15.8,0,0,0,0,8351.7,51.7,261.5,28.0,23.8,0.79,PASS (and release)
r18,second,48905,final,+130.3,0,+12.5,0,0,0,0,8479.9,55.6,267.6,40.8,24.9,0.91,PASS (and release)
r18,1ghz,49029,final,+81.0,0,+15.0,0,0,0,0,8409.4,51.9,277.9,62.7,23.9,0.85,PASS (and release)
r18,4lane,64206,final,+92.6,0,+14.2,0,0,0,0,10945.8,52.9,272.5,26.3,26.7,0.71,PASS (and release)
r18,trial,48951,eco,+108.7,0,+15.8,0,0,0,0,8351.7,51.7,,,,0.79,PASS
r19,metal1 first,48885,eco,+108.6,0,+14.0,0,0,0,0,8351.7,51.7,261.5,28.0,23.8,0.79,PASS
r19,metal1 second,48885,eco,+129.8,0,+12.7,0,0,0,0,8479.9,55.6,267.6,40.8,27.5,0.91,PASS
r20,first,48905,final,+108.7,0,+15.8,0,0,0,0,8351.7,51.7,261.5,28.0,23.8,0.79,PASS (and release)
r20,second,48905,final,+130.3,0,+12.5,0,0,0,0,8479.9,55.6,267.6,40.8,24.9,0.91,PASS (and release)
r20,1ghz,49029,final,+81.0,0,+15.0,0,0,0,0,8409.4,51.9,277.9,62.7,23.9,0.85,PASS (and release)
r20,4lane,64206,final,+92.6,0,+14.2,0,0,0,0,10945.8,52.9,272.5,26.3,26.7,0.71,PASS (and release)
r20,metal1 first,48885,eco,+108.6,0,+14.0,0,0,0,0,8351.7,51.7,261.5,28.0,23.8,0.79,PASS (and release)
r20,metal1 second,48885,eco,+129.8,0,+12.7,0,0,0,0,8479.9,55.6,267.6,40.8,27.5,0.91,PASS (and release)
r21,metal1 1ghz,49302,eco,+81.0,0,+15.0,0,0,0,0,8409.4,51.9,277.9,62.7,29.5,0.85,PASS
r21,metal1 4lane,64187,eco,+92.6,0,+8.2,0,0,0,0,10945.8,52.9,272.5,26.3,27.4,0.71,PASS
r22,first,48905,final,+108.7,0,+15.8,0,0,0,0,8351.7,51.7,261.5,28.0,23.8,0.79,PASS
r22,second,48905,final,+130.3,0,+12.5,0,0,0,0,8479.9,55.6,267.6,40.8,24.9,0.91,PASS
r22,1ghz,49029,final,+81.0,0,+15.0,0,0,0,0,8409.4,51.9,277.9,62.7,23.9,0.85,PASS
r22,4lane,64206,final,+92.6,0,+14.2,0,0,0,0,10945.8,52.9,272.5,26.3,26.7,0.71,PASS
r22,metal1 first,48885,eco,+108.6,0,+14.0,0,0,0,0,8351.7,51.7,261.5,28.0,23.8,0.79,FAIL (record)
r22,metal1 second,48885,eco,+129.8,0,+12.7,0,0,0,0,8479.9,55.6,267.6,40.8,27.5,0.91,FAIL (record)
r23,first,49209,final,+103.0,0,+15.1,0,0,0,0,8373.8,51.8,261.4,29.2,24.4,0.79,PASS (record)
r23,second,49209,final,+102.0,0,+8.7,0,3,0,0,8518.4,55.8,292.6,32.3,24.1,0.80,PASS (record)
r23,1ghz,49199,final,+80.3,0,+13.9,0,0,0,0,8428.5,52.0,275.1,69.6,24.0,0.87,PASS (record)
r23,4lane,64728,final,+91.1,0,+15.1,0,2,0,0,11009.3,53.1,300.7,27.0,23.6,0.65,PASS (record)
r24,first,49209,final,+103.0,0,+15.1,0,0,0,0,8373.8,51.8,261.4,29.2,24.4,0.79,PASS (record)
r24,second,49209,final,+102.0,0,+8.7,0,3,0,0,8518.4,55.8,292.6,32.3,24.1,0.80,PASS (record)
r24,1ghz,49199,final,+80.3,0,+13.9,0,0,0,0,8428.5,52.0,275.1,69.6,24.0,0.87,PASS (record)
r24,4lane,64728,final,+91.1,0,+15.1,0,2,0,0,11009.3,53.1,300.7,27.0,23.6,0.65,PASS (record)
r27,first,49251,final,+81.8,0,+12.8,0,0,0,0,8375.5,51.8,274.0,56.0,24.1,0.81,PASS (record)
r27,second,49251,final,+96.6,0,+11.5,0,0,0,0,8530.1,55.9,291.7,31.0,25.4,0.81,PASS (record)
r27,1ghz,49569,final,+75.0,0,+14.6,0,14,0,0,8435.3,52.1,279.2,70.4,24.8,0.98,PASS (record)
r27,4lane,65028,final,+131.1,0,+13.7,0,1,0,0,11056.1,53.3,296.8,25.1,24.1,0.68,PASS (record)
