run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
r01-synth,c8e1492,synthesis,-17,,,,,10359,first full-size synthesis: 70342 cells; estimate misses 17 ps on the sout_valid port path
r02-place,6eddf72,placement,-47.5,,11,,,12103,first placement on the L at 53.2% without setup repair
r03-place,cf7c47d,placement,25.1,0,28.3,,,12148,setup repair at placement with a 10 ps margin; SLVT 8.6% of cells
r04-cts,5a960db,clock tree,17.1,0,9.9,,,12435,both modes at SS and FF with a cfg_clk tree 260 ps short of clk and shift hold at -268 ps before repair
r05-cts,5a960db,clock tree,11.1,0,10.0,,,12417,15 buffers at the cfg_clk root and shift hold at -30 ps before repair
r06-groute,5a960db,global route,11.6,0,10.0,5,,12468,25% held back on M6 left 5 gcell edges over u_taps_a one track short
r07-route,5a960db,detailed route,10.1,0,10.0,0,48,12459,10% held back on M6 and 48 Rect Only markers on M3 along the notch edge
r08-route,5a960db,extracted,6.4,0,7.2,0,0,12459,M3 fill patches kept at the notch and sign-off slack of +19.1 ps setup at SS and +7.8 ps hold at FF
r09-ir,47505aa,sign-off,19.1,0,7.8,0,0,12305,first full sign-off: 27 checks pass; static drop 2.42% VDD and 2.33% VSS at the tap stores against 2%
r10-ir,47505aa,sign-off power and ir,,,,1,0,,M5 macro grid over each macro: VDD 1.81% passes but VSS 2.77% on the notch-edge rail between the tap stores; not kept
r11-signoff,f061c8e,sign-off,19.1,0,7.8,0,0,12305,make-equivalent full run with --record on r08's layout: SIGNOFF OPEN with 27 checks passed and the drop open
r12-ir,bf888f7,sign-off power and ir,10.4,0,7.8,0,,,macro M5 straps with a zero halo and the notch-edge rail via: VDD 1.81% and VSS 1.59% pass; slacks from the final stage
r13-eco,782b752,eco,10.4,0,9.9,0,0,,ECO stage on the routed layout: 59 hold buffers inserted and 3 resized for FF hold of 7.8 ps against its 10 ps margin; slacks from the router's extraction
r14-signoff,782b752,sign-off,20.5,0,9.3,0,0,12309,clean-checkout make signoff with --record: SIGNOFF PASS with 28 checks passed and every own check passing
r15-release,782b752,release,20.5,0,9.3,0,0,12309,signoff --release on r14's layout: SIGNOFF PASS with 29 checks; make handoff built and read back every view
r16-eco1,e9d4799,sign-off,20.9,0,9.3,0,0,12323,release 1.1 ECO in a clean checkout: 132 cells added and none moved; SIGNOFF PASS with 29 checks but the own floorplan check failed on a core chain of 710 flops
r17-eco1-signoff,37baab4,sign-off,21.0,0,9.3,0,0,12323,clean-checkout make signoff-eco1 with --record: 135 cells added; SIGNOFF PASS with 29 checks including frozen and every own check passing
r18-eco1-release,37baab4,release,21.0,0,9.3,0,0,12323,signoff --release on r17's layout: SIGNOFF PASS with 30 checks; make handoff of 1.1 built and read back every view
r19-eco2-leaves,4c7c37e,sign-off,19.5,0,0.4,0,,,release 1.2 spares in the working tree with spare flops on clock leaves: clocks failed (82 ps of clock slew at a spare flop) and frozen logic counted 110 added registers; spare flop clocks tied after it
r20-eco2-signoff,c15ab87,sign-off,19.6,0,9.3,0,0,12470.8,clean-checkout make signoff-eco2 with --record: 1375 spare cells added and none moved; SIGNOFF PASS with 29 checks including frozen and every own check and the spare check passing
r21-eco2-release,c15ab87,release,19.6,0,9.3,0,0,12470.8,signoff --release on r20's layout: SIGNOFF PASS with 30 checks; make handoff of 1.2 built and read back every view
r22-reroute-trace,1e5fa3a,analysis,19.6,0,9.3,,,,make reroute-report in the working tree on the 1.1 (r18) and 1.2 (r20) final layouts: 112 released nets rerouted beside 220 tie nets; tap_valid to link_coef[16] lost 2.91 ps (1.82 from the port budget register and 1.13 from net3749); margin 3.5 ps of setup at SS and 1.0 ps of hold at FF
r23-eco3-trials,7d9f95d,sign-off parts,19.8,0,9.3,0,,12471,release 1.3 metal change in the working tree: clock leaf branches on M5 moved words 0 and 2 to cluster 21; frozen failed on V1 via pads on M1 and parasitics on 14 nets of the unescaped register names; equivalence and RTL proof passed
r24-eco3-signoff,bcd4fe7,sign-off,19.7,0,9.3,0,0,12471,clean-checkout make signoff-eco3 with --record: SIGNOFF PASS with 30 checks but the floorplan check failed with both flag pairs in chain 22 (706 to 710 flops); recorded figures not kept
r25-eco3-signoff,aaec9c2,sign-off,19.5,0,9.3,0,0,12470.8,clean-checkout make signoff-eco3 with --record: 16 spares rewired in metal; SIGNOFF PASS with 30 checks including frozen with base layers and V4 to V8 and M5 to M9; every own check and the spare check passing; release-views passed 18 of 18 after two make-file corrections (3a753fe and 8ac07ab) in the same checkout
r26-eco3-release,aaec9c2,release,19.5,0,9.3,0,0,12470.8,signoff --release on r25's layout: SIGNOFF PASS with 31 checks; make handoff of 1.3 built and read back every view with 1379 loadless drivers each in a class
r27-power-analysis,c6ada42,analysis,,,,,,,make power-groups and make enable-census on the sign-off power of the 1.3 release run r26 (layout of aaec9c2): 102.71 mW of which flops 34.22 (23.3 on clock pins) clock tree 10.50 macros 27.33 plus 14.00 fixed and combinational 16.62; 64 of 137 register groups load on under half of 13223 workload cycles; release 2.0 predicted at 74.4 mW with gates on those groups and on every macro clock pin
r28-r2-standin,acecd6f,extracted,26.0,0,10.1,0,0,12656,release 2.0 flow on the 1.3 sources as stand-in: pins copied from the 1.3 pins DEF after the pin placer moved 245; 55 spare clusters at placement ranked by control registers; sign-off slack clocks electrical and frozen pass with setup +33.2 ps and hold +9.5 ps
r29-r2-gated,53680a2,sign-off parts,27.3,0,9.5,0,0,12270,release 2.0 flow on the gated RTL of cb65ac3 (108 gates): the tree builder moved gates beside 497 spare cells so 33 gates are moved clear after the tree; spare check and own checks pass; sign-off slack clocks electrical and frozen pass with clock skew 24.0 ps; 1100 more hold buffers than the stand-in on scan links
r30-r2-signoff,6fdd207,sign-off,27.3,0,9.5,0,0,12115.9,clean-checkout make signoff-2.0 with --record and no HOME: gated RTL of 108 clock gates synthesized to 64851 cells; SIGNOFF PASS with 30 checks including frozen against the 1.3 pins and the power goal (75.691 mW against 82.0) and four gate faults caught; every own check and the spare check passing; abstract equal to 1.3's byte for byte; 74 min
r31-r2-release,6fdd207,release,27.3,0,9.5,0,0,12115.9,signoff --release on r30's layout: SIGNOFF PASS with 31 checks (record 16 of 16, four gate faults, mutants 30/30 and 20/20 by the locked bench alone); make handoff of 2.0 built and read back every view with 1403 loadless drivers each in a class
r32-hold-net-report,25c75e3,analysis,,,,,,,hold-net report reads each mode once on propagated clocks and fails on ideal ones; on the 1.0 to 1.3 layouts of r25 every group and budget passes with worst setup +109.0 ps (printed +151.6 with the function mode on ideal clocks) and worst hold +13.6 ps; its three bad cases fail
r33-eco3-beside-2.0,7a93d6e,sign-off,19.5,0,9.3,0,0,12470.8,clean-checkout make signoff-eco3 with no HOME on a tree that holds release 2.0: SIGNOFF PASS with 31 checks and the figures of r25; every own check with the corrected hold-net report and the spare check passing; release-views 18 of 18 equal; 19 min of build and 71 min of sign-off
r35-r3-flow,a7ee7e6,extracted,7.6,0,10.1,0,0,11964.7,release 3.0 flow on rtl2/ at 739.8 ps in the working tree: first run stopped at a clock gate with no clear place and a second try at constraints dropped with their first mode; then placement +24.2 ps ideal; clock stage 2660 hold buffers; no overflow; 0 route markers; ECO of 29 cells; 3255 hold buffers (952 on SI) against 4438 (2631) in 2.0
r36-r3-signoff,bca17c9,sign-off,11.3,0,9.4,0,0,11964.7,clean-checkout make signoff-3.0 with --record and no HOME: 63147 cells at high synthesis effort; SIGNOFF PASS with 30 checks incl. lock frozen against the 1.3 pins and the power goal (82.498 mW against 88.7) and five faults caught; every own check and the spare check passing; SLVT 16.8%; about 44 min
r37-release-views,7e09517,views,,,,,,,clean-checkout make release-views with no HOME: 1.0 to 1.2 and 2.0 views 30 of 30 equal to their hand-off sums; with the 1.3 views the fixture of 71b7038 gives 42 of 42
r38-r3-release,bca17c9,release,11.3,0,9.4,0,0,11964.7,signoff --release on r36's layout: SIGNOFF PASS with 31 checks (record 16 of 16; mutants 30/30 and 20/20 by the locked bench alone); make handoff-3.0 read back every view after b227154 took the 3.0 clocks; port timing against 2.0 and power by group
r39-mutants-seed2,3e492a3,mutants,,,,,,,second 2.0 mutant draw (--seed 2) on the 3.0 configuration with the register write bench: 28 of 30 and 19 of 20 caught; mutant 104 caught by zconv_mutant_tb; 5 18 and 90 survive and are proved equal by make mutant-equiv-2.0
r40-r2-beside-3.0,bca17c9,sign-off,27.3,0,9.5,0,0,12115.9,clean-checkout make signoff-2.0 with --record and no HOME in a tree that holds 3.0: SIGNOFF PASS with 30 checks and the figures of r30; every own check and the spare check passing; 2.0 views 12 of 12 equal to the hand-off sums
r41-area-2.0,c1dd4d3,analysis,,,,,,12115.9,make area-report on the routed 2.0 layout: 54.5% of the L core; regions 43 to 49% at placement; signal wire 3 to 12% of the tracks by layer; levers: scan chains by branch about 130 um2; one size down with over 100 ps slack up to 189 um2; synthesis on the 55% of logic with slack about 280 um2 per 10%
r42-r3-rebuild,b738835,release,11.3,0,9.4,0,0,11964.7,3.0 rebuilt in a tree with the layout inputs of bca17c9: signoff --release SIGNOFF PASS with 31 checks and the figures of r38; make handoff-3.0 read back with the read-back bad cases on the 3.0 clocks failing on their faults alone; its sums are the 3.0 lines of the release views fixture
r43-r4-trial,ad8a2a9,global route,13.5,0,10.0,0,,,4.0 outline 270.896 x 173.36 um: floorplan 62.4% of the L; placement 59 to 61% in every region and +25.2 ps; global route no overflow 20.2% of the tracks 545146 um
r44-r4-first,0050d33,sign-off,7.6,0,9.4,0,0,11957.1,first 4.0 layout in the working tree: 30 passed with record failing for want of a 4.0 row; tap_valid budget path through five hold buffers; 75.307 mW; drop 1.11 and 1.55%; 65.5% of the L; own checks and boundary cases passing; 2.0 rebuilt with 11 of 11 views equal to its hand-off
r45-r4-scan-ends,c403f86,final,25.9,0,10.1,0,0,,4.0 with scan_ends_at_pins in the working tree: first flops within 137.2 um and last within 153.4 um of their pins; scan wiring between units 47107 to 44207 um; flow's figures
r46-r4-signoff,8363865,sign-off,32.3,0,7.7,0,0,12019.0,clean-checkout make signoff-4.0 with --record and no HOME: SIGNOFF PASS with 30 checks; 46962.5 um2; 75.887 mW; drop 1.18 and 1.53%; 65.7% of the L; SLVT 13.9%; every own check the spare check and the 4.0 boundary cases passing; CI passed beside it in 31 min
r47-r4-release,8363865,release,32.3,0,7.7,0,0,12019.0,signoff --release on r46's layout: SIGNOFF PASS with 31 checks (record 16 of 16; mutants 30/30 and 20/20 by the locked bench alone); make handoff-4.0 read back; port timing against 2.0 and power by group
r48-earlier-beside-4.0,816baaa,sign-off,11.3,0,9.4,0,0,11964.7,clean-checkout make signoff-3.0 with --record and no HOME in a tree that holds 4.0: SIGNOFF PASS with 30 checks and the figures and drop of r36; make release-views 54 of 54 views of 1.0 to 3.0 equal to their hand-off sums; make r4 gave the final DEF SPEF netlist and abstract of r46
r49-r41-layout,85fbda0,sign-off,22.2,0,9.6,0,0,11936.0,4.1 layout in the working tree (make r41 THREADS=8): sign-off layout checks alone PASS (22 checks; goals erred only on the bench figure not run); 74.423 mW; own checks and spare check passing
r50-r41-signoff,ac0334e,sign-off,22.2,0,9.6,0,0,11936.0,clean-checkout make signoff-4.1 with --record and no HOME: SIGNOFF PASS with 30 checks; final DEF SPEF netlist equal to r49; 46962.5 um2; 74.423 mW; drop 1.38 and 1.59%; 65.4% of the L; SLVT 11.9%; own checks spare check boundary cases and eight faults passing; CI passed beside it in 67 min
r51-r41-release,ac0334e,release,22.2,0,9.6,0,0,11936.0,signoff --release on r50's layout: SIGNOFF PASS with 31 checks (record 16 of 16; mutants 30/30 and 20/20 and lines 99.8% branches 99.3% by the locked bench alone; RTL proof 858 of 16450 next states); make handoff-4.1 read back
