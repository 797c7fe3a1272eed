run,commit,revision,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-d16,81e5ab9+,final,synthesis,-103.0,-942.6,,,,9836.0,depth 16; ideal clocks
synth-d18,81e5ab9+,final,synthesis,-38.9,,,,,10578.4,depth 18 chosen
synth-d18,81e5ab9+,base,synthesis,-20.1,,,,,9360.1,depth 18
place-1,81e5ab9+,final,placement,-296,-35449,,0,,,reset max_delay through the test bypass (constraints)
place-2,18b1428,final,placement,-67.3,-1229.3,,0,,,reset bound two cycles; ready_q cone and fill rotation remain
