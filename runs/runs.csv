run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
top-place-1,tcam_top,place,-156.1,-660.2,,,,,,"new synthesis and partition abstract, no setup repair: scan ports 700 um from their chain ends, partition input setup"
top-place-2,tcam_top,place,-62.6,-245.9,,0,,2601.2,15909,"chains start and end at their ports, setup repair with 36 ps margin: only u_partN/wr_target[2] fails (partition setup 800.6 ps); top's own ends +78.6"
top-cts-1,tcam_top,cts,-125.4,-911.1,5.4,,,3122.8,21576,"on the placed partition's abstract, whose clock pin is 962 fF unbuffered: latency 642-673 ps slow, partition inputs fail"
top-route-1,tcam_top,route,-99.4,-590.5,11.4,0,0,3577.7,26416,"extracted, on the abstract: partition inputs, key and header ports (port OCV on 600 ps of latency against hold buffers); top's own worst -20.1"
top-route-2,tcam_top,route,-126.7,-979.5,12.4,0,0,3409.1,25271,"extracted, on the abstract, with a buffer at every port: top's own ends +3.9 (hdr_in), 16 partition input ends fail; 7874 hold buffers"
part-place-1,tcam_part,place,-198.0,-7502.9,,0,,2011.7,15252,"first synthesis, repair_design only: reset input gates all memory enables, shared P0 select drives 32 memories"
part-place-2,tcam_part,place,-67.5,-692.9,,,,3365.4,28016,"per-memory P0 registers and writes decoded in the top: 13 ends from the wr_sel and key_valid inputs, no setup repair yet"
part-cts-1,tcam_part,cts,-1515.8,-529224.9,-1548.8,,,4515.5,41346,"memories taken off the tree and hung on the nearest ungated leaf: leaves up to 356 um away, memory clocks up to 2367 ps, 8358 hold buffers"
part-cts-2,tcam_part,cts,-241.6,-11034.4,10.2,,,3729.3,31221,"memories as tree sinks, inner-corner region kept: buffers pushed out of the region, 1089 clock pins over 60 ps at typical (worst 160 ps)"
part-cts-3,tcam_part,cts,63.7,0,10.3,,,3456.5,28527,"region dropped before the tree: tree skew 19.5 ps, latency 358-377 ps, worst clock pin slew 34 ps at typical, 386 hold buffers"
part-route-1,tcam_part,route,,,,0,171,,,"no layer adjustments: detailed route stalled at 171 to 455 markers, M6 shorts at the mouth of channel 3, stopped after 29 minutes"
part-route-2,tcam_part,route,-3.7,-3.7,3.7,0,40,3952.3,29785,"adjustments M2-M3 0.3, M4-M6 0.2: detailed route 8.6 min; the 40 markers are M1-M4 spacing between macros 14 nm apart (floorplan)"
part-place-x1,tcam_part,place,-194.7,-8289.9,,,,3529.6,31121,"trial: channel-end registers held at the southern end of channels 1 and 2; predicted first-route markers 46330 against 45865, not adopted"
part-route-3,tcam_part,route,,,,4534/4144,,3358.1,26681,"netlist of b724dd2, adjustments 0.3/0.2 and 0.2/0.15: global route fails in channel 2 row 3, where synthesis's AND trees of channel 2 gather 12 x 242 memory outputs"
part-place-x2,tcam_part,place,-246.4,-26163.9,,,,,,"trial: each memory's own registers held to an 8 um strip beside its pins; worst predicted cell 7432 markers against 3609, not adopted"
part-route-4,tcam_part,route,47.9,0,2.2,0,40,3509.0,27458,"netlist of b724dd2, adjustments M2-M3 0.15, M4-M6 0.1: detailed route 2.6 min, only the 40 floorplan markers; extracted hold +2.2 ps"
top-final-1,tcam_top,final,78.0,0,12.5,0,0,,,"routed partition views, RTL with partition writes decoded in the top: flow clean; sign-off hold -10.0 ps at FF on 156 hdr_in ends"
top-place-3,tcam_top,place,90.1,0,,,,2657.9,16647,"routed partition views and the current RTL: every end met with B0's margin"
top-cts-2,tcam_top,cts,31.9,0,2.5,,,3158.8,22164,"port registers repaired for hold with 30 ps uncertainty: latency 486-511 ps slow, partitions' registers 532 ps"
top-route-3,tcam_top,route,37.3,0,10.1,0,0,3483.7,24218,"extracted: two rounds of repair on extracted wires, no router violation"
top-final-2,tcam_top,final,36.9,0,10.1,0,0,3483.7,24218,"194831 fillers; sign-off slack, electrical and clocks pass: setup +57.7 ps, hold +9.5 ps, latency 506 ps, skew 44 ps, port skew 23 ps, clock slew 47.8 ps"
part-final-1,tcam_part,final,59.8,0,1.8,0,40,3512.9,27518,"b724dd2, repair on extracted wires with margins 36/10 ps; sign-off timing groups pass (figures are sign-off's): skew 35.6 ps, latency 338.5 ps, port skew 27.3 ps, clock slew 34.9 ps"
top-final-3,tcam_top,final,22.2,0,10.2,0,0,3421.7,25523,"same scripts on the partition's part-final-1 views: sign-off slack, electrical and clocks pass, setup +29.3 ps at hdr_in (under B0's 36 ps), hold +9.9 ps, latency 511 ps, skew 36.6 ps, port skew 19.1 ps"
top-place-4,tcam_top,place,113.1,0,,,,2770.8,16841,"on the part-final-1 views (build of top-final-3)"
top-cts-3,tcam_top,cts,9.2,0,4.8,,,3128.2,21988,"on placement estimates; latency 545-564 ps slow, partitions' registers 569 ps"
top-route-4,tcam_top,route,22.2,0,10.2,0,0,3421.7,25523,"extracted; only the header inputs under B0's 36 ps"
part-final-2,tcam_part,final,57.0,0,10.6,0,0,3552.4,27834,"hold margin 20 ps; whole sign-off (figures are sign-off's): layout, timing, equivalence, drc and lvs pass; bench-based checks fail on the configuration's missing fakeram_256x64 entry; router's own count 40 (macro gap)"
synth-1,tcam_part,synth,,,,,,,7919,"RULES 512 (448: 7,156; 384: 6,363); planned 20,000, RULES stays 512"
synth-1,tcam_top,synth,,,,,,,9129,"top's own logic against 12,000 planned"
part-signoff-2,tcam_part,signoff,57.0,0,10.6,0,0,3552.4,27834,"bench-based checks rerun: all pass but gatesim (RTL assertions from a random start); IR 0.65%, power 176 mW, coverage 100%"
part-signoff-3,tcam_part,signoff,57.0,0,10.6,0,0,3552.4,27834,"frozen RTL (byte-equal netlists), assertions safe from a random start: SIGNOFF PASS, gate-level 24 of 24; IR 0.65%, power 176 mW"
top-signoff-1,tcam_top,signoff,29.3,0,9.9,0,0,3421.7,25523,"first whole sign-off of top-final-3: 28 pass; crossings (write crossing unlisted) and IR drop (6.58% VDD, partitions' current drawn at their straps' centres) fail"
part-final-3,tcam_part,final,57.0,0,10.6,0,0,3552.4,27833,"final stage again: the tie cell left without a load by the scan stitching removed; LEF straps in 16 segments"
top-final-4,tcam_top,final,35.4,0,10.2,0,0,,,"M8 and M9 straps at 5 um (1.5 um wide); on the part-final-3 views; router clean; hand drop analysis 1.29%"
part-signoff-4,tcam_part,signoff,57.0,0,10.6,0,0,3552.4,27833,"part-final-3 (tie cell removed): SIGNOFF PASS; mutants 29 of 30 and 19 of 20; flat timing with top-final-5 passes (setup +34.1 ps, hold +11.1 ps)"
top-final-5,tcam_top,final,25.8,0,11.6,0,0,,25877,"ports buffered again after each repair (two after placement): every input on one buffer; router clean"
top-signoff-3,tcam_top,signoff,36.0,0,11.0,0,0,3510.3,25877,"top-final-5: 29 pass; levels fails (started before the partition run ended; passes alone); power and IR read without the partitions"
part-route-5,tcam_part,route,41.8,0,20.0,0,0,,,"back-to-back memory columns 122 nm apart (M4 wide-metal spacing from the LEF): router markers 40 -> 0; congested gcells 140 and 254 before and after repair (94 and 120 before the change), all cleared by the detailed router"
top-final-6,tcam_top,final,40.6,0,10.6,0,0,,,"on the part-route-5 layout's views; router clean"
b0-base-1,tcam_part,signoff,16.2,0,14.8,,,,28611,"A0's part-route-5 database timed by sign-off at 833.3 ps (timing group only): passes; one end under 20 ps (memory write data)"
b0-base-1,tcam_top,signoff,4.8,0,10.4,,,,25580,"A0's top-final-6 database on A0 partition views, sign-off timing at 833.3 ps: passes; 235 port ends under 20 ps (hdr_in, key_data); flat timing +15.8 / +10.4 ps"
part-signoff-5,tcam_part,signoff,52.4,0,14.8,0,0,3588.5,28611,"clean make signoff of 3d870de: SIGNOFF PASS; power 176.2 mW, IR 0.65%; mutants 29 of 30 and 19 of 20; coverage 100%"
top-signoff-4,tcam_top,signoff,41.0,0,10.4,0,0,3459.8,25580,"clean make signoff of 3d870de: 29 passed; levels failed only on the stale pending row; power 764.4 mW with 176.2 mW per partition, IR passes; mutants 28 of 30 and 20 of 20"
b0-round-1,tcam_part,eco,32.2,0,14.8,0,0,,28611,"4 Vt swaps (0.014%); sign-off timing, frozen and goals pass at 833.3 ps (--only); equal to A0 register by register"
b0-round-1,tcam_top,eco,15.9,0,10.4,0,0,,25580,"242 Vt swaps on port paths (0.95%); sign-off timing and frozen pass at 833.3 ps (--only); flat +31.3 / +10.4 ps; equal to A0 register by register"
top-signoff-5,tcam_top,signoff,41.0,0,10.4,0,0,3459.8,25580,"top-signoff-4 repeated on the clean build without the stale pending row: SIGNOFF PASS; power 764.4 mW with 176.2 mW per partition, IR 1.33%; mutants 28 of 30 and 20 of 20"
bench-build-1,tcam_top,bench,,,,,,,,"bench build: pure functions out of line, C++ of the bench module 22.1 MB -> 3.5 MB; --only bench,coverage passes in 2 min 53 s"
part-signoff-6,tcam_part,signoff,52.4,0,14.8,0,0,3588.5,28611,"clean make signoff of 2204576, release run (--release): SIGNOFF PASS, record 18 of 18; power 176.2 mW, IR 0.65%; mutants 29 of 30 and 19 of 20; 49 min (same in the run of 9bee4f0)"
top-signoff-6,tcam_top,signoff,41.0,0,10.4,0,0,3459.8,25580,"clean make signoff of 2204576, release run (--release): SIGNOFF PASS, record 19 of 19; power 764.4 mW with 176.2 mW per partition, IR 1.33%; mutants 28 of 30 and 20 of 20; 46 min (same in the run of 9bee4f0)"
part-b0-signoff-1,tcam_part,signoff,32.2,0,14.8,0,0,3588.5,28611,"clean make signoff of 2204576, first whole run of tcam_part.b0 at 833.3 ps (--record): SIGNOFF PASS; 4 Vt swaps (0.014%); power 180.9 mW, IR 0.68%; frozen 6 of 6"
top-b0-signoff-1,tcam_top,signoff,15.9,0,10.4,0,0,3459.8,25580,"clean make signoff of 2204576, first whole run of tcam_top.b0 at 833.3 ps (--record): SIGNOFF PASS; 242 Vt swaps (0.95%); power 785.2 mW with 180.9 mW per partition, IR 1.39%; levels finds part-b0-signoff-1"
part-signoff-7,tcam_part,signoff,52.4,0,14.8,0,0,3588.5,28611,"release-1: clean make signoff of a088109, release run (--release): SIGNOFF PASS, record 18 of 18; figures and input hashes equal to part-signoff-6"
top-signoff-7,tcam_top,signoff,41.0,0,10.4,0,0,3459.8,25580,"release-1: clean make signoff of a088109, release run (--release): SIGNOFF PASS, record 19 of 19; figures and input hashes equal to top-signoff-6"
part-b0-signoff-2,tcam_part,signoff,32.2,0,14.8,0,0,3588.5,28611,"release-1: clean make signoff of a088109, first release run of tcam_part.b0 at 833.3 ps: SIGNOFF PASS, record 19 of 19, frozen 6 of 6, eco_changed_pct 0.014"
top-b0-signoff-2,tcam_top,signoff,15.9,0,10.4,0,0,3459.8,25580,"release-1: clean make signoff of a088109, first release run of tcam_top.b0 at 833.3 ps: SIGNOFF PASS, record 20 of 20, frozen 6 of 6, eco_changed_pct 0.95"
c0-base-1,tcam_part,signoff,-1.1,,14.8,,,,28611,"B0's final partition at 800.0 ps, sign-off timing group alone: 1 of 14210 ends misses (ram_sel_q to wd_in)"
c0-base-1,tcam_top,signoff,-17.4,-5626,10.4,,,,25580,"B0's final top on B0's partition views at 800.0 ps, sign-off timing group alone: 510 of 11268 ends miss (hdr_in, key_data); partition view's minimum period 812.3 ps"
schedule-1,all,signoff,,,,,,,,"clean make signoff of 043f8ee with A0 and B0 --release: every round done 59 min after the start, A0 and B0 DEFs byte-equal to release-1, C0's to c0-round-1; four whole runs side by side ran out of memory, two killed; stopped"
part-c0-signoff-1,tcam_part,signoff,41.6,0,14.8,0,0,3588.5,28611,"first whole run of tcam_part.c0 at 800.0 ps (--record) on the databases of c0-round-1: SIGNOFF PASS, frozen 6 of 6, eco_changed_pct 0.021, IR 0.708%"
c0-round-1,tcam_part,eco,41.6,0,14.8,0,0,,28611,"2 RVT to LVT swaps on the memory write path; 6 changed from A0 (0.021%); equal to A0 register by register"
part-signoff-8,tcam_part,signoff,52.4,0,14.8,0,0,3588.5,28611,"release-2: clean make signoff of d1947f6, release run (--release): SIGNOFF PASS, record 18 of 18; figures equal to part-signoff-7"
top-signoff-8,tcam_top,signoff,41.0,0,10.4,0,0,3459.8,25580,"release-2: release run (--release): SIGNOFF PASS, record 19 of 19; figures equal to top-signoff-7"
part-b0-signoff-3,tcam_part,signoff,32.2,0,14.8,0,0,3588.5,28611,"release-2: release run of tcam_part.b0 (--release): SIGNOFF PASS, record 19 of 19, frozen 6 of 6, eco_changed_pct 0.014"
part-c0-signoff-2,tcam_part,signoff,41.6,0,14.8,0,0,3588.5,28611,"release-2: record run of tcam_part.c0 (--record): SIGNOFF PASS, frozen 6 of 6, goals 4 of 4, eco_changed_pct 0.021; record equal to part-c0-signoff-1's"
part-c0-signoff-3,tcam_part,signoff,41.6,0,14.8,0,0,3588.5,28611,"release-2: first release run of tcam_part.c0 (--release) on the clean build: SIGNOFF PASS, record 19 of 19, frozen 6 of 6, goals 4 of 4"
top-c0-signoff-x1,tcam_top,signoff,,,,,,,25580,"release-2: record run of tcam_top.c0 in the make, spoiled: drc and lvs could not read the GDS that a second make rewrote with the same bytes; stopped at 06:34"
top-c0-signoff-1,tcam_top,signoff,5.9,0,10.4,0,0,3459.8,25580,"release-2: first whole run of tcam_top.c0 at 800.0 ps (--record), outside the make on the clean build: SIGNOFF PASS, frozen 6 of 6, levels 1 of 1, goals 8 of 8, eco_changed_pct 4.31, IR 1.49% (VSS)"
c0-round-1,tcam_top,eco,5.9,0,10.4,0,0,,25580,"901 swaps to SLVT on hdr_in and key_data paths; 1102 changed from A0 (4.31%), SLVT 17.5%; equal to A0 register by register; flat +21.3 / +10.4 ps"
top-c0-signoff-2,tcam_top,signoff,5.9,0,10.4,0,0,3459.8,25580,"release-2: release run of tcam_top.c0 (--release) on the clean build, after its record was committed: SIGNOFF PASS, record 20 of 20, frozen 6 of 6, levels 1 of 1, goals 8 of 8; all six configurations of release 1.1 released"
c0-step2-trial,tcam_top,eco,2.4,0,10.6,0,0,,25580,"step 2 of the top C0 round alone (ECO_SETUP_TARGET=-100) on release-2's build, scratch folder: first try stopped on ::round unset in the route hook (fixed); second: layout tool setup +2.4 ps, 0 router violations, 1834 changed from A0 (7.17%), stopped by the budget check; not signed off"
c0-step2-trial-part,tcam_part,eco,26.6,0,20.0,0,0,,28611,"step 2 of the partition C0 round alone (ECO_SETUP_TARGET=-100) on release-2's build, scratch folder: 3 cells resized, routed with 0 router violations, layout tool setup +26.6 ps, hold +20.0 ps, 7 changed from A0 (0.02%); not signed off"
b1-round-1,tcam_part,eco,21.0,0,20.0,0,0,,28941,"B1 round on B0's partition: 330 spare cells (33 clusters) in free sites, no start cell moved, router 125 -> 0 violations, no repair needed; layout tool's own extraction; equal to A0 register by register"
b1-round-1,tcam_top,eco,11.8,0,10.6,0,0,,25895,"B1 round on B0's top: partition enable by netlist edits (35 cells, 10 scan flops into chain 3) and 280 spare cells (28 clusters); router 29 -> 0; layout tool's own extraction (ports read low); equal to B1's synthesis register by register"
part-b1-signoff-1,tcam_part,signoff,32.2,0,14.8,0,0,3629.9,28941,"first whole run of tcam_part.b1 at 833.3 ps (--record) on release-2's build with the B1 rounds: SIGNOFF PASS, frozen 8 of 8 (spares excepted), goals 4 of 4, eco_changed_pct 1.17, IR 0.68%"
top-b1-signoff-1,tcam_top,signoff,15.9,0,10.4,0,0,3500.9,25895,"first whole run of tcam_top.b1 at 833.3 ps (--record) after the gate naming fix: SIGNOFF PASS, frozen 5 of 5, levels 1 of 1, goals 8 of 8, faults 11 of 11, changed from B0 1.23%, IR 1.39%"
build-lock-1,,make,,,,,,,,"second make in a build folder in use: stopped before reading any rule, naming the first; a make right after another stopped on the ended make's lock until the lock waited 5 s for it"
b1-own-1,,checks,31.6,0,10.4,,,,,"B1's own checks on release-2's build with B1 round 1: equivalence (top with B1's synthesis, partition with A0), four-state on B1 and its bad case, scan shift of both levels (chain 3: 623 flops), flat timing at 833.3 ps (after spares were counted apart), targets, layout comparison with A0: all passed"
release-3,tcam_part,signoff,32.2,0,14.8,0,0,3629.9,28941,"release-3 (clean run of 5e35920, REVISIONS=b1): A0 and B0 byte-equal to release-2, B1 byte-equal to b1-round-1; tcam_part.b1 --release SIGNOFF PASS, record 19 of 19; B1 synthesis written outside the make (rule mended); top's release run not ended when recorded"
release-3,tcam_top,signoff,15.9,0,10.4,0,0,3500.9,25895,"release-3: tcam_top.b1 --release SIGNOFF PASS, record 20 of 20, faults 11 of 11; own-b1 status 0; make signoff ended 0 after 2 h 32 min; C0 rebuilt byte-equal to release-2"
scan-link-hold-1,tcam_part,checks,,,19.7,,,,,"release-3's A0 partition with the shift constraints of 92e3d12: 15 scan links from holding registers into masks, all 15 under the write-data exception (hold read about 10 ns late); timed as one cycle, worst 19.7 ps at FF (hold0_q[220] to mask_b_q[171]) and 59.4 ps at SS"
part-route-6,tcam_part,route,,,,13760,,,,"A0 flow with the mended exception alone: placement took another course, GRT-0116 with 19% of the die over capacity, up to 147%, 13,760 tracks over 115%, 10 gcell edges short; not adopted"
part-route-7,tcam_part,route,,,,14479,,,,"as part-route-6 with every path into a scan input bounded by one shift period: GRT-0116, 19%, up to 146%, 14,479 tracks over 115%, 11 edges short; not adopted (A0_LAYOUT keeps the released layout)"
part-signoff-9,tcam_part,signoff,52.4,0,14.8,0,0,3588.5,28611,"--release of the mended constraints on the rebuilt A0 partition, byte-equal to release-3's: every check passed but record (excepted_endpoints 34,816 against 34,876)"
part-b0-signoff-4,tcam_part,signoff,32.2,0,14.8,0,0,3588.5,28611,"--release of the mended constraints on the B0 partition: every check passed but record (excepted_endpoints 34,816 against 34,876)"
part-signoff-10,tcam_part,signoff,52.4,0,14.8,0,0,3588.5,28611,"a1002f2, empty build, databases byte-equal to release-3's: --record SIGNOFF PASS, excepted_endpoints 34,816, other figures as recorded"
part-b0-signoff-5,tcam_part,signoff,32.2,0,14.8,0,0,3588.5,28611,"a1002f2, same build: --record SIGNOFF PASS, excepted_endpoints 34,816, eco_changed_pct 0.014"
part-c0-signoff-4,tcam_part,signoff,41.6,0,14.8,0,0,3588.5,28611,"a1002f2, same build: --record SIGNOFF PASS, excepted_endpoints 34,816, eco_changed_pct 0.021"
part-b1-signoff-2,tcam_part,signoff,32.2,0,14.8,0,0,3629.9,28941,"a1002f2, same build: --record SIGNOFF PASS, excepted_endpoints 34,816, eco_changed_pct 1.17"
scan-link-hold-2,,checks,21.3,0,10.4,,,,,"a1002f2, each revision's sign-off extraction (tops from --only parasitics): 15 links, none under an exception, 19.7 ps at FF and 59.4 ps at SS at A0, B0, C0 and B1; flat timing passed in both modes at SS and FF (worst func setup 21.3 ps at C0)"
part-signoff-11,tcam_part,signoff,52.4,0,14.8,0,0,3588.5,28611,"a1002f2 build, --release against the new record: SIGNOFF PASS, record 18 of 18"
part-b0-signoff-6,tcam_part,signoff,32.2,0,14.8,0,0,3588.5,28611,"a1002f2 build, --release: SIGNOFF PASS, record 19 of 19, frozen 6 of 6, goals 4 of 4"
part-c0-signoff-5,tcam_part,signoff,41.6,0,14.8,0,0,3588.5,28611,"a1002f2 build, --release: SIGNOFF PASS, record 19 of 19, frozen 6 of 6, goals 4 of 4"
part-b1-signoff-3,tcam_part,signoff,32.2,0,14.8,0,0,3629.9,28941,"a1002f2 build, --release: SIGNOFF PASS, record 19 of 19, frozen 8 of 8, goals 4 of 4"
part-signoff-12,tcam_part,signoff,52.4,0,14.8,0,0,3588.5,28611,"make-signoff-1 (clean make signoff of 65ce7d1, default revisions, --record): SIGNOFF PASS, goals 2 of 2; figures equal to the record"
top-signoff-9,tcam_top,signoff,41.0,0,10.4,0,0,3459.8,25580,"make-signoff-1: SIGNOFF PASS, rebuilt 2 of 2, levels, goals 6 of 6; figures equal to the record"
part-b0-signoff-7,tcam_part,signoff,32.2,0,14.8,0,0,3588.5,28611,"make-signoff-1: SIGNOFF PASS, frozen 6 of 6, goals 4 of 4, eco_changed_pct 0.014"
top-b0-signoff-4,tcam_top,signoff,15.9,0,10.4,0,0,3459.8,25580,"make-signoff-1: SIGNOFF PASS, frozen 6 of 6, levels, goals 8 of 8, eco_changed_pct 0.95"
part-c0-signoff-6,tcam_part,signoff,41.6,0,14.8,0,0,3588.5,28611,"make-signoff-1: SIGNOFF PASS, frozen 6 of 6, goals 4 of 4, eco_changed_pct 0.021"
top-c0-signoff-3,tcam_top,signoff,5.9,0,10.4,0,0,3459.8,25580,"make-signoff-1: SIGNOFF PASS, frozen 6 of 6, levels, goals 8 of 8, eco_changed_pct 4.31, IR 1.49%"
part-b1-signoff-4,tcam_part,signoff,32.2,0,14.8,0,0,3629.9,28941,"make-signoff-1: SIGNOFF PASS, frozen 8 of 8, goals 4 of 4, eco_changed_pct 1.17"
top-b1-signoff-2,tcam_top,signoff,15.9,0,10.4,0,0,3500.9,25895,"make-signoff-1: SIGNOFF PASS, frozen 5 of 5, levels, goals, faults 11 of 11, b1_changed_pct 1.23; own checks of every revision passed and the make ended with status 0"
