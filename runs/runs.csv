run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_note
001,acq_cluster,synth,,,,,,463077,first synthesis at TAPS 16 (scan flops counted); 0.698 mm2 of cells at TAPS 32
001,acq_top,synth,,,,,,658647,first synthesis with the clusters as black boxes
002,acq_cluster,place,0.517,0.000,-0.681,,,482529,placed at TAPS 16 with ideal clocks; hold before the tree
002,acq_top,place,1.327,0.000,-0.124,,,688324,placed on the 6.696 mm2 L with the placed cluster views
003,acq_cluster,cts,0.098,0.000,0.065,,,505423,tree with early SRAM branches; repair at slow and fast corners
003,acq_cluster,route,0.336,0.000,0.083,0,0,506679,routed and extracted; port buffers and input diodes
003,acq_cluster,final,0.445,0.000,0.095,0,0,506679,filled and streamed; short sign-off passes slack electrical clocks
004,acq_top,route,-3.709,-37.224,0.059,0,67,716866,spine 28 rows; global-route repair chained the core reset into 63 stages
004,acq_top,route,-0.466,-0.466,0.091,0,67,713420,no repair_design on global routes; rising pins under the top region
004,acq_top,final,0.049,0.000,0.066,0,67,713932,extracted ECO rounds; short sign-off fails slack and port buffers
005,acq_top,flat,-0.511,,-0.198,,,,flat across both levels: every cluster port meets setup budget and flat slack; input hold budget short at fast
006,acq_cluster,signoff,0.445,0.000,0.095,0,0,506679,whole sign-off: 27 checks pass; mutants fails with no mutant on; 10.9 mW; 0.15% drop
007,acq_top,bench,,,,,,,running code offset and multi-window jobs; bench in five runs of 8.85 M cycles; mutant bench passes with no mutant on
008,acq_top,final,0.335,0.000,0.059,0,67,,top_a: LEF via resistance and test-clock hold margin; sign-off fails 3 capacitance limits
008,acq_top,final,-0.372,,0.101,0,67,729456,top_b: capacitance margin at placement; sign-off setup misses on the far job sender
008,acq_top,final,0.281,0.000,0.066,0,67,725341,top_e: scaled extraction, ECO setup margin 0.5 ns, port diodes; sign-off slack electrical antenna pass
009,acq_cluster,final,0.416,0.000,0.037,0,0,506871,frozen RTL; hold and reset budgets moved; short sign-off passes
009,acq_top,flat,-0.186,,0.066,,,,flat on top_e: func met; shift and capture miss on u_cluster_3 reset; 11 minimum budgets missed
010,acq_top,flat,0.281,,0.066,,,,flat in every mode: setup and hold met; 9 cluster outputs miss the 0.0 ns minimum budget by up to 0.155 ns at slow
010,acq_cluster,signoff,0.416,0.000,0.037,0,0,506871,whole sign-off PASS on the final layout: 28 checks; mutants 27 of 30; 10.67 mW; 0.081% drop
010,acq_top,signoff,0.281,0.000,0.066,0,0,726260,whole sign-off OPEN: 28 checks pass incl. drc lvs levels; open mutants 22 of 30 and the throughput goal; 93.48 mW
011,acq_top,final,0.138,0.000,0.269,,67,728286,tree balances each cluster against its port registers; 84 inputs padded; sign-off slack +0.213 / +0.042
011,acq_top,flat,0.212,,0.013,,,,flat in every mode: every cluster port within budget in all four instances; clusters within 0.040 ns of the port registers
012,acq_cluster,signoff,0.416,0.000,0.037,,0,506871,release run on a clean clone of 3de8557: SIGNOFF PASS at the release bars (30 checks); mutants 27 of 30; 10.67 mW
012,acq_top,signoff,0.213,0.000,0.042,,0,728286,release run: SIGNOFF FAIL on mutants (25 of 30) and the record of run 010; 29 checks pass incl. drc lvs levels goals; 93.25 mW
012,acq_top,flat,0.212,,0.013,,,,release run: every cluster port within budget in all four instances; clusters within 0.040 ns of the port registers
013,acq_cluster,signoff,0.416,0.000,0.037,,0,506871,release 1.1 run on a clean clone of 26ec881: SIGNOFF PASS at the release bars (30 checks); power over the first 5 ms of sustained load 10.93 mW; power run 486 s
013,acq_top,signoff,0.213,0.000,0.042,,0,728286,release 1.1 run: SIGNOFF FAIL on mutants (25 of 30) and the power record; 29 checks pass; 96.44 mW; power run 169 s
013,acq_top,flat,0.212,,0.013,,,,release 1.1 run: every cluster port within budget in all four instances; clusters within 0.040 ns of the port registers
014,acq_top_epoch_late_bound,eco,0.182,0.000,0.030,,67,728182,late-bound ECO on 1.1's final top (659c49f): 75 cells added, 85 removed, 0 moved or resized, 102 nets routed with the others held; flow figures; the 67 markers are the released notch markers
014,acq_top_epoch_late_bound,signoff,0.257,0.000,0.043,,0,728182,ECO sign-off --record: 29 pass; mutants 25 of 30 (1.1's open item); goals within the derived size (202 nets rerouted of 217); 96.45 mW
014,acq_top_epoch_late_bound,flat,0.256,,0.013,,,,ECO flat timing: every cluster port within budget in all four instances; clusters within 0.036 ns of the port registers
015,acq_cluster,signoff,0.416,0.000,0.037,,0,506871,release 1.2 run on a clean clone of 24dca3b: SIGNOFF PASS at the release bars (30 checks); 10.93 mW; power run 479 s
015,acq_top,signoff,0.213,0.000,0.042,,0,728286,release 1.2 run, release 1.1's top rebuilt unchanged: 30 checks pass at the release bars, the renewed power record included; FAIL on mutants alone (25 of 30)
015,acq_top_epoch_late_bound,signoff,0.257,0.000,0.043,,0,728182,release 1.2 run: the ECO's sign-off, 31 checks pass; FAIL on mutants alone (25 of 30, release 1.1's open item); frozen and goals within the derived size
016,acq_top,route,0.090,0.000,0.090,,,,gated top (78 clock gates); extraction rules' layer values at the route stage; 7 of 20 worst endpoints within 0.15 ns of extraction
016,acq_top,final,0.704,0.000,0.346,,67,732932,gated top; TopMetal1 at 0.3 over the clusters; ECO repairs scan-input hold with 0.05 ns more and reroutes nets of markers away from the notch
016,acq_top,signoff,0.782,0.000,0.043,,0,732930,whole sign-off --record: 28 pass incl. drc with extra rules; mutants 25 of 30 open; levels failed on the cluster report's age; 58.50 mW (top's own 14.77)
016,acq_top,flat,0.415,,0.038,,,,every cluster port within budget in all four instances; clusters within 0.066 ns of the port registers
017,acq_cluster,signoff,0.416,0.000,0.037,,0,506871,release 1.3 run on a clean clone of 8803a90: SIGNOFF PASS at the release bars (30 checks); 10.93 mW; power run 423 s
017,acq_top,signoff,0.782,0.000,0.043,,0,732930,release 1.3 run: 30 checks pass at the release bars, record and levels included; FAIL on mutants alone (25 of 30); 58.50 mW (top's own 14.77); power run 193 s
017,acq_top,flat,0.415,,0.038,,,,release 1.3 run: every cluster port within budget in all four instances; clusters within 0.066 ns of the port registers
018,acq_cluster,signoff,0.565,0.000,0.119,,0,518100,whole sign-off --record: SIGNOFF PASS (29 checks); 32 spare groups (832 cells, 2.23% of the cell area); 10.96 mW; mutants 27 of 30, control 18 of 20
018,acq_top,signoff,0.873,0.000,0.093,,0,744258,whole sign-off --record of the same layout built in a second folder: 27 pass, mutants open (25 of 30, control 19 of 20), drc and lvs without a verdict for a missing GDS and run again with --only; 59.58 mW (top's own 15.74); 11 spare groups (286 cells)
018,acq_top,flat,0.792,,0.017,,,,every cluster port within budget in all four instances; clusters within 0.068 ns of the port registers
019,acq_cluster,signoff,0.565,0.000,0.119,,0,518100,release 1.4 run on a clean clone of c38351d: SIGNOFF PASS at the release bars (30 checks); final DEF equal to run 018's; 10.96 mW; power run 1273 s
019,acq_top,signoff,0.873,0.000,0.093,,0,744258,release 1.4 run: 30 checks pass at the release bars, record and levels included; FAIL on mutants alone (25 of 30, control 19 of 20); 59.58 mW (top's own 15.74); power run 719 s
019,acq_top,flat,0.792,,0.017,,,,release 1.4 run: every cluster port within budget in all four instances; clusters within 0.068 ns of the port registers
020,acq_top_time_overwrite,eco,0.697,0.000,0.087,,67,744258,release 1.5 ECO stage on release 1.4's final top: 27 spares of g02 and g06, no cell added, moved or resized, 66 nets rerouted by the plan and 5 free nets moved; flow timing; 67 notch markers as in 1.4
020,acq_top_time_overwrite,signoff,0.830,0.000,0.088,,0,744258,release 1.5 ECO sign-off with --record: 30 checks pass (frozen and goals included: 0 cells added, removed, moved or resized, 71 nets rerouted of 106); FAIL on mutants alone (25 of 30, control 20 of 20); 59.62 mW
020,acq_top_time_overwrite,flat,0.755,,0.022,,,,release 1.5 ECO with release 1.4's cluster run: every cluster port within budget in all four instances; clusters within 0.066 ns of the port registers; stream latency 4 cycles in every instance
021,acq_cluster,signoff,0.565,0.000,0.119,,0,518100,release 1.5 run on a clean clone of 12a4a18: SIGNOFF PASS at the release bars (30 checks); final DEF and views equal release 1.4's
021,acq_top,signoff,0.873,0.000,0.093,,0,744258,release 1.5 run, release 1.4's top rebuilt (final DEF equal to run 019's): 30 checks pass; FAIL on mutants alone (25 of 30, control 20 of 20 with survivor 107 caught)
021,acq_top_time_overwrite,signoff,0.830,0.000,0.088,,0,744258,release 1.5 run, the ECO (final DEF equal to run 020's): 30 checks pass, frozen and goals included; FAIL on mutants (25 of 30, control 20 of 20) and on the record check, since the release commit held no --record rows of the ECO yet
021,acq_top_time_overwrite,flat,0.755,,0.022,,,,release 1.5 run: every cluster port within budget in all four instances; clusters within 0.066 ns of the port registers; stream latency 4 in every instance
021,acq_top_time_overwrite,signoff,0.830,0.000,0.088,,0,744258,release bars again on the release clone at e3913f3 (the same build inputs as 12a4a18, with run 020's records): 31 checks pass, record included; FAIL on mutants alone (25 of 30, control 20 of 20)
022,acq_cluster,equiv,,,,,,,CI refusal case: the first AND gate made an OR gate refused in 3 of 9 proof runs and undecided in 6; the job_ready D-pin NAND made a NOR refused in 9 of 9 (18 to 21 s) and taken as the case
023,acq_top,rebuild,,,,,,,clean clones of bffefa4 and 9de0272 (stage scripts split by outline): cluster, release 1.4 top and release 1.5 ECO final DEFs equal run 021 byte for byte
023,acq_top_rect,place,1.514,0.000,-0.273,,,700148,first placement of the rectangle: band of 154 rows between two rows of two clusters; 62.1% at the start
023,acq_top_rect,cts,0.037,0.000,0.100,,,737906,worst path AXI slave address to register file bias across the clk and axi_clk trees
023,acq_top_rect,route,1.252,0.000,0.101,4710,,745118,4710 tracks over adjusted capacity (TopMetal1 over u_cluster_2 as in the L); estimate 5 of 20 within 0.15 ns
023,acq_top_rect,final,1.157,0.000,0.289,,0,747181,one TopMetal1 marker between two rising AXI nets cleared by the ECO reroute with twice the spacing
023,acq_top_rect,signoff,1.218,0.000,0.079,,0,747181,29 checks pass; FAIL on mutants alone (25 of 30, control all caught); IR 0.070%/0.050%; 59.50 mW
023,acq_top_rect,flat,0.933,,0.079,,,,every cluster port within budget in all four instances; balance within 0.062 ns; stream latency 4
024,acq_top_rect,signoff,1.218,0.000,0.079,,0,747181,release 1.6 run on a clean clone of 3da8f98 (121.5 min): every project step PASS; 30 checks pass, record included; FAIL on mutants alone (25 of 30, control all caught); final DEF equal to run 023
024,acq_top,signoff,0.873,0.000,0.093,,0,744258,release 1.6 run: release 1.4's top rebuilt byte for byte (and the ECO, 31 pass); FAIL on mutants alone; cluster SIGNOFF PASS
025,acq_cluster,signoff,0.565,0.000,0.119,,0,518100,cluster rebuilt to release 1.4's DEF byte for byte; whole sign-off with --record on the six-run bench: SIGNOFF PASS (29); mutants 27 of 30; 10.96 mW
025,acq_top,final,0.578,0.000,0.248,,67,750560,L laid out from synthesis with the repaired top RTL and the stitching fix; 67 notch markers, 0 others, 0 wiring faults; route estimate 1 of 20
025,acq_top,signoff,0.772,0.000,0.071,,0,750560,28 pass; FAIL on crossings (listing order, passes with the scan output entry first in an --only run) and mutants (25 of 30, control 20 of 20); IR 0.080%/0.112%; 59.20 mW
025,acq_top,flat,1.028,,0.002,,,,every cluster port within budget in all four instances; clock balance u_cluster_3 0.123 ns (pending); stream latency 4
025,acq_top_rect,final,1.246,0.000,0.321,,0,749833,derivative laid out from synthesis with the repaired top RTL; 0 markers, 0 wiring faults; route estimate 11 of 20
025,acq_top_rect,signoff,1.312,0.000,0.096,,0,749833,every check but mutants (not run): 29 pass; IR 0.077%/0.070%; 59.24 mW
025,acq_top_rect,flat,1.238,,0.040,,,,every cluster port within budget in all four instances; clock balance u_cluster_2 0.101 ns (pending); stream latency 4
026,acq_top,final,0.717,0.000,0.282,,67,753580,L laid out from synthesis with the slave stopping on the synchronized core reset and the core entering reset two clk cycles later; 67 notch markers, 0 others, 0 wiring faults; route estimate 9 of 20
026,acq_top_rect,final,1.146,0.000,0.338,,0,753776,first layout of the derivative; an --only sign-off run failed crossings (u_axi_reset.stage1 last in chain 2's axi_clk run, feeding a lockup latch)
026,acq_top_rect,final,1.441,0.000,0.352,,0,754770,second layout, with the stitching rule for every domain's run (the L and the cluster unchanged byte for byte); die grown to 2072.64 x 3239.46 um by a 155-row band; route estimate 14 of 20
026,acq_cluster,signoff,0.565,0.000,0.119,,0,518100,whole sign-off with --record repeated after the top RTL changed: SIGNOFF PASS (29); mutants 27 of 30, control 19 of 20; 10.96 mW
026,acq_top,signoff,0.860,0.000,0.089,,0,753580,whole run with --record: 28 pass; FAIL on levels (the cluster's run predated the top RTL; an --only levels run passes after the cluster's rerun); mutants 25 of 30, control 20 of 20; IR 0.082%/0.108%; 59.49 mW
026,acq_top,flat,0.493,,0.011,,,,every cluster port within budget in all four instances; clock balance within 0.040 ns; stream latency 4
026,acq_top_rect,signoff,1.512,0.000,0.109,,0,754770,second layout, whole run with --record: OPEN, 29 pass, mutants 25 of 30 (control 20 of 20); IR 0.066%/0.062%; 60.57 mW; set aside for its grown outline
026,acq_top_rect,flat,1.561,,0.008,,,,second layout: every cluster port within budget in all four instances; clock balance within 0.034 ns; stream latency 4
026,acq_top_rect,final,0.722,0.000,0.330,,0,759051,third layout, band held at release 1.6's 154 rows (2072.64 x 3235.68 um, 62.6% at the start); 0 markers, 0 wiring faults; route estimate 12 of 20
026,acq_top_rect,signoff,0.875,0.000,0.092,,0,759051,third layout, whole run with --record: OPEN, 29 pass, mutants 25 of 30 (control 20 of 20); IR 0.066%/0.060%; 59.98 mW
026,acq_top_rect,flat,1.639,,0.024,,,,third layout: every cluster port within budget in all four instances; clock balance within 0.013 ns; stream latency 4
026,acq_top,signoff,0.860,0.000,0.089,,0,753580,third whole run with --record after the cluster's rerun: OPEN, 29 pass, mutants 25 of 30 (control 20 of 20); same figures as the first; bench 105 s
