run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
place-146f7a5,146f7a5,detailed placement,-1.0,-1.2,,,,
