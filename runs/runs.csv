run,commit,stage,wns_core_ps,wns_fabric_ps,tns_ps,hold_ps,overflow,drc,area_um2,util_pct,cells
base-01,1206dc1,place,59.6,87.5,0.0,-0.0,0,n/a,7979.6,43.32,52686
base-02,bd6f9a8,place,39.9,82.8,0.0,-0.0,0,n/a,7981.4,44.77,52863
base-03,1339404,place,84.8,78.5,0.0,-0.0,0,n/a,7958.0,44.77,52583
reduced-01,26cb1be,place,85.7,123.8,0.0,-0.0,0,n/a,7985.2,50.26,52958
base-04,6f22a4b,place,75.6,95.1,0.0,-0.0,0,n/a,7969.4,44.72,52692
reduced-02,6f22a4b,place,79.4,134.0,0.0,-0.0,0,n/a,7980.9,50.25,52835
base-05,235e760,place,66.6,95.9,0.0,-0.0,0,n/a,8482.7,44.75,55922
base-05,235e760,global route,-137.1,12.4,-13393.6,-37.2,0,n/a,n/a,n/a,n/a
base-06,9ac6792,clock tree (stopped in repair),-16.0,n/a,-201.6,n/a,0,n/a,8604.3,44.68,57389
base-07,c3700e4,place,-9.7,n/a,-46.5,n/a,n/a,n/a,n/a,42.92,n/a
base-07,c3700e4,clock tree,+0.7,n/a,0.0,-93.9,n/a,n/a,n/a,n/a,n/a
base-07,a63939e,global route,-7.1,n/a,-31.3,-56.4,0,n/a,n/a,n/a,n/a
base-07,c15b74f,detailed route (passes 0 and 1),n/a,n/a,n/a,n/a,n/a,6744,n/a,n/a,n/a
base-07,9df5202,sign-off (make signoff),-20.6,n/a,-845.5,-72.4,0,6057,9653.3,48.68,67975
base-08a,2867e53,place (padding 1; density 0.55),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a
base-08b,2867e53,place (no padding; density 0.45),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a
base-08c,2867e53,place (padding 1; density 0.50; routability mode),27.6,64.8,0.0,-0.0,0,n/a,8685.3,44.96,58237
base-08d,2867e53,place (padding 1; density 0.50),10.3,68.4,0.0,-0.0,0,n/a,8678.0,44.93,58134
base-08,93d8bf1,clock tree (from base-08d),+7.7,n/a,0.0,-0.5,n/a,n/a,n/a,n/a,n/a
reduced-03,ce04f69,place,44.7,70.5,0.0,-0.0,0,n/a,8775.4,50.70,58872
base-08,93d8bf1,global route (repair stopped; setup before repair),-123.0,n/a,-14978.3,n/a,0,n/a,n/a,n/a,n/a
base-09,ce04f69,place,57.3,84.4,0.0,-0.0,0,n/a,8769.7,45.25,58903
base-09,ce04f69,clock tree,+0.7,n/a,0.0,0.0,n/a,n/a,n/a,n/a,n/a
base-09,ce04f69,global route,+5.2,n/a,0.0,-9.7,0,n/a,n/a,n/a,n/a
base-09,ce04f69,detailed route (pass 0),n/a,n/a,n/a,n/a,n/a,24230,n/a,n/a,n/a
base-09,ce04f69,detailed route (pass 1),n/a,n/a,n/a,n/a,n/a,3290,n/a,n/a,n/a
reduced-04,83e08f0,clock tree,+0.7,n/a,0.0,-0.2,n/a,n/a,n/a,n/a,n/a
reduced-04,83e08f0,global route (stopped in repair),-193.5,n/a,n/a,n/a,0,n/a,n/a,n/a,n/a
base-10,83e08f0,clock tree,+0.7,n/a,0.0,-0.0,n/a,n/a,n/a,43.23,n/a
base-10,83e08f0,global route,-6.0,n/a,-11.5,-3.0,0,n/a,n/a,43.23,n/a
base-10,83e08f0,detailed route,n/a,n/a,n/a,n/a,0,0,n/a,43.23,n/a
base-10,83e08f0,sign-off,-11.7,n/a,-16.9,-36.5,0,0,9576.4,43.23,65863
reduced-05,uncommitted,clock tree,+0.6,n/a,0.0,-0.2,n/a,n/a,n/a,n/a,n/a
reduced-05,uncommitted,global route,n/a,n/a,n/a,n/a,29,n/a,n/a,n/a,n/a
base-10b,uncommitted,clock tree,+1.0,n/a,0.0,-0.0,n/a,n/a,n/a,n/a,n/a
base-10b,uncommitted,global route (stopped in repair),-25.2,n/a,n/a,n/a,0,n/a,n/a,n/a,n/a
base-10,83e08f0,sign-off (renamed netlist),-10.2,n/a,-13.8,-34.8,0,n/a,9576.4,43.23,65863
base-10e,uncommitted,ECO repair (stage parasitics; routing stopped in pass 3 by DRT-1231),+9.2,n/a,0.0,+3.0,n/a,1044,n/a,43.23,n/a
base-11,6e3d065,clock tree,+0.7,n/a,0.0,-0.0,n/a,n/a,n/a,43.23,n/a
base-11,6e3d065,global route,-3.9,n/a,-4.9,-2.4,0,n/a,n/a,43.23,n/a
base-11,6e3d065,detailed route (flow SDC on extraction),-1.8,n/a,-1.8,-30.1,0,0,n/a,43.23,n/a
reduced-06,793def4,clock tree,+0.6,n/a,0.0,-0.2,n/a,n/a,n/a,n/a,n/a
reduced-06,793def4,global route at 0.25 on M5-M7,n/a,n/a,n/a,n/a,29,n/a,n/a,n/a,n/a
reduced-06,95e3633,global route at 0.15 (setup repair; stopped in hold repair),+12.2,n/a,0.0,n/a,0,n/a,n/a,n/a,n/a
base-11e,a51558f,ECO repair on base-11's extraction,+5.1,n/a,0.0,+3.0,n/a,n/a,n/a,43.23,n/a
base-11e,a51558f,ECO reroute (killed for memory in pass 4 at 591 markers),n/a,n/a,n/a,n/a,n/a,591,n/a,43.23,n/a
base-12,15d09a1,clock tree,+1.0,n/a,0.0,-0.0,n/a,n/a,n/a,43.23,n/a
base-12,15d09a1,global route,-20.4,n/a,-20.4,+4.0,0,n/a,n/a,43.23,67632
reduced-07,4713711,global route (stopped in hold repair at -75.7),+15.0,n/a,0.0,-75.7,0,n/a,n/a,n/a,n/a
base-12,15d09a1,detailed route (flow SDC on extraction),-2.2,n/a,-4.3,-13.9,0,0,n/a,43.23,67632
base-12,15d09a1,ECO repair on its extraction,+7.0,n/a,0.0,+3.0,n/a,n/a,n/a,43.23,n/a
reduced-08,a82cc6b,placement (stopped in the scan stitch: FLW-0937),n/a,n/a,n/a,n/a,n/a,n/a,n/a,48.27,n/a
base-12,15d09a1,ECO reroute,n/a,n/a,n/a,n/a,n/a,0,n/a,43.23,n/a
base-13,a82cc6b,clock tree,+1.1,n/a,0.0,0.0,n/a,n/a,n/a,43.09,n/a
base-13,d97c7c3,global route (stopped: GRT-0232 with 42 gcells over capacity after hold repair),+15.0,n/a,0.0,+4.0,42 gcells,n/a,n/a,43.09,n/a
reduced-09,1eeb156,clock tree,n/a,n/a,n/a,0.0,n/a,n/a,n/a,48.27,n/a
reduced-09,9609ee3,global route (stopped: GRT-0232 with 6 gcells over capacity after hold repair),+15.1,n/a,0.0,+0.2,6 gcells,n/a,n/a,48.27,n/a
reduced-10,bb3dd5b,global route (stopped: GRT-0232 in the second repair round; 81 gcells over capacity after the first),+15.1,n/a,0.0,+0.2,81 gcells,n/a,n/a,48.27,n/a
reduced-11,6914bb0,global route,-165.1,n/a,-11646.5,+0.2,91 gcells,n/a,n/a,48.27,n/a
base-15,2e61161,clock tree,+2.0,n/a,0.0,0.0,n/a,n/a,n/a,43.09,62764
base-15,2e61161,global route,+15.1,n/a,0.0,-24.0,0,n/a,n/a,43.09,67022
reduced-12,2e61161,clock tree,+0.2,n/a,0.0,-2.2,n/a,n/a,n/a,48.27,n/a
reduced-12,2e61161,global route,+15.3,n/a,0.0,-21.4,1 gcell,n/a,n/a,48.27,65666
reduced-12,2e61161,detailed route (flow SDC on extraction),-5.9,n/a,-56.4,-23.0,1 gcell,0,n/a,48.27,n/a
base-15,2e61161,detailed route,n/a,n/a,n/a,n/a,0,0,n/a,43.09,n/a
base-16,9e3511b,ECO repair on its extraction,+5.3,n/a,0.0,+3.0,n/a,n/a,n/a,43.09,n/a
base-16,9e3511b,ECO reroute,n/a,n/a,n/a,n/a,0,0,n/a,43.09,n/a
base-16,9e3511b,sign-off,+3.1,n/a,0.0,+0.5,0,0,n/a,43.09,67752
reduced-13,1484f28,ECO repair on its extraction,+6.2,n/a,0.0,+3.0,n/a,n/a,n/a,48.27,n/a
reduced-13,1484f28,ECO reroute (killed for memory in pass 2 after 26166 markers in pass 1),n/a,n/a,n/a,n/a,0,n/a,n/a,48.27,n/a
reduced-13,1484f28,ECO reroute (started again),n/a,n/a,n/a,n/a,0,0,n/a,48.27,n/a
reduced-13,1484f28,sign-off,+0.6,n/a,0.0,+0.5,0,0,9713.1,48.27,65903
base-17,5c71bb9,ECO repair on its extraction,+5.3,n/a,0.0,+3.0,n/a,n/a,n/a,43.09,n/a
base-17,5c71bb9,ECO reroute,n/a,n/a,n/a,n/a,0,0,n/a,43.09,n/a
base-17,5c71bb9,sign-off,+2.7,n/a,0.0,-8.8,0,0,9890.9,43.09,67513
reduced-14,a5bd643,ECO repair on its extraction,+6.2,n/a,0.0,+3.0,n/a,n/a,n/a,48.27,n/a
reduced-14,a5bd643,ECO reroute,n/a,n/a,n/a,n/a,0,0,n/a,48.27,n/a
reduced-14,a5bd643,sign-off,+0.9,n/a,0.0,+0.8,0,0,9709.4,48.27,65887
base-18,f12b2a7,place,n/a,n/a,n/a,n/a,n/a,n/a,8116.4,43.02,56768
base-18,f12b2a7,tree,+5.8,n/a,0.0,+0.0,n/a,n/a,n/a,43.02,n/a
reduced-18,f12b2a7,tree,-16.4,n/a,-231.5,+0.0,n/a,n/a,n/a,48.18,n/a
reduced-18,f12b2a7,global route,-2.5,n/a,-2.5,-1.5,0,n/a,n/a,48.18,66116
base-18,f12b2a7,global route,-8.4,n/a,-8.4,-11.8,0,n/a,n/a,43.02,66854
base-18,f12b2a7,route,n/a,n/a,n/a,n/a,0,0,n/a,43.02,n/a
base-18,f12b2a7,sign-off,+5.4,n/a,0.0,-4.4,0,0,9875.7,43.02,67467
base-19,f3d1796,place,n/a,n/a,n/a,n/a,n/a,n/a,8116.4,43.02,n/a
base-19,f3d1796,tree,+5.8,n/a,0.0,+0.0,n/a,n/a,n/a,43.02,n/a
base-19,f3d1796,global route,-8.4,n/a,-8.4,-11.8,0,n/a,n/a,43.02,n/a
reduced-19,f3d1796,route,n/a,n/a,n/a,n/a,0,0,n/a,48.18,n/a
reduced-19,f3d1796,sign-off,+11.4,n/a,0.0,-20.0,0,0,10032.0,48.18,69154
base-19,f3d1796,route,n/a,n/a,n/a,n/a,0,0,n/a,43.02,n/a
base-20,a920e63,sign-off,+1.1,n/a,0.0,+2.8,0,0,10107.6,43.02,69739
reduced-20,6f990b5,sign-off,+10.5,n/a,0.0,-19.0,0,0,10028.2,48.18,69135
base-21,de4e586,tree,+1.9,n/a,0.0,-0.2,n/a,n/a,n/a,43.02,n/a
reduced-21,de4e586,tree,-16.4,n/a,-234.1,+0.0,n/a,n/a,n/a,48.18,n/a
reduced-21,de4e586,global route,+15.3,n/a,0.0,-2.1,0,n/a,n/a,48.18,n/a
base-21,de4e586,global route,+12.6,n/a,0.0,-28.4,1,n/a,n/a,43.02,n/a
reduced-21,de4e586,route,n/a,n/a,n/a,n/a,0,0,n/a,48.18,n/a
reduced-21,de4e586,eco,+1.8,n/a,n/a,-24.8,0,0,n/a,48.18,n/a
reduced-21,e160c83,routed hold,n/a,n/a,n/a,n/a,0,452,n/a,48.18,n/a
