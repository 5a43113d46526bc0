run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
egq-01-first-synthesis,floorplan,,,,,,18936
egq-02-placement-stalls,global placement,,,,,,
egq-03-global-placement,global placement,-997,-1615986,,0.100,,19171
egq-04-first-placement,placement,-208,-86911,,,,19775
egq-05-slew-repair-after-setup,placement,-214,-17159,,,,20117
egq-06-placed,placement,-25,-190,,,,20199
egq-07-rvt-repeaters,placement,-206,-70689,,,,20802
egq-08-second-repair-pass,placement,-25,-397,,,,20209
egq-08-no-buffer-removal,placement,-42,-991,,,,20252
egq-09-latest-rtl,placement,-118,-5395,,,,20067
egq-10-timing-driven-placement,placement,-7.5,-17,,,,19945
egq-11-placed-f2b1907,placement,4.7,0,,,,19611
egq-12-clock-tree,clock tree,-6.5,-79.5,-10.1,,,20374
egq-12-clock-tree,global route,-869.4,-402250,-616.8,0,,20395
egq-13-detailed-route,detailed route (stopped before saving),,,,,4,
egq-14-routed,detailed route (extracted),-817.7,-382814,-548.2,0,4,20395
egq-15-layer-assignment,global route (scratch),-526.1,-173308,-431.1,0,,20395
egq-16-signoff,sign-off (SS setup; SS hold),-817.7,-238700,-112.5,,4,20395
egq-17-clock-trunk,clock tree (scratch),0.4,0,14.7,,,20001
egq-17-clock-trunk,global route (scratch),-254.4,-38910,-210.5,0,,20001
egq-18-clock-second-pass,clock tree (scratch),-63.8,-736.0,12.7,,,20214
egq-18-clock-second-pass,global route (scratch),-267.6,-46869.1,-206.0,0,,20220
egq-19-new-outline-routed,clock tree,-63.8,-736,12.7,,,20180
egq-19-new-outline-routed,global route,-86.6,-2283.5,-3.3,0,,20189
egq-19-new-outline-routed,detailed route (final; extracted),-78.0,-2315.0,-3.8,,4,20221
egq-20-clock-third-pass,clock tree (scratch),-32.5,-311.1,8.5,,,20155
egq-20-clock-third-pass,global route (scratch),-71.6,-1989.4,7.1,0,,20161
egq-21-eco,ECO repair (changed nets estimated; detailed route stopped),-114.8,-21746,10.0,1052,,21118
egq-21-eco,ECO repair with repair_design after hold (changed nets estimated; detailed route stopped),-114.8,-25476,10.0,1061,,21143
egq-23-eco-route,ECO repair (changed nets estimated),-112.5,-2491.1,10.0,,,20444
egq-23-eco-route,ECO full route (stage; extracted),-143.1,-11065.8,-41.2,0,4,20444
egq-24-pending-count-wide-first,tree stage,-30.7,-170.1,14.5,,,
egq-24-pending-count-wide-first,global route (wide nets first),-69.4,-2296.5,-1.9,0,,20149
egq-24-pending-count-wide-first,final (extracted),-91.3,-6935.7,-17.3,0,4,20149
egq-24-pending-count-wide-first,sign-off,-91.3,,-15.4,,4,20149
egq-25-column-gap,tree stage,-24.4,-110.9,14.1,,,
egq-25-column-gap,global route (wide nets first),-80.0,-2565.8,-0.7,0,,
egq-25-column-gap,final (extracted),-101.8,-7284.5,-23.3,0,0,20140
egq-25-column-gap,sign-off,-101.8,,-19.7,,0,20140
egq-26-route-slew-probe,global route (probe: two slew rounds on global-route parasitics; 4_cts of egq-25),-478.0,-52939.3,-1.9,,,20544
egq-27-route-adjustments,global route (v1: M5 0.05 and M6 0 adjustment; 4_cts of egq-25),-79.6,-2658.3,,0,,
egq-27-route-adjustments,final (v1; extracted),-126.1,-6682.3,-20.0,,0,20140
egq-28-trunk-estimate,tree stage (trunk at extracted resistance; placement of egq-25),-44.4,-491.2,13.8,,,20397
egq-28-trunk-estimate,global route,-74.4,-1705.0,-10.7,0,,20404
egq-28-trunk-estimate,final (extracted),-114.1,-5315.4,-17.8,,0,20404
egq-29-slew-margin,placement (probe: slew repair at 45% margin; M5 0.05 and M6 0 adjustments),-18.6,-53.0,,,,20657
egq-29-slew-margin,tree stage,-44.7,-989.8,9.9,,,21472
egq-29-slew-margin,global route (stopped at extra iteration 30),,,,,,
egq-30-trunk-first,global route (probe: whole trunk first on M5-M6; 4_cts of the release run),,,,stopped (GRT-0228),,
egq-31-incremental-eco,ECO repair (probe: slew and hold repair with an incremental global route; 5_route of the release run),-152.1,-9066.7,10.0,,,20495
release-02-release-1.0,global route,-80.0,-2565.8,-0.7,0,,20140
release-02-release-1.0,final (extracted),-101.8,-7284.5,-23.3,,0,20140
release-02-release-1.0,sign-off,-101.8,,-19.7,,0,20140
egq-32-long-nets-first,global route (long two-pin nets first; 4_cts of the release run),-22.2,-110,-6.3,0,,
egq-32-long-nets-first,detailed route (unfinished: 50 violations after 13 iterations),,,,,50,
egq-33-first-pass-counted,global route (1: long two-pin nets first with their wires counted on M2-M6; 4_cts of main 2026-12-22),-24.6,-182.8,-6.4,0,,
egq-33-first-pass-counted,global route (2: as 1 with the first pass on M4-M6),,,,stopped (8 in the first pass),,
egq-33-first-pass-counted,global route (3: nets of any pin count over 20 um first with their wires counted),-11.1,-13.8,-15.9,0,,
egq-33-first-pass-counted,detailed route (attempt 3; 27 iterations; 50 min on 8 threads),,,,,0,
egq-33-first-pass-counted,final (extracted; attempt 3),-250.7,-22310.6,-24.5,,,
oqs-32-rtl06-top,sign-off (partition rebuilt on release-02's flow),-101.8,-6737,-19.7,,0,
egq-34-select-and-scan-hold,final (rebuild of release-02 on four threads; extracted),-101.8,-7284.5,-23.3,,0,20140
egq-34-select-and-scan-hold,placement (probe: schedulers' cones moved to the centre column; not taken),-127.0,-1382.9,,,,19738
egq-34-select-and-scan-hold,tree stage (probe: schedulers' cones moved; not taken),-61.5,-1060.0,4.3,,,
egq-34-select-and-scan-hold,global route (probe: scan hold margin alone; not taken),-81.5,-2503.9,-0.7,0,,20519
egq-34-select-and-scan-hold,final (probe: scan hold margin alone; extracted),-126.3,-9836.8,-23.2,,0,20519
egq-34-select-and-scan-hold,global route (probe: select move and scan hold margin),-71.6,-1870.1,-0.7,0,,20520
egq-34-select-and-scan-hold,final (probe: select move and scan hold margin; extracted),-118.9,-4124.1,-22.3,,0,20520
egq-34-select-and-scan-hold,sign-off (probe: select move and scan hold margin),-118.9,-3493,-20.1,,0,20520
egq-34-select-and-scan-hold,placement (select move; branch, not taken),-5.1,-5.1,,,,19730
egq-34-select-and-scan-hold,tree stage (select move; branch, not taken),-30.6,-183.4,14.1,,,20138
egq-34-select-and-scan-hold,global route (select move; branch, not taken),-70.7,-1789.4,-0.6,0,,20142
egq-34-select-and-scan-hold,final (select move; extracted; branch, not taken),-108.3,-3875.3,-19.0,,0,20142
egq-34-select-and-scan-hold,sign-off (select move; branch, not taken),-108.3,-3366,-16.8,,0,20142
egq-35-vt-swaps,swap stage (probe on release-02's routes; stage extraction),12.1,0,-25.5,,,20140
egq-36-vt-partition,swap stage (clock cells SLVT; stage extraction),21.0,0,-21.5,,,20140
egq-36-vt-partition,sign-off,20.5,0,-16.3,,0,20140
egq-38-eco-hold,ECO detailed route,,,,,0,20235
egq-38-eco-hold,second swap stage (stage extraction),20.3,0,4.2,,,20235
egq-39-eco-rule-nets,ECO detailed route,,,,,0,20235
egq-39-eco-rule-nets,second swap stage (stage extraction),20.5,0,7.1,,,20235
egq-39-eco-rule-nets,sign-off (SS setup; FF hold),20.2,0,11.0,,0,20235
egq-40-eco-upsize-repair,ECO repair (changed nets estimated; global route stopped),21.0,0,10.0,,,
egq-41-eco-split-long-nets,second swap stage (stage extraction; variant A),22.5,0,-98.7,,,20484
egq-41-eco-split-long-nets,second swap stage (stage extraction; variant B),20.1,0,3.3,,,
egq-41-eco-split-long-nets,sign-off timing and routing checks (variant B; SS setup; FF hold),20.7,0,8.5,,0,
egq-42-rebuild-rtl07,sign-off timing and routing checks (SS setup; FF hold),20.7,0,8.5,,0,
egq-43-signoff-rtl08,sign-off timing and routing checks (SS setup; FF hold),20.7,0,8.5,,0,
