run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
sizing-p8,e1d10b8857b4,place,0.219,0.000,,,,848918,P = 8; 41364 placed cells
sizing-p4,e1d10b8857b4,place,0.187,0.000,,,,815415,P = 4; 38999 placed cells
cts-01,7579046c4dbb,cts,0.390,0.000,0.100,,,936506,gates moved to their registers; SRAM clocks 1.2 ns ahead; 1004 free flops on clk
grt-01,12ef735ac0c6,grt,0.480,0.000,0.100,87,,941905,reserve 0.65/0.5/0.15/0.15; 134 tracks before repair; stopped ahead of detailed route
grt-02,599ec0ffca40,grt,0.850,0.000,0.100,60,,935956,reserve 0.55/0.4/0.15/0.15; 105 tracks before repair; stopped
grt-03,599ec0ffca40,grt,0.840,0.000,0.100,4,,935896,reserve 0.45/0.3/0.1/0.1; 5 tracks before repair; stopped
route-01,599ec0ffca40,final,0.836,0.000,0.054,0,0,936239,reserve 0.4/0.25/0.05/0.05; extracted RC at slow and fast; GDS and views written
route-02a,bef378e26dd8,final,0.790,0.000,0.071,0,0,903355,P = 4; reserve 0.4/0.25/0.05/0.05; routed clean
route-02b,bef378e26dd8,final,0.524,0.000,0.069,0,0,896424,P = 4; reserve of fastroute.tcl; hand-off layout and views
gating-a,e43c8c3ae43a,final,0.880,0.000,0.082,0,0,903190,unit clock gates; gates placed by the tree builder; idle 22.4 %; sign-off slack
gating-b,e43c8c3ae43a,final,1.104,0.000,0.074,0,0,902962,gates clustered by the clock port; idle 10.2 %; ch3_tvalid port buffer folded by repair; sign-off slack
signoff-03,f78995a63b63,final,0.623,0.000,0.078,0,0,896526,second review: event fields without reset; hresetn timed on hclk; SIGNOFF PASS
signoff-04,f78995a63b63,final,0.623,0.000,0.078,0,0,896526,make signoff from an empty build in a fresh clone; capture mode; record within 2 %; SIGNOFF PASS
signoff-05,f78995a63b63,final,0.623,0.000,0.078,0,0,896526,final configuration: hresetn synchronous in the crossing entries; record compared; SIGNOFF PASS
eco-01a,b761d0136100,eco,0.058,0.000,0.010,,0,905003,trial constraints (rel_tready 5.7 ns; clk hold uncertainty 0.14 ns); 8 cells sized; 157 hold buffers; sign-off slack PASS
eco-01b,b761d0136100,eco,1.213,0.000,0.072,,0,903843,committed constraints; no cell changed; DEF and netlist as the final stage
paths-01,b761d0136100,final,1.212,0.000,0.072,0,,903843,worst three paths by class; same layout as eco-01b
mtbf-01,b761d0136100,final,,,,,,,synchronizer MTBF from ngspice at the slow corner; worst 6.2e18 years
signoff-06,b761d0136100,eco,1.212,0.000,0.072,0,0,903843,whole sign-off --record on the ECO layout; die area goal; views rebuilt; SIGNOFF PASS
release-1.0a,b761d0136100,eco,1.212,0.000,0.072,0,0,903843,make signoff in a fresh clone of 2546a3b from an empty build; same DEF and views; record 30/30; own checks pass; SIGNOFF PASS
release-1.0b,b761d0136100,eco,1.212,0.000,0.072,0,0,903843,signoff --release on the same build; DRC without the extra rules; own bench alone for coverage and mutants; SIGNOFF PASS
eco1-layout,5b39e073846b,eco,1.212,0.000,0.072,0,0,903838,make eco1-layout on release 1.0's layout (RTL with eco/rtl.patch): 14 cells added; 16 removed; 26 nets rerouted; router 0 DRC; 0 antennas
signoff-eco1,5b39e073846b,eco,1.212,0.000,0.072,0,0,903838,whole sign-off --record of bch_decoder_eco1; frozen and goals; SIGNOFF PASS
release-1.1a,5b39e073846b,eco,1.212,0.000,0.072,0,0,903838,make signoff in a fresh clone of bc9c586 from an empty build: release 1.0 then ECO 1; both SIGNOFF PASS with record 30/30; own checks pass on both layouts; same layouts byte for byte
release-1.1b,5b39e073846b,eco,1.212,0.000,0.072,0,0,903838,signoff --release of bch_decoder_eco1 on the same build; DRC without the extra rules; own bench alone for coverage and mutants; SIGNOFF PASS
units-p8,ff0d38098f9d,place,0.253,0.000,,,,,release 2.0 at the RTL freeze; 36835 cells in a synthesis that keeps the units; 42314 placed
p8-build1,ff0d38098f9d,grt,0.71,0.000,0.10,127,,,release 2.0; Chien fence 55 %; placement density 0.55; stopped at the route gate
p8-build2,ff0d38098f9d,grt,0.55,0.000,0.10,34,,,fence 42 %; density 0.45; stopped at the route gate
p8-build3,ff0d38098f9d,grt,0.53,0.000,0.10,1,,,fence 36 %; density 0.42; stopped at the route gate
p8-build4,ff0d38098f9d,eco,0.562,0.000,0.081,0,0,,fence 33 %; density 0.42; routed
p8-build5,ff0d38098f9d,grt,0.26,0.000,0.10,5,,,solver queue select out of the fence (DR-20); stopped at the route gate
p8-build6,ff0d38098f9d,grt,0.57,0.000,0.10,3,,,fence 30 %; stopped at the route gate
p8-build7,ff0d38098f9d,grt,0.38,0.000,0.10,7,,,fence 33 %; placer routability target 0.9 (dropped); stopped at the route gate
p8-build8,ff0d38098f9d,grt,0.26,0.000,0.10,451,,,region adjustment over the array (dropped); stopped at the route gate
p8-build9,ff0d38098f9d,grt,0.68,0.000,0.10,2,,,fence 33 % before the first placement; chains stitched inside it; stopped at the route gate
p8-build11,ff0d38098f9d,eco,0.878,0.000,0.079,0,0,,fence 30 % before the first placement; pin buffer inserted where folded; routed
p8-build12,ff0d38098f9d,eco,1.078,0.000,0.080,0,0,938152,clock roots at their pins; views with release 1.1's model exceptions; hand-off layout of release 2.0
signoff-p8,ff0d38098f9d,eco,1.078,0.000,0.080,0,0,938152,whole sign-off --record of bch_decoder_p8; SIGNOFF PASS; 44987 placed cells; 25.11 mW busy
release-2.0a,ff0d38098f9d,eco,1.078,0.000,0.080,0,0,938152,make signoff in a fresh clone of 99a22b5 from an empty build: releases 1.0 and 1.1 beside 2.0; all three SIGNOFF PASS with record 30/30; own checks pass on all three layouts; same layouts byte for byte
release-2.0b,ff0d38098f9d,eco,1.078,0.000,0.080,0,0,938152,signoff --release of bch_decoder_p8 on the same build; DRC without the extra rules; own bench alone for coverage and mutants; SIGNOFF PASS
spares-build1,ff0d38098f9d,grt,0.010,0.000,0.100,11,,,release 2.1: fences for syndrome units solver and array; registers moved after placement; hub at the core centre
spares-build9,ff0d38098f9d,grt,-2.040,,0.100,7,,,reset network strung with 60 rebuffer cells by timing-driven placement; stopped
spares-build10,ff0d38098f9d,grt,0.510,0.000,0.100,6,,,rebuffer cells of the reset network removed after placement; array overflow
spares-T6,ff0d38098f9d,eco,1.235,0.000,0.084,0,0,,first routed build: no solver or correction fence; correction in the south-east; three wake terms over 1.2 mm
spares-build26,ff0d38098f9d,eco,0.916,0.000,0.085,0,0,,correction fence 800 x 91 um; array 27 %; reserve 0.55/0.4; hub columns by SRAM side; input buffers of test_mode and hresetn sized up to 11.8 fF
spares-build27,ff0d38098f9d,eco,0.800,0.000,0.075,0,0,964930,input buffers held at their size; hand-off layout of release 2.1
signoff-spares-27,ff0d38098f9d,eco,0.800,0.000,0.075,0,0,964927,whole sign-off --record of bch_decoder_spares; SIGNOFF PASS 31 with frozen against release 2.0; 47798 placed cells with 1152 spares and 5735 decap; 24.71 mW busy; idle 6.22 %
release-2.1a,ff0d38098f9d,eco,,,,0,,make signoff in a fresh clone of 81bc9fc: four layouts and 24 views byte for byte; stopped by the kernel for memory with four sign-offs at once (75 checks passed, none failed)
release-2.1b,ff0d38098f9d,eco,0.800,0.000,0.075,0,0,964927,signoff --release of bch_decoder_spares in a fresh clone of e795e5b; SIGNOFF PASS 32 with record 30/30
spares-build29,ff0d38098f9d,eco,0.813,0.000,0.084,0,0,,wake logic held beside the hub; repair hung it behind the units' buffer trees (channel wake paths 1522 to 2487 um)
spares-build33,ff0d38098f9d,eco,0.957,0.000,0.078,0,0,,wake nets split at their drivers and held; Chien gate's path 2223 um through logic rewired by placement
spares-build34,ff0d38098f9d,eco,1.072,0.000,0.048,0,0,,wake logic found again after placement; input buffers of tvalid and tlast moved to the hub (95.7 fF); whole sign-off stopped after 28 passing checks
spares-build35,ff0d38098f9d,eco,1.008,0.000,0.076,0,0,965745,cones end at input port buffers; hand-off layout of release 2.1; channel wake paths 981 to 1063 um; idle 5.99 %
signoff-spares,ff0d38098f9d,eco,1.007,0.000,0.076,0,0,965745,whole sign-off --record of bch_decoder_spares on build 35; SIGNOFF PASS 31 with frozen against release 2.0; 47180 placed cells with 1152 spares and 5680 decap; 25.18 mW busy; idle 6.00 %
release-2.1c,ff0d38098f9d,eco,1.007,0.000,0.076,0,0,965745,make signoff in a fresh clone of 387c7a6: four layouts and 24 views byte for byte; all four SIGNOFF PASS; own checks of 1.0 2.0 and 2.1 pass; release 1.1's own checks stopped on a make race (9332 s)
release-2.1d,ff0d38098f9d,eco,1.007,0.000,0.076,0,0,965745,signoff --release of bch_decoder_spares in the same clone of 387c7a6; SIGNOFF PASS 32 with record 30/30
release-2.1e,ff0d38098f9d,eco,1.007,0.000,0.076,0,0,965745,make signoff in a fresh clone of ef836f1 from an empty build: four layouts and 24 views byte for byte; all four SIGNOFF PASS with record 30/30; own checks pass on all four layouts; exit 0 in 16531 s
release-2.1f,ff0d38098f9d,eco,1.007,0.000,0.076,0,0,965745,signoff --release of bch_decoder_spares in the same clone of ef836f1; SIGNOFF PASS 32 with record 30/30
scan-enable-before,ff0d38098f9d,eco,1.007,0.000,0.076,0,,965745,signoff --only slack of bch_decoder_spares on build 35 with capture holding scan_en at 0; no endpoint starts at scan_en in capture at either corner
scan-enable-a,ff0d38098f9d,eco,1.007,0.000,0.076,0,,965745,capture with scan_en free at 16 ns and -through false paths across; constrained fails (no bound on 9106 crossing ends) and exceptions fails (false paths match no path)
scan-enable-b,ff0d38098f9d,eco,0.297,0.000,0.076,0,,965745,scan_en at 3.8 ns with the 8.333 ns crossing bound; six timing checks pass but the launch against clk into the hclk domain becomes the worst setup
scan-enable-c,ff0d38098f9d,eco,,,,0,,965745,40 ns bound -through the scan_en net; the sign-off's timer stops with signal 11 in ExceptionThru::matches
scan-enable-d,ff0d38098f9d,eco,1.007,0.000,0.076,0,,965745,40 ns bound -through the pin's load; timed but the exceptions check matches the two bounds to no path
signoff-scan-enable,ff0d38098f9d,eco,1.007,0.000,0.076,0,0,965745,whole sign-off --record of bch_decoder_spares with capture timing scan_en at 3.8 ns against both clocks and crossings bounded to 40 ns; SIGNOFF PASS 31; 9106 scan_en ends; hold +0.156 fast; ECO changed nothing
release-2.1g,ff0d38098f9d,eco,1.007,0.000,0.076,0,0,965745,make signoff in a fresh clone of e2806ba from an empty build: four layouts and 24 views byte for byte; all four SIGNOFF PASS with record 30/30; own checks pass on all four layouts; 6825 s
release-2.1h,ff0d38098f9d,eco,1.007,0.000,0.076,0,0,965745,signoff --release of bch_decoder_spares in the same clone of e2806ba; SIGNOFF PASS 32 with record 30/30; 1020 s
