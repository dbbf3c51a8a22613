run,stage reached,WNS per clock (ns),TNS (ns),hold WNS (ns),overflow,DRC count,cell area (um2),placed cells,commit
place_1,detailed placement,clk_core -5.597; clk_ltx -0.961; clk_lrx +1.594; clk_apb +6.797,-388.5,not judged,0 (placement only after 30 extra iterations),not routed,420613,41630,7aee3eb
flow_2,global route (stopped),clk_core -4.819; clk_ltx -0.612; clk_lrx -1.296; clk_apb +6.198,-271.1,+0.052,not converged (6216 to 14393),not routed,460738,40838,7aee3eb
ci_1,global placement (CI variant),not judged,not judged,not judged,not run,not routed,373815,31609,fb8c904
flow_3,clock tree,clk_core +0.196; clk_ltx +3.038; clk_lrx +2.191; clk_apb +7.112,0.0,+0.050,7296 (placed design; 5 iterations),not routed,478941,40511,8fa5f22
flow_4,GDS (variant orient),clk_core +0.024; clk_ltx +2.344; clk_lrx +2.056; clk_apb +6.753,0.0,-0.015,0,0 router markers; 6 antenna nets,492308,41083,8fa5f22
signoff_1,sign-off of flow_4 files,func ss worst -0.264 (fab_in_valid to packer),-13.06,-0.015 (shift ff output),0,drc pass; 6 antenna nets,513360,41083,8fa5f22
cts_1,clock tree on flow_4 placement (variant clocks4),clk_core +0.225; clk_ltx +4.024; clk_lrx +2.227; clk_apb +7.437,0.0,+0.243,not routed,not routed,506695,43580,8fa5f22
flow_5,clock tree,all clocks at least +0.302 after repair (clk_ltx -0.928 at placement before repair),0.0,+0.245,not routed,not routed,not recorded,not recorded,906357d
cts_2,clock tree on flow_4 placement (variant clocks8),clk_core +0.180; clk_ltx +3.967; clk_lrx +2.193; clk_apb +7.396,0.0,+0.235,not routed,not routed,546811,45056,8fa5f22
ci_2,CI (fresh clone; function and global placement),not judged,not judged,not judged,not run,not routed,not recorded,not recorded,2bb3f25
flow_6,GDS (variant names) and sign-off,setup +0.328 and hold +0.158 at sign-off (both modes; all corners),0.0,+0.158,0,drc and lvs pass; 3 antenna nets,535550,37614 placed,12cbe1d
eco_1,ECO on flow_6 (variant eco; failed),not judged,not judged,not judged,not run,149 router violations; 62 antenna nets,not recorded,not recorded,fe5876f
cts_3,clock tree on flow_6 placement (variant cts3),all clocks at least +0.552 after repair,0.0,+0.246,not routed,not routed,not recorded,not recorded,24075b2
ci_3,CI (fresh clone of b20823a; function and global placement),not judged,not judged,not judged,not run,not routed,not recorded,not recorded,b20823a
power_1,idle power breakdown of flow_6,not judged,not judged,not judged,not run,not routed,not recorded,not recorded,e858794
flow_7,GDS (variant flow7 from flow_6 placement) and sign-off subset,setup +0.151 and hold +0.036 at sign-off (both modes; all corners),0.0,+0.036,0,0 router markers; 0 antenna nets,6840754 (all cells incl. fill),99718 instances incl. fill,c0b00ab
flow_7_power,idle power of flow_7 (variant flow7),not judged,not judged,not judged,not run,not routed,not recorded,not recorded,c0b00ab
final_1,GDS of make signoff in a clean clone (flow part; sign-off not recorded),flow report setup +0.337 and hold +0.023,0.0,+0.023,0,0 router markers; 0 antenna nets (router check),not recorded,100829 instances incl. fill,53a12c2
trunk_1,global route (variant of final_1 placement with the new tree hook),setup +0.39 and hold +0.12 at global route (flow estimates),not judged,+0.12,0,not routed,not recorded,not recorded,6df04c0
final_2,make signoff in a clean clone of 583ef5a (flow of c136753 and one ECO round); SIGNOFF PASS,setup +0.231 at ss and hold +0.048 at sign-off (both modes; all corners),0.0,+0.048,0,0 DRC markers; 0 antenna nets,517279,46623,583ef5a
eco_2,ECO round with clock tree repairs on the routed database of final_2 (not kept),setup +0.233 and hold +0.003 (ECO extraction),not judged,+0.003,0,0 router markers,not recorded,not recorded,939a272
trunk_2,detailed route (variant of final_2 placement with hop stages along open paths; not kept),setup +0.34 and hold +0.12 at global route (flow estimates),not judged,+0.12,0,0 router violations,not recorded,not recorded,e955304
final_3,make signoff in a clean clone of a2efaf0 (same layout as final_2); SIGNOFF FAIL on the rtl class only,setup +0.231 at ss and hold +0.048 at sign-off (both modes; all corners),0.0,+0.048,0,0 DRC markers; 0 antenna nets,517279,46623,a2efaf0
trunk_3,detailed route (variant of final_2 placement with late branches trimmed and hop stages along open paths),setup +0.34 and hold +0.12 at global route (flow estimates),not judged,+0.12,0,0 router violations,not recorded,not recorded,120f587
final_4,make signoff in a clean clone of d549543 (same layout as final_2); SIGNOFF PASS,setup +0.231 at ss and hold +0.048 at sign-off (both modes; all corners),0.0,+0.048,0,0 DRC markers; 0 antenna nets,517279,46623,d549543
final_5,make signoff in a clean clone of 92d8a7e; stopped after the ECO round before sign-off,setup +0.085 and hold +0.062 (ECO extraction; func),not judged,+0.062,0,0 DRC markers; 2 antenna nets and 3 slew pins left by the ECO round,not recorded,not recorded,92d8a7e
eco_3,ECO round with the clock step (wide rule on every slow clock net) on the routed database of trunk_3,setup +0.134 and hold +0.035 (ECO extraction; func),not judged,+0.035,0,0 router markers; 2 antenna nets left,not recorded,not recorded,92d8a7e with the first form of the step of 85d081e
eco_5,ECO round of 508a0e5 on the flow databases of final_5; clock tree check passes,setup +0.135 and hold +0.035 (ECO extraction; func),not judged,+0.035,0,0 router markers; 0 antenna nets,not recorded,not recorded,508a0e5
eco_4,make signoff of 85d081e on the flow databases of final_5 (ECO round and sign-off only); SIGNOFF FAIL on electrical (3 slew pins),setup +0.134 at ss and hold +0.035 at sign-off (both modes; all corners),0.0,+0.035,0,0 DRC markers; 0 antenna nets,515991,46598,85d081e
eco_6,ECO round of 96a2196 (long-wire repeaters) on a rebuild of the flow of aa37a25,setup +0.179 and hold +0.035 (ECO extraction; func),not judged,+0.035,0,0 router markers; 0 antenna nets; 0 slew pins,not recorded,not recorded,96a2196
final_6,flow of the mended RTL (52803e4) through the finish stage and ECO rounds of 96a2196 to 6809f15; make signoff on the 6809f15 round fails the slack class (-0.078 at the scrub clock gate),setup -0.067 at best (-0.069 at 6809f15) and hold +0.073 (ECO extraction; func),not judged,+0.073,0,0 router markers; 0 antenna nets; 0 slew pins (best round),not recorded,not recorded,52803e4 flow; 6809f15 ECO (-0.069)
eco_7,ECO round with clock gates moved to the middle of their buffers (first form) on the flow databases of final_6; clk_lrx slew within 0.144 ns at tt and 4 clk_core gate inputs over (0.179),setup -0.146 and hold +0.061 (ECO extraction; func),not judged,+0.061,0,0 router markers; 0 antenna nets; 0 slew pins,not recorded,not recorded,uncommitted form of d59dee1 on 52803e4
eco_7,ECO round of fce70ab (gates moved to the median of their buffers and weak delay stage) on the flow databases of final_6; 4 clk_core gate inputs over (0.211) at tt,setup -0.070 and hold +0.061 (ECO extraction; func),not judged,+0.061,0,0 router markers; 0 antenna nets; 0 slew pins,not recorded,not recorded,fce70ab
final_7,make signoff of d59dee1 (RTL 089320d) in a clean clone; sign-off command SIGNOFF FAIL on the rtl class alone (passed alone on the same files); clock tree check 3 inputs over at tt; idle power 37.97%,setup +0.436 ss and +21.11 shift (sign-off; func ss),0.0,+0.021,0,0 DRC markers; 0 antenna nets; 0 slew pins,522098,not recorded,d59dee1
final_7,second whole sign-off command run (--record) on the files of final_7; SIGNOFF PASS with 29 classes,setup +0.436 ss and +21.11 shift (sign-off; func ss),0.0,+0.021,0,0 DRC markers; 0 antenna nets; 0 slew pins,522098,not recorded,d59dee1
