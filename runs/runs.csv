run,commit,revision,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-d16,81e5ab9+,final,synthesis,-103.0,-942.6,,,,9836.0,depth 16; ideal clocks
synth-d18,81e5ab9+,final,synthesis,-38.9,,,,,10578.4,depth 18 chosen
synth-d18,81e5ab9+,base,synthesis,-20.1,,,,,9360.1,depth 18
place-1,81e5ab9+,final,placement,-296,-35449,,0,,,reset max_delay through the test bypass (constraints)
place-2,18b1428,final,placement,-67.3,-1229.3,,0,,,reset bound two cycles; ready_q cone and fill rotation remain
place-3,35b5d2f,final,placement,-18.6,-18.6,,0,,13465.8,registered head fields; replicated rotation; fill_ready split by accept
place-4,66da61d+region,final,placement,37.2,0,,0,,13465.8,read-ready registers beside the rd_req pins; utilization 47.07% at start
place-4,66da61d+region,base,placement,47.1,0,,0,,11916.0,same outline; utilization 41.78% at start
route-1,ddda1ba,final,route,-36.5,-36.5,4.5,0,0,15290.5,trial copy; port buffers; fill_valid into u_fill_gate ENA
final-1,7c73c0e,final,final,-61.0,-61.0,5.5,0,0,15400.0,21190 hold cells; skew 44.0/26.0 ps; fill_valid into u_fill_gate ENA
final-1,7c73c0e,base,final,-24.1,-24.1,1.4,0,0,13479.1,16748 hold cells; skew 31.6/24.3 ps; same gate path
final-2,0b3f747,final,final,-58.9,-58.9,3.0,0,0,15394.3,signoff slack: only fill_valid into u_fill_gate ENA -55.7 ps; electrical pass
final-2,0b3f747,base,final,25.4,0,3.9,0,0,13709.9,RTL 1020017 (registered gate enables); 18850 hold cells
route-2,0b3f747,final,global route,,,,84905,,,chains stitched by clock gate (101a61b): tree setup +3.5 ps and 2826 hold cells; route stopped with GRT-0116
route-2,0b3f747,base,global route,,,,,,,chains stitched by clock gate: tree setup +11.4 ps and 2901 hold cells; route stopped with GRT-0116
final-3,28280cb,final,final,19.3,0,9.9,0,0,14911,chains by nearest-neighbour walk with gate penalty; 11.6k hold cells; first whole sign-off stopped after structure and crossings misses
final-4,f58bc6c,final,final,18.9,0,6.9,0,0,14911,after reset-bypass and tie-off fixes; sign-off slack and electrical pass
final-4,f58bc6c,base,final,17.5,0,5.1,0,0,13278,same outline and pins
hold-1,f58bc6c,final,final,17.8,0,4.5,0,0,14886.7,trial on the frozen placement: route hold margin 5 ps; 11129 hold cells
hold-2,f58bc6c,final,final,13.7,0,4.4,0,0,14929.7,trial: clock nets on M4-M7; 11919 hold cells
hold-3,f58bc6c,final,final,2.0,0,0.3,0,0,14667.0,trial: no padding of ends that meet the hold margin; 7225 hold cells
hold-4,a238a05,final,final,15.8,0,3.5,0,0,14667.7,trial: the same with ECO margins 10 and 3 ps; 7237 hold cells; sign-off hold -2.2 ps at fill_data[1009] (SS)
final-5,7c1467a,final,final,15.6,0,3.5,0,0,14671.8,ECO port hold margin 20 ps; 7312 hold cells; sign-off slack setup 40.9 ps hold 2.5 ps
final-5,7c1467a,base,final,10.9,0,3.2,0,0,13053.0,setup measured again after ECO hold repair; 7493 hold cells; sign-off slack setup 9.7 ps hold 1.9 ps
split-1,f01c33f,final,final,17.6,0,3.3,0,0,14557.6,four gates a slice; route hold margin 10 and ECO 3 ps; 3571 hold cells (runs/clock_gate_split.rst)
split-2,f01c33f+,final,final,18.3,0,5.0,0,0,14424.4,trial: input stage's gate one tree level up; 2924 hold cells; the base then missed setup by 7.45 ps at the gate's enable; dropped
split-3,f01c33f+,final,final,1.5,0,6.1,0,0,14529.5,trial: hold margins 5 ps at route and 6 ps at the ECO; 3097 hold cells; rd_req_half padded into rd_req_ready
split-4,08b2e96,final,final,16.7,0,6.1,0,0,14529.3,kept: no port hold margin on inputs with a path to an output; 3095 hold cells
split-4,08b2e96,base,final,32.9,0,6.1,0,0,13176.6,kept flow on the base; 4890 hold cells (1907 at SRAM inputs)
split-5,08b2e96+,final,final,40.1,0,6.1,0,0,14561.6,trial: port hold margin from the tree stage on; 3329 hold cells; dropped
split-6,08b2e96+,final,cts,,,,,,,trial: tree skew bound 35 ps; 3055 hold cells at the tree stage against 2556; dropped
slew-1,9363803,final,final,16.7,0,6.1,0,0,14529.3,final stage mends 4 pins over 304 ps slew (2 drivers resized) after sign-off read 332 ps on an ECO hold cell's input
hold-m9,df5e246+,final,final,,0,9.1,0,0,14551.1,trial: ECO hold margin 9 ps on the router's extraction; sign-off hold 5.98 ps and setup 17.6 ps (--only slack;electrical); 692 ECO hold cells; dropped
hold-m9,df5e246+,base,final,,0,9.1,0,0,13199.6,trial: same; sign-off hold 2.30 ps on an SRAM input (flow 9.0 ps); 629 ECO hold cells; dropped
extract-1,3dca3e0,final,final,12.5,0,6.1,0,0,14532.8,kept: stages extract with OpenROAD's extractor as sign-off does; sign-off hold 6.06 ps and setup 7.2 ps (--only slack;electrical); 3159 hold cells
extract-1,3dca3e0,base,final,32.1,0,6.0,0,0,13180.2,kept: same; sign-off hold 6.06 ps and setup 30.4 ps; 4957 hold cells; bank local skew 39.4 ps
refs-1,b6b7a33+,final,final,44.9,0,6.1,0,0,14363.9,kept: each corner's budget reference register picked as sign-off picks it; port hold margin 20 -> 1 ps; sign-off setup 45.7 ps and hold 6.11 ps (--only slack;electrical); 2718 hold cells; read-back within 3.0 ps
refs-1,b6b7a33+,base,final,20.5,0,6.1,0,0,12847.6,kept: same; flow setup is the rd_req_half feedthrough; sign-off setup 81.7 ps and hold 6.02 ps; 4062 hold cells; read-back within 2.9 ps after port buffers at 65 pins with distant loads
rel-1.0.1,5e03347,final,final,41.0,0,6.1,0,0,14465.9,release run: make signoff exit 0 (8 of 8 parts); SIGNOFF PASS with setup 44.1 ps and hold 6.09 ps; 3271 hold cells; read-back within 2.6 ps; 7887 s
rel-1.0.1,5e03347,base,final,31.7,0,6.1,0,0,12963.0,release run: same; SIGNOFF PASS with setup 46.0 ps and hold 6.06 ps; 4132 hold cells; read-back within 2.4 ps
eco1-t2,969b99a,final_eco1,final,-0.4,-0.4,6.1,0,0,,ECO trial 2: new logic at synthesis sizes; released repair left the count's carry chain 0.35 ps short; frozen 5 of 5 with 371 cells added and 884 nets rerouted
eco1-t5,969b99a+,final_eco1,final,43.5,0,6.1,0,0,,ECO trial 5: setup repair of the new logic before routing; skew own check failed (166.9 ps at SS; two buffers below the new gate)
eco1-t7,08a85a9,final_eco1,final,40.4,0,6.1,0,0,,ECO trial 7: registers beside their counterparts; 351 cells added; skew 37.7 ps at SS; floorplan passed
rel-1.1,4e981ab,final_eco1,final,40.4,0,6.1,0,0,,release run of 1.1 stopped before its sign-off runs ended; sign-off slack passed (setup 43.8 ps and hold 6.09 ps); own checks 7 of 7; read-back within 2.8 ps
spares-1,d4a8fc3,final,final,43.33,0,6.01,0,0,14530.0,spare stage trial: 53 clusters and 689 cells; every site within 22.8 um of a cluster; frozen 7 of 7 with cells_added 689 and nets_rerouted 273 (partial sign-off)
eco1-spares,d4a8fc3,final_eco1,final,42.21,0,6.11,0,0,14585.5,ECO 1 unchanged on the final with spare cells: 347 cells by its stage and 8 by its repair; longest chain 685
eco2-t1,010f6a7-,final_eco2,final,-373.0,-1020.9,6.11,0,0,14585.5,ECO 2 trial 1: nearest free spare per gate; 36 spares; the decode missed setup by 373 ps behind loaded delay-cell port buffers
eco2-t2,010f6a7-,final_eco2,final,-104.85,-104.85,6.11,0,0,14585.5,ECO 2 trial 2: moves and swaps by bounding boxes that span the released pins; 35 spares
eco2-t3,010f6a7,final_eco2,final,40.84,0,6.11,0,0,14585.5,ECO 2 trial 3: nearest released pin and depth-squared weights; 35 spares and 71 nets; partial sign-off: cells 0 0 0 0; 154 nets rerouted; setup 43.6 ps and hold 6.10 ps; mask list M2 to M7 and V1 to V6
mend-t1-base,698c7f0+,base,final,39.98,0,3.47,0,0,,RTL mends and clear arcs in the flow; hold of fill_data[644] 4.26 ps after the ECO's one round
mend-t1-final,698c7f0+,final,final,17.80,0,5.51,0,0,,rd_req_half to rd_req_ready behind a BUFx2 output buffer above the 10 ps ECO margin
mend-t1-eco1,698c7f0+,final_eco1,final,13.60,0,6.04,0,0,,ECO 1's load on fill_valid's clock-gate path
mend-t1-eco2,698c7f0+,final_eco2,final,-243.83,-389.56,6.04,0,0,,seven weak spares in five clusters between ahb_haddr[3] and ERROR[2]; the longest-chain assignment on this database gave +33.5 and +30.0 ps at the two failing ends
mend-t2-base,f3f2077,base,final,40.89,0,5.98,0,0,,ECO margin 25 ps and a second round (0 cells, 2 nets); reset check 602.7/367.3 ps at SS
mend-t2-final,f3f2077,final,final,30.67,0,5.51,0,0,,one ECO round of 67 cells; spare stage as before; reset check 546.5/355.2 ps
mend-t2-eco1,f3f2077,final_eco1,final,26.37,0,6.00,0,0,,343 stage cells and 61 repair cells; reset check 515.7/352.5 ps
mend-t2-eco2,f3f2077,final_eco2,final,30.07,0,6.01,0,0,,37 spares and 75 nets; new paths at least 30.1 ps; reset check 512.2/320.6 ps; pins equal the base's
rel3-base,62e4eba,base,final,40.89,0,5.98,0,0,,third release run of 1.2; layout equal to the second run's at 9b54469 (reset check 602.7/367.3 ps there)
rel3-final,62e4eba,final,final,25.78,0,5.46,0,0,,689 spare cells in 53 clusters; fill_valid port buffer put back by the tree stage; reset check 580.2/357.2 ps at SS
rel3-eco1,62e4eba,final_eco1,final,27.15,0,6.16,0,0,,344 stage cells; 1 released cell shifted by repair put back; reset check 549.0/356.9 ps
rel3-eco2,62e4eba,final_eco2,final,27.24,0,6.16,0,0,,46 spares (9 of them drive buffers) and 85 nets; changed nets' worst slew 290.6 ps; reset check 549.0/313.5 ps
