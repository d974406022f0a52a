run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
synth-1,bc2af2a,synthesis,,,,,,496561
place-1,bc2af2a,3_4 repair (failed),,,,,,
place-2,38bb4e3,3_5 detailed placement (failed),,,,,,
place-3 before repair,2060996,3_5 detailed placement,-4.140,-4229.5,,0.098,,637000
place-3,2d4ee23,3_5 detailed placement with setup repair,-0.391,-0.88,,0.098,,639151
place-4,8a8af28,3_5 detailed placement with setup repair,-0.350,-1.12,,0.099,,632596
place-5,24fc396,3_5 detailed placement with setup repair,-0.286,-0.98,,0.099 (global route trial 0),,683114
place-6,205779a,3_5 detailed placement with setup repair,-0.228,-0.90,,0.099,,691833
place-7,55d1a72,3_5 detailed placement with setup repair,-0.377,-4.64,,0.099,,697428
place-8,094dd4f,3_5 detailed placement with setup repair,-0.115,-0.285,,0.099,,695066
cts-1,1cac5b0,4 clock tree with repair in four modes,-1.460,-30.17,-5.07,,,827279
route-1,1cac5b0,5_1 global route (failed),-1.40,-28.8,-5.07,76,,807695
route-2,93a21fb,5_1 global route (detailed route not finished),-1.460,-30.17,-5.07,0,,827279
place-9,ab5a380,3_5 detailed placement with setup repair,-0.374,-0.855,,0.099,,695180
place-10,4bfc185,3_5 detailed placement with setup repair,-0.374,-0.855,,0.099,,695180
cts-2,cb907ea,4 clock tree with repair in four modes (estimated parasitics),-0.61,-10.20,0.04,,,843368
cts-3,cb907ea,4 clock tree with test clock trunks and group balance (trial; not kept),-1.03,-9.17,0.04,,,
route-3,cb907ea,6 detailed route and extraction (sign-off timing on it),-4.965,-1566,-0.722,0,16 density windows,846971
eco-1,1b5395b,6 ECO on the extracted database and routed again (sign-off timing on it),-4.042,-997.4 (recovery) -275.7 (setup),-0.742,0,0,860721
place-11,8036ec2 (flow fbf6264),3_5 detailed placement with setup repair (trial on the frozen RTL),-0.105,-0.33,,,,
cts-4,8036ec2 (flow fbf6264),4 clock tree and repair to step 15 (trial; stopped),-1.76,-105.3,0.07,,,
place-12,f026c91,3_5 detailed placement with setup repair,-0.572,-8.90,,,,
cts-5,f026c91,4 clock tree with repair in four modes (estimated parasitics),-2.25,-29.4,0.07,,,
cts-6,96eff07,4 clock tree with repair in four modes (hold with both corners; estimated parasitics; 6 threads),-0.656,-2.80,0.002,,,
route-4,96eff07,5_1 global route (repair in the post-route hook stopped with EST-0104),-3.74,-567.4,,0,,
cts-7,854c518,4 clock tree with repair in four modes (release build; estimated parasitics),-0.656,-2.80,0.002,,,
route-5,854c518,6 detailed route and extraction (release build; the ECO stage stopped),-2.027,-258.4,-1.514,0,0,816631
signoff-2,54b820f,whole sign-off on the release-1.0 layout (route-5),-2.627,-599.2,-1.514,0,0,816631
release-1.0,daa4e2c,signoff run --release on the release-1.0 layout (fails on the open items),-2.627,-599.2,-1.514,0,0,816631
place-13,f34f753,3 placement (channel cells in front of their pins; chains by region),,,,,,
cts-8,f34f753,4 clock tree with taps and repair in four modes (estimated parasitics),0.01,0.00,0.06,,,
route-6,b10ed00,6 detailed route and extraction after 13 repair sessions on global route parasitics,-1.137,-151.7,-0.239,0,0,830990
signoff-3,e221579,whole sign-off on the route-6 layout,-1.901,-391.4,-0.239,0,0,830990
signoff-4,f5ec414,sign-off on the ECO of route-6 (stopped after timing; 77 new nets unrouted),-0.619,-158.5,-0.127,,,
place-14,dcbff99,3 placement (pair stages at the mouths; pair gates at the hub; divider out of the chains),-0.488,-1.910,,,,
cts-9,dcbff99,4 clock tree sized to its loads with 26 repair steps (placement parasitics at sign-off RC),-1.22,-23.37,0.10,,,
route-7,6d3490a,5_1 global route with 13 repair sessions at sign-off RC (route gate not met),-1.091,-55.29,-0.127,0,,
cts-10,c03da5d,4 trial tree on placement 14: taps through a buffer and group means balanced (not routed),-0.78,-11.80,0.19,,,
cts-11,c0c71c5,4 clock tree of the closing run (same as trial cts-10),-0.78,-11.80,0.19,,,
route-8,c0c71c5,5_1 global route of the closing run with 13 repair sessions at sign-off RC (route gate not met; detailed routing in progress),-0.278,-0.576,-0.032,0,,
cts-12,010e841,4 clock tree of trial route-9 (tree buffer sizing without the tree builder's dummy loads),-0.23,-0.23,0.17,,,
route-9,ce12eba,5_1 global route with 13 repair sessions at sign-off RC (setup met; route gate not met on hold); detailed routing run by hand on it,0.134,0.000,-0.197,0,,
route-9-tm1,99b9a3b (flow 7290e68),5_2 trial on copies of route-9: global route with TopMetal1 open and three rounds of detailed routing at three threads,,,,0,"15,919 after round 2",
route-10,1bfb4ea,5_1 trial of the fifth round at six threads: global route with hold repaired last and the four-mode guard (route gate not met: setup and fast-corner hold),-0.513,-1.808,-0.050,0,,
route-11,1be35b3,5_1 continuation of route-10 with the re-timed guard and output hold cells (route gate not met: setup and capture fast hold),-0.482,-0.881,-0.055,0,,
release-1.1,935f3fb,whole sign-off of the release 1.1 ECO layout (SIGNOFF FAIL: record failed; slack clocks electrical antenna open),-1.675,-88.13,-0.197,0,0,837810
release-1.2-first,2650fb0,5_2 whole run of main stopped in detailed routing: DRT-0206 on bank 7 SRAM A_REN in the first antenna round (route gate not met: setup and capture fast hold),-0.482,-0.881,-0.055,0,,
tree-step,45a0675,5_1 trial: second capture group step in the tree on a copy of main's placement (gate not met: setup and capture fast hold),-1.074,-25.941,0.003,0,,
grt-one-route,3aa5b7d,5_1 trial: hold and antenna sessions on one global route on a copy of main's tree (0 nets over the antenna ratio; gate not met: setup and capture fast hold),-0.492,-0.492,-0.139,,,
eco-round,c0ab06b,6 trial: one ECO round on a copy of main's first detailed route (hold -0.019 ns left; two nets opened),0.171,0,-0.019,,,
release-1.2,cc65103,whole sign-off of the release 1.2 ECO layout (SIGNOFF FAIL: routing lvs parasitics record failed with 29 open nets; slack clocks electrical antenna open),-1.102,-7.895,-0.020,0,0,845360
eco-halves,51b1c99,6 trial: one two-half ECO round on a copy of release 1.2's ECO input (hold -0.024 ns left at the fast corner; 0 open nets; 0 clock pins over 150 ps),0.091,0,-0.024,,0,
release-1.3-main-gate,1dcb08f,global route gate of main's head beside the release (stopped in detailed routing),-0.858,-5.886,-0.026,0,,
release-1.3-first,b0eeabf,ECO round 1 first half (moved to e798477 before the ECO; stopped when its machine was shut down; no GDS or sign-off),-0.341,-0.484,-0.137,0,0,
tree-leaves,323de99,5_1 trial: clock leaf step in the tree stage and the global route sessions on a copy of the release 1.3 run (gate not met: capture fast hold; no buf_2 leaf over 200 um; 2 clock pins over 150 ps at the typical corner),0.189,0,-0.099,0,,
release-1.3,9f9f82e,whole sign-off of the release 1.3 ECO layout (started on 88b434c; SIGNOFF FAIL: routing antenna lvs parasitics failed on stale pending rows with 0 open nets; slack clocks electrical open; hold met in every mode at every corner),-2.559,-5.434,0.012,0,0,
eco-fence,0e478f0,6 trial: ECO round 1 with the fence rule for new cells on a copy of release 1.3's ECO input (no GDS or sign-off; 0 open nets),-0.418,-0.556,0.010,,,
release-1.3-head,46f33bb,5_1 route gate of main's head (started on 65af0fb; gate not met: capture fast hold; stopped in its first detailed route at the landing; no ECO or sign-off),0.189,0,-0.099,0,,
release-1.4,d820f35,"5_2 first detailed route of the reset-domain and scan-reset repairs (route gate not met: capture fast hold; stopped at the landing after iteration 20 at 487 violations, all over bank 3's data pins; no ECO, GDS or sign-off)",0.167,0,-0.092,0,487,
release-1.5,14404ae,"whole sign-off of the ECO layout of the reset-domain and scan-reset repairs with the global route sessions' locked legalization (SIGNOFF FAIL: slack failed on a stale pending row with every mode met; clocks and electrical open; hold met in every mode at every corner)",0.170,0,0.051,0,0,
release-1.6,b3aa86c,"whole sign-off of the ECO layout with the core ring spaced 5.0 um for TM2.bR, from a clean build (SIGNOFF OPEN: clocks and electrical open and pending; setup and hold met in every mode at every corner; TM2.bR 0 markers by the project deck)",0.178,0,0.051,0,0,
