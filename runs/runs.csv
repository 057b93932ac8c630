run,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
r01,floorplan (failed),,,,,,19235,53.0,r01_floorplan_edge.rst
r02,global placement (failed),,,,,,19682,53.0,r02_place_constraints.rst
r03,detailed placement (failed),,,,,,13150,52.9,r03_partial_blockage.rst
