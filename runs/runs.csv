run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,core_area_um2,cells
r01-mechanics,none (stand-in netlist),cts,14.0,0.0,-35.4,,,29879,88394
r02-first-rtl,none (first RTL),place,-154.3,-279297.3,,,,78440,303672
r02-split-lanes,none (lanes split),cts,-31.7,-17193.2,-54.8,,,58323,206696
r03-slvt-tree,95240d8 and working tree,cts,-182.5,-102612.8,-41.1,,,56645,196635
r04-snapshot-1,95240d8 and working tree,place,4.1,0.0,,,,54631,182596
r04-snapshot-2,95240d8 and working tree,cts,-200.0,-121116.9,-43.4,,,54371,180741
r05-medium-effort,c478fa3 and working tree,cts,-227.8,-129559.8,-37.4,,,54442,181144
r06-effort-high,c478fa3 and working tree,cts,1.6,0.0,-60.4,,,55061,184787
r07-grid-halo,0cc1fd6 and working tree,cts,15.4,0.0,-45.9,,,39018,105520
