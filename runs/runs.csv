record,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
first_synthesis,xbar_group,12570d6,synthesis,,,,,,,"16,559 cells at ARB_SLOTS 3; 16,200 at 2; 16,779 at 4"
first_synthesis,xbar_core,12570d6,synthesis,,,,,,,"17,089 own cells"
top_place_reset_bypass,xbar_core,3d77e33,placement,-178.7,-540.4,25.3,,,,"rst_n bypass timed in func"
top_place_reset_bypass,xbar_core,7df3abd,placement,3.6,0.0,25.3,,,3068.2,"bypass through kit-cell mux"
partition_to_gds,xbar_group,256340d,placement,70.4,0.0,23.8,1 edge,,2911.8,"placed at ARB_SLOTS 4, 46.5% utilization"
partition_to_gds,xbar_group,453b4f0,routed,16.2,0.0,3.9,none,0,,"first route; sign-off: gatesim, IR 1.50%, record failed"
partition_to_gds,xbar_group,1e9e995,routed,22.1,0.0,4.9,none,0,3081.7,"M5 pitch 2.7 um; sign-off: only scan_en slew 374 ps failed"
top_to_gds,xbar_core,ebea950,routed,-20.7,-134.4,-5.9,none,0,3088.8,"sign-off: slack, port buffers, IR 2.21%, structure, crossings, levels, record failed"
own_checks_first,both,ebea950,routed,15.3,,-13.9,,,,"flat timing, clock report, outline and IR split fail; shares pass"
partition_closure,xbar_group,8253a4e,routed,66.8,0.0,9.7,none,0,2949.0,"SIGNOFF PASS; port register strip, scan_en tree timed in shift, 47.4% utilization"
clock_balance,xbar_core,65d760e,routed,58.7,0.0,9.6,none,0,,"own checks: clock report pair skew 34.9 ps fails, block skew 87.2 ps"
clock_balance,xbar_core,256247d,routed,42.5,0.0,8.7,none,0,3193.5,"own checks: flat timing and clock report pass, pair skew 18.2 ps"
top_closure,xbar_core,256247d,routed,49.7,0.0,8.1,none,0,3193.5,"diagnostic whole run: slack, electrical, levels pass; IR 5.61% with the partitions' power, crossings in shift"
top_closure,xbar_core,868cb5b,routed,,,,none,0,3146.5,"grid over the partitions' centre columns: IR 1.54% VDD, 1.93% VSS (power and ir only)"
release_1_0,xbar_group,fd9208a,routed,66.8,0.0,9.7,none,0,2949.0,"make signoff from a clean checkout: SIGNOFF PASS, release bars PASS"
release_1_0,xbar_core,fd9208a,routed,59.2,0.0,11.1,none,0,3146.5,"make signoff from a clean checkout: SIGNOFF PASS; own checks, scan shift and four-state check pass"
mutant_survivors,xbar_group,0882cd4,bench,,,,,,,"mutants 29 of 30 and 19 of 20 (26 and 17 before); survivors 6 and 103 argued equivalent"
mutant_survivors,xbar_core,0882cd4,bench,,,,,,,"mutants 29 of 30 and 19 of 20; survivors 34 and 93"
clock_centring,xbar_core,,routed,45.9,0.0,9.8,none,0,,"scripts before bc3cfed, not committed: allowance dropped, block mean 543.6 ps but pair skew 24.0 ps (flow extraction)"
clock_centring,xbar_core,bc3cfed,routed,53.4,0.0,7.9,none,0,3248.9,"views at a 20 ps ramp, leaves per partner: block mean 540.5 ps, pairs 12.4 ps (sign-off SPEF, flat)"
eco_port_enable,xbar_core,7a4b9eb,routed,53.9,0.0,7.9,none,0,3251.8,"34 cells added, 0 removed or moved, 67 nets rerouted; frozen and goals pass"
release_1_1,xbar_group,717c3ba,routed,66.8,0.0,9.7,none,0,2949.0,"make signoff from a clean checkout: SIGNOFF PASS, release bars PASS"
release_1_1,xbar_core,717c3ba,routed,54.0,0.0,7.9,none,0,3248.9,"base top: SIGNOFF PASS, release bars PASS"
release_1_1,xbar_core_eco,717c3ba,routed,53.9,0.0,7.9,none,0,3251.8,"ECO'd top: SIGNOFF PASS; own checks (at e98cde6), scan shift and four-state run pass"
bench_power_ready,xbar_group,34c8ac2,bench,,,,,,,"SRAM clock check by access: passes with SRAM clocks gated by enables, faults low-phase and dropped edge caught; mutants 29/30, 19/20"
credit_return_timing,xbar_core,dcc6135,bench,,,,,,,"column model of every output buffer: top mutant 34 caught, top mutants 30/30, 19/20"
survivor_proofs,xbar_group,ac34098,formal,,,,,,,"k-induction proofs: partition mutants 6 and 103 and top mutant 93 change no port in func"
hold_cells_top,xbar_core,0b94d3b,routed,46.6,0.0,7.2,none,0,3137.0,"596 hold cells (1.22%), none at egress data outputs; release 1.1 had 1,891 (1,034 there)"
release_1_2,xbar_group,e2ac4eb,routed,66.8,0.0,9.7,none,0,2949.0,"make signoff from a clean checkout: SIGNOFF PASS, release bars PASS; DEF equal to 8253a4e"
release_1_2,xbar_core,e2ac4eb,routed,46.6,0.0,7.2,none,0,3137.0,"top built from the RTL with PORT_ENABLE reset 0: SIGNOFF PASS; own checks, scan shift and four-state run pass"
sram_activity_check,xbar_core,03e0fbf,bench,,,,,,,"SRAM activity check of the workload: gated RTL passes; write gate of the output buffers held open (1.000 edges, 0.250 accesses) and VOQ read gate held open (1.000, 0.999) fail it while the bench passes; top faults 2 of 2"
sram_activity_check,xbar_core,d8fc410,bench,,,,,,,"SRAM activity check per pin: 160 pins equal on the gated RTL in the window and after it; one VOQ write gate held open fails in each of the four groups while the bench and the summary lines pass; top faults 3 of 3"
counter_gate_check,xbar_core,9763440,bench,,,,,,,"spine bench counts the 32 counter gates' edges against its own carry and reset model: clean design passes in both simulators and with +gates_open; port 2 ingress gate held open (mutant 23) fails it (4533 edges for 54), which the bench before passed; top faults 4 of 4"
power_recovery,xbar_group,5d8b77d,routed,46.2,0.0,9.5,none,0,2995.7,"SRAM gates with a lead cell each: hold cells 6.57% (5.63% in 1.2); 81 SRAM write-data inputs under 0 ps at FF on the tree; mean flop latency +25 ps"
power_recovery,xbar_group,5d8b77d,routed,32.8,0.0,3.3,none,0,3012.6,"uncommitted variant, late SRAM gates moved up the tree by one buffer: hold cells 6.78%, every flop 11 ps later; not kept"
power_recovery,xbar_group,5d8b77d,cts,,,,,,,"uncommitted variant, moved gates behind a trim cell at the bypassed buffer: moved pins later than before (slice 9 wclk hold 10.1 to -3.0 ps); not kept"
power_recovery,xbar_group,bfe3b73,routed,42.6,0.0,4.2,none,0,2993.6,"uncommitted variant, ICGx5 SRAM gates and test_mode tree: hold cells 6.24%, a spine output register 11.4 ps past the mean; not kept"
power_recovery,xbar_group,c1af1bf,routed,22.8,0.0,9.6,none,0,2982.5,"lead cell per SRAM gate and test_mode tree, the release layout: hold cells 6.09%, every SRAM input at least 10.1 ps at FF on the tree"
power_recovery,xbar_core,c1af1bf,power,,,,,,,"power-only sign-off run on the top of c1af1bf: core 305.42 mW, own cells 13.16 mW against 13.0"
power_recovery,xbar_core,992cb47,power,,,,,,,"counters' upper bits gated: core 304.21 mW, own cells 11.949 mW"
release_1_3,xbar_group,c584b83,routed,58.4,0.0,8.8,none,0,2982.5,"make signoff from a clean checkout: SIGNOFF PASS, power 73.029 mW (goal 80.0); layout of c1af1bf"
release_1_3,xbar_core,c584b83,routed,56.4,0.0,8.8,none,0,3157.8,"SIGNOFF PASS, power 303.67 mW (330.0), own cells 11.559 mW (13.0); own checks, scan shift, four-state run and SRAM activity pass; layout of 15de72c"
view_corners_check,xbar_group,5fa5272,views,,,,,,,"corner order of the release 1.3 views (c584b83 hand-off): 4292 tables, FF/SS 0.478-0.691, PASS; SS copied as FF fails"
view_corners_check,xbar_core,5fa5272,views,,,,,,,"release 1.3 top views: 4784 tables, FF/SS 0.465-0.574, PASS"
speed_grade,xbar_core,695105c,routed,-34.7,-986.5,,,,,"release 1.3 layouts timed flat at 909 ps on sign-off's extraction (make path-classes): 104 failing endpoints, schedulers -34.7, arbiter -25.6, counters -24.9, other partition -9.1, egress port -3.4 ps; spine split inside/outside: outputs 287/291, inputs 225/441 ps"
speed_grade,xbar_group,6b9ddd1,routed,64.6,0.0,8.9,none,0,3006.7,"first partition at 909 ps: sign-off electrical failed, two delay cells at rd_data pins at 323 ps of slew (320); hold cells 7.15%, power 77.78 mW"
speed_grade,xbar_group,938f2c9,routed,64.2,0.0,8.6,none,0,3021.1,"port nets keep their port buffer alone: whole sign-off passes but record; hold cells 6.77%, power 77.768 mW; SRAM inputs before repair at least 5.0 ps at FF"
speed_grade,xbar_core,6b9ddd1,routed,,,,,,3279.7,"first top at 909 ps: sign-off slack, clocks and electrical pass; own cells 13.49 mW (goal 13.0), 345 clock buffers"
speed_grade,xbar_core,033d118,power,,,,,,,"power run, leaves up to 50 ps of slew: 189 clock buffers, own cells 12.999 mW (kept, 623358d)"
speed_grade,xbar_core,033d118,power,,,,,,,"power run, power recovery by the repair (margin 50 ps): no cell changed, not kept"
speed_grade,xbar_core,033d118,power,,,,,,,"power run, leaves up to 60 ps: 219 clock buffers, 13.030 mW, not kept"
speed_grade,xbar_core,033d118,power,,,,,,,"power run, BUFx12f roots: 311 clock buffers, 13.280 mW, not kept"
speed_grade,xbar_core,033d118,power,,,,,,,"power run, cluster diameter 80 um at 50 ps: 204 buffers, 13.131 mW; 120 um at 60 ps: 220 buffers, 13.026 mW; not kept"
speed_grade,xbar_core,623358d,power,,,,,,,"power run of the kept top with the partition's whole run: core 324.07 mW (330.0), own cells 12.998 mW (13.0)"
speed_grade,xbar_core,623358d,power,,,,,,,"power and electrical run, ECO slew and capacitance margins at 10% instead of 20%: 173 slew buffers instead of 263, own cells 12.986 mW, electrical passes; not kept for 0.012 mW"
release_1_4,xbar_group,ff61b14,routed,64.2,0.0,8.6,none,0,3021.1,"make signoff from a clean checkout at 909 ps: SIGNOFF PASS, period 0.909 ns, power 77.768 mW (goal 80.0); release bars PASS; layout of 938f2c9"
release_1_4,xbar_core,ff61b14,routed,37.6,0.0,9.8,none,0,3203.5,"SIGNOFF PASS, power 324.07 mW (330.0), own cells 12.999 mW (13.0); release bars PASS; own checks, scan shift, four-state run and SRAM activity pass; flat setup +37.6 ps, hold +8.6 ps; layout of 623358d"
spare_cells,xbar_group,e69bfaa,routed,31.2,0.0,6.0,none,0,3062.4,"28 spare clusters, 448 cells, 58.8 um2, utilization 48.1%; flow's own extraction at 908 ps; main 100eea9 on the same flow: +73.2 ps, hold +8.8 ps, 3,034.7 um2"
spare_cells,xbar_core,e69bfaa,routed,40.9,0.0,8.4,none,0,3294.0,"16 spare clusters (4 on axi_clk), 256 cells, 33.6 um2; flow's own extraction; main 100eea9: +37.2 ps, hold +10.4 ps, 3,257.8 um2"
eco_routing_trial,xbar_core,04585ee,routed,,,,none,0,,"stand-in pin moves on the release 1.4 top, branches routed in a scratch session: masks M1-M5 and V1-V4, frozen 14 of 14 and routing pass; plain incremental routing changed M6, M7, V5 and V6"
eco_status,xbar_core,11827a1,bench,,,,,,,"STATUS patches: patched bench 12 of 12 on the patched RTL; 0 of 12 on the release 1.4 RTL, 11 of 12 with the clear winning, 9 of 12 with STATUS kept through an AXI reset"
eco_status,xbar_core,d34eedb,equivalence,,,,,,,"STATUS gate map, 19 cells in 3 clusters, on the release 1.4 routed top: taps proved, equal to the patched RTL; a missing cut and a wrong read source not equal"
xstate_netlist,xbar_core,d96d2dc,final,,,,,,,"four-state reset bench on the release 1.5 final netlists, partition in all four instances: 3 of 3 orders pass, 20,629 flops unknown before the first edge, 256 spare flops unknown throughout; scan_out (chain ends, not reset) known after cycle 36 to 42 and checked in the drain; a spare flop gating egr0_valid fails all 3 orders"
power_908,xbar_group,7520a9b,routed,34.7,0.0,5.6,,,3034.7,"threshold recovery at 908 ps: LVT 8.42% to 2.23%, power 77.973 to 77.971 mW (power-only run); sign-off timing passes"
power_908,xbar_core,b3a0d6a,routed,29.4,0.0,7.9,,,3197.0,"ECO sizing by slack and threshold recovery at 908 ps: own cells 13.132 to 12.850 mW on one routed top (13.138 on the first rebuild); LVT 4.29% to 2.93%; sign-off timing passes"
power_908,xbar_core,100eea9,power,,,,,,,"release 1.4 layouts, power-only runs on a 908 ps bench clock: top's own cells 13.028 mW (12.999 at 910 ps), partition 77.885 mW"
spare_cells,xbar_core,2aeae7f,routed,52.6,0.0,8.2,none,0,3294.0,"first spare base at 908 ps, whole sign-off: all passed but own_power_mw 13.310 (13.0); partition 29 passed, setup +43.4 ps"
eco_trial,xbar_core,12912ab,routed,52.1,0.0,8.2,none,0,3294.0,"trial ECO on the first spare base: frozen 14 of 14, equiv and rtl pass with no declaration, cells_added 2 (tie-high cells without load), own cells 13.253 mW on the patched bench"
spare_cells,xbar_core,0102363,routed,,,,none,0,3245.2,"spare base with threshold recovery and the top's sizing, power-only run: own cells 12.947 mW; the ECO on it missed setup by 24.9 ps (axi_araddr[5] to rdata_q[0])"
eco_trial,xbar_core,fc7d27a,routed,,,,none,0,3248.7,"register file kept from the sizing: base own cells 12.949 mW, ECO 12.892 mW, ECO slack, frozen and power pass"
release_1_5_first,xbar_core,b06bd5c,routed,37.5,0.0,8.8,none,0,3248.7,"first release run: SIGNOFF PASS on all three configurations, own checks fail on four interface pairs (21.8 to 24.0 ps against 20) on both tops; not the release"
release_1_5,xbar_group,d1c4ffa,routed,27.6,0.0,8.3,none,0,3086.0,"make signoff from a clean checkout at 908 ps: SIGNOFF PASS, power 78.114 mW (goal 80.0); 28 spare clusters; LVT 7.81% to 1.96%; release bars PASS"
release_1_5,xbar_core,d1c4ffa,routed,37.6,0.0,1.8,none,0,3250.5,"base top: SIGNOFF PASS, power 325.43 mW (330.0), own cells 12.974 mW (13.0, aim 12.98); 16 spare clusters; own checks, spare distances, scan shift, four-state runs of RTL and netlists, SRAM activity pass; flat setup +22.2 ps, hold +1.7 ps; block mean insertion 560.2 ps against 545 +-10 (tb/pending)"
release_1_5,xbar_core_eco,d1c4ffa,routed,37.0,0.0,1.8,none,0,3250.5,"STATUS by metal-only ECO: SIGNOFF PASS, frozen 14 of 14, 0 cells added, removed, resized or moved, 47 nets rerouted, masks M1-M5 and V1-V4; own cells 12.917 mW; equiv and rtl pass; own checks on the ECO's top pass"
status_in_sources,xbar_core,a7c2d0b,bench,,,,,,,"STATUS patches applied to the sources, rtl equal to release 1.5's patched copy; mutants and coverage through sign-off: lines 360/360, branches 128/128, mutants 28 of 30 and 19 of 20, survivors 5, 23, 94 as in release 1.5; access_error_q stuck at 1 (mutant 6) caught"
status_in_sources,xbar_core,d578f7d,bench,,,,,,,"signoff lock PASS with the patched bench locked; bench 15 of 15, throughput 0.991, latency 15 (12 at best); spine unit benches pass in the simulator and, with function splitting off, in Verilator"
status_in_sources,xbar_core,d578f7d,synthesis,,,,,,,"17,226 cells, 4,197 flops, LVT 4.7%; the release 1.5 sources give 18,081 cells and 4,196 flops on the same synthesis"
status_in_sources,xbar_core,9dc7a33,bench,,,,,,,"sign-off faults 4 of 4 once sram_one_gate_open expects 398 edges after the window (3 of 4 with 374)"
status_in_sources,xbar_group,9dc7a33,bench,,,,,,,"bench 15 of 15, faults 2 of 2; lines 155/155, branches 44/44, mutants 29 of 30 and 19 of 20, survivors 5 and 103 as in release 1.5"
clock_margins,xbar_group,df68e0f,routed,,,,,,,"spare gates off the tree while it is built, then on leaf inputs near the flop mean; two-level leaf flavor trim at SS and FF; hold to +6 ps: tree builder 337 buffers for 4,086 sinks, flop mean 236.6 ps at the tree stage and 225.6 ps final (251.0 in 1.5), views L_p 212.5 ps SS and 126.5 ps FF, boundary registers -5.4 to +5.9 ps SS and -5.4 to +6.8 ps FF (flow extraction)"
clock_margins,xbar_core,5edca96,routed,,,,,,,"partition pins on drivers of their own, spine leaves aimed at partners at SS and FF, trunk flavor centring, hold to +6 ps: block mean within 1 ps of 545 ps, pairs 12.3 ps SS and 16.8 ps FF (flow extraction)"
release_1_6_first,xbar_core,0aae022,routed,,,,none,0,,"first release run: 13 of 14 steps; top SIGNOFF FAIL on own_power_mw 13.22 mW against 13.0 (builder's leaves sized far below the slew limit); not the release"
power_trials,xbar_core,0aae022,routed,,,,,,,"power-only runs at 908 ps, TT: hold margins 5/1/5 ps 13.216 mW (1.46% hold cells), 6/6/6 ps 13.220 mW; no SLVT in pin and leaf trims 13.186 mW (pairs 15.5/9.9 ps); tree buffers sized by slew alone 12.767 mW (pairs 35.1/17.9 ps); slew with a 3 ps bound 12.993 mW (14.3/9.9 ps)"
power_trials,xbar_core,a54b700,routed,,,,,,,"power-only run at 908 ps, TT: tree buffers sized by slew with a 6 ps arrival bound 12.938 mW, pairs 13.7 ps SS and 10.8 ps FF (flow extraction); kept"
release_1_6_second,xbar_group,a54b700,routed,36.4,0.0,11.2,none,0,3162.4,"second release run: SIGNOFF PASS, power 77.92 mW; the same layout as the release"
release_1_6_second,xbar_core,a54b700,routed,25.8,0.0,10.6,none,0,,"second release run: 14 of 14 steps, SIGNOFF PASS, power 324.62 mW, own cells 12.938 mW; flat setup only +6.6 ps at SS on egr7_valid (recovery took its cone to RVT); not the release"
egress_valid_kept,xbar_core,7b7cbf8,routed,,,,,,,"egress valid cones keep their cells through sizing and recovery: flat setup +26.7 ps (flow extraction), own cells 12.934 mW in a power-only run"
release_1_6,xbar_group,49e90eb,routed,36.4,0.0,11.2,none,0,3162.4,"make signoff from a clean checkout at 908 ps: SIGNOFF PASS, power 77.92 mW (80.0); mean flop latency 225.6 ps, views L_p 212.5 ps; hold cells 8.60%; release bars PASS"
release_1_6,xbar_core,49e90eb,routed,30.7,0.0,10.5,none,0,3209.4,"SIGNOFF PASS, power 324.61 mW (330.0), own cells 12.934 mW (13.0); own checks pass; flat setup +29.0 ps, hold +10.5 ps; block mean 544.5 ps, skew 63.7/72.1 ps, pairs 11.7 ps SS and 9.6 ps FF, boundary registers -5.7 to +8.1 ps; 31 spine leaves delayed; hold cells 1.34%; release bars PASS"
area_breakdown_1_6,xbar_group,64c482b,routed,,,12.0,,,3287.6,"release 1.6 layouts rebuilt (make final-xbar_group THREADS=8): cells and taps 3,287.6 um2 at 48.70%, hold cells 272.0 um2 (1,768 on read-data outputs); flow hold at FF +12.0 ps worst"
area_synthesis,xbar_group,ad32d2a,routed,26.9,0.0,11.9,none,0,3189.5,"trial: synthesis at effort max, mapped area 7,021.9 to 6,974.6 um2; power 77.675 mW"
area_ties_scan_enable,xbar_group,7cbd1ee,routed,26.3,0.0,12.2,none,0,3160.0,"trial: one tie cell a SRAM, scan enable clusters of about 32; power 77.875 mW"
area_hold_missed_only,xbar_group,6fc4a46,routed,25.3,0.0,3.9,none,0,3047.8,"trial: hold repair pads only endpoints under the margin, ECO at 8 ps; hold read with the SDC before parasitics; power 77.807 mW"
area_tree_sizes,xbar_group,344682d,routed,27.1,0.0,8.0,none,0,3019.4,"trial: clock buffers sized down within 50 ps slew and 4 ps arrival; power 77.547 mW; later dropped (59b331f)"
area_hold_last,xbar_group,48d7138,routed,21.1,0.0,4.3,none,0,3001.5,"trial: no hold repair in the tree stage; power 77.513 mW"
area_chain_order,xbar_group,d6e4560,routed,19.9,0.0,3.7,none,0,2976.8,"trial: scan chains along the built tree, 3,760 of 4,088 hops on one leaf; power 77.562 mW"
area_outline,xbar_group,f459e71,routed,27.6,0.0,7.9,none,0,3007.7,"trial: 118.368 x 141.480 um outline, SDC read again on parasitics; 48.65%; power 77.365 mW"
area_takeback,xbar_group,07be6f1,routed,27.4,0.0,8.1,none,0,3005.6,"trial: power recovery as take-back before hold repair, 2.1 um2 saved, dropped; power 77.354 mW"
area_output_budget,xbar_group,9e85b64,routed,25.7,0.0,8.0,none,0,2950.3,"trial: spine output hold budgets count the top's read mux; power 77.343 mW"
area_ingress_budget,xbar_group,508a13d,routed,28.6,0.0,8.3,none,0,2942.2,"trial: ingress hold budgets count the top's port buffer; 48.25% of the outline, the outline's routed trial; power 77.328 mW"
area_ingress_offset,xbar_group,d3a41d7,routed,24.6,0.0,8.0,none,0,2943.4,"trial: ingress registers aimed 4 ps early, no gain, dropped; power 77.328 mW"
release_1_7_first,both,9a5e5f7,routed,,,,none,0,,"make signoff: 13 of 14 steps, SIGNOFF PASS both; clock report failed (block skew 102.2 ps, pairs 25.3 ps at SS)"
release_1_7_stopped,both,59b331f,routed,,,,none,0,,"make signoff stopped after the top's layout: flow clock report pairs 24.5 ps at SS, block skew 85.4 ps"
area_trim_3ps,xbar_group,017b01b,routed,29.7,0.0,8.5,none,0,2944.1,"trial (6 threads): leaf trim at 3 ps, top trial pairs 20.4 ps SS and 13.4 ps FF (flow)"
release_1_7_third,both,017b01b,routed,18.4,0.0,6.9,none,0,,"make signoff: 14 of 14, SIGNOFF PASS both, own checks pass; top setup +18.4 ps and flat +18.6 ps against +20 ps (top hold padding, 3,427 hold cells)"
release_1_7,xbar_group,323c0e2,routed,41.1,0.0,7.5,none,0,2821.4,"make signoff from a clean checkout at 908 ps: SIGNOFF PASS, power 77.54 mW (80.0); outline 118.368 x 141.480 um = 16,746.7 um2, 48.26%; cells and taps 2,944.1 um2; hold cells 1.41%; views L_p 224.2 ps"
release_1_7,xbar_core,323c0e2,routed,21.9,0.0,7.3,none,0,3171.3,"SIGNOFF PASS, power 322.81 mW (330.0), own cells 12.656 mW (13.0); die 305.424 x 290.520 um = 88,731.8 um2; own checks pass; flat setup +20.1 ps, hold +7.3 ps; block mean 544.2 ps, skew 71.6/77.8 ps, pairs 17.8 ps SS and 15.7 ps FF; hold cells 1.06%"
release_1_8,xbar_group,b653dae,routed,41.1,0.0,7.5,none,0,2821.4,"make signoff from a clean checkout at 908 ps: SIGNOFF PASS; divider with a blocking assignment and xbar_sync gone; synthesized and final netlists equal to release 1.7's, every figure equal to the Release 1.7 run"
release_1_8,xbar_core,b653dae,routed,21.9,0.0,7.3,none,0,3171.3,"SIGNOFF PASS, power 322.81 mW, own cells 12.656 mW; top synthesis byte-identical to 0a1b674; own checks pass with the Release 1.7 run's figures; mutants 28 of 30 and 19 of 20, the same survivors"
