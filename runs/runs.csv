run,rtl,n_phases,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record,note
S1-4,7517a0fb688d,4,synthesis,-0.86,,,,,1691015,n_phases.rst,45186 cells; slack is the synthesis estimate
S1-5,7517a0fb688d,5,synthesis,-0.87,,,,,1729015,n_phases.rst,48303 cells; slack is the synthesis estimate
S1-6,7517a0fb688d,6,synthesis,-0.75,,,,,1772180,n_phases.rst,52281 cells; slack is the synthesis estimate
S1-7,7517a0fb688d,7,synthesis,-0.72,,,,,1815461,n_phases.rst,55875 cells; slack is the synthesis estimate
S1-8,7517a0fb688d,8,synthesis,-0.57,,,,,1857721,n_phases.rst,59520 cells; first synthesis of the RTL
S1-9,7517a0fb688d,9,synthesis,-0.74,,,,,1895550,n_phases.rst,62708 cells; slack is the synthesis estimate
S1-10,7517a0fb688d,10,synthesis,-0.70,,,,,1940728,n_phases.rst,66162 cells; slack is the synthesis estimate
S1-11,7517a0fb688d,11,synthesis,-1.04,,,,,1980831,n_phases.rst,70324 cells; slack is the synthesis estimate
S1-12,7517a0fb688d,12,synthesis,-1.00,,,,,2024720,n_phases.rst,74309 cells; slack is the synthesis estimate
S1-13,7517a0fb688d,13,synthesis,-0.75,,,,,2068771,n_phases.rst,77923 cells; slack is the synthesis estimate
S1-14,7517a0fb688d,14,synthesis,-0.47,,,,,2112689,n_phases.rst,81775 cells; slack is the synthesis estimate
S1-15,7517a0fb688d,15,synthesis,-0.66,,,,,2154312,n_phases.rst,85269 cells; slack is the synthesis estimate
S1-16,7517a0fb688d,16,synthesis,-0.60,,,,,2197555,n_phases.rst,89043 cells; slack is the synthesis estimate
P1,3c25389fdea2,8,detailed placement,0.313,0.000,-0.451,0.0992,not routed,2003189,place_p1.rst,58287 synthesis cells; hold with ideal clocks
P2,3c25389fdea2,8,detailed placement,-0.390,-41.701,-0.469,0.0965,not routed,2052106,trigger_regions.rst,trigger generators held in their spine bands; rejected
P3,3c25389fdea2,8,detailed placement,0.313,0.000,-0.451,0.0992,not routed,2003189,trigger_regions.rst,P1 settings again after P2; same figures
S2-4,4df71cab744a,4,synthesis,0.07,,,,,1573711,n_phases.rst,35289 cells; slack is the synthesis estimate
S2-5,4df71cab744a,5,synthesis,0.07,,,,,1599423,n_phases.rst,37306 cells; slack is the synthesis estimate
S2-6,4df71cab744a,6,synthesis,0.01,,,,,1623697,n_phases.rst,38919 cells; slack is the synthesis estimate
S2-7,4df71cab744a,7,synthesis,-0.56,,,,,1659155,n_phases.rst,42074 cells; slack is the synthesis estimate
S2-8,4df71cab744a,8,synthesis,-0.70,,,,,1695823,n_phases.rst,45120 cells; slack is the synthesis estimate
S2-9,4df71cab744a,9,synthesis,-0.45,,,,,1712283,n_phases.rst,46156 cells; slack is the synthesis estimate
S2-10,4df71cab744a,10,synthesis,-0.16,,,,,1739952,n_phases.rst,48218 cells; slack is the synthesis estimate
S2-11,4df71cab744a,11,synthesis,-0.81,,,,,1772623,n_phases.rst,50864 cells; slack is the synthesis estimate
S2-12,4df71cab744a,12,synthesis,-0.48,,,,,1804160,n_phases.rst,53427 cells; slack is the synthesis estimate
S2-13,4df71cab744a,13,synthesis,-0.32,,,,,1828337,n_phases.rst,55269 cells; slack is the synthesis estimate
S2-14,4df71cab744a,14,synthesis,-0.32,,,,,1860051,n_phases.rst,57746 cells; slack is the synthesis estimate
S2-15,4df71cab744a,15,synthesis,-0.53,,,,,1891980,n_phases.rst,60286 cells; slack is the synthesis estimate
S2-16,4df71cab744a,16,synthesis,-0.71,,,,,1927441,n_phases.rst,63139 cells; slack is the synthesis estimate
P4,4df71cab744a,8,detailed placement,0.715,0.000,-0.424,0.0987,not routed,1861438,place_p4.rst,45120 synthesis cells; hold with ideal clocks
C1,4df71cab744a,8,scan stitching (CI),,,,0.0987,not routed,,place_p4.rst,CI checks in both modes and equivalence passed
P5,4df71cab744a,4,detailed placement,0.836,0.000,-0.449,0.0996,not routed,1719666,place_p5.rst,35289 synthesis cells; hold with ideal clocks
T1,db0393e,4,clock tree,0.83,0.000,0.09,,not routed,,clock_tree.rst,leaves split by buffer copies after the tree; 63 clock buffers over the fanout limit of 8; rejected
T2,db0393e,4,clock tree,,,,,not routed,,clock_tree.rst,rev B leaves built by hand; the tree builder copied 313 of them; not repaired
T3,db0393e,4,clock tree,,,,,not routed,,clock_tree.rst,hand-built leaves kept whole (dont_touch); 86 leaves of at most 6 flops in each trigger generator
T4,db0393e,4,clock tree,,,,,not routed,,clock_tree.rst,SRAM clock pins moved up the tree; their slew 0.50 ns over the 0.38 ns limit after repair (H1); replaced by a buffer per macro
H1,db0393e,4,clock tree repair,0.69,0.000,0.09,,not routed,,hold_repair.rst,hold margin 0.1 ns everywhere and delay cells barred; 4212 hold buffers
H2,db0393e,4,clock tree repair,0.73,0.000,0.05,,not routed,,hold_repair.rst,0.1 ns at the SRAM inputs only; 2398 hold buffers
H3,db0393e,4,clock tree repair,0.76,0.000,0.05,,not routed,,hold_repair.rst,delay cells freed; 678 hold cells
G1,db0393e,4,global route,0.79,0.000,0.07,4,not routed,,global_route.rst,layer adjustments 0.65 0.5 0.15 0.15; overflow at the east end of strip B
G2,db0393e,4,global route,0.81,0.000,0.07,1,not routed,,global_route.rst,layer adjustments 0.5 0.4 0.15 0.15; overflow after the repair on the routes
G3,db0393e,4,detailed route,0.72,0.000,0.07,0,0,,global_route.rst,layer adjustments 0.45 0.4 0.1 0.1; detailed routing in 15 s with no violation
R1,cf7c67e,4,GDS,0.754,0.000,-0.067,0,0,1761243,route_r1.rst,shift mode not repaired; scan_in hold missed at the fast corner; func hold +0.041
R2,cf7c67e,4,GDS,0.763,0.000,0.028,0,0,1762408,route_r1.rst,both modes repaired; sign-off electrical failed on 236 ports without a buffer
R3,cf7c67e,4,sign-off,0.956,0.000,0.029,0,0,1761515,route_r1.rst,ports buffered; SIGNOFF PASS; SRAM clocks 0.36 to 0.52 ns ahead routed
R4,cf7c67e,4,sign-off,0.812,0.000,0.039,0,0,1760942,route_r1.rst,SRAM clocks aimed at 0.31 ns and 0.32 to 0.48 ns ahead routed; SIGNOFF PASS; IR drop 0.069%
P6,cf7c67e,4,detailed placement,0.836,0.000,-0.449,0.0996,not routed,1719666,place_p5.rst,rebuild with the corrected placed report; database identical to P5; tracker loop +1.216; strips 26.8% and 27.6%
R5,cf7c67e,4,sign-off,0.812,0.000,0.039,0,0,1760942,signoff_r5.rst,rebuild of the whole flow from P6; final database identical to R4; SIGNOFF PASS with --record; own checks pass; loops +1.175 tracker and +1.193 head 3
V1,cf7c67e,4,hand-off views,,,,,,,handoff.rst,LEF and Liberty at three corners and SPEF and netlists and SDC from R5; 726 signal pins agree in LEF and Liberty and netlist
L1,cf7c67e,4,release sign-off,0.812,0.000,0.039,0,0,1760942,release_base.rst,SIGNOFF PASS with the release bars; die-area goal met
D1,cf7c67e,4,extra DRC rules,,,,,0,,drc_extra.rst,the kit's extra rules on the R5 GDS; 862 rules; no marker
V2,cf7c67e,4,hand-off views,0.812,,0.039,,,,handoff.rst,standalone SDC by mode and corner and sign-off's own SPEF; hand-off timing equals sign-off's in every mode and corner
T6a,cf7c67e,4,clock tree,,,,,not routed,,sram_offset_t6.rst,SRAM clock aim 1.0 ns from the leaf and five levels above; 0.25 to 0.65 ns at placement; rejected
T6b,cf7c67e,4,detailed route,,,,,,,sram_offset_t6.rst,SRAM clock aim 1.0 ns with nearby tree nets as feeds; 0.35 to 1.22 ns routed and 419 delay cells; rejected
E1,cf7c67e+eco,4,ECO sign-off,0.316,0.000,0.036,0,0,1761920,eco_revb.rst,rev B ECO on R5: 140 patch and 40 repair cells added; none resized or moved; 77 removed; proved equal to the rev B RTL
V3,cf7c67e+eco,4,hand-off views,0.316,,0.036,,,,handoff.rst,rev B views from E1; hand-off timing equals sign-off's in every mode and corner
K1,cf7c67e,4,clean checkout,0.812,0.000,0.039,0,0,1760942,clean_checkout.rst,make ci then make signoff from a clean checkout of 831d7fd; base and rev B SIGNOFF PASS; both DEF files byte for byte
L2,cf7c67e+eco,4,release sign-off,0.316,0.000,0.036,0,0,1761920,release_base.rst,SIGNOFF PASS with the release bars on rev B (E1); 31 checks including frozen and record
DC1,cf7c67e,4,decap trial,,,,,0,,decap_trial.rst,R5 refilled with decap cells ahead of the whole fill list; 5110 decap cells; sign-off drc alone passed
DC2,cf7c67e,4,decap trial,,,,,0,,decap_trial.rst,R5 refilled with decap cells first; 101892 decap cells (1.26 mm2); sign-off drc alone passed with no M1.b marker; released layouts unchanged
F1,cf7c67e+eco,4,function checks,,,,,,,function_f1.rst,design bench coverage mutants gatesim on both revisions with table_race; base 29/30 and 20/20; rev B 29/30 and 20/20 (111 caught); rev B branches 219 of 221 with the bypass excluded; guard mutants 18 of 18 without the model comparison
K2,cf7c67e,4,clean checkout,0.812,0.000,0.039,0,0,1760942,clean_checkout.rst,.ci/run then make signoff from a clean checkout of b1da6f2 (release 1.0.1); base and rev B SIGNOFF PASS with the record check; both DEF files byte for byte
L3,cf7c67e,4,release sign-off,0.812,0.000,0.039,0,0,1760942,release_base.rst,SIGNOFF PASS with the release bars on the base in K2 (release 1.0.1); 30 checks
L4,cf7c67e+eco,4,release sign-off,0.316,0.000,0.036,0,0,1761920,release_base.rst,SIGNOFF PASS with the release bars on rev B in K2 (release 1.0.1); 31 checks
H0,cf7c67e,4,grade route (frozen RTL),0.001,0.000,0.045,0,,,grade_h0.rst,clk 6.25 ns; aim 0.45 ns; flow's timer; worst the phase positions; error pipeline +0.121; row-bank read +0.053; leads 0.46 to 0.59 ns
H0a,cf7c67e,4,grade clock tree (frozen RTL),,,,,,,grade_h0.rst,feeds up to twelve levels above the leaf; every SRAM clock 0.02 to 0.86 ns late at placement; stopped and dropped
H0b,cf7c67e,4,grade route (frozen RTL),0.095,0.000,0.048,0,,,grade_h0.rst,aim 0.5 ns; worst the error pipeline; sign-off slack and electrical pass with setup +0.114 hold +0.046
H0c,cf7c67e,4,grade route (frozen RTL),0.182,0.000,0.055,0,,,grade_h0.rst,aim 0.6 ns and setup margin 0.2 ns; error pipeline +0.250; row-bank read +0.182; leads 0.60 to 0.69 ns
H1,cf7c67e+grade,4,grade route,0.340,0.000,0.043,0,0,,grade_h1.rst,error pipeline split and unreleased register; sign-off 29 passed but the record (setup +0.410 hold +0.059 114.3 mW); rev B ECO 857 cells
H2,cf7c67e+grade,4,grade route,0.159,0.000,0.060,0,,,grade_h1.rst,release rule kept whole; ECO 503 then 168 cells by the patch; sign-off electrical fails on a clock buffer fanout of 11
H3,cf7c67e+grade,4,grade route,0.133,0.000,0.062,0,0,,grade_h1.rst,SRAM feeds bounded by the fanout limit; largest clock fanout 8; sign-off passed every check up to routing (stopped)
H4,cf7c67e+grade,4,grade route,0.231,0.000,0.061,0,,,grade_h1.rst,crossings repaired against 6.2 ns; bridge read paths +1.54 ns; ECO over budget
H5,cf7c67e+grade,4,grade route,0.334,0.000,0.050,0,,1780635,grade_h1.rst,ID revision register; the grade's base; final.def sha256 1d67b18b
HE1,cf7c67e+grade+revb,4,grade rev B ECO,,,,,,,grade_revb.rst,on H1; 857 cells by the patch
HE2,cf7c67e+grade+revb,4,grade rev B ECO,,,,,,,grade_revb.rst,on H2; 503 cells then 168 with the counter left on the hit
HE3b,cf7c67e+grade+revb,4,grade rev B ECO,-0.333,,0.053,,,,grade_revb.rst,on H3; 195 cells; sign-off slack fails in the bridge's crossing (HE3 216 and HE3c 252 cells over budget)
HE4,cf7c67e+grade+revb,4,grade rev B ECO,,,,,,,grade_revb.rst,on H4; 214 cells and 228 with the buffer trees kept; over budget
HE5a,cf7c67e+grade+revb,4,grade rev B ECO,-0.013,,0.055,,,,grade_revb.rst,on H5; 179 cells; sign-off slack fails on a guard path driven by drive-1 gates over long wires
HE5b,cf7c67e+grade+revb,4,grade rev B ECO,0.378,,0.055,,,,grade_revb.rst,on H5; slew margin 60%; 201 cells; one over budget
HE5,cf7c67e+grade+revb,4,grade rev B ECO,0.289,,0.055,,,,grade_revb.rst,on H5; the patch keeps rev B's gates; 182 cells (152 and 30 repair buffers); sign-off slack electrical frozen pass
HS1,cf7c67e+grade,4,grade sign-off,0.376,0.000,0.055,0,0,812548,signoff_160.rst,SIGNOFF PASS ete_160 29 checks with --record; own checks and bad cases pass; 112.2 mW; IR 0.133%
HS2,cf7c67e+grade+revb,4,grade sign-off,0.289,0.000,0.055,0,0,813865,signoff_160.rst,SIGNOFF OPEN ete_160_revb 26 passed; bench coverage mutants gatesim open on the locked testbench's fault; 182 ECO cells; own checks pass
V4,cf7c67e+grade,4,hand-off views,0.376,,0.055,,,,handoff.rst,grade base views; HANDOFF PASS; netlist at sign-off's slack in every mode and corner; Liberty within 0.010 ns at 686 ports
V5,cf7c67e+grade+revb,4,hand-off views,0.289,,0.055,,,,handoff.rst,grade rev B views; HANDOFF PASS from its open sign-off
L5,cf7c67e+grade,4,release sign-off,0.376,0.000,0.055,0,0,812548,release_base.rst,SIGNOFF PASS ete_160 with the release bars; 30 checks; not run on the grade's rev B whose sign-off is open
K3,cf7c67e,4,clean checkout,0.376,0.000,0.055,0,0,812548,clean_checkout.rst,make -j 2 signoff from a clean checkout of 4f323ca in 103 min; R5 E1 H5 HE5 byte for byte; ete ete_revb ete_160 PASS and ete_160_revb OPEN on the testbench fault; every record check and own check passes; .ci/run passed beside it
W1,cf7c67e (four builds),4,seed sweeps,,,,,,,pclk_phases.rst,every configured test with seeds 1 to 30 at 6.25 6.6667 7.0 and 7.2727 ns on the RTL (the grade's at 6.25 ns) with drawn pclk; stimulus mended for slower pclk; reset_clk+reset_pclk fails at 6 or 7 of 30 seeds on every build on the bridge's hang (review row P2); random fails at unconfigured seeds (P4)
W2,cf7c67e+eco and +grade+revb,4,phase runs,,,,,,,pclk_phases.rst,early_hit+underrun on both rev B RTLs at four clk periods with pclk held at 20 ns and drawn; 64 of 64 pass on each; at most 4 tries a clear
W3,cf7c67e+eco,4,guard faults,,,,,,,pclk_phases.rst,make revb-guard-mutants on the release 1.1.1 testbench without the model comparison; 18 of 18 caught; no run fails without a fault
F2,cf7c67e (three builds),4,function checks,,,,,,,pclk_phases.rst,first function runs with drawn pclk on ete ete_revb ete_160; every check passes; the bridge's start without ~ack_sync survives in all three (19 of 20 control)
F3,cf7c67e (three builds),4,function checks,,,,,,,pclk_phases.rst,signoff --only function --record on ete ete_revb ete_160 with the final testbench; 12 runs and 24 gate runs pass; 29 of 30 and 20 of 20 control in each; coverage 99.8% lines and 99.1% branches; figures unchanged
HS3,cf7c67e+grade+revb,4,grade sign-off,0.289,0.000,0.055,0,0,813865,pclk_phases.rst,SIGNOFF PASS ete_160_revb 30 checks with --record on HE5; 12 runs and 24 gate runs pass; 29 of 30 and 20 of 20 control; 112.1 mW; own checks pass
L6,cf7c67e+grade+revb,4,release sign-off,0.289,0.000,0.055,0,0,813865,release_base.rst,SIGNOFF PASS ete_160_revb with the release bars; 31 checks; lock and record pass; 58 min beside K4
K4,cf7c67e,4,clean checkout,0.376,0.000,0.055,0,0,812548,clean_checkout.rst,make -j 2 signoff from a clean checkout of 15782d6 with an empty build folder and HOME in 104 min; R5 E1 H5 HE5 byte for byte; ete ete_revb ete_160 ete_160_revb all SIGNOFF PASS; every record check and own check passes; the first try on c422e33 stopped on the rev B ECO (tools include cut)
P4a,cf7c67e (four builds),4,testbench analysis,,,,,,,random_seeds.rst,random seeds 32 33 14 28 traced to four testbench faults (unstable gains at one sample a cycle; too little traffic; draws inside one call evaluated in opposite orders by the two builds; smaller ROWS written after a start); mended with no check eased; 264 of 264 runs of six seeds at four periods pass
W4,cf7c67e (four builds),4,seed sweeps,,,,,,,random_seeds.rst,W1 again on the fixed testbench in plain Verilator: 3240 of 3300 pass; the 60 that fail are reset_clk+reset_pclk at seeds 2 11 12 16 17 22 on the bridge fault (review row P2)
BX1,cf7c67e+bridge (four builds),4,ECO,,,,,,,bridge_fix.rst,A1 on R5 B1 on E1 and the grade's on H5 and HE5: 12 12 12 and 13 cells added with 7 7 5 and 5 start gates removed; the new register on the pclk leaf of flag_last and after a member of chain 15 (93 registers); no repair cell; about 20 s a stage
BX2-A1,cf7c67e+bridge,4,fix sign-off,0.812,0.000,0.039,0,0,792962,bridge_fix.rst,SIGNOFF PASS ete_reva1 30 checks with --record; 12 runs and 24 gate runs pass; 29 of 30 and 20 of 20 control with both mutants of the new logic caught; 97.4 mW; own checks pass
BX2-B1,cf7c67e+revb+bridge,4,fix sign-off,0.316,0.000,0.036,0,0,793943,bridge_fix.rst,SIGNOFF PASS ete_revb1 30 checks with --record; 12 runs and 24 gate runs pass; 29 of 30 and 20 of 20 control; 97.4 mW; own checks pass; 192 cells against R5
BX5,cf7c67e,4,bad case,,,,,,,bridge_fix.rst,reset_pulse on the base RTL without the model comparison stops on no pready within 8 pclk cycles of rst_n rising (make fix-pulse-bad)
BX2-GA1,cf7c67e+grade+bridge,4,fix sign-off,0.376,0.000,0.055,0,0,812660,bridge_fix.rst,SIGNOFF PASS ete_160_reva1 30 checks with --record at 6.25 ns; 12 runs and 24 gate runs pass; 29 of 30 and 20 of 20 control with both mutants of the new logic caught; 112.1 mW; own checks pass
BX2-GB1,cf7c67e+grade+revb+bridge,4,fix sign-off,0.289,0.000,0.055,0,0,814000,bridge_fix.rst,SIGNOFF PASS ete_160_revb1 30 checks with --record at 6.25 ns; 12 runs and 24 gate runs pass; 29 of 30 and 20 of 20 control; 112.1 mW; own checks pass; 195 cells against H5
V6,cf7c67e+bridge,4,hand-off,0.812,0.000,0.039,,,,bridge_fix.rst,make fix-handoff: A1's views; HANDOFF PASS; netlist equals sign-off; Liberty within 0.0033 ns setup and 0.0082 ns hold
V7,cf7c67e+revb+bridge,4,hand-off,0.316,0.000,0.036,,,,bridge_fix.rst,make fix-handoff: B1's views; HANDOFF PASS; netlist equals sign-off; Liberty within 0.0033 ns and 0.0081 ns
V8,cf7c67e+grade+bridge,4,hand-off,0.376,0.000,0.055,,,,bridge_fix.rst,make grade-fix-handoff: the grade's A1 views; HANDOFF PASS; netlist equals sign-off; Liberty within 0.0033 ns and 0.0090 ns
V9,cf7c67e+grade+revb+bridge,4,hand-off,0.289,0.000,0.055,,,,bridge_fix.rst,make grade-fix-handoff: the grade's B1 views; HANDOFF PASS; netlist equals sign-off; Liberty within 0.0033 ns and 0.0090 ns
BX4,cf7c67e+bridge (four builds),4,seed sweeps,,,,,,,bridge_fix.rst,every configured test and reset_pulse with seeds 1 to 30 on the RTL of A1 and B1 at 6.25 6.6667 7.0 and 7.2727 ns (1440 of 1440 each) and of the grade's at 6.25 ns (360 of 360 each); no failure
K5r,cf7c67e (four release builds),4,clean checkout,0.812,0.000,0.039,0,0,792962,clean_checkout.rst,make -j 4 signoff-release SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--release from a clean checkout of a9a69dd with an empty build folder and HOME in 71 min; R5 and E1 byte for byte; A1 and B1 as BX1; ete ete_revb ete_reva1 ete_revb1 SIGNOFF PASS with the release bars; every record check and own check passes; second run lists pass; first try stopped on the technology file's folder
TZ1,cf7c67e (eight builds),4,testbench before and after,,,,,,,testbench_zones.rst,make bench-before-after OLD=5b208b7 at d43515e: all 96 configured runs of the eight configurations pass on release 1.2's testbench and on release 1.2.1's from zero initial values; the grade's reset_clk+reset_pclk checks 1036 rows where it checked 284; table in testbench_before_after.rst
W5,cf7c67e (eight builds),4,seed sweeps,,,,,,,testbench_zones.rst,every configured test and reset_pulse on A1 and B1 with seeds 1 to 30 from random initial values on the RTL at 6.25 6.6667 7.0 and 7.2727 ns for the release and 6.25 ns for the grade: 6836 of 6900; base and rev B 1295 of 1320 each; grade base and rev B 323 of 330 each; A1 B1 1440 each and the grade's 360 each; every failure is reset_clk+reset_pclk hanging on P2 at seeds 2 11 12 16 17 22 and at 6.25 ns 26
M1,cf7c67e,4,sign-off memory,,,,,,,testbench_zones.rst,signoff run signoff/ete.toml -j 4 on R5 in the working folder: 8.9 GB peak summed over the run's processes in 5 s samples and 26.5 min; its function checks read a testbench being changed and count for nothing
K6r,cf7c67e (four release builds),4,clean checkout,0.812,0.000,0.039,0,0,792962,clean_checkout.rst,make -j 4 signoff SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release from one clean checkout of d43515e with an empty build folder and HOME in 3 h 09 min for all eight; R5 E1 A1 B1 byte for byte; ete ete_revb ete_reva1 ete_revb1 SIGNOFF PASS with the release bars on the final testbench; coverage 99.8/99.1 and mutants 29 of 30 and 20 of 20 each; record checks own checks and bad cases pass; second run lists of 8 and 12 runs pass on RTL and both netlists; peak 34.3 GB
K6g,cf7c67e+grade (four grade builds),4,clean checkout,0.376,0.000,0.055,0,0,812548,clean_checkout.rst,the grade half of K6: H5 HE5 and the grade's A1 and B1 byte for byte; ete_160 ete_160_revb ete_160_reva1 ete_160_revb1 SIGNOFF PASS with the release bars on the final testbench; 99.8/99.1 and 29 of 30 and 20 of 20 each; second run lists of 7 and 11 runs pass on RTL and both netlists with seeds 12 16 and 17 of review row P9; power then recorded again for six configurations (clean_checkout.rst)
C2,cf7c67e,4,CI,,,,,,,clean_checkout.rst,.ci/run alone on the machine on a clean checkout of 6530258 with an empty HOME: passed in 815 s with check-zones-bad
CF0,cf7c67e+grade B1,4,routed layout,0.708,0.000,0.031,52,0,806414,compact_floorplan.rst,the derivative's first layout in the 2200 x 1120 um slot with the release's topology and settings; placement density 0.70; overflow at strip B's opening into the spine; detailed route clean; flow's timer
CF1,cf7c67e+grade B1,4,routed layout,0.421,0.000,0.017,27,0,803852,compact_floorplan.rst,CF0 with keep-outs 40 um each side of the spine's west edge over both strip openings; the crowding moved to their edges; not kept
CT1,cf7c67e+grade B1,4,routed layout,0.793,0.000,0.045,12,0,806916,compact_floorplan.rst,trial: Metal3 keeps back 0.3
CT2,cf7c67e+grade B1,4,routed layout,0.481,0.000,0.041,14,0,809404,compact_floorplan.rst,trial: table pair channel 25 um
CT4,cf7c67e+grade B1,4,routed layout,0.597,0.000,0.025,84,0,814747,compact_floorplan.rst,trial: inner tables turned so both tables of a pair face the channel; not kept
CT5,cf7c67e+grade B1,4,routed layout,0.557,0.000,0.028,8,0,811091,compact_floorplan.rst,trial: CT1 and CT2
CT6,cf7c67e+grade B1,4,routed layout,0.661,0.000,0.031,15,0,806319,compact_floorplan.rst,trial: CT1 and Metal2 0.4
CT9,cf7c67e+grade B1,4,routed layout,0.662,0.000,0.024,7,0,810692,compact_floorplan.rst,trial: CT1 and placement density 0.65
CF2,cf7c67e+grade B1,4,routed layout,0.637,0.000,0.035,3,0,808680,compact_floorplan.rst,CT1 CT2 and density 0.65 (trial CT8) in the derivative's folder; 3 edges one track over the kept-back capacity; loops at first placement 0.977 ns or more; flow's timer
CS1,cf7c67e+grade B1,4,derivative sign-off,0.567,0.000,0.039,3,0,808680,compact_floorplan.rst,SIGNOFF FAIL on CF2: parasitics (u_head3._0822_ split by sign-off's extractor) and record (no row yet); every other group passed
CS2,cf7c67e+grade B1,4,derivative sign-off,0.567,0.000,0.039,3,0,808680,signoff_compact.rst,SIGNOFF PASS ete_compact 29 checks with --record on CF2 with the route ECO (final.def 301a88d4); own checks and bad cases pass; 98.53 mW; reproduced byte for byte from a clean clone
V10,cf7c67e+grade B1,4,hand-off views,,,,,,,handoff.rst,make compact-handoff on CF2 and CS2: 16 views; LEF 2200 x 1120 um with 726 pins; netlist equals sign-off's slack in both modes at three corners; Liberty within 0.0038 ns setup and 0.0099 ns hold at 686 ports; four bad cases fail
D2,cf7c67e+grade B1,4,extra DRC rules,,,,,0,,drc_extra.rst,make compact-drc-extra: the kit's extra rules on the derivative's GDS (final.def 301a88d4); 862 rules; no marker; 24 min beside K7
K7,cf7c67e + grade + derivative (nine builds),4,clean checkout,0.289,0.000,0.036,3,0,,clean_checkout.rst,make -j 4 signoff SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release from one clean checkout of 126d6ae with an empty build folder and HOME in 1 h 30 min; all nine final.def byte for byte (eight released and the derivative's 301a88d4); SIGNOFF PASS with the release bars on all nine; record checks own checks bad cases and second run lists pass; mutants 30 of 30 on the eight and 29 of 30 on the derivative; peak 35.8 GB; worst setup and hold over the nine
C3,cf7c67e + grade + derivative,4,CI alone,,,,,,,clean_checkout.rst,.ci/run alone on a clean checkout of 4616c30 with an empty HOME: pass in 511 s with the derivative's CI steps and the compare mutant proofs
SP3,cf7c67e+grade B1+revision ties,4,derivative layout with spares,0.419,0.000,0.021,2,0,,compact_spares.rst,75 spare clusters (1725 cells 23678 um2) starting utilization 71.77%; repair with -case_ports and a fifth of slew and load limits in hand and crossings against 6.5 ns; flow's timer; final.def 1e070426
CS4,cf7c67e+grade B1+revision ties,4,derivative sign-off,0.452,0.000,0.055,2,0,843426,compact_spares.rst,SIGNOFF PASS ete_compact 29 checks with --record on SP3; own checks bad cases and second run list pass; 99.52 mW; IR 0.088%; CS3 on SP2 had failed slack -0.026 ns and electrical
EM4,cf7c67e+grade B1+revision ties+guard bypass,4,metal-only ECO,,,,,0,,eco_compact_eco1.rst,guard bypass on SP3 with 11 spares and no cell added resized or moved; 40 nets rerouted on Metal1 to Metal4; masks changed Metal1-4 and Via1-3; final.def fd6db3ec
ES2,cf7c67e+grade B1+revision ties+guard bypass,4,ECO sign-off,0.465,0.000,0.055,,0,843426,eco_compact_eco1.rst,SIGNOFF PASS ete_compact_eco1 30 checks with --record on EM4 (frozen goals equiv rtl pass); own checks and second run list pass; 99.53 mW; ES1 on EM3 had failed slack -0.028 ns and a 437 fF load
C4,cf7c67e + grade + derivative + ECO,4,CI alone,,,,,,,clean_checkout.rst,.ci/run alone on a clean checkout of ea8d2b4 with an empty HOME: pass in 694 s with the derivative's spare check and bad case and the ECO's bench SM2 bad case and compare mutant proof
D13,cf7c67e+grade B1,4,release 1.3 derivative rebuilt,0.567,0.000,0.039,3,0,808680,clean_checkout.rst,worktree of the release 1.3 commit 1b91c74 with an empty build folder: make compact-signoff gave final.def 301a88d4 again and SIGNOFF PASS ete_compact 29 checks with the same figures as CS2
K8,cf7c67e + grade + derivative + ECO (ten builds),4,clean checkout,0.289,0.000,0.036,,0,,clean_checkout.rst,make -j 4 signoff SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release from one clean checkout of ea8d2b4 with an empty build folder and HOME in 1 h 46 min; eight released final.def byte for byte and the derivative's 1e070426 and the ECO's fd6db3ec reproduced; SIGNOFF PASS with the release bars on all ten; record checks own checks bad cases and second run lists pass; worst setup and hold over the ten
C5,cf7c67e + grade + derivative + ECO,4,CI alone,,,,,,,clean_checkout.rst,.ci/run alone on a clean checkout of df0e3f0 (records and documents after ea8d2b4) with an empty HOME: pass in 636 s
R6,2bd97c5,4,routed,0.870,0.000,0.051,0,0,802705,release_1_5.rst,base of release 1.5: the six mends; row-complete registers beside the fire registers; crossings repaired against 6.5 ns; final.def 6a994daa; figures from K9's sign-off
E2,2bd97c5+eco/rtl.patch,4,ECO routed,0.256,0.000,0.051,,0,803625,release_1_5.rst,rev B ECO on R6: 180 cells (146 of the patch) and 72 removed; earlier tries 231 cells then equiv failure at head 3 phase_q[0] then -0.200 and -0.183 ns on the bit 8 register read; final.def e9f5c8ab
H6,2bd97c5+grade,4,routed,0.366,0.000,0.063,0,0,820936,release_1_5.rst,grade base of release 1.5; final.def 0e2698a2
HE6,2bd97c5+grade+revb,4,ECO routed,0.013,0.000,0.063,,0,821934,release_1_5.rst,grade rev B ECO on H6: 153 cells and 51 removed; final.def 5fbaf86e
SP4,2bd97c5+grade revb+compact,4,routed,0.562,0.000,0.055,4,0,846412,release_1_5.rst,derivative of release 1.5 from the grade's rev B source with 75 spare clusters; 4 gcell edges over kept-back capacity at global route; final.def 63efaff6
EM5,2bd97c5+grade revb+compact+guard bypass,4,metal ECO routed,0.552,0.000,0.056,,0,846412,release_1_5.rst,11 spares rewired (or2 per guard and a buf_4 for the bit); 35 nets rerouted; masks changed Metal1-4 and Via1-3; final.def a299db04
K9,509844a with the testbench of ba330b9,4,clean checkout,0.013,0.000,0.051,,0,,release_1_5.rst,signoff-grade and compact-signoff compact-eco1-signoff and signoff-release side by side with --record: SIGNOFF PASS on all six; layouts byte for byte the working folder's; own checks and second run lists pass on all six (each make exit 0)
C6,509844a..997e619,4,CI,,,,,,,release_1_5.rst,.ci/run on a clean checkout of 997e619 with an empty HOME beside K9: pass in 10 min 30 s
C7,566d6cb,4,CI alone,,,,,,,release_1_5.rst,.ci/run alone on a clean checkout of 566d6cb with an empty HOME (with make check-probes and check-probes-bad): pass in 9 min 34 s
