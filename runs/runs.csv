run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
top-place-1,tcam_top,place,-156.1,-660.2,,,,,,"new synthesis and partition abstract, no setup repair: scan ports 700 um from their chain ends, partition input setup"
top-place-2,tcam_top,place,-62.6,-245.9,,0,,2601.2,15909,"chains start and end at their ports, setup repair with 36 ps margin: only u_partN/wr_target[2] fails (partition setup 800.6 ps); top's own ends +78.6"
top-cts-1,tcam_top,cts,-125.4,-911.1,5.4,,,3122.8,21576,"on the placed partition's abstract, whose clock pin is 962 fF unbuffered: latency 642-673 ps slow, partition inputs fail"
top-route-1,tcam_top,route,-99.4,-590.5,11.4,0,0,3577.7,26416,"extracted, on the abstract: partition inputs, key and header ports (port OCV on 600 ps of latency against hold buffers); top's own worst -20.1"
top-route-2,tcam_top,route,-126.7,-979.5,12.4,0,0,3409.1,25271,"extracted, on the abstract, with a buffer at every port: top's own ends +3.9 (hdr_in), 16 partition input ends fail; 7874 hold buffers"
part-place-1,tcam_part,place,-198.0,-7502.9,,0,,2011.7,15252,"first synthesis, repair_design only: reset input gates all memory enables, shared P0 select drives 32 memories"
part-place-2,tcam_part,place,-67.5,-692.9,,,,3365.4,28016,"per-memory P0 registers and writes decoded in the top: 13 ends from the wr_sel and key_valid inputs, no setup repair yet"
