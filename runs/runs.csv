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
r08-cts-repair,d6c24c8 and working tree,groute,7.5,0.0,10.0,14,,38926,105541
r09-routability,d6c24c8 and working tree,route,6.6,0.0,10.0,0,7,38926,105541
r10-macro-gap,d6c24c8 and working tree,route,9.2,0.0,5.5,1,0,38926,105541
r11-lane-padding,d6c24c8 and working tree,groute,8.3,0.0,10.0,1,,38926,105541
r12-narrow-gap,d6c24c8 and working tree,route,4.6,0.0,6.1,5,6,38926,105541
r13-full-reroute,d6c24c8 and working tree,route,7.3,0.0,6.2,0,0,38926,105541
r14-latest-rtl,3211df3,groute,5.2,0.0,9.5,3,,39119,107118
r15-path-a-padding,3211df3,route,0.4,0.0,6.2,0,0,39119,107118
r16-reset-hold,3211df3,route,5.3,0.0,4.2,0,0,39119,107118
r17-denser-supply-mesh,6285b97,groute,-42.8,-10848.8,15.6,1,,38782,104602
r18-head,6285b97,route,14.7,0.0,5.3,0,0,38782,104602
r19-wider-supply-straps,6285b97,groute,,,,16,,38782,104602
r20-wider-macro-straps,fba630c,groute,,,,2,,38782,104602
r21-closure,dfbea04,route,13.3,0.0,5.3,0,0,39027,106185
r22a-shift-stage,bb600ad,route,-0.7,-0.7,3.7,0,0,39027,106185
r22b-shift-stage-ff,bb600ad,route,-2.5,-3.2,4.1,0,0,39027,106185
r22c-port-margin-20,bb600ad,route,5.9,0.0,5.6,0,0,39027,106185
r22d-port-margin-8,c17ca96,route,13.2,0.0,4.5,0,0,39027,106185
q01a-quad-fenced,8029595 and working tree,place,,,,,,13801,
q01b-quad-fenced-no-repair,8029595 and working tree,place,-66.2,-21965.0,,,,13801,
q01c-quad-seed-regions,8029595 and working tree,groute,16.4,0.0,,35,,13801,
q01g-quad-broadcast-band,8029595 and working tree,route,7.5,0.0,12.8,0,0,13801,
q01o-quad-final,43ec5eb,route,12.8,0.0,12.6,0,0,13801,63082
t01c-top-share-069,1a035b8 and working tree,cts,-159.9,-25050.9,12.2,,,59317,
t01e-top-scan-ports,1a035b8 and working tree,cts,-243.1,-53865.7,3.0,,,59317,
t01j-top-regions,1a035b8 and working tree,cts,19.1,0.0,21.0,,,62595,
t01n-top-regions,1a035b8 and working tree,groute,7.6,0.0,20.0,16399,,62595,
t01s-top-route,ee7bae8,route,-162.8,-70917.9,-11.8,67897,,62595,
q02-quad-track-phase,319019b,route,19.5,0.0,12.1,0,0,13801,
q04-quad-port-buffers,cd9645a,route,13.7,0.0,14.1,0,0,13801,63484
t02h-top-first-outline,319019b and working tree,groute,-141.8,-52760.3,-34.5,66069,,62595,
t02i-top-share-053,319019b and working tree,groute,-346.7,-254827.1,-53.2,95732,,65643,
t02l-top-hold-repair,319019b and working tree,groute,-107.7,-17995.1,-13.5,15996,,65643,
t02m-top-route,6eb4106,route,-67.0,-2456.8,3.3,17819,6316,65643,
t02o-top-tree-own-sinks,e2e3266,route,-108.8,-2758.8,-4.3,13015,11,65643,
t02p-top-signoff-views,3f941df,route,-60.5,-2029.5,-5.9,11996,2184,65643,
q05-quad-72,bc2a513,route,11.1,0.0,13.5,0,0,11118,
q06-quad-straps,17b0b22,route,11.8,0.0,13.9,0,0,11118,
t03b-top-rule-quad68,305df61 and working tree,place,-361.2,-42227.4,,,,51540,
t03c-top-rule-east20,bc2a513 and working tree,groute (first route),-339.5,-103983.3,-98.0,305578,,51542,
t03d-top-rule-east30,bc2a513 and working tree,groute,-235.6,-118884.4,-84.0,107305,,51542,
t03e-top-share-060,bc2a513 and working tree,groute,-258.1,-9747.6,-135.4,18933,,55130,
t03j-top-share-055,bc2a513 and working tree,groute,-134.0,-22719.1,-14.7,15152,,56919,
t03l-top-share-055-mouth,bc2a513 and working tree,groute,-139.5,-50519.8,-9.2,6857,,56919,
t03n-top-share-050,17b0b22 and working tree,groute,-89.0,-17215.5,-6.7,2268,,59089,
t03o-top-route,984e839,route,-41.3,-1854.2,7.0,2487,0,59089,
t04a-top-clock-gates,fe7cb29,route,9.8,0.0,9.2,2402,0,59089,
t04b-top-west-strip,fe7cb29 and working tree,groute,-10.6,-51.7,-14.4,2019,,59089,
t04d-top-west-strip-20,fe7cb29 and working tree,groute,-72.9,-2301.8,-1.7,8143,,59089,
t04e-top-west-strip-decoder,6d4de6f and working tree,route,9.6,0.0,8.1,5224,0,59089,
t04c-top-slew-round,6d4de6f,route,9.8,0.0,9.2,2402,0,59089,
t04f-top-eco-margin,462f42f,route,11.1,0.0,9.2,2402,0,59089,
r23a-broadcast-valid,839d298,route,10.5,0.0,6.9,17,0,38926,104692
r23b-broadcast-control,31f9c8c,route,2.3,0.0,7.2,0,0,39078,105711
r23c-reset-bypass-bound,ab9db9d,route,7.7,0.0,6.3,0,0,39078,105711
q07-repairs,ab9db9d,route,21.5,0.0,13.4,2,0,11242,52970
t05-repairs,ab9db9d,route,15.8,0.0,6.2,4806,0,59338,56223
r23d-port-buffers-kept,8024629,route,13.1,0.0,8.3,0,0,39078,105711
