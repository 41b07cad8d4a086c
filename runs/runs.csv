run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,utilization %,notes
00_first_synthesis,2026-12-21,f4bb0b4,synthesis,,,,,,27512.1,94563,,first synthesis at LANES=4; 29369 registers; LANES kept at 4 (below 105000)
01_keepout_rail,2026-12-21,8b9d403,floorplan (failed),,,,,,16202.3,,57.88,first netlist (93435 cells); PSM-0069 on a tap below the keep-out; rail drawn across and core sized with scan flops
02_first_place,2026-12-21,8b9d403,place,16.2,0,-6.6,68 edges over adjusted capacity (0 over tracks),,17495.8,108317,60.35,netlist of 94563 cells; ideal clocks; SLVT 7.57%
03_cts_first,2026-12-21,8b9d403,cts (failed),-36.3,-1692.8,,,,,,,max_skew 30; 14694 hold buffers at 10 ps margin; ODB-0369 in connect_supplies on the memory clock buffers
04_cts_port_paths,2026-12-21,8b9d403,cts,-34.0,-1454.5,0.0,,,19482,,64,85 ends from bankN_req_ready; 13351 hold buffers at 2 ps margin; latency 510-537 ps
05_cts_request_boxes,2026-12-21,9663c4f,cts,3.5,0,4.0,,,18528.0,117014,62.35,request registers beside their pins; max_skew 60 (latency 438-462 ps); 7051 hold cells; SLVT 5.36%
06_route_finish,2026-12-21,9663c4f,finish,17.9,0,5.5,78 edges over adjusted capacity (0 over tracks),0,18759.0,120349,62.79,extracted RC; 0 antenna faults; 3338 more hold cells at route; SLVT 5.34%; GDS written
07_port_buffers,2026-12-21,84e0b07,finish,-9.7,-12.3,1.4,85 edges over adjusted capacity (0 over tracks),0,,,,buffer_ports at 2150 inputs and 633 outputs; ready paths lost 25 ps; extracted timing
08_route_margin,2026-12-21,84e0b07,finish,5.3,0,0.3,77 edges over adjusted capacity (0 over tracks),0,18909.9,122264,63.09,sign-off slack failed hold at FF by 6.5 ps on 20 return registers; port buffers pass; SLVT 6.99%
09_constraints_behind_tree,2026-12-21,84e0b07,finish,14.4,0,5.2,90 edges over adjusted capacity (0 over tracks),0,18883.1,122476,63.03,sign-off slack pass (+18.3 / +4.5 ps); 10 pins over slew by up to 5.4 ps; clamp check 117 faults; SLVT 6.33%
10_new_netlist,2026-12-21,218d20f,finish,15.5,0,4.6,67 edges over adjusted capacity (0 over tracks),0,18798.9,119162,63.18,netlist of 92543 cells; sign-off slack pass (+19.1 / +4.6 ps); 52 pins over slew on the scan_en and test_mode trees; clamp check pass; SLVT 4.86%
11_case_ports_free,2026-12-21,288a912,finish,16.4,0,4.6,48 edges over adjusted capacity (0 over tracks),0,18824.1,119724,63.23,sign-off slack (+25.8 / +4.3 ps) electrical and parasitics pass; clamp check pass; SLVT 5.79%
12_power_grid,2026-12-21,e72ad90,finish,17.5,0,4.4,39 edges over adjusted capacity (0 over tracks),0,18507.4,119042,63.09,static IR at 267 mW VDD_SW 3.01% VSS 3.21% VDD_AO 0.21% (limit 2.4%); feed squares on every own-net M9 strap under each pad; M8/M9 2.0 um; ground two thirds of M9; M7 pairs every 5.4 um; macro M5 straps 0.408 um; sign-off slack/DRC/LVS not run
13_dense_grid,2026-12-21,3b33dc2,finish,16.6,0,4.6,190 edges over adjusted capacity (0 over tracks),0,18627.0,120152,63.32,static IR VDD_SW 2.06% VSS 2.08% VDD_AO 0.13% at 268.8 mW; whole sign-off 28 passed (slack +24.1 / +2.1 ps) and clocks failed on port skew 37.77 ps against 37.04 ps at one register; M6/M7 pairs every 2.7 um; macro M5 every 1.35 um; south ground straps on M7; SLVT 5.28%
14_port_skew,2026-12-21,a443ec8,finish,5.0,0,5.3,271 edges over adjusted capacity (0 over tracks),0,18769.9,123209,63.60,tree skew bound 30 ps; change order stage repairs hold on extracted wires (margin 5 ps); core_clk port registers +20.7/-14.8 ps about their mean at SS (run 13: +35.7); whole sign-off stopped after 24 passed checks (slack +6.2 / +6.1 ps)
15_exceptions,2026-12-21,ba50c3f,report,,,,,,,,,19 exceptions against their reasons on run 13's layout; three reasons narrower than their coverage mended; BIST enable case held on the multiplexer pins; three hold cuts inside one clock without an assertion (added later in the record)
16_fetch_judgement,2026-12-21,f1b78f8,finish,4.0,0,9.3,137 edges over adjusted capacity (0 over tracks),0,18878.0,123672,63.81,"always-on fetch judged two ring cycles after its acknowledge; frozen outline; change order repairs setup then hold and rebuffers bare ports; whole sign-off from a clean clone: every design check passed (setup +1.2 / hold +9.0 ps; port skew 8.6 ps; IR 2.26 / 2.08 / 0.16%); FAIL only on the stale port skew rows of signoff/pending; with them removed (6adf7d7) SIGNOFF PASS, 30 checks, record within 2%"
17_clock_tree_and_hold,2026-12-22,24aedeb,finish,12.8,0,7.7,185 edges over adjusted capacity (all with free tracks),0,18375.9,114762,62.83,"SLVT clock tree on M5 to M7, leaf slew aim 62.5 ps, clock gates in the middle of their registers, scan chains ordered after the tree, input buffers at their pins; core_clk 292.0 to 337.4 ps at SS; 6,528 hold cells and 2,857 port buffers; whole sign-off from a clean clone SIGNOFF PASS (setup +19.5 / hold +7.2 ps, 267.2 mW); --release at 88ac33c SIGNOFF PASS"
18_capture_mode,2026-12-22,4e120ca,report,83.4,0,7.2,,,,,,"capture mode judged on run 17's layout: slack 72 of 72 and crossings 25 of 25 pass; capture hold equals func hold at every endpoint (+7.2 ps at FF, +18.0 at SS), so hold repair in func covers it; no layout rebuilt"
19_spares_revision_capture,2026-12-23,ccca780,finish,15.0,0,7.4,117 edges over adjusted capacity,0,18520.7,117013,63.11,"84 spare groups (2,268 cells, 1.49%, reach 12.60 / 15.29 um), REVISION with tie-cell metal revision bits, capture mode; 6,421 hold cells (register 2,453) and 2,858 port buffers; core_clk 296.1 to 341.4 ps at SS; whole sign-off from a clean clone: 23 checks passed (slack +15.0 / +7.4 ps, capture +87.8 / +7.4, IR 2.26 / 2.07 / 0.16%) before the session ended, audits, goals and record not reported"
20_rehearsal,2026-12-22,afd3b2b,metal-only change (rehearsal),7.4,0,7.4,,0,18520.7,117013,63.11,"rehearsal on the layout of release 1.2 of run 19 at c8b4b11, never released: metal revision bit 0 set, OR2 _106532_ rebuilt from a NOR2 and an inverter of spare_sw_15, hashed_key[10] of hash lane 1 moved onto spare_sw_47_sdfh_0 in its place on chain; 34 edits, 13 nets rerouted in 8.9 s, no cell or other wire changed, block slack unchanged; make rehearsal_checks passed on a clean clone; sign-off in runs/20_rehearsal.rst"
21_port_buffers_kept,2026-12-23,bb020d0,finish,26.1,0,7.5,118 edges over adjusted capacity,0,18448.7,117601,62.97,"each input's first buffer kept from repair with its pin net; timing models within 1 ps at every synchronous signal port (worst cmd_data[38] +0.90 / +0.93 ps); 6,871 hold cells (input 4,570, scan 372, register 1,929) and 2,858 port buffers; core_clk 287.4 to 337.0 ps at SS; whole sign-off with --record on a clean clone of 0b6f413 (same layout) SIGNOFF PASS, 29 checks, 4,811 s (setup +26.1 / hold +7.5 ps, capture +86.8 / +7.5, port skew 16.2 ps, 265.6 mW, IR 2.10 / 2.18 / 0.12%)"
22_rehearsal_release12,2026-12-23,83cfea6,metal-only change (rehearsal),26.0,0,7.5,,0,18448.7,117601,62.97,"rehearsal on the layout of release 1.2 (run 21), never released: metal revision bit 0 set, OR2 _106532_ rebuilt from a NOR2 and an inverter of spare_sw_15, hashed_key[10] of hash lane 1 moved onto spare_sw_47_sdfh_0 on clknet_leaf_266_core_clk in its place on chain; 34 edits, 13 nets rerouted in 7.7 s, no cell changed; make rehearsal_checks passed; whole sign-off SIGNOFF OPEN, 28 passed, equiv and rtl open on the moved register (pairing by name, listed)"
23_bist_result_isolation,2026-12-24,23aaf9f,finish,35.8,0,7.7,114 edges over adjusted capacity (all with free tracks),0,18475.6,117425,63.02,"BIST result taken only while the core is seen ready (bistreset: 3 steps read 0 without the error flag before the fix, none after), UPF strategies on their own ports naming their clamps, base revision 0x13; change order moves one packer register 73 um from its gate group onto another leaf (core_clk 293.2 to 343.0 ps at SS) and repairs slew on the extracted wires; 6,593 hold cells and 2,858 port buffers; first whole sign-off at 40649c9 FAIL on slew at the moved register; whole sign-off with --record on a clean clone of 23aaf9f SIGNOFF PASS, 29 checks, 9,965 s (setup +35.8 / hold +7.7 ps, 266.4 mW, IR 2.15 / 2.10 / 0.12%, port skew 16.7 ps); make offcheck ran out of its budget there and stood still in the simulator's optimizer when run alone, and passed on the same netlist without the optimizer (899 to 925 s); whole sign-off with --record on a clean clone of 32e3ab6 rebuilt the layout byte for byte, SIGNOFF PASS, 29 checks, 9,780 s, the same figures; every own check of the recipe passed on a build of 755a63f (same layout) but model_compare (listed)"
