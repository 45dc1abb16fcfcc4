run,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_synth_1,slc_slice,synthesis,31156,,,,,,4239
top_synth_1,slc_top,synthesis,48284,,,,,,7693
slice_place_1,slc_slice,detailed placement,35332,-259.3,-402386,-0.9,128284,,5253
slice_place_2,slc_slice,detailed placement,34707,-260.8,-508208,1.4,82660,,5202
slice_place_3,slc_slice,detailed placement,35072,-261.4,-466924,0.6,,,5218
slice_place_4,slc_slice,detailed placement,32603,-2.3,-22.6,2.9,,,5109
top_place_1,slc_top,detailed placement,57980,-1928.3,-453200,-25.7,,,11280
top_place_2,slc_top,global placement,,-1393.6,,,,,12217
top_grt_1,slc_top,global route,,-5445.7,-608816,-24.2,601179,,
slice_route_1,slc_slice,clock tree (stopped in hold repair),,-298.5,,-271.9,,,
slice_route_2,slc_slice,global route (stopped),37795,-62.0,-810.8,-80.8,28874,,5520
slice_place_5,slc_slice,detailed placement,32774,-1.6,-10.2,2.8,,,5134
top_place_3,slc_top,global placement (stopped in scan stitch),,-1249.8,-346414,,,,
top_place_4,slc_top,global placement (stopped in scan stitch),,-838.7,-165615,,,,
top_place_5,slc_top,global placement (legalization stopped at 15 min),,-376.3,-433631,,,,
slice_route_3_run9,slc_slice,clock tree (global route trial before the tree),38854,0.1,0.0,14.5,7747,,5571
slice_route_3_run10,slc_slice,clock tree (global route trial before the tree),38919,-6.4,-86.4,9.9,2226,,5584
top_place_6,slc_top,global placement (legalization stopped at 15 min),,-579.9,-330718,,,,179459
top_place_7,slc_top,detailed placement (setup repair),65194,-154.4,-76622,-25.9,,,179674
top_place_7_pass2,slc_top,detailed placement (second setup repair pass),65349,-140.5,-62524,-25.9,,,179711
slice_route_4_run11,slc_slice,detailed placement (global route trial),33287,-1.7,-14.8,,945,,
slice_route_4_run12,slc_slice,global route (failed after 50 iterations),39316,-15.3,-362.8,14.8,5492,,5613
slice_route_4_run13,slc_slice,global route (failed after 50 iterations),39705,-8.8,-55.2,14.6,142,,5649
slice_route_4_run14,slc_slice,global route (repair stopped),39705,-834.3,-258141.9,-314.8,0,,
top_place_8,slc_top,detailed placement (setup repair),67675,-157.0,-1752,-26.4,,,179802
top_place_8_pass2,slc_top,detailed placement (second setup repair pass),67766,-137.3,-1532,-26.4,,,179827
slice_route_4_run15,slc_slice,global route (failed after 50 iterations),38913,-13.9,-135.2,14.8,102,,5583
top_place_9,slc_top,detailed placement (setup repair),69561,-51.3,-691,-26.3,,,180070
top_place_9_pass2,slc_top,detailed placement (second setup repair pass),69604,-34.2,-393,-26.3,,,180082
top_cts_1_run4,slc_top,clock tree (stopped before repair),70095,-812.9,-479033,-523.8,,,
top_cts_1_run6,slc_top,clock tree (stopped in slice balancing),,,,,,,
top_grt_2,slc_top,global route (tree before balancing and repair),70241,-1599.5,-3321660,-1742.1,501802,,
slice_route_5_run16,slc_slice,clock tree,38537,-37.6,-1127.9,14.9,,,5571
slice_route_5_run16_grt,slc_slice,global route (failed in hold repair),38537,-330.2,-102662,-85.1,0,,
slice_route_5_run17,slc_slice,clock tree,38644,-9.9,-37.4,-45.0,,,5565
slice_route_5_run17_grt,slc_slice,global route (repaired),40994,-123.3,-8725.0,4.5,0,,5821
slice_route_5_run17_final,slc_slice,detailed route and sign-off run,40994,-81.5,-5757.5,1.0,0,24339,5821
top_place_10_repair1,slc_top,detailed placement (setup repair; repair buffers pulled into the hub),68756,-348.3,-446710,-26.0,,,176678
top_place_10,slc_top,detailed placement (setup repair),68756,-61.7,-2079,-26.0,,,176678
top_place_10_grt,slc_top,global route of the placed top (ideal clocks),68756,-584.2,-130409,-51.5,526999,,
top_cts_2_run1,slc_top,clock tree (stopped after balancing),,,,,,,
top_cts_2_run2,slc_top,clock tree (balanced; repair stopped),72598,-318.3,-353276,-131.5,,,
top_grt_3,slc_top,global route (balanced tree; no repair),72598,-612.3,-607438,-183.7,575877,,
slice_route_6_run17_eco,slc_slice,ECO and final stages again with the router's patches kept,40994,-81.5,-5757.5,1.0,0,0,5821
slice_route_6_run18,slc_slice,clock tree (repaired on global-route parasitics; database not written),39140,-86.0,-8010.6,-56.3,,,5669
slice_route_6_run19,slc_slice,clock tree (setup repaired from SPEF; hold repair crashed),,,,,,,
top_place_11,slc_top,detailed placement (setup repair; slice routing view and M5 blockage),69525,-129.3,-1536,-29.0,,,176741
top_place_11_grt,slc_top,global route of the placed top (ideal clocks),69525,-500.2,-81958,-26.7,326333,,
top_cts_3_run1,slc_top,clock tree (stopped at once: wrong # args in the scan enable tree),,,,,,,
top_cts_3_run2,slc_top,clock tree (balanced; repair stopped after 17 min),73399,-246.7,-212243,-126.1,,,
top_cts_3_run3,slc_top,clock tree repair (ended; hub clock path swapped to SLVT),83867,-287.0,-258044,-68.0,,,
top_cts_3_run4,slc_top,clock tree repair (stopped: RSZ-3006),,,,,,,
top_cts_3_run5,slc_top,clock tree repair (clock buffers held; hold cap reached),83867,-284.6,-131070,-90.3,,,
top_grt_4,slc_top,global route (repaired tree of top_cts_3 run 5),83867,-618.1,-329546,-92.9,413027,,
top_place_11_spread,slc_top,global route of the placed top (scratch: every other north band repeater chain moved south),69525,,,,166778,,
slice_route_7_run20,slc_slice,clock tree (repaired on route parasitics read back from SPEF),39408,0.1,0.0,15.0,,,5626
slice_route_7_run20_grt,slc_slice,global route (repaired),40537,-52.1,-2284.8,-0.8,0,,5812
slice_route_7_run20_final,slc_slice,detailed route and sign-off run (no ECO round),40537,-66.8,-3454.0,-5.3,0,0,5812
slice_route_7_run20_eco,slc_slice,ECO round (port buffer; setup and hold repair) and sign-off run,40554,-77.4,-2015.5,9.6,0,0,5817
slice_route_7_run21,slc_slice,clock tree (clock steps on route parasitics; stopped in the input gates),,,,,,,
slice_route_7_run22,slc_slice,clock tree (clock steps in groups on route parasitics; stopped in the broken-mark gates),,,,,,,
top_place_12,slc_top,detailed placement (setup repair; repeater chains split between the bands),70103,-72.8,-3830,-29.0,,,176841
top_place_12_grt,slc_top,global route of the placed top (ideal clocks),70103,-502.3,-81973,-26.7,151328,,
top_place_13,slc_top,detailed placement (second setup repair after settling),70091,-44.4,-348,-29.0,,,176830
top_cts_4_run1,slc_top,clock tree repair (one round; tie net of 54 pins at 13 ns slew),84636,-263.0,-902025,-131.6,,,
top_cts_4_run2,slc_top,clock tree repair (second round after settling; tie net of 54 pins at 13 ns slew),95948,-202.0,-747851,-60.9,,,
top_place_14,slc_top,detailed placement (a tie cell for each load; second setup repair after settling),70081,-20.7,-57,-29.0,,,176843
top_cts_5,slc_top,clock tree repair (two rounds; top placement 14),96128,-213.9,-886290,-54.7,,,
top_grt_5,slc_top,global route (repaired tree of top placement 14),96128,-483.3,-375332,-151.0,282181,,
slice_route_8_run23,slc_slice,clock tree (register join by database names; SRAM feed and gate buffers at their taps),38059,0.1,0.0,15.0,,,5531
slice_route_8_run23_grt,slc_slice,global route (repaired),38957,-52.7,-865.9,12.7,0,,5689
slice_route_8_run23_drt,slc_slice,detailed route (stopped with 2 markers at a tag SRAM pin; figures from a scratch extraction),38957,-62.2,-2202.3,6.0,0,2,5689
top_place_12_grt30,slc_top,global route of the placed top (scratch: 30 extra rounds with the slice's layer adjustments),70103,-2484.7,-1197518,-50.8,93008,,
top_place_15,slc_top,detailed placement (scratch floorplan: register files at the hub's west end; not kept),70369,-7.3,-41,-27.0,,,176854
top_place_15_grt,slc_top,global route of the placed top (register files at the west end; not kept),70369,-1038.4,-119375,-25.5,180194,,
top_place_14_grt,slc_top,global route of the placed top (ideal clocks; baseline for top placement 15),70081,-521.1,-81010,-26.7,153757,,
top_place_16,slc_top,detailed placement (scratch floorplan: register files in a row at the hub's east end; not kept),69843,-8.4,-13,-25.8,,,176759
top_place_16_grt,slc_top,global route of the placed top (register files in a row; not kept),69843,-752.7,-146263,-25.1,167863,,
top_cts_6,slc_top,clock tree repair (trial: the repairs' cells in the hub's margin put on its edge rows; not kept),96143,-212.9,-847543,-50.4,,,
top_grt_6,slc_top,global route (repaired tree of top_cts_6; not kept),96143,-513.2,-332294,-131.2,277356,,
slice_route_8_run23_recovery,slc_slice,detailed route with the marker recovery round (BUFx2 at the tag SRAM pin),38958,-62.2,-2202.3,6.0,0,0,5689
slice_route_8_run23_eco,slc_slice,ECO round (one port buffer; setup and hold repair) and sign-off run,38991,-73.3,-1593.9,10.1,0,0,5695
slice_route_8_tree13,slc_slice,clock tree and global route (trial: writeback bus gate hung at the mean; not kept),39335,-49.6,-1316.8,4.0,0,,5722
top_place_17,slc_top,detailed placement (target density 0.45 at the top),69385,-1.9,-2,-25.7,,,176719
top_place_17_grt,slc_top,global route of the placed top (target density 0.45),69385,-340.0,-59962,-25.0,101365,,
top_place_18,slc_top,detailed placement (register files at the hub's west end beside a writeback buffer region; density 0.45),70075,-63.4,-82,-25.8,,,176718
top_place_18_grt,slc_top,global route of the placed top (top placement 18),70075,-122.7,-5449,-25.0,41648,,
top_cts_7,slc_top,clock tree repair (two rounds; top placement 18),97615,-241.0,-76486,0.4,,,
top_grt_7,slc_top,global route (repaired tree of top placement 18),97615,-387.4,-334889,-154.4,76339,,
slice_route_9_run24a,slc_slice,timing ECO first round with electrical repair (not kept; the round's own report after extraction),39046,-69.6,-491,-35.3,,0,5704
slice_route_9_run24b,slc_slice,timing ECO first round with BUFx4 repeaters and a moved feed buffer (not kept; functional reading with SS and FF),39010,-22.2,-51,-31.3,,0,5697
slice_route_9_run25,slc_slice,timing ECO first round (functional reading with SS and FF),39009,7.0,0,-31.6,,0,5697
slice_route_9_run25_r2,slc_slice,timing ECO second round (detailed route at 435 markers after 14 iterations; not finished),,,,10.1,,435,
slice_route_10_run26,slc_slice,timing ECO first round with stronger drivers on single-load clock nets (not kept; functional reading with SS and FF),,4.0,0,-11.5,,0,
slice_route_10_run27,slc_slice,timing ECO first round with a port skew repeater on each input gate's clock net (not kept; functional reading with SS and FF),,6.9,0,-14.6,,0,
slice_route_10_run28,slc_slice,timing ECO first round with RVT port skew swaps (kept; sign-off reading),39004,5.9,0,4.8,,0,5713
top_cts_8,slc_top,clock tree with an input tap on top placement 18 (not kept),97532,-238.2,-45427,1.9,,,
top_cts_8_grt,slc_top,global route of top clock tree 8 (not kept),,-536.2,-157207,-145.2,72470,,
top_grt_5_v0,slc_top,trial global route of placement 18 with the slice's M6 strap obstructions (own session),,,,,41810,,
top_grt_5_v1,slc_top,trial global route of placement 18 with M6 blockages of the top's own at the strap rows (own session),,,,,17952,,
top_place_19,slc_top,legalization with the routing view without M6 strap obstructions (trial; DPL-0036 on one cell),,,,,,,
top_place_20,slc_top,as top_place_19 with the buffer region from the rows' start (trial; detailed placement stopped with DPL-0036 on 108 cells),,,,,,,
top_place_21,slc_top,detailed placement (M6 routing view; the slice views of top placement 14),70089,0.26,0,-26.3,,,13113
top_place_21_grt,slc_top,placed route of top placement 21 (M6 and M7 at 0.15),70089,-134.1,-6732,-25.3,17058,,13113
top_place_21_grt10,slc_top,placed route of top placement 21 with M6 and M7 at 0.10 (own session),,,,,7489,,
top_place_22,slc_top,detailed placement (M6 routing view; run 28's slice views),70094,0.19,0,-26.3,,,13114
top_place_22_grt,slc_top,placed route of top placement 22 (M6 and M7 at 0.10),70094,-174.4,-9606,-25.3,7417,,13114
top_cts_9,slc_top,clock tree repair (two rounds; top placement 21),97386,-179.2,-52539,-9.3,,,15678
top_grt_9,slc_top,global route (repaired tree 9 of top placement 21),97386,-368.0,-80028,-101.0,19209,,15678
top_cts_10,slc_top,clock tree repair (two rounds; top placement 22; hold repair stopped at RSZ-0060),95477,-233.2,-60661,-73.4,,,15543
top_grt_10,slc_top,global route (repaired tree 10 of top placement 22),95477,-385.3,-104395,-104.2,14812,,15543
top_route_1,slc_top,detailed route of tree 9 (rounds 0 and 1 only; a first pass),97386,-236.6,-99352,-99.8,,16596,15678
top_signoff_1,slc_top,whole sign-off run (top route 1 after the corrected final stage; SIGNOFF FAIL; drc in the sampled windows),97386,-469.5,-105700,-98.2,,2347,15692
top_cts_11,slc_top,clock tree repair (two rounds; top placement 22; AHB side's tree balanced in test mode; hold repair stopped at RSZ-0060),95526,-233.2,-60792,-73.7,,,15553
top_grt_11,slc_top,global route before its repairs (tree 11),95526,-422.9,-108563,-108.1,14804,,15553
slice_route_10_run29,slc_slice,rebuild of run 28 (commit 8d5e0c4) on a new machine through the final stage; repeats run 28,39004,,,4.8,,,5697
slice_place_fwd,slc_slice,detailed placement of commit 856381e (data row forwarded; not kept: the port-conflict mend followed),,-58.9,-6288,,,,
slice_route_11_run30_place,slc_slice,detailed placement (commit 120dcf3: forwarding and waiting entries),,-33.5,-1771,,,,
slice_route_11_run30_cts,slc_slice,clock tree and its repair (commit 120dcf3; run 29 at the same stage: +0.1 ps),40550,-114.3,-6093,15.0,,,5900
slice_route_11_run30_grt,slc_slice,global route (commit 120dcf3; stopped with GRT-0116: overflow 295 on M2 to M5; run 29 had none),40550,,,,295,,5900
slice_route_11_run30_cts2,slc_slice,clock tree stage of run 30 again at commit b2126ea (every SRAM clock climbs),39680,-95.1,-7130,15.0,,,5822
slice_route_11_run31_place,slc_slice,detailed placement (commit d95988e: decoders fenced in the data strip; not kept),,-25.0,-3823,,,,
slice_route_11_run31_cts,slc_slice,clock tree and its repair (commit d95988e; hold repair stopped with RSZ-0064; not kept),40977,-62.8,-533,-42.5,,,5953
slice_route_11_run32_place,slc_slice,detailed placement (commit 46df1ca: SRAM clock pins 50 ps early before the tree),,-5.8,-25,,,,
slice_route_11_run32_cts,slc_slice,clock tree and its repair (commit 46df1ca; the placement offset left on the SRAM clock pins; not kept),41608,-349.1,-383668,-40.2,,,5948
top_cts_11,slc_top,tree 12 on run 29's slice views with wire parasitics (commit b2126ea; repair crashed after 600 iterations at -292.2 ps),,-292.2,,,,,
slice_route_11_run32_cts2,slc_slice,clock tree and its repair (commit 0f8d0d6 on run 32's placement; run 29: +0.1 ps),39538,0.2,0,15.0,,,5808
slice_route_11_run32_grt,slc_slice,global route before its repairs (commit 0f8d0d6; run 29: -150.1 ps),39538,-147.4,-29705,9.0,0,,5808
top_place_19,slc_top,detailed placement trial with TOP_FORWARD_CHANNEL=own on run 29's views (commit 274efa0; top_cts_11's build at this stage: -49.75 ps),58071,-227.6,-24218,-25.95,,,
slice_route_11_run32_final,slc_slice,final database of run 32 on the RTL of 120dcf3 (flow of dc4b927; run 29: -31.8 ps),40769,-84.1,-1080,10.6,0,,5965
top_cts_12,slc_top,balanced tree trial with TOP_FORWARD_CHANNEL=own and TOP_FORWARD_SKEW_PS=230 on run 29's views (commit 7c9acae; before repair; top_cts_11: 2287 failing),,-364.3,,,,,
slice_route_12_run33_place,slc_slice,detailed placement of the RTL of 12a45b9 (run 32: -5.8 ps),,-30.65,-213,,,,
slice_route_12_run33_cts,slc_slice,clock tree and its repair (commit 5135fae; run 32: +0.2 ps),41794,-29.0,-1318,15.0,,,6112
slice_route_12_run33_grt,slc_slice,global route before its repairs (commit 5135fae; run 32: -147.4 ps),41794,-146.5,-65618,10.4,0,,6112
slice_route_12_run33_grt_repaired,slc_slice,global route after its repairs (commit 5135fae; run 32: -57.5 ps),,-90.7,-42810,15.0,0,,
slice_route_12_run33_droute,slc_slice,detailed route (commit 5135fae): four M3 spacing markers under the macro row; marker recovery stopped,,,,,,4,
slice_route_13_run34_place,slc_slice,detailed placement with the way selects in their channels (commit a2e8771; run 33: -30.65 ps),,-1.17,-6,,,,21420
slice_route_13_run34_cts,slc_slice,clock tree and its repair (commit f366d84; select registers on the builder's leaves),41354,-122.2,,15.0,,,6081
slice_route_13_run35_cts,slc_slice,clock tree and its repair (commit 33b0c70; select registers climbing the tree),41379,-134.9,-1841,15.0,,,6085
slice_route_13_run35_grt,slc_slice,global route before its repairs (commit 33b0c70),41379,-252.2,-32575,-13.4,0,,6085
slice_route_13_run35_grt_repaired,slc_slice,global route after its repairs (commit 33b0c70),42659,-246.1,-117100,-33.6,0,,6245
top_cts_13_port_spine,slc_top,balanced tree with clk_cache on a spine from the port (commit 47232d0; lane 3 loop -670.9 ps against -648.4),,-324.4,,,,,
slice_route_13_run36_cts,slc_slice,clock tree and its repair (commit 71f01ea; select registers on their SRAMs' pin buffers),41312,-111.0,-2486,15.0,,,6077
slice_route_14_run37_place,slc_slice,detailed placement with the way select registers at the strip's south edge (commit ca2ca96; SLICE_WAY_SELECTS=edge),36000,-7.18,-68,,,,21435
slice_route_14_run37_cts,slc_slice,clock tree and its repair (commit ca2ca96; edge form; select registers clocked at 428 to 507 ps),42531,-209.0,-15886,15.0,,,6177
slice_route_14_run38_place,slc_slice,detailed placement (commit ca2ca96; SLICE_WAY_SELECTS=strip; run 33's form),35959,-30.65,-213,,,,21448
slice_route_14_run38_cts,slc_slice,clock tree and its repair (commit ca2ca96; strip form),41807,-31.2,-2291,15.0,,,6117
slice_route_14_run38_grt,slc_slice,global route before its repairs (commit ca2ca96),41807,-150.0,-70695,10.6,0,,6117
slice_route_14_run38_grt_repaired,slc_slice,global route after its repairs (commit ca2ca96),42845,-82.9,-48334,15.0,0,,6261
slice_route_14_run38_droute,slc_slice,detailed route (commit ca2ca96): twelve M4 markers at the margin and two at a write data pin; marker recovery stopped (DRT-1231),,,,,,14,
slice_route_14_run38_droute_recovered,slc_slice,detailed route after flow/eco/run38_margin_m4.tcl and the marker recovery,42846,-113.0,-52696,4.9,,0,6262
slice_route_14_run38_final,slc_slice,timing ECO round and final database (eco.tcl of cf7101e; no first ECO round: 1622 failing endpoints),42913,-85.5,-18765,10.0,,,6267
slice_route_14_run39_cts,slc_slice,clock tree and its repair (commit 36efc79),,-32.0,-2115,15.0,,,
slice_route_14_run39_grt_repaired,slc_slice,global route after its repairs (commit 36efc79),42956,-97.4,-53755,14.6,0,,6284
slice_route_14_run39_droute,slc_slice,detailed route (commit 36efc79): one short at a data macro's write data pin and none at the margin,,,,,,1,
top_place_23,slc_top,detailed placement of the RTL of 12a45b9 on run 38's placed views (trial: those views carry no clock tree),70418,-422.5,-2490,-26.1,,,
top_place_24,slc_top,detailed placement of the RTL of 12a45b9 on run 38's routed views (commit ca2ca96),70416,-390.1,-1330,-26.1,,,
slice_route_15_run40_grt_repaired,slc_slice,global route after its repairs (commit 8336e7c),43201,-84.5,-47458,14.3,0,,6297
slice_route_15_run40_final,slc_slice,timing ECO round and final database (commit 8336e7c),43259,-83.0,-25060,10.0,,0,6302
slice_route_15_run41_grt_repaired,slc_slice,global route after its repairs (trial RTL: commit off the clock gates; not landed),43034,-81.5,-4040,14.7,0,,6278
slice_route_15_run42_grt_repaired,slc_slice,global route after its repairs (trial RTL: and the compare precompute; not landed),43856,-148.5,-22591,13.0,0,,6343
slice_route_16_run43_place,slc_slice,detailed placement of the pool RTL (RTL of commit b85ab10),,-26.3,-1800,,,,
slice_route_16_run43_cts,slc_slice,tree stage after its repairs (RTL of commit b85ab10),46777,-65.9,-6915,15.0,,,6794
slice_route_16_run43_grt,slc_slice,global route stopped with overflow (RTL of commit b85ab10),,,,,6017,,
