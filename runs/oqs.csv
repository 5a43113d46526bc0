run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
oqs-01-synthesis,synthesis,,,,,,2394
oqs-02-stand-in-placement,placement (repair_design),-2218,-2090039,,,,
oqs-03-global-placement,global placement,,,,,,
oqs-04-placed,placement,-565.7,-67142,,,,153485
oqs-05-global-route-check,global route (check),-881.3,-138951,,10950,,
oqs-06-scan-controls-free,placement,-715.7,-76965,,,,6176
oqs-07-placed-new-rtl,placement,-607.2,-108307,,,,6412
oqs-07-placed-new-rtl,global route (check),-1002.5,-207610,,14271,,
oqs-08-unit-regions,placement (stopped in setup repair),-7124,,,,,
oqs-09-timing-driven,placement,-56.3,-3250,,,,6184
oqs-09-timing-driven,global route (check),-257.1,-25233,,9882,,
oqs-10-global-route-trials,global route (scratch; 30 iterations),,,,2771,,
oqs-11-first-pass,placement,-72.3,-4782,,,,6160
oqs-11-first-pass,global route (check),-177.2,-22166,,8610,,
oqs-11-first-pass,clock tree (no repair),-615.5,-101419,-451.5,,,
oqs-11-first-pass,global route,-2734.7,-866737,-1813.7,3611,,
oqs-11-first-pass,detailed route (two iterations; extracted),-2593.1,-846384,-1767.9,,2949,
oqs-12-signoff,sign-off (SS setup; SS hold; DRC markers),-843.7,-185100,-423.9,,408,
oqs-13-strips-and-grid,placement,-97.8,-5256,,,,6374
oqs-13-strips-and-grid,global route (check),-327.1,-44738,,5831,,
oqs-13-strips-and-grid,global route (scratch; default iterations; placed),,,,0,,
oqs-13-strips-and-grid,clock tree (stopped in hang_on_leaves),,,,,,
oqs-13-strips-and-grid,clock tree (scratch; walk raised to 256),-2145.9,-2587382,-1936.8,,,
oqs-13-strips-and-grid,global route (scratch; route stage on the scratch tree),-3243.3,-4089636,-3050.9,0,,
oqs-14-clock-spine,clock tree (spine; setup and hold repair),-90.6,-576,-17.8,,,
oqs-15-spine-second-pass,clock tree (spine; setup and hold repair; scratch placement),-264.7,-334,14.9,,,
oqs-17-new-floorplan,placement,-134.7,-483.5,,,,167326
oqs-17-new-floorplan,clock tree (spine of oqs-14; short partition view),-16.9,-292.4,14.8,,,167711
oqs-17-new-floorplan,global route (stopped in the second round; overflow left after 50 iterations),,,,,,
oqs-18-routed-partition-views,placement,-204.4,-580.8,,,,167345
oqs-18-routed-partition-views,clock tree (spine of oqs-15; routed partition views),-70.0,-196.2,14.9,,,167819
oqs-19-wide-nets-first,global route (wide nets first; tree database of oqs-18),-809.0,-32572.0,-10.9,0,,167850
oqs-19-wide-nets-first,detailed route (8 iterations),,,,,0,
oqs-19-wide-nets-first,final (extracted),-824.2,-59692.2,-193.7,,,167850
oqs-20-signoff-routed-top,sign-off (no drc; database of oqs-19),-824.2,,-186.6,,,
oqs-22-south-arbiter-scan-ends,placement (b9ec5fb on egq-25's views; half-cycle scan budgets read afterwards),-593.2,-4851,,,,6265
oqs-22-south-arbiter-scan-ends,global route (check; b9ec5fb with zero scan budgets),-249.6,-15695,,4240,,
oqs-22-south-arbiter-scan-ends,placement (arbiter in the south strip; chains end by their ports),-77.5,-2596,,,,6203
oqs-22-south-arbiter-scan-ends,global route (check),-438.4,-76865,,10008,,
oqs-22-south-arbiter-scan-ends,placement (second setup repair),0.0,0,,,,6199
oqs-22-south-arbiter-scan-ends,global route (check; second setup repair),-352.3,-60519,,10003,,
oqs-22-south-arbiter-scan-ends,clock tree (second setup repair's placement),-26.9,-263,14.7,,,167784
oqs-22-south-arbiter-scan-ends,global route (stopped in the pass of the wide nets; GRT-0228),,,,,,
oqs-22-south-arbiter-scan-ends,clock tree (b9ec5fb's placement and flow; zero scan budgets),-11.0,-16,2.2,,,
oqs-22-south-arbiter-scan-ends,global route (b9ec5fb's tree; stopped in the pass of the wide nets; GRT-0228),,,,,,
oqs-23-route-over-partitions,global route (M8 closed; tree of b9ec5fb on egq-25's views),-341.8,-44426.7,-32.4,0,,167860
oqs-21-trunk-first,clock tree (main's flow of b9ec5fb; placement on egq-25's views),-11.0,-16.0,2.2,,,167831
oqs-21-trunk-first,clock tree (clock wire as extracted; placement on egq-25's views),-8.7,-36.6,0.2,,,167940
oqs-21-trunk-first,global route (trunk first on M6-M7),-935.3,-25333.5,-25.4,0,,167971
oqs-21-trunk-first,detailed route (7 iterations; 4 threads),,,,,0,
oqs-21-trunk-first,final (extracted),-819.7,-57909.8,-50.1,,,167971
oqs-24-credit-limits-north,placement (global-route check; credit limits held north),-390.2,-41660.2,,,,
oqs-24-credit-limits-north,global route (stopped in the pass of the wide nets; GRT-0228),,,,,,
oqs-25-arbiter-south-routed,global route (placement of oqs-22; M8 closed),-513.1,-141331.6,-23.0,0,,167817
oqs-25-arbiter-south-routed,final (extracted),-408.1,-72948.6,-104.3,,0,167817
oqs-25-arbiter-south-routed,sign-off (no drc; no function group),-408.1,,-101.6,,,167817
oqs-26-integrated-top,clock tree (tree of 4383f12; placement of oqs-22),-26.4,-167.0,0.1,,,167889
oqs-26-integrated-top,global route (trunk first; M8 closed),-463.1,-163041.0,0.4,0,,167889
oqs-26-integrated-top,final (extracted),-358.1,-112611.5,-16.7,,0,167922
release-02-release-1.0,placement (9e0d82d; global-route estimate),-310.0,-68430.6,,,,167271
release-02-release-1.0,clock tree,-23.6,-139.2,-28.1,,,167916
release-02-release-1.0,global route (9e0d82d: trunk pass stopped on one overflow under a strap crossing),,,,1,,167916
release-02-release-1.0,global route (bde1304: 52 trunk cells moved off strap crossings),-952.6,-242730.3,-29.8,0,,167951
release-02-release-1.0,final (extracted),-770.0,-187833.1,-34.7,,0,167951
release-02-release-1.0,sign-off (stopped before drc ended),-770.0,,-22.8,,,167951
oqs-28-eco-probe,ECO A on release-02 (slew+setup+hold; repair estimate; route stopped),-285.1,-61480.7,2.3,,,
oqs-28-eco-probe,ECO B on release-02 (hold only; repair estimate; detailed route stopped),-770.0,-192206.8,10.0,,,
oqs-27-register-pipeline-top,placement (fitted wire estimates),-113.9,-9828.6,,,,169386
oqs-27-register-pipeline-top,clock tree (hold margin 40 ps),-149.7,-43508.7,-118.1,,,170482
oqs-27-register-pipeline-top,global route (stopped: GRT-0116),,,,46,,
oqs-29-register-pipeline-placed,placement,0.0,0.0,,,,167363
oqs-29-register-pipeline-placed,placement (trial global route),-380.4,-54249.6,,,,167363
oqs-29-register-pipeline-placed,clock tree,-28.2,-217.9,-25.6,,,167960
oqs-29-register-pipeline-placed,global route,-1475.3,-146113.0,-30.3,0,,168021
oqs-30-credit-read-south,placement,0.0,0.0,,,,167393
oqs-30-credit-read-south,placement (trial global route),-233.0,-49785.0,,,,167393
oqs-30-credit-read-south,clock tree,-24.8,-371.4,-14.1,,,168010
oqs-30-credit-read-south,global route,-519.9,-17235.5,-23.7,0,,168053
oqs-31-crossing-nets-first,global route (probe on oqs-29's tree: nets between the strips first),-241.8,-11229.9,-12.7,0,,
oqs-31-crossing-nets-first,global route,-271.2,-11606.2,-12.7,0,,168021
oqs-31-crossing-nets-first,detailed route,,,,,0,168021
oqs-31-crossing-nets-first,final (extracted),-329.9,-60974.1,-29.3,,,168021
oqs-31-crossing-nets-first,sign-off timing checks (SS setup; FF hold),-329.9,,-13.5,,,168021
oqs-32-rtl06-top,placement (trial global route),-255.6,-40383.1,,,,167400
oqs-32-rtl06-top,clock tree,-14.1,-164.6,-32.2,,,
oqs-32-rtl06-top,global route,-114.9,-11087.6,-5.5,0,,
oqs-32-rtl06-top,detailed route,,,,,0,
oqs-32-rtl06-top,final (extracted),-238.9,-52431.3,-44.4,,,
oqs-32-rtl06-top,sign-off timing checks (SS setup; FF hold),-238.9,-53510,-4.7,,,
oqs-33-registers-held,placement (trial global route; scratch top on the partition's placed abstract; credit registers held),-154.5,-23036.3,,,,
oqs-33-registers-held,placement (trial global route; scratch top; both groups held),-172.7,-2354.3,,,,
oqs-33-registers-held,placement (trial global route),-255.5,-1820.7,,,,
oqs-33-registers-held,global route,-100.1,-3198.7,-0.7,0,,
oqs-33-registers-held,detailed route,,,,,0,
oqs-33-registers-held,final (extracted),-183.7,-12248.7,-41.1,,,
oqs-33-registers-held,sign-off timing checks (SS setup; FF hold),-183.7,-18220,-15.6,,,
oqs-34-ready-level-west,placement (trial global route; not taken),-222.6,-9699.4,,,,
oqs-34-ready-level-west,detailed route (not taken),,,,,0,
oqs-34-ready-level-west,final (extracted; not taken),-261.1,-65243.8,-40.6,,,
oqs-35-eco-full-route,ECO repair (estimated),-158.2,-2094.0,10.0,,,
oqs-35-eco-full-route,ECO global route (all nets again),,,,0,,
oqs-35-eco-full-route,ECO detailed route,,,,,0,
oqs-35-eco-full-route,ECO after routing (extracted),-142.3,-5481.2,-18.3,,,
oqs-35-eco-full-route,sign-off timing checks (SS setup; FF hold),-169.6,-7068,-15.4,,,
oqs-36-vt-top,global route,-176.4,-3087.6,-26.9,0,,
oqs-36-vt-top,swap stage (stage extraction),-23.2,-131.0,-26.0,,,
oqs-36-vt-top,sign-off timing checks (SS setup; FF hold),-21.9,-119,-14.9,,,
oqs-37-eco-hold,ECO detailed route,,,,,0,
oqs-37-eco-hold,second swap stage (stage extraction),-14.3,-19.8,0.2,,,
oqs-37-eco-hold,sign-off timing checks (SS setup; FF hold),-15.2,-21.6,9.3,,,
oqs-38-eco-rule-nets,ECO detailed route,,,,,0,
oqs-38-eco-rule-nets,second swap stage (stage extraction),-15.4,-22.0,0.1,,,
oqs-39-top-on-egq39,detailed route,,,,0,0,
oqs-39-top-on-egq39,first swap stage (stage extraction),-48.8,-189.6,-18.1,,,
oqs-39-top-on-egq39,second swap stage after the ECO round (stage extraction),-57.9,-327.1,1.0,,,
oqs-39-top-on-egq39,sign-off (SS setup; FF hold),-57.2,,10.7,,0,
oqs-40-top-rtl07,global route,-340.6,-7265.1,-10.2,0,,
oqs-40-top-rtl07,swap stage (stage extraction),-59.9,-637.9,-19.6,,,
oqs-40-top-rtl07,second swap stage (stage extraction),-87.5,-543.3,1.6,,,
oqs-40-top-rtl07,sign-off without the ECO round (SS setup; FF hold),-60.1,,-8.5,,0,
oqs-40-top-rtl07,sign-off (SS setup; FF hold),-90.6,,10.6,,0,
oqs-41-top-rtl08,global route (arbiter region 240 um; 34 gcells let through),-807.5,-189168.5,,34,,
oqs-41-top-rtl08,global route (arbiter region 270 um; stopped),,,,592,,
oqs-41-top-rtl08,global route (arbiter region 320 um; stopped),,,,165,,
oqs-41-top-rtl08,global route (arbiter region 200 um; stopped),,,,1215,,
oqs-42-top-rtl08,global route (egress chains split),-329.9,-4562.4,-27.6,0,,
oqs-42-top-rtl08,swap stage (stage extraction),-63.3,-141.1,-23.1,,,
oqs-42-top-rtl08,ECO round with setup repair on every failing endpoint (stopped: RSZ-0074),,,,,,
oqs-42-top-rtl08,second swap stage (stage extraction),-20.2,-56.4,1.1,,,
oqs-42-top-rtl08,sign-off (SS setup; FF hold; clock slew failed),-20.8,-59.9,10.6,,0,
oqs-43-eco-branch-registers,ECO round with branch registers moved before the parasitics (first try stopped: EST-0104),,,,,,
oqs-43-eco-branch-registers,second swap stage (stage extraction),-20.5,-57.2,0.3,,,
oqs-43-eco-branch-registers,sign-off (SS setup; FF hold),-20.9,-59.8,8.8,,0,
oqs-44-pads-routed-delay,tree stage (each pad counted at its estimate plus 4.0 ps),-252.8,-268.6,10.1,,,
oqs-44-pads-routed-delay,global route,-310.6,-3541.8,-4.3,0,,
oqs-44-pads-routed-delay,swap stage (stage extraction),-75.8,-140.2,-26.1,,,
oqs-44-pads-routed-delay,ECO round with setup repair on the worst endpoint (first try stopped: RSZ-0074),,,,,,
oqs-44-pads-routed-delay,second swap stage (stage extraction),-4.2,-4.2,4.9,,,
oqs-45-clock-tune,ECO round with the pads tuned after the parasitics were set up (stopped: EST-0104),,,,,,
oqs-45-clock-tune,swap stage after the pad tuning (ECO round before repair),-77.0,-165.8,-26.0,,,
oqs-45-clock-tune,second swap stage (stage extraction),-10.1,-10.1,5.3,,,
oqs-45-clock-tune,sign-off (SS setup; FF hold),-10.1,-10.1,11.4,,0,
