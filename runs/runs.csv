run,date,commit,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
r001,2026-12-25,bc9b2d5+,trial clock tree,4,0.000,0.000,-0.730,n/a,n/a,5339655
r002,2026-12-25,bc9b2d5+,synthesis,3,n/a,n/a,n/a,n/a,n/a,3577464
r003,2026-12-25,bc9b2d5+,synthesis,2,n/a,n/a,n/a,n/a,n/a,2392746
r004,2026-12-25,7a0f6f3,trial clock tree,4,0.000,0.000,-0.660,n/a,n/a,5340702
