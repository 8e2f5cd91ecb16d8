run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
synth-lanes4,669653c,synthesis,,,,,,43005,,LANES = 4 for area without constraints
synth-lanes3,5b3dcbf,synthesis,,,,,,34670,,LANES = 3 chosen
place-1,b7b14f8,detailed placement,0.048,0.0,,,,40194,1107296,slow corner ideal clocks; shift +8.775 ns
route-3,c37d132,detailed route,-0.107,,-0.16,0,0,,,OpenROAD extraction; hold at an SRAM A_DIN at the fast corner
route-4,c37d132,detailed route,-0.107,,0.011,0,0,,903419,sign-off slack and electrical; spi_mosi setup; two fanout 9 clock nets
route-5,c37d132,detailed route,0.021,0.0,0.011,0,0,,,sign-off slack; two pins over 300 fF
route-6,13e50fd,detailed route,0.023,0.0,0.005,0,0,,,sign-off timing and layout groups pass
drc-7,13e50fd,GDS,,,,,7058,,,kit deck main rules: 6144 off-grid pins inside the SRAM layouts and 914 bond-pad markers not counted by the sign-off
route-9,f98247d,final,0.023,0.0,0.005,0,0,,921637,clean build; sign-off slack 42 of 42 electrical 19 of 19 routing 6 of 6
route-10,6594f4a,global route,-1.272,,-1.652,0,,,,reset muxes in kit cells; shift hold at the SPI inputs unrepaired; stopped at the route gate
route-12,78b2282,final,0.299,0.0,0.086,0,0,,,SPI mux test input moved up the tree; sign-off slack 39 of 39 electrical 19 of 19 clocks 16 of 16 routing 6 of 6
route-13,676556e,final,0.299,0.0,0.086,0,0,,914946,ECO stage reroutes net40519 that the open extractor split; whole GDS with seal ring and both fills
signoff-1,098f194,sign-off,0.299,0.0,0.086,0,0,,914946,whole sign-off on route-13: 28 checks pass; open: mutants 24 of 30; drc 3 of 3 lvs 23 of 23 ir 0.54% power 94.0 mW
signoff-2,c50fcff,sign-off,0.299,0.0,0.086,0,0,,914946,make signoff from a clean checkout: final DEF equal to route-13; 29 checks pass incl. record 23 of 23; open: mutants 24 of 30; own checks clean
route-14,125f088,final,0.245,0.0,0.065,0,0,,914354,SPI test clock mux one level below its leaf: shift spread at slow 0.666 -> 0.316 ns (sign-off arrivals); second repair round after the incremental global route
signoff-3,125f088,sign-off,0.245,0.0,0.065,0,0,,914354,make signoff from a clean checkout on route-14: 29 checks pass incl. goals (die outline) and record 23 of 23; open: mutants 24 of 30; clock_skew_ns 0.316; own checks clean
release-1,518dcc8,release,0.245,0.0,0.065,0,0,,914354,make signoff from a clean checkout: SIGNOFF OPEN 29 pass (mutants open; 24 of 30 / 20 of 20); --release: SIGNOFF FAIL on mutants alone; own checks clean; make handoff read back clean
cahaba4-synth,81a85c7,synthesis,,,,,,44589,2711761,four lanes: 10470 registers; first synthesis of the 1.0 RTL at four lanes 44610 cells
cahaba4-place,2a658ab,detailed placement,-0.218,-0.3,,,,52243,1145687,four lanes with the north band and the energy unit's setting registers; without them -0.721 ns; limit -0.365
cahaba4-route-1,aff59ac,sign-off,0.321,0.0,0.068,0,0,44563,1191611,four lanes first full pass: whole sign-off 28 pass; mutants read 0 of 30 (top name from a define); rerun at ad30f8f 25 of 30 / 20 of 20; own checks clean; clk spread 0.510 ns; die 2255 x 3013 um
bench-record-1,2bdb479,bench,,,,,,,,false-lock figure at the worst of four fwd_clk phases: three lanes 14 -> 15 and four lanes 15; no other bench figure moved
cahaba3-equal,584ff1b,final,,,,,,,,make check-release: three-lane netlist proven equal to release 518dcc8's (paired registers) and byte-equal; final DEF byte-equal (85a8cd0a); fault case found
mutants-2,e82450c,mutants,,,,,,,,"patience = 5 (15 in a trial) leaves every proof at its 20 s CPU limit; unchanged 24 of 30 (three lanes) and 25 of 30 (four lanes), 20 of 20 control"
cahaba4-handoff-1,8de9960,hand-off,,,,,,,,"make handoff DESIGN=cahaba4 on the layout of cahaba4-route-1: every view read back without a warning, pinout equal to release 1.0's; make bond fails, two north wires at 38.1 deg against the assumed 40"
pad-correlation,ab78b98,final,0.321,,0.068,,,,,"port nets carry the bond pad pin (1.62 pF) in the layout tool extraction, none in the open one; make final-report on the hand-off SPEF agrees with the sign-off within 9.1 ps on every port (both builds); final DEFs unchanged"
mutants-3,ab78b98,mutants,,,,,,,,"again on the sign-off version 1.6d with patience = 5: every proof still at prlimit --cpu=20; unchanged 24 of 30 (three lanes) and 25 of 30 (four lanes), 20 of 20 control, same survivors"
release-1.1,ab78b98,release,0.321,,0.068,0,0,44563,6794315,"make signoff DESIGN=cahaba4 from a clean checkout: SIGNOFF OPEN (29 passed; mutants 25 of 30 open), SIGNOFF FAIL with the release bars on mutants alone; own checks clean; handoff views read back, make bond fails at 38.1 deg; make check-release equal for cahaba"
north-pads-1,000f57b,trial,0.013,,0.069,0,0,44563,6794315,"north pad row 38 um in, end pads of north and west edges 1 um from the corners, without place_dont_use and with the route floor at -0.3 ns in a copy of the settings: smallest bond angle 40.6 deg; route stage reads -0.225 ns at global route; signoff --only slack +0.013 ns (configuration word to lane 1 through two buf_1), spi_mosi +0.318 ns; not taken"
north-pads-2,000f57b,trial,0.085,,0.081,0,0,44563,6794315,"the same with sg13g2_buf_1 left out of the placement's repair: +0.071 ns at global route as the route stage reads it; signoff --only slack +0.085 ns on spi_mosi (one more hold delay cell), worst clk path +0.350 ns; taken; final DEF a9c213ec"
record-1.2,000f57b,sign-off,0.085,,0.081,0,0,44563,6794315,"whole sign-off with --record on the build of commit 000f57b (clean clone): SIGNOFF OPEN 28 passed, mutants open, record written and committed as 6019ef9; the same build's plain whole sign-off had failed record on setup, wire length and excepted endpoints"
release-1.2,6019ef9,release,0.085,,0.081,0,0,44563,6794315,"make signoff DESIGN=cahaba4 from a clean checkout: SIGNOFF OPEN (29 passed; mutants 25 of 30 open), SIGNOFF FAIL with the release bars on mutants alone; own checks clean; make handoff status 0 with make bond passing at 40.6 deg, pinout equal to release 1.0's; make check-release equal for cahaba; final DEF a9c213ec = north-pads-2"
settings-equal,68b79d2,final,,,,,,,,"flow/settings.tcl back to release 1.0's bytes (the derivative's two floorplan entries default in flow/floorplan.tcl): the derivative rebuilt to its final DEF at eight threads gives a9c213ec as in release-1.2; make check-release equal (netlist proven, final DEF byte-equal); check-floorplan clean for both builds"
lane-synth-1,9f6f83c,synthesis,,,,,,53163,,"the banked lanes at four lanes: 53,163 cells (44,589 at release 1.2), about 20,500 um2 more a lane for the head, tail and dump selections and the bank enables and gates; three lanes 40,435; the twelve bench runs pass in both builds"
outline-1,9f6f83c,trial,-0.935,,,,,,,"layouts sized from the cells at 52%: dies grew to 2,094 x 2,771 and 2,290 x 3,066 um, and the three-lane global route missed setup by 0.94 ns on a detoured net from lane 1's history mux, with 11 gcell edges short of tracks; the released cores are kept from then on (core_size)"
bands-1,9f6f83c,trial,,,,,,,,"the derivative in its released core: global placement stopped at 101.7% in the capture region, since the larger lane bands left 147 um of middle band; lane bands at 0.7 of their cells' area left 404 um"
clock-late-1,9f6f83c,trial,0.430,,0.078,0,0,,6794315,"bank gates balanced by the tree builder alone: clk spread over registers and SRAM pins 0.63 ns at the tree, 0.56 ns routed (release 1.2: 0.505); late branches' slowest buffers sized up and a lead of 0.3 ns left 0.55 ns, the SRAM pins 0.32 ns ahead"
clock-late-2,9f6f83c,trial,0.058,,0.080,0,0,,6794315,"SRAM lead 0.15 ns at placement with a buffer for a pin left far ahead: spread 0.41 ns; spi_mosi +0.058 ns, since the later test branch took six hold delay cells where four had stood"
spi-hold-1,9bd9a70,trial,0.650,,0.086,0,0,,6794315,"release 1.2's flow with the functional spi_sclk at least 0.3 ns after the test clock at the spi clock mux: spi_mosi +0.085 to +0.650 ns (+0.586 with the bond pad's 0.10 pF), shift hold +0.183 ns on its path, three-lane spi_mosi +0.245 to +0.776 ns"
spi-hold-2,57a9fc0,trial,0.224,,0.067,0,0,53137,6794315,"test clock taken from a net whose registers lie up to 0.45 ns from the rest, functional spi_sclk at least 0.6 ns after it: spi_mosi +0.781 ns (three lanes +0.697), worst setup +0.224 ns on a clk path; signoff --only slack,clocks,electrical passes both builds"
lane-power-1,57a9fc0,placement,,,,,,,,"make group-power before routing: three lanes 95.38 to 73.81 mW (release 1.0 to 1.3), four lanes 121.65 to 94.01 mW; banks keep 33% of the accumulator rings' power and 38% of the phase rings'"
mutants-4,9f6f83c,sign-off,,,,,,,,"signoff --only mutants on the banked RTL: cahaba 24 of 30 (survivors 0, 5, 14, 21, 25, 27), cahaba4 25 of 30 (4, 13, 21, 23, 29), 20 of 20 in control logic; the same kinds as before, each on its own proof"
lane-equal-1,a5aa298,formal,,,,,,,,"make check-formal: the banked lane equal to release 1.2's lane at every output and SRAM pin by k-induction at depth 4 (1,111 s on a loaded machine, 674 s alone), and every mutant stand-in proof passes (sram_read 348 s, hist_pending 189 s after the merge); make check-formal-fault finds every bad input"
record-1.3,773f802,sign-off,0.224,,0.067,0,0,53137,6794315,"signoff --record with --only size, sdc, constrained, exceptions, power, slack, routing, placement, macros, grid, frozen and levels on both builds from a clean clone: power 72.79 and 92.81 mW, setup +0.631 and +0.224 ns, hold +0.084 and +0.067 ns; committed as e79a16a"
release-1.3,e79a16a,release,0.224,,0.067,0,0,53137,6794315,"from one clean checkout: make signoff and make signoff DESIGN=cahaba4 exit 0 with SIGNOFF OPEN (28 passed, mutants 24 and 25 of 30 open, lock not applicable there), SIGNOFF FAIL with the release bars on the mutants alone; power 72.79 and 92.81 mW; three-lane setup +0.631 / hold +0.084 ns; own checks clean; make handoff status 0 for both, bond 40.6 deg, pinouts as released; make check-release rebuilt 1.0 and 1.2 to their hashes; final DEFs 64520ece and 8d461e41"
area-1,8615044,placement and routing,,,,,,,,"trial layouts of both builds with the area by class (scripts/area_classes.tcl): routed cell area 924,932 (cahaba) and 1,226,030 um2 (cahaba4) against 982,322 and 1,290,077 in release 1.3; Q-only flops -31,233 and -36,116, shared ties -7,795 and -10,625, long-wire rule at 800 um -14,198 and -28,114 um2 routed (a1 to a2); sign-off slack +0.621/+0.051 and +0.704/+0.076 ns"
record-1.4,7544b1d,sign-off,0.456,,0.038,0,0,53137,6794315,"signoff --record with --only size, sdc, constrained, exceptions, power, slack, routing, placement, macros, grid, frozen, levels, electrical and clocks on both builds from a clean clone: cell area 924,912 and 1,223,562 um2, power 69.16 and 89.09 mW, setup +0.583 and +0.456 ns, hold +0.053 and +0.038 ns; committed as 6c778fd"
release-1.4,6c778fd,release,0.456,,0.038,0,,53137,6794315,"from one clean checkout: make signoff exits 0 for cahaba with SIGNOFF OPEN (29 passed, mutants 24 of 30 open); cahaba4 fails DRC rule M2Fil.h (Metal2 density under 25% in one 800 um window) with 25 checks passed and gatesim and mutants still running when recorded; cell area 924,912 and 1,223,562 um2 (targets 942,700 and 1,238,000); power 69.16 and 89.09 mW; make handoff status 0 for both, bond 40.6 deg; make check-release rebuilt 1.0, 1.2 and 1.3 to their hashes; CI 15 of 15 on 6c778fd; release bars not run"
release-1.4b,8353182,release,,,,0,0,,,"the release commit, whose Metal2 fill shapes stand 0.42 um apart: make signoff on the clean checkout of release-1.4 updated to it, from the final stage on; cahaba SIGNOFF OPEN, 29 passed (setup +0.583, hold +0.053 ns, 69.16 mW, as on 6c778fd), own checks clean, exit 0; cahaba4 SIGNOFF OPEN, 29 passed (DRC 3 of 3, LVS 24 of 24, mutants 25 of 30 open), own checks clean, exit 0; CI 15 of 15 on 8353182"
record-1.5,bd27ec5,sign-off,0.228,,0.054,0,0,53153,6794315,"signoff --record with --only size, sdc, constrained, exceptions, power, slack, routing, placement, macros, grid, frozen, levels, electrical and clocks on both builds from a clean clone: cell area 934,454 and 1,230,180 um2, power 70.33 and 91.08 mW, setup +0.728 and +0.228 ns, hold +0.086 and +0.054 ns; the first record on fb91294 had failed cahaba's electrical (u_pad_scan_en p2c slew 1.754 ns, limit 1.2) and stopped power on its workload's name; committed as e6fe7c2"
release-1.5,e6fe7c2,release,0.228,,0.054,0,0,53153,6794315,"from one clean checkout: make signoff and make signoff DESIGN=cahaba4 exit 0 with SIGNOFF OPEN (29 passed, mutants 24 and 25 of 30 open, survivors as in release 1.4); lock-path repair, cahaba4 core at 3:2 (1,486.56 x 2,230.2 um); cell area 934,454 and 1,230,180 um2; power 70.33 and 91.08 mW; setup +0.728 / +0.228, hold +0.086 / +0.054 ns; own checks clean; make handoff status 0 for both, bond 40.6 deg; make check-release rebuilt 1.0 to 1.4 to their hashes; release bars not run"
mutants-5,4ad0a31,mutants,,,,,,,,"tried again on the reinstalled sign-off 1.6d with patience = 5: every proof still at prlimit --cpu=20, survivors' proof logs empty; unchanged 24 of 30 (cahaba) and 25 of 30 (cahaba4), 20 of 20 control, same survivors"
ring-space-1,71f2686,sign-off,0.518,,0.083,0,0,40382,5721408,"core ring lines 5 um apart (TM2.bR: 2 markers a build at 4 um, none now by make check-topmetal2) and SRAM data outputs within 5% of 64 fF buffered in the ECO stage (2 in cahaba, 0 in cahaba4); cahaba make signoff SIGNOFF OPEN (29 passed, mutants 24 of 30 open), cell area 938,200 um2, 71.58 mW; cahaba4 record run only (setup +0.756, hold +0.026 ns), its whole sign-off not ended when recorded; first cahaba sign-off before the ECO change failed electrical (A_DOUT[0] 68.56 fF) and record"
