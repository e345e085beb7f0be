run,commit,level,netlist,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
r01,3df2a67^,mtp_sector,development RTL,power grid (failed),,,,,,846490,14661,PDN-0179 with Metal5 straps over the logic
r02,3df2a67,mtp_sector,development RTL,placement,-0.667,-1.926,-0.743,0.099,,299539,16829,Metal5 straps in the bank grid only
r03,3df2a67,mtp_sector,development RTL,placement (failed),,,,0.099,,,,check_setup: scan_in and scan_out ends unconstrained under the func constraints
r04,aaf59ec,mtp_sector,development RTL,placement,-0.715,-2.497,-0.841,0.099,,301655,17091,func constraints with scan port delays added in a local copy
