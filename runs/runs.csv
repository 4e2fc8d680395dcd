run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,instances
r01_place,2026-12-24,1f7298b,place,-78.4,-10609.3,-13.9,0.0996,,25136.1,179562
