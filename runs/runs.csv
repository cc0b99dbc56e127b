run,date,commit,carriers,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
r01,2026-12-25,2e0b3e5,8,detailed placement,0.518,0.000,,,,,38964,r01_first_placement.rst
r02,2026-12-25,2e0b3e5,7,detailed placement,,,,,,,35211,r02_carrier_count.rst
