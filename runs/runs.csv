run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
synth_lanes8,2026-12-24,1d0288d,synthesis,,,,,,7409,60396 cells at 8 lanes
synth_lanes4,2026-12-24,1d0288d,synthesis,,,,,,6504,53547 cells at 4 lanes; LANES set to 4
place_lanes8,2026-12-24,1d0288d,placement,-2.4,-5.5,-2.6,0,,,func SS setup and FF hold with ideal clocks; global route 0 overflow
place_lanes4,2026-12-24,1d0288d+lanes4,placement,3.3,0.0,-2.9,0,,11299,func SS setup and FF hold with ideal clocks; utilization 52%; global route 0 overflow
scan_chains_first,2026-12-24,89d79d9+flow,scan,,,,,,,chains cut from a wrongly sorted order; wire length 416499 um against 269966 after placement
scan_chains,2026-12-24,89d79d9+flow,scan,,,,,,11299,24 chains of 209 and 210 flops; 1 lockup latch; wire length 283249 um
cts_first,2026-12-24,89d79d9+flow,cts,,,,,,,stopped on CTS-0118 (dummy load cell without a layout)
cts,2026-12-24,89d79d9+flow,cts,1.3,0.0,10.0,,,11709,SS and FF repaired together; 2774 hold buffers; SLVT 0%
shift_hold,2026-12-24,c6a5973+flow,cts,1.3,0.0,9.8,,,11719,shift hold -140.9 ps at SS before; 137 hold buffers; every mode met at SS and FF with placement parasitics
global_route_first,2026-12-24,c6a5973+flow,global route,0.5,0.0,5.8,0,,11724,constraints read after routing so no clock net was known; -127.7 ps before repair
global_route,2026-12-24,c6a5973+flow,global route,0.5,0.0,5.8,0,,11724,tree on M4 to M7; -93.5 ps before repair; hold buffers 2.88% of cell area
route_first,2026-12-24,1c2b502+flow,detailed route,295.5,0.0,-27.9,0,1,11724,extracted: func SS setup and FF hold; 1 M4 spacing at the stacked log RAMs; sign-off setup +3.0 ps and shift hold -91.8 ps at SS
route_second,2026-12-24,e8937a3+flow,detailed route,313.8,0.0,-20.6,0,1,11858,own timing on OpenRCX: func SS setup and FF hold; sign-off: every setup met and hold only -1.1 ps (shift FF at scan_in[5]); same M4 spacing at the log RAMs
signoff_first_complete,2026-12-25,29c9124,sign-off,0.0,0.0,3.8,0,0,7456,complete sign-off run: every mode met at SS TT FF; open gatesim (fails from all ones) and rtl (26 removed registers); IR 1.16% VDD; own checks pass but scan shift (strobe fixed after)
power_grid_risers,2026-12-25,9ba99ce,placement,,,,,,,IR on a placed database: 0.107 mV per mW against 0.418 with the first grid (runs/power_grid.rst)
eco_without_shift_exceptions,2026-12-25,e9270bd,eco,320.1,0.0,-582.3,0,,,shift hold misses at 307 scan flop D pins without the shift hold exceptions; exceptions restored (runs/shift_exceptions.rst)
signoff_second_complete,2026-12-25,0ce06d5,sign-off,2.0,0.0,5.4,0,0,7456,make signoff: SIGNOFF OPEN with 26 passed; open rtl (26 tied-off constant registers) and exceptions (tool row); own checks pass
rtl_constants,2026-12-25,f728e6e,synthesis,,,,,,,rtl check against the synthesized netlist of the new RTL: pass 7 of 7 (before: 269 of 5327 registers differed through 26 constant registers; runs/rtl_constants.rst)
clean_checkout_eco_stop,2026-12-25,f728e6e,eco,0.0,0.0,4.6,0,0,,make signoff from a fresh clone stopped in the ECO: scan_lockup_23_0/D hold +4.6 ps under the 5 ps target with its setup read as 0 by latch borrowing; fixed in 4982de9 (runs/signoff_third_complete.rst)
signoff_third_complete,2026-12-25,7aaa25f,sign-off,13.6,0.0,5.3,0,0,7328,make signoff in a fresh clone (all stages built at 4982de9/6bdff1e): SIGNOFF OPEN with 27 passed at 7aaa25f; open exceptions (tool row); own checks pass (runs/signoff_third_complete.rst)
shift_without_exceptions,2026-12-25,7aaa25f,sign-off timing,421.9,,-611.2,,,,signoff --only timing on the third run's layout with the shift constraints less their two hold exceptions: shift hold -611.2 ps SS / -583.5 TT / -576.4 FF at 307 of 10551 endpoints (runs/shift_exceptions.rst)
shift_endpoint_exceptions,2026-12-25,b6c35f8,sign-off timing,13.6,0.0,5.3,,,,same layout with the exceptions written -to the capturing clock's scan flop D pins: exceptions 3 of 3 (211 and 97 pins covered) and slack 84 of 84 (runs/shift_exceptions.rst)
ir_annotation,2026-12-25,f6473c3,IR drop,,,,,,,own IR script on the third run's layout: 5078 of 5078 flops annotated (was 4661); tracking 35.7 mW x 1.25 at 2.27% VDD and VSS (was 2.30%/2.32%); capture 0.89%/0.77% (runs/ir_annotation.rst)
flow_unchanged_layout,2026-12-25,b6c35f8,finish,13.6,0.0,5.3,0,0,7328,rebuild of the third run's clone from placement with the endpoint shift exceptions (before their reason comments): placed/scan/hold/routed/eco/final databases byte for byte the same
signoff_record_unchanged,2026-12-25,7a770b4,sign-off,13.6,0.0,5.3,0,0,7328,signoff --record on that layout: SIGNOFF PASS with 27 passed (faults not yet listed); renewed runs/signoff.csv with die_aspect 1.4931 and 6270 excepted endpoints
release_1_0,2026-12-25,539098b,release,13.6,0.0,5.3,0,0,7328,"make release in a fresh clone with an empty build folder (154 min): SIGNOFF PASS with 30 passed, own checks pass, 15 views, read-back, --release SIGNOFF PASS; layout byte for byte the third run's (runs/release_1_0.rst)"
eco1_first,2026-12-25,4495131,eco1 sign-off,,,5.3,0,0,7338,"first functional ECO (243 gates copied, 90 swept) and signoff run signoff/mesquite_eco1.toml --record in the working build: SIGNOFF FAIL with 28 passed; crossings failed because the copies took test_mode from a copied inverter that the test modes' case analysis does not reach (runs/revision_1_1.rst)"
eco1_record,2026-12-25,9fea287,eco1 sign-off,13.6,0.0,5.3,0,0,7338,"ECO with the cones stopped at the kept mode nets (242 gates copied, 90 swept, no delay cell, 521 nets rerouted) and signoff --record in the working build: SIGNOFF PASS mesquite_eco1 with 29 passed; a second clone built the same final database (runs/revision_1_1.rst)"
release_1_1,2026-12-25,1a3c7d8,release,13.6,0.0,5.3,0,0,7338,"make signoff in a fresh clone (layouts built there from earlier commits of the same inputs, then up to date): SIGNOFF PASS mesquite 29 passed and mesquite_eco1 29 passed (lock not applicable; lock passes in the same clone afterwards), own checks pass on both final netlists (93 min), views-eco1 and read-back, --release SIGNOFF PASS mesquite_eco1 30 passed (runs/release_1_1.rst)"
r20_place_supply,2026-12-25,daf7d8c,place,,,,,,,"first place stage with spare clusters, on daf7d8c with the uncommitted flow changes that 794bc23 commits: 1000 supply pins unconnected, since global_connect skips dont_touch cells; the clusters are now connected before dont_touch is set"
r20_eco_open_outputs,2026-12-25,daf7d8c,eco,,,,,,,"timing ECO stage stopped: its annotation check counted the 550 open spare outputs as loaded nets without wires; a pin without a net now passes"
r20_eco_setup,2026-12-25,daf7d8c,eco,-4.6,-8.5,1.7,0,,,"routed database at -4.6 ps of setup at SS (Kalman gain update) before the ECO; the ECO now swaps RVT cells on paths under 10 ps to LVT (55 cells); its detailed route after decap then stopped on DRT-1231 (a pin without access point)"
r20_working,2026-12-25,794bc23,finish,12.2,0.0,5.2,0,0,7446,"every wire taken up after decap and routed again: 0 router violations; flow timing setup +12.2 ps between flops at SS, hold +5.2 ps at FF; 42,910 decap cells"
r20_record,2026-12-25,794bc23,sign-off,12.2,0.0,5.2,0,0,7446,"signoff --record in the working build: SIGNOFF FAIL with 28 passed, only the faults check failed (two fault builds could not take pins off the dont_touch tie nets, fixed in 0bad9ac); runs/signoff.csv renewed"
release_2_0,2026-12-25,8a09bcc,release,12.2,0.0,5.2,0,0,7446,"make release in a fresh clone (layout built there at 794bc23, up to date at 8a09bcc, final MD5 854017a1 as the working build): SIGNOFF PASS mesquite 30 passed, make checks all pass, 19 views, read-back fails on scan_in[23] setup at SS (64.5 ps pessimistic), release bars SIGNOFF PASS 30 passed"
r21_special_route,2026-12-26,9373d8c,eco,,,,0,6,7446,"metal-only ECO, changed nets routed by the DEF special-net method on M2 and M3: 0 router violations on changed nets; sign-off FAIL with 27 passed: 6 corner spacing faults (routing) and 2 M2.S.6 (drc) against held special shapes, frozen layers listed the wrong way, no record row; slack 84/84, LVS, equiv, gatesim, rtl passed"
r21_spacing_tries,2026-12-26,9373d8c,eco,,,,0,166,7446,"scratch route with wider spacing on changed nets (598 and 547 violations, stopped) or 445,840 corner obstructions (166 left after 20 passes): not converging"
r21_working,2026-12-26,9373d8c,eco,,,,0,0,7446,"changed nets routed on the patched database with M1 to M3 guides: 80, 4, 0 violations; 59,226 held nets unchanged by DEF comparison; 24 nets rerouted, no cell added, removed, moved or resized"
r21_record,2026-12-26,9373d8c,sign-off,,,5.2,0,0,7446,"signoff run signoff/mesquite_eco2.toml --record in the working build: SIGNOFF PASS mesquite_eco2 30 passed (frozen 16/16, goals 13/13, slack 84/84); runs/signoff.csv row added"
release_2_1,2026-12-26,3bc719e,release,,,5.2,0,0,7446,"make release in a fresh clone of 1cd1b9a from an empty build folder (126 min): 2.0 final MD5 854017a1 (the release 2.0 database), 2.1 final MD5 bbed8a08; SIGNOFF PASS mesquite_eco2 31 passed; mesquite 29 passed with the spare tie fault failing, fixed in 3bc719e and SIGNOFF PASS mesquite 30 passed there on the same layout; make checks all pass on both; both read-backs pass within 0.01 ps; 19 views each; masks M1 to M4 and V1 to V3"
r30_synth_abc,2026-12-26,e2fc087,synthesis,,,,,,,"folded sources at ID version 5: ABC stopped on an assertion in dch (Aig_ManDupDfs) on every run; 2.0 and 2.1 sources pass; balance ahead of dch in f0b644d"
r30_eco_hold,2026-12-26,f0b644d,eco,0.0,0.0,1.9,0,0,,"fresh clone, empty build: placement +1.75 ps, route 0 violations; ECO stage swapped 16 cells (setup -5.5 ps) and added one delay cell, then its full route moved scan_in[17] to u_mbist.fail[8] from +11.5 to +1.9 ps at FF and the stage failed; second pass on the routed database in 0852bc9"
r30_signoff_slew,2026-12-26,0852bc9,sign-off,,,8.6,0,0,7447,"make signoff --record: SIGNOFF FAIL mesquite, 28 passed, electrical failed on 4 pins of one net over the 320 ps slew limit at SS (346.8 ps, a 93 um load of u_track.u_recip.mantissa[13]); power 48.2 mW; slew repair in the ECO pass in 100ee63"
r30_complete,2026-12-26,100ee63,sign-off,0.0,0.0,8.6,0,0,7447,"fresh clone: stages to route built from an empty folder at f0b644d, ECO and finish at 100ee63 (final MD5 ad1f181d): ECO pass on the routed database added 1 delay cell and 1 slew buffer (102 decap and fill cells cleared); make signoff --record: SIGNOFF PASS mesquite 29 passed, power 48.2 mW, setup between flops +19.4 ps SS, hold +8.6 ps FF; first make checks failed the reset check on a shared model file race, fixed in af1340f"
r30_trial1,2026-12-26,b9771ba,clock tree,0.3,0.0,14.8,,,,"placed trial of the gated RTL, register paths at SS and FF: beat gate enable +10.0 ps from sym_valid, reciprocal gate 88 um from its registers; both fixed (b9771ba, 6fbd543)"
r30_trial2,2026-12-26,6fbd543,clock tree,7.2,0.0,14.8,,,,"placed trial: worst enable +115.0 ps, macro clock slew 35.7 ps SS, 5,166 hold buffers (5.17%); meets the bar with part one's measured shift"
r30_part2_run1,2026-12-26,6fbd543,eco,0.0,0.0,5.1,0,0,,"working build and fresh clone identical to global route; ECO stage failed on 20 pins of the single tie net over the 320 ps slew limit at SS after its one slew buffer; tie nets split in placement (2bae9ea)"
r30_part2_run2,2026-12-26,2bae9ea,eco,0.0,0.0,4.8,0,0,,"ECO stage failed its own 5 ps hold target at FF: second pass moved wd_in[14] of window SRAM 7 from 5.05 to 4.77 ps; pass widened by 1 ps (8048469)"
r30_part2_run3,2026-12-26,8048469,sign-off,28.4,0.0,8.4,0,0,,"final MD5 06f72aac in both builds; power 27.61 mW; signoff --record: every check passed but clocks (scan_lockup_22_0/CLK 75.2 ps at TT on the reciprocal gated branch); power goal met; setup and hold between registers from scripts/trial_timing.tcl on extracted wires; latch clocks on port nets in f9d14fe"
r30_part2_run4,2026-12-27,2943eb1,sign-off,0.0,0.0,6.8,0,0,,"working build of the lockup latch fix before the RTL mends: signoff --only clocks,electrical: clocks 44 of 44 (worst clock pin slew 37.2 ps at TT, was 75.2), electrical 25 of 25"
r30_part2_run5,2026-12-27,132c59a,sign-off,0.0,0.0,6.5,0,0,7516,"fresh clone, mended RTL: signoff --record FAIL on clocks only (u_track.u_jones.cor_data[13]/CLK 69.6 ps at TT, a register the tree left on a branch net); 27 passed; power 27.569 mW; make checks all pass but IR drop (Verilator internal error under SAIF tracing); fixes in e4e8930; record not committed"
r30_part2_run6,2026-12-27,ea983d8,eco,0.0,0.0,4.5,0,6,,"working build from the clock tree stage with registers moved off branch nets (2 moved): ECO second pass stopped on DRT-1231 (u_track.u_recip.fraction_stage4[7]/SE, no access point); with the cell's nets taken up and routed again (ea983d8, tried on that database by hand) 6 shorts with VDD on M6 were left by net1921 (hold1922 to hold6628); not signed off"
r30_part2_run7,2026-12-27,8e9372b,sign-off,0.0,0.0,5.1,0,0,7512.1,"repair a stage of its own, allowance only beside a miss: 1 delay cell, 0 violations after one DRT-1231 retry; final MD5 82c1f58d in the working build and a fresh clone; signoff --record PASS (29 passed); make checks pass in the clone; power 27.571 mW; views written, read-back missed on the hresetn to ahb_hrdata arc"
r30_part2_run8,2026-12-27,b31a423,sign-off,0.0,0.0,5.1,0,0,7530.05,"second defect mends (WAITING with TRACKING, read data masked by the registered core reset): working build and fresh clone, final MD5 fe01895b; ECO 11 delay cells, repair none; signoff --record PASS (29 passed); own checks and read-back pass (525 ports within 0.01 ps); power 27.583 mW"
