run_id,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,note
001,2026-12-20,ea07d53+tree,place,165.2,0.0,-28.5,,,,"bring-up netlist of the ports and macros, scripts only (001_floorplan_bringup.rst)"
002a,2026-12-20,049dbc0+tree,synth,,,,,,25037,"NUM_VLS 8, 187787 cells, 38375 flops"
002b,2026-12-20,049dbc0+tree,synth,,,,,,21150,"NUM_VLS 4, 157046 cells, 34061 flops"
003a,2026-12-20,9da7430+tree,floorplan,,,,,,28050,"NUM_VLS 8, core 667.1 x 133.1 um, 52.4%"
003b,2026-12-20,9da7430+tree,global_place,-622.4,-1824399.1,-9.5,0.20,,29480,"GPL-0324 divergence, reverted to iteration 508"
003c,2026-12-20,9da7430+tree,place,-373.6,-1197965.2,-9.5,0.20,,29428,"setup repair on worst 10%, SLVT 4.5%, 195885 cells"
004a,2026-12-20,07066ff,synth,,,,,,21147,"NUM_VLS 4 as committed, 156916 cells, 34062 flops"
004b,2026-12-20,07066ff,global_place,-313.1,-935828.9,,0.20,,25043,"after repair_design, before setup repair; GPL divergence, reverted to iteration 409"
005a,2026-12-20,431413c,synth,,,,,,,"NUM_VLS 4, 154205 cells, 141471 logic cells, 34526 registers (signoff size PASS at 144000)"
005b,2026-12-20,431413c,global_place,-423.6,-57913.4,,0.19,,,"GPL-0324 divergence again; repair_design done"
005c,2026-12-20,431413c,place,-135.0,-14961.1,-12.8,0.19,,42627,"core 636.0 x 126.9 um, 53% placed, SLVT 6.7%, worst ahb_hrdata and the receive tag walk"
006,2026-12-20,46b2f0d,place,-140.3,-40673.9,-10.2,,,42639,"CI dry run on a clean clone, 88.6 min in all; core 635.7 x 126.9 um, SLVT 5.2%, worst ahb_hrdata, the tag walk and ahb_hwdata to the counter adder"
007a,2026-12-20,a71a966+f11c922,cts,-102.6,-8330.4,-76.9,,,,"run a: macro clock pins on the register tree, SDC re-read, setup repair on the worst 20%, 18767 hold buffers, 188432 cells; gated and free branches 140 ps apart (007_first_clock_tree.rst)"
007b,2026-12-20,a71a966+f11c922,global_route,,,,,,,"DRT-0073: no access point for rd_out[0] of both turned table macros; run-time abstract copy made for the next run"
008,2026-12-20,0337b08,place,-7.4,-108.8,-9.8,,,42484,"run b: registered AHB reads, pipelined receive walk, registered mbist_busy; 152150 cells, 53%, SLVT 3.6%; worst setup on the flow-only scan_en tree, worst functional path +6.8 ps (008_placement_within_target.rst)"
009a,2026-12-20,0337b08+0a85660,place,-7.4,-108.8,-9.8,,,42484,"run c: run b's netlist with the table abstract copy; placement equal to run b"
009b,2026-12-20,0337b08+0a85660,cts,-19.5,-207.6,-99.7,,,,"783 gate balance buffers, 23225 hold buffers, 187568 cells, SLVT 3.9%; 4747 hold endpoints left (009_clock_tree_balanced.rst)"
009c,2026-12-20,0337b08+0a85660,global_route,,,,,,,"pin access complete on the abstract copy (109720 groups, 35 min, no DRT-0073); overflow after the first pass, extra iterations still running when recorded"
010a,2026-12-20,0337b08+74a0113,global_route,,,,,,,"run c: global routing done with no overflow, then the route hook stopped the stage with GUI-0072 before the database was written (010_route_attempts.rst)"
010b,2026-12-20,0337b08+712b8f6,global_route,,,,0,,,"run c: no overflow, 21.2% usage, 1570329 um; congestion map peak 65.4% of raw tracks"
010c,2026-12-20,0337b08+712b8f6,detail_route,,,,,,,"run c: first pass killed by the out-of-memory killer at 50% (38.7 GB, 23715 violations, 1 h 45 min at 8 threads)"
011,2026-12-20,0337b08+74a0113,cts,,,-124.8,,,,"tree trials on run c's placement: 13019 hold misses before repair, 10529 of them scan shift hops between leaves; HB cells for hold left 335 misses against 1946 (011_clock_tree_trials.rst)"
012a,2026-12-20,fbc4028,place,-5.6,-12.5,-11.7,,,,"run d: current RTL, 153944 synthesised cells, placement 52.2% (012_current_rtl_tree_and_global_route.rst)"
012b,2026-12-20,fbc4028+712b8f6,cts,-11.1,-66.8,-62.8,,,,"run d: HB cells for hold, 24390 of them; hold TNS -1942 ps (run c -67832); 194062 instances"
012c,2026-12-20,fbc4028+712b8f6,global_route,,,,0,,,"run d: no overflow, 22.0% usage, 1619871 um; pin access 49 min at 4 threads"
013,2026-12-20,0337b08+74a0113,cts,,,,,,,"own IR on run c's tree: VDD 14.46% at 1.25x from a row rail without via stacks below the table macro; rows now stop 3 um from macros, rail check added (013_rail_feeds.rst)"
014,2026-12-20,fbc4028+restitch,cts,,,-83.3,,,,"trial on run d's tree before repair: chains stitched by clock leaf, FF hold misses 11165 -> 3471, SI HPWL 136 -> 225 mm (014_scan_restitch.rst)"
015,2026-12-21,fbc4028+d3ff2ce,cts,-22.5,-299.2,-7.3,,,,"run e: rows 3 um from macros, chains stitched within leaves; 176131 instances, 6064 HB cells (run d 24390); placed WNS +6.6 ps (015_rail_fix_and_leaf_chains.rst)"
016,2026-12-21,772dcaf+eco,eco,-307.2,-9334.6,10.0,,0,,"ECO stage on the platform example gcd: extraction in its own session cures DRT-0206; hold -11.4 -> +10.0 ps, 91 nets rerouted (016_eco_stage_example.rst)"
017,2026-12-21,fbc4028+d3ff2ce,route,,,,0,75106,,"run e: global route no overflow (23.2%, 1.68 m); router first pass 2 h 46 min at 12 threads, 47.9 GB peak; later passes skipped, 75106 violations (017_first_detailed_route.rst)"
018,2026-12-21,fbc4028+a7c0fba,signoff,-75.5,-5229,-29.9,0,,,"run e full sign-off in func/shift/mbist: routing, lvs (3826 shorts), drc, rtl, electrical, slack, ir fail; 17 other checks pass; own targets, IR, scan shift and four-state pass (018_first_full_signoff.rst)"
019,2026-12-21,fbc4028+5b4df10,eco,0.2,0.0,8.7,,,,"run e ECO before routing on sign-off parasitics: 14 port buffers, 26 slew buffers, 191 resized, 72 hold buffers; router first pass paced at 2 h, stopped at 10% (019_eco_on_tile.rst)"
020,2026-12-21,fbc4028+86cb899,route,,,,0,,,"run e route repair in steps stopped twice by DRT-1231 on pins of unchanged nets; global-route capacities 0.6/0.5/0.35/0.15 took M2 demand 670k to 405k with no overflow (020_route_repair_steps.rst)"
021,2026-12-21,fbc4028+163ee6d,ir,,,,,,,"run e IR: sign-off counts Liberty plus stated macro power (112.8 mW); own check fixed (solver adds instance power); M9 spreading 10.6 mV; dense M8/M9 and a map-macro grid read 1.64%/1.49% on a copy of run e (021_ir_grid_study.rst)"
022,2026-12-21,fbc4028+c0ebb3b,global_route,-21.2,-353,-3.0,0,,39341,"run f rebuilt from committed files after the build folder was lost: 154471 cells, tree setup -21.2 ps hold -3.0 ps; global route no overflow, M2 demand 404k (run e 670k), 26.96%, 1.71 m; timing checks need a routed database (022_run_f_to_global_route.rst)"
023,2026-12-21,fbc4028+ed5f3b6,route,-116.9,,-80.5,0,55269,,"run f router first pass from global route in one session (make route-steps): 2 h 27 min at 12 threads, 47.7 GB peak, 55269 violations (run e 75106), M2 shorts 7089 -> 2633; sign-off timing runs on it: setup -116.9 ps SS, hold -80.5 ps FF (no verdicts); resume from checkpoint raised DRT-1231 again (023_run_f_first_route.rst)"
024,2026-12-22,fbc4028+2dbb031,route,-116.9,,-80.5,0,26894,,"run f first pass again (55269, identical) and the first repair step in the same session: 26894 after 70% of its tiles in 2 h 16 min, about the first pass's pace; timing checks on the first pass: sdc, constrained, exceptions pass, clocks fails (port skew 59.4 ps, clock slew 134.9 ps at TT) (024_run_f_repair_step_and_timing_verdicts.rst)"
025,2026-12-22,fbc4028+2dbb031,route,,,,,,,"run f resume from the first pass checkpoint with fresh pin access (SWP_REPAIR_PIN_ACCESS=1): pin access 15.5 min, no pin without access point, then DRT-1231 on grant_queue_select[1]/D again in the first batch; stopped (024_run_f_repair_step_and_timing_verdicts.rst)"
026,2026-12-22,fbc4028+315d31a,signoff,-116.9,-5947,-80.5,0,55269,,"full sign-off of run f's first router pass (variant f_pass0): IR passes 1.62% VDD 1.47% VSS (run e 3.51/3.21), gatesim 22 of 22 with mbist_defect on both netlists, port buffers pass; lvs 2264 shorts, drc 17 rules incl. M9.W.5 and M9.S.8 at the bumps (landings 1 um off the straps, fixed in 8384010), slew 576 pins at SS, rtl 2 outputs (026_run_f_full_signoff.rst)"
027,2026-12-22,fbc4028+2dbb031,place,0.4,,,,,,"placement trials on run f's floorplan: g density 0.50 (HPWL +14%, WNS -285.8 ps after placement repair), h padding 1 in global and detailed placement at 0.62 (+8%, -83.4 ps), i padding 1 in the legaliser only (+1%, +0.4 ps, no abutting cells against 34.7% in f); i taken on (027_placement_spreading_trials.rst)"
028,2026-12-22,fbc4028+8384010,route,-56.9,-4660,-24.3,0,,,"run i (legaliser padding 1, far clock loads): tree setup -56.9 ps hold -24.3 ps; global route no overflow 27.28%; router first pass cut off by the machine's shutdown at 80% (26440 violations, run f 27827 there); layer-capacity trial at global route not taken (028_run_i_tree_route.rst)"
029,2026-12-22,fbc4028+c3ecc81,route,-73.8,-3954,-28.2,0,8094,39341,"run j, committed flow rebuilt on a new machine: tree setup -73.8 ps hold -28.2 ps; global route no overflow 27.01%; router first pass 54920 in 51 min at 11 threads, first repair step to 8094 in 73 min; antenna clean (029_run_j_route_repair_step.rst)"
030,2026-12-22,fbc4028+2bd9cfe,route,,,,,,,"resume of run j's checkpoint (variant j_resume, 12 threads): DRT-1231 ten minutes in on grant_queue_select[1]/D, the pin of run f's resume, and on g_packet[384].value[0]/D; stopped (029_run_j_route_repair_step.rst)"
031,2026-12-22,fbc4028+77ba5fc,route,-73.8,-3954,-28.2,0,54920,39341,"run j rebuilt on a slower machine: tree, global route and the router's first pass repeat run 029 exactly (first pass 1 h 51 min at 11 threads, against 51 min); repair step not run for the budget; pin-contact check on its checkpoint: 790 pins (612 nets), both pins of run 030 among them; tree hold misses traced to the late register branch of the tree (031_run_j_rebuild_pin_contacts.rst)"
032,2026-12-22,fbc4028+77ba5fc,route,,,,,38966,,"resume of run j's checkpoint after the first pass (variant j_resume2, 11 threads, 0.75 h): the pin-contact check cleared 612 nets (790 pins); one step over every tile in 68 min with no DRT-1231, every net routed, antenna clean, 38966 violations recounted; no repair step for the budget (031_run_j_rebuild_pin_contacts.rst)"
033,2026-12-23,fbc4028+a15b8db,route,-69.9,-6675,-72.8,0,7752,,"resume of run 032's checkpoint (j_resume2, 11 threads, 4.95 h): pin-contact check cleared 221 nets; step over every tile 37784 in 64 min; first repair step to 7752 in 2 h 35 min (peak 45.8 GB); every net routed, antenna clean; GDS written; timing on the flow's extraction, both corners in one session: setup -69.9 ps, hold -72.8 ps at FF (033_run_j_resume_repair_step.rst)"
034,2026-12-22,fbc4028+b6c6c25,grt,-73.0,-4579,-2.4,0,,,"run k: run j's placement with each macro's clock pins on a buffer of their own (parent of the nearest register leaf): latest port register 683.7 to 674.6 ps against a mean of 641 ps, macro clocks 657-736 to 656-678 ps (SS, estimated); tree hold -2.4 ps (run j -28.2); global route no overflow 26.88% after NDR taken off five gated-clock roots (034_run_k_macro_clock_buffers.rst)"
035,2026-12-22,fbc4028+77ba5fc,synth,,,,,,,"signoff rtl check alone on run j's synthesised netlist (1_synth.odb, 23 min): 4 outputs, 2461 registers and 1210 macro inputs differ, 220 RTL registers unpaired, as on run f's final netlist, so the differences come from synthesis; the unpaired names include registers that the check names after top-level nets (035_rtl_check_on_synthesis.rst)"
036,2026-12-23,fbc4028+a5f1c2b,grt,-70.5,-3746,-22.8,0,,,"run k2: run k with the tree's buffers moved to their loads' centre (42 moved): clock pins over 60 ps at TT (estimated) 60 to 0, worst 80.8 to 47.5 ps; port registers 27.7 ps over their mean at TT; tree hold stopped again on u_ahb_regs.phase[1]; global route no overflow 26.98%, no NDR taken off (036_clock_leaf_drivers_centred.rst)"
037,2026-12-23,fbc4028+997dcdb,signoff,-87.1,-7097,-75.9,0,7752,,"full sign-off of run j's resumed route (j_resume2): IR 1.64% VDD 1.51% VSS, gatesim 22 of 22, equiv, crossings, coverage, mutants pass; lvs 1048 shorts, drc 14 judged rules (307 markers, none on M9), setup -87.1 ps (ahb_haddr[13] to select_high through a 144 ps hold buffer), hold -75.9 ps at FF, slew 608 pins at SS, rtl 4 outputs (037_full_signoff_resumed_route.rst)"
038,2026-12-23,fbc4028+c0dc754,eco,0.1,0,-29.4,,,,"ECO stage's repair session on j_resume2's final database (make eco-repair), own extraction, new nets unrouted: setup -69.9 to +0.1 ps by sizing, hold -72.8 to -29.4 ps (u_ahb_regs.select_table), 38 slew buffers, 11 macro clock buffers, 38 leaf buffers centred, 1738 nets to route; route session not run (038_eco_repairs_on_routed_tile.rst)"
039,2026-12-23,fbc4028+ba74a45,synth,,,,,,39518.8,"synthesis keeps duplicate registers apart (variant m): the rtl check passes outputs, registers and macro inputs on its synthesised netlist (was 4 outputs, 2461 registers, 1210 macro inputs); +187 flops, +0.45% cell area; placement WNS -15.1 ps after repair (run j +0.4), HPWL +1.3%; tree step -206.6 ps TNS -19.9 ns hold +1.2 ps (run j -73.8 ps), at the queue slots' clock-gate enables, whose logic from head_select[4] synthesis built with 20 cells against run j's 12 (039_rtl_check_merged_registers.rst)"
040,2026-12-23,fbc4028+8bb205a,synth,,,,,,39490.3,"five canonicalize variants synthesised again on a new machine: the flatten and bit split of ba74a45 gave the deep receive-queue clock-gate enables (slot 47 path 559.7 ps with keep, 529.8 ps without), keep on every flop alone the shallowest (415.9 ps, no enable slack under 500 ps); a narrow keep list lost 148 flops to the merge; keep alone taken (commit 8bb205a, 35086 flops); rtl check passes on its synthesised netlist (040_synthesis_keep_without_flatten.rst)"
041,2026-12-23,fbc4028+c28e221,place,5.2,,,,,,"placement of the new synthesis (variant p) ended at -189.1 ps on the arbiter's grant loop: grant_queue_q, no longer merged into its pin copy, followed its queue-side loads to x 400 um; fixed beside the arbiter core for global placement only (variant p2): -101.3 ps before repair, +5.2 ps after (run j +0.4), HPWL 967089 um; rtl check passes on p2's placed netlist (041_arbiter_grant_anchor.rst)"
042,2026-12-23,fbc4028+c28e221,grt,-16.7,-214,-9.1,0,,,"run p2 tree and global route: tree setup -16.7 ps TNS -0.21 ns hold -9.1 ps (u_ahb_regs.select_table, RSZ-0064; run j -73.8, -3.95 ns, -28.2); at TT no clock pin over 60 ps (worst 45.7), latest port register 49.1 ps over the mean (estimated); global route no overflow 28.21%, 1.775 m (042_run_p2_tree_and_global_route.rst)"
043,2026-12-23,fbc4028+c28e221,route,,,,0,9169,,"run p2 detailed route in one session (11 threads, budget 2.4 h): first pass 57582 violations in 58 min, one repair step to 9169 in 86 min (run j: 54920, 8094), every net routed, antenna clean, filler placed; peak 47.3 GB; timing not read, ECO and sign-off not run (043_run_p2_detailed_route.rst)"
044,2026-12-24,176b6e9+eb471c3,rtl,,,,,,,"seven RTL mends (InfiniBand VCRC, init window from the pins, range change with the link down, unused bits after a write, entry weight with its VL, BIST state as a Johnson count, one test_mbist synchronizer), each with a bench test that fails before and passes after; eleven runs, bench 15/15, coverage 3/3, mutants pass with survivors 92 and 100 only after the entry-weight step caught survivor 26 (044_rtl_mends_and_bench.rst)"
045,2026-12-24,176b6e9+aaa8104,grt,-26.3,-282.5,-18.0,0,,42955,"run s1, mended RTL: synthesis 143417 logic cells (size passes), placement -23.3 ps after repair (p2 +5.2), tree -26.3 ps TNS -0.28 ns hold -18.0 ps (u_ahb_regs.select_low, RSZ-0064), the tree builder's unconnected clock-gate pin joined back (commit aaa8104); TT clock pins 0 over 60 ps (44.4), port registers 34.3 ps over the mean; global route no overflow 28.55%, 1.807 m; rtl and gatesim pass on the synthesized and tree netlists (045_run_s1_synthesis_to_global_route.rst)"
046,2026-12-24,b9babba,route,-170.2,-5531,-63.4,0,54753,44993,"run s1 detailed route: first pass 54753 violations in 73 min, every net routed, antenna clean, no repair step (budget); final database and GDS; sign-off without drc and lvs: setup -170.2 ps SS (crc_bytes to parse_field, 138 ps of clock skew), hold -63.4 ps FF, 593 slew pins SS, IR 1.65/1.69%, rtl, equiv, crossings, power, grid pass; scan shift and four-state pass; ECO repairs on own extraction to -97.5/-7.5 ps, not routed (046_run_s1_detailed_route.rst)"
047,2026-12-24,0280546+568a94a,route,-170.8,-5394,-59.3,0,0,44993,"run s2 (run s1's global route copied) routed in one session: first pass 54753, repair steps to 8336, 374, 6, 3, 7, 0 violations in 3 h 44 min (peak 47.8 GB); sign-off routing and lvs pass (no short, no open); setup -170.8 ps SS, hold -59.3 ps FF, 562 slew pins SS as on the first pass; ECO repairs with the new useful skew (62 buffers) and sizing on own extraction -51.6 ps setup, -7.6 ps hold, not routed; drc not run (047_run_s2_route_to_zero.rst)"
048,2026-12-24,4c97a39+16c2327,eco,-164.7,-1734,-9.5,0,405,,"run s2_eco: status-count reset as a functional ECO (3 AND gates; equiv, rtl, crossings, gatesim pass; four-state reads MBIST_STAT idle/busy on the netlist); useful skew in ns (56 buffers) and sizing +0.045 ps unrouted; two ECO route sessions left 594 then 405 violations; sign-off setup -164.7 ps SS (51 ends, via a hold-resized HB1 long-wire buffer), hold -9.5 ps FF, 120 slew pins, 4 cap pins, lvs 146 shorts (048_run_s2_eco_mbist_status_reset.rst)"
049,2026-12-25,4c97a39+771556a+462b3f5,eco,-8.4,-16.4,-13.5,0,0,45114,"run s2_eco: ECO with the flow's dont-use list (no HB1 long-wire buffers; sizing left parse_field[10] -13.5 ps unrouted), routed in one 2 h session to 0 router violations (8362, 541, 17, 0); sign-off drc, lvs, equiv, rtl, gatesim, crossings pass; setup -58.9 ps SS (32 ends), hold -13.5 ps; run s2_eco_vt (VT swaps on setup paths, 142 cells, no wire change): setup -8.4 ps SS (3 ends, xbar_rxgnt_tag ports), hold -13.5 ps SS/-12.4 FF (scan hop), 98 slew pins SS, no capacitance pin (049_run_s2_eco_routed_clean.rst)"
050,2026-12-25,3f81b4d,eco,-5.2,-9.8,3.6,,0,,"sign-off on s2_eco_vt: routing passes (its pending row removed), sdc, constrained, exceptions pass, clocks 21/24 (clock-pin slew 103.34 ps TT); causes: input budget reference register differs from sign-off's, a clock leaf net's 25 um M3 detour, slew behind a BUFx2 at 39.8 fF; ECO s2_eco_vt_eco on sign-off's parasitics with constraints read again: setup +2.0 ps, hold +10.0 ps before route (56 new cells, 227 nets); two route sessions stopped by their budget at 130 router violations, the third routed it to 0 (flow view setup -5.2 ps, hold +3.6 ps); no sign-off (050_run_s2_eco_vt_eco.rst)"
051,2026-12-26,da24bb8,grt,-364.5,-82942,1.5,0,8825,,"make signoff stopped on a clean checkout for want of a rule for bumps.csv; commit da24bb8 gives it the layout chain (make layout: base, base_eco, base_eco_vt); run on a clean clone of it on a new machine: synthesis 156560 cells, placement repair -199.7 ps (431 endpoints; run s1 -23.3), tree -364.5 ps TNS -82.9 ns hold +1.5 ps (estimated), global route no overflow 27.87%; router's first pass 55619 violations (run s2 54753), first repair step 8825 (8336), stopped in the second; run s1's RTL synthesises to 156167 cells here against 156156; CI passes on da24bb8 (051_make_signoff_from_clean_checkout.rst)"
052,2026-12-26,bea025b,route,-668.1,-254341.7,-88.9,0,2,,"make signoff's chain, second session on the clean clone of run 051: the router's steps from base's global route in 4 h 10 min (55619, 8825, 409, 6, ... 2; the step list ran out with two violations on receive-queue clock leaf nets, an M6 short and an M3 spacing to VDD), final report and GDS of base; its own extraction before the ECO: setup -668.1 ps TNS -254.3 ns, hold -88.9 ps (run s2: -170.8, -61.4); stopped in base_eco's ECO repair; no sign-off (052_make_signoff_chain_route.rst)"
