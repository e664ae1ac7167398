run,commit,line_count,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,note
r01,uncommitted,4,synthesis,94330,,,,,,11130,first full synthesis; fetch unit held 7569 flops
r02,uncommitted,4,detailed placement,63262,-186.5,-5686.5,-6.0,,,,fetch reduced; worst path header bank select to walker.first over a long wire
r03,4b044d3,4,detailed placement,63757,-21.0,-376.1,-4.2,,,9249,walker and fetch paths shortened
r04,0064d47,2,synthesis,60153,,,,,,,LINE_COUNT trial; scalar figure 641
r05,0064d47,3,bench,,,,,,,,LINE_COUNT trial; scalar figure 942
r06,4b044d3,4,bench,,,,,,,,workload figures 955 / 25922 / 25994 before the throughput fix
r07,0064d47,4,bench,,,,,,,,workload figures 955 / 30853 / 31348 after the throughput fix
r08,cbf6c52,4,detailed placement,64977,-22.7,-105.2,-3.7,,,9420,third write-data entry in the ring; worst paths m_axi_rready and the header bank select
r09,8dabe8b with headers moved,4,detailed placement,64977,-169.2,-345.2,-4.6,,,9420,header pair moved west of the south gap; descriptor bank select to walker.d_bad got worse; floorplan change reverted
r10,f5f3e05 draft,4,detailed placement,,-65.3,-470.1,-6.0,,,,route head in registers with the push bypass; synthesis folded m_axi_rvalid into the read index
r11,f5f3e05 draft,4,detailed placement,,-43.0,-280.6,-6.0,,,,head candidates kept; route_read plus one still shared the beat adder
r12,f5f3e05,4,detailed placement,,-235.3,-568.2,-3.0,,,,second index registered; m_axi_rvalid still reached the head through the push bypass (-72.6); descriptor bank 7 to walker.d_bad placed over a long wire
r13,18f3aa7,4,detailed placement,64822,-22.5,-53.8,-6.3,,,9411,head reloads from the table only; worst path walker.lowest
r14,18f3aa7 with the first clock stage,4,global route,,-1.7,,8.0,0,,,clusters of 20 and one tap buffer; register clock 68.9 ps and SRAM clock 592 ps at SS; detailed route stopped after two passes
r15,85b7fa8,4,sign-off,64806,-20.2,,-0.3,0,46,11192,clusters of 12 and tap repeaters; signoff FAIL with 21 checks passing; router markers and shorts at the top-edge ground rail; IR 5.5% VDD and 15.3% VSS
r16,7770d22 RTL with the flow of 0aa0298 (draft taps loop),4,global route,74998,4.4,0.0,8.0,0,,,port buffers and the new clock tree on the frozen RTL with the register crossing fix; tree-stage mean insertion 357.9 ps at SS
r17,7770d22 RTL with the flow of 0aa0298,4,detailed placement,,-265.2,-8110.2,13.7,,,,global placement density 0.45 against 0.60 (-23.5 / -158.6): spreading into the empty east half lengthens the walker's and encoder's own paths
r18,d132df8 (RTL 55cac54),4,sign-off,65001,6.7,0.0,4.3,0,1,10815,port buffers and inset core and IR grid and SLVT clock tree; signoff FAIL on one router marker and 43 slew pins; IR 1.65% VDD and 2.00% VSS; insertion 359.5 ps
r18-eco,d132df8,4,sign-off,,,,-2.0,,,,second stepping by 1412 Vt swaps only; 1463 pins over 75 ps; hold -2.0 ps at FF on one scan link; frozen and equivalence pass
r19,b2fe9cd (RTL 55cac54),4,sign-off,65001,10.0,0.0,10.1,0,0,11442,frame SRAMs apart and BUFx24 branch drivers and global-route repair to 70 ps with 14 ps hold margin; no router marker and no slew pin; insertion 392.9 ps; SRAM lead 3 of 16
r19-eco,2eec201,4,sign-off,,9.8,,5.1,,0,11444,second stepping on r19: 65 Vt swaps then 25 buffers on 41 nets; incremental route alone 40 min at 30 GB with no marker; signoff: 11 pins over 75 ps at SS (worst 120.0 ps on a new BUFx2 net); hold +5.1 ps; 0.030% added; not signed off
r20-eco,6f56a29 (base r19),4,sign-off,,8.3,,3.8,,0,11447,second stepping in three rounds on fresh extractions: 33/4/1 pins over 75 ps at each start; 26/4/2 buffers; each incremental route 0 markers; 32 added (0.039%) and 0 moved; SIGNOFF PASS
r21,b2fe9cd (r19 tree stage),4,clock tree,,,,,,,,trunk trial by runs/r21_clock_trunk.tcl: mean core_clk insertion 367.1 ps as built and 341.8 ps with one BUFx12f trunk driver halfway (placement estimate; late; SS); not taken into the flow
r22,ddb1201,4,sign-off,65001,10.0,0.0,10.1,0,0,11442,release run from a clean checkout: first stepping equal to r19 (DEF and netlist byte for byte; GDS apart from header dates); SIGNOFF PASS and project checks as r19; stopped by the session end in the second stepping; build folder lost with the machine; repeated as r23
r23,5d0fa96 (make gds on 4a667cc),4,sign-off,65001,10.0,0.0,10.1,0,0,11442,release run from a clean checkout on a new machine: every signoff figure equal to r19 (runs/signoff.csv unchanged by --record); SIGNOFF PASS; project checks as r19 (figures fail on SRAM leads); views pass; 5 h 2 min in all
r23-eco,5d0fa96 (base r23),4,sign-off,,8.3,,3.8,,0,11447,second stepping built from r23's routed database in three rounds: 33/4/1 pins over 75 ps at each start; 26/4/2 buffers; 0 markers; SIGNOFF PASS; 32 added (0.039%) and 0 moved; every figure equal to r20; route paused 10 min for memory while the first stepping's signoff ran
r24,352476a (make gds on 69151fe; make eco on 47cef1a),4,sign-off,82410,10.1,0.0,10.0,0,0,11442,release 1.1 run from a clean checkout beside the lock: clock repair mirrored two ring2 chain buffers the other way from r23 and every later stage differs (wire 600780 um as a build on another machine); SIGNOFF PASS under --release (lock and record pass); sources four-state and scan shift pass; figures and idle power not finished in the session
r24-eco,352476a (make eco on 47cef1a; base r24),4,sign-off,82447,9.6,,4.5,,0,11448,second stepping from r24's first stepping: 31/16/7 pins over 75 ps; 25/10/2 buffers; round 1 stopped on DRT-1231 at a kept scan-enable net and its retry (after the escaped-name fix) left 163 markers that round 2 cleared; 37 added (0.045%) and 0 moved; SIGNOFF FAIL under --release on electrical (5 pins over 75 ps on the input port nets of job_data[33] and job_data[25])
r25,89519e9 (make eco; base r24),4,sign-off,82450,9.5,,4.4,,0,11448,second stepping from r24's first stepping with port buffers and route attempts in sessions of their own: 31/11/2 pins over 75 ps; 28/10/2 buffers (3 at ports); round 1 stopped on DRT-1231 at the kept scan-enable net again and attempt 2 in a new session routed clean; 40 added (0.049%) and 0 moved; SIGNOFF PASS (not --release) once the stale pending row was removed
r26,89519e9 (flow of 69151fe),4,clock repair,,,,,,,,probe of the clock repair stage on r24's tree database: optimize_mirroring breaks a tie of equal wire length between two ring2 chain buffers in the hash order of net pointers; 10 full runs gave four databases; 40 runs of the command alone in new sessions all gave r24's
r27,89519e9 (clock repair repeated on r24's tree),4,eco round 2,,,,,,,,first stepping with r23's outcome (fourth try of clock repair; equal to r24's but for the two ring2 chain buffers) routed to 601709 um as r19 and r23; second stepping round 1 33 pins and 26 cells with no DRT-1231 and 0 markers; round 2 4 pins and 4 cells; resumed next session in a clone of b184674: round 2 routed in one attempt with 0 markers; stopped by hand after round 2 once release run r28 gave r23's outcome; not signed off
r28,b184674 (make signoff SIGNOFF_ARGS=--release),4,sign-off,82405,10.0,0.0,10.1,0,0,11442,release 1.1 run from a clean checkout beside the lock: clock repair gave r23's outcome; DEF and netlist equal r23's byte for byte (wire 601709 um); SIGNOFF PASS under --release (lock and record pass); scan shift four-state figures idle power 8.3% views top-timing clock-budget and margins pass; DRC seeds 1 to 10 pass (237 of 442 windows)
r28-eco,b184674 (make signoff SIGNOFF_ARGS=--release; base r28),4,sign-off,82437,8.3,,3.8,,0,11447,second stepping from r23's outcome with the current ECO scripts: 33/4/1 pins over 75 ps; 26/4/2 cells; no port net; no DRT-1231; 0 markers; DEF and netlist equal r23's second stepping byte for byte; 32 added (0.039%) and 0 moved; worst slew 74.9 ps; SIGNOFF PASS under --release
r29-east,2e1a4c3 (make trial-route; compact),4,trial route,,-102.9,-1823.5,7.9,0,,10773,compact outline: frame stack at the pocket's east end and density 0.66; 3 extra congestion iterations; worst path a scan chain end to scan_out[0]; register paths -33 ps; 952 pins over 75 ps before repair; global placement reverted at 0.184 overflow (GPL-0999)
r29-west,2e1a4c3 (make trial-route; compact),4,trial route,,,,,,,,frame stack at the pocket's west end: frame logic split round the macros; placed -108.3/-7418 ps; trial route stopped by hand during its 31st extra iteration with overflow left
r29-d72,2e1a4c3 (make trial-route; compact),4,trial route,,-59.0,-5179.7,8.3,0,,,east end at density 0.72: 6 extra iterations; 1057 pins over 75 ps
r29-d70,2e1a4c3 (make trial-route; compact),4,trial route,,-150.3,-1693.9,7.5,0,,,east end at density 0.70: global placement reverted at 0.180 overflow; 1069 pins over 75 ps
r29-phi,2e1a4c3 (make trial-route; compact),4,trial route,,-105.4,-4063.5,,0,,,east end at 0.66 with -max_phi_coef 1.03: reverted at 0.206 overflow
r29-keep03,2e1a4c3 (make trial-route; compact),4,trial route,,-122.6,-4481.6,,0,,,east end at 0.66 keeping repair below 0.3 overflow: reverted at 0.190 overflow
r29-keep0,2e1a4c3 (make trial-route; compact),4,trial route,,-371.6,-224869.5,,0,,,east end at 0.66 keeping no repair in placement: converged but 4545 pins over 75 ps and -321.6 ps placed
r29-base,2e1a4c3 (make trial-route; first stepping),4,trial route,,-41.5,-5821.2,12.5,0,,10296,first stepping's floorplan through the same trial scripts for comparison: 5 extra iterations; its floorplan to detailed placement and tree databases equal r28's byte for byte
r29,2e1a4c3 (make compact-cts; later stages by script),4,sign-off,89651,-12.7,,-0.5,0,0,12015,compact first build without the routed rounds: detailed route with no violation; signoff FAIL on clock pins only (fetch.data_clk branch buffers up to 164.6 ps at SS; 61.0 ps at a register at TT) and setup -12.7 ps and hold -0.46 ps; LVS DRC IR (1.42%) routing power pass; tree fixed in e12c764
r30,e12c764 (make LEVEL=cygnus_ser_compact BUILD=build/r30 route; rounds fill and GDS by script from 57a6118),4,sign-off,88612,15.5,0.0,3.8,0,0,11959,"compact with branch-point buffers beyond 20 um and a core_clk trunk repeater: worst clock pin 86.1 ps at global route (r29 195.8); detailed route 0 violations and 584125 um; 17 pins over 75 ps after route repair; round 1 split one clock load and buffered one data net and routed clean on its second attempt after DRT-1231; rounds 2 and 3 found nothing to repair; signoff passed all but record (no row), then SIGNOFF PASS with --record (setup +15.5 ps, hold FF +3.8 SS +29.7 ps, slew 74.9 ps, clock slew 36.4 ps, port skew 34.1 ps, IR 1.45%); four-state scan shift port-buffers figures idle power 8.7% views and top-timing pass"
r31,89e260b then 131223f (make synth; make -k -j2 eco compact; make signoff SIGNOFF_ARGS=--release),4,cut off,,,,,,,,"release 1.2 run from a clean clone beside the lock with an empty build folder, resumed across sessions: compact equal to r30 through round 1 (DEF at clock repair and round 1, guides); first stepping clock repair gave a third outcome of run record r26 (fetch.line_bank[3].data[11] mirrored FS against r28 S) so its later stages differ from r28 (wire 601531 um, route repair setup +9.1 hold +8.4); second stepping round 1 stopped on DRT-1231 and retried; cut off during second stepping round 2 and its build folder lost with those of r28 and r30, so fill GDS signoff --release and checks never ran"
r32,8cc636e (make synth; make -k -j2 eco compact; make signoff SIGNOFF_ARGS=--release),4,in progress,,,,,,,,"release 1.2 run again from a clean clone beside the lock with an empty build folder on the machine found after r31: first stepping clock repair gave r31's outcome (wire 601531 um, 0 violations, route repair setup +9.1 hold +8.4 as r31); compact differs from r30 from global route on (wire 584290 um against 584125, route repair setup +13.3 hold +3.9) and two repeats of its clock repair gave two databases (two cells mirrored); rounds, fill, GDS, signoff --release and checks not yet run when recorded"
r33,"b184674 (release 1.1 flow; make synth, make cts, then route, final and eco from r32's clock repair database)",4,final (first stepping),,,,,,,,"release 1.1's flow rebuilt beside r32: synthesis equal but for the clone path in src attributes; floorplan, taps, grid, placements and tree DEF equal r32's; its own clock repair gave a fourth outcome (r24's buffers, register FS); from r32's clock repair database global route DEF and guides, detailed route (601531 um), route repair, final DEF and netlists and the second stepping's Vt database equal the current flow's; second stepping rounds not yet compared when recorded"
r34,"cab746f (function in the working copy; release run from a clean clone: make synth, make -k -j2 eco compact, the compact again with make compact from f1f55b3, then make steppings-signoff SIGNOFF_ARGS=""--release --record"")",4,cut off,66496,6.9,0.0,8.7,0,,,"frozen RTL of the frame refills, the out-of-order presence reload and the least recently used line buffer: bench 11 runs pass, coverage 99.6/98.4%, mutants 29/30 and 16/20, scalar 990 (lowest of three layouts); first stepping die 255.096 x 169.560 um, global route setup -5.9 hold +13.6, detailed route 613919 um 0 violations, route repair setup +6.9 hold +8.7; compact at density 0.66 ran to twice the wire length and failed its clock repair (DPL-0036), at 0.70 its global route ended at setup -367.4 ps on 500 m_axi_rdata port paths through hold buffers and it was stopped; second stepping rounds 1 to 3 routed clean; the steppings' sign-off was cut off in the first stepping's fill; superseded by r35 and r36 after a probe found the flow never judges clock pins against 60 ps"
r35,"5d6f359 and 80c24a7, rounds at ecc6551 and 91026da (r34 clone: make gds, make level-signoff SIGNOFF_ARGS=""--release --record"", make level-checks eco-signoff)",4,sign-off,84672,7.8,0.0,4.0,0,0,11710,"first stepping of cab746f with branch-point buffers, tree wire repeaters, clock pins measured against 57 ps and routed rounds: placements equal r34; clock repair setup +7.3 hold +5.1; global route +0.5/+13.2 no overflow, 6 clock pins over 57 ps; detailed route 620301 um 0 violations; route repair +12.9/+7.1, 18 data pins over 100 ps, 5 clock pins over 57 ps; round 1 split 5 clock loads and 1 data load and buffered 3 port nets, 0 clock pins left; round 2 left 3 data pins behind an over-limit driver and routed no nets; rounds mended and run again from round 1; second run of the rounds: round 1 split 8 loads (5 clock) and buffered 3 port nets, rounds 2 and 3 found nothing (+7.8/+4.0); signoff --record then SIGNOFF PASS with --release (29 passed): setup +7.8 ps SS, hold +4.0 ps FF +30.4 SS, data slew 97.9 ps, clock slew 41.0 ps TT, port skew 46.6 ps, IR 0.91/1.10%, wire 620200 um; four-state, scan shift, figures (SLVT 6.80%, hold buffers 2.76%) and idle power 9.4% pass; next session on the same build: views, margins (0 SRAM slacks at or below zero nominal and lead chains; 3 with SRAM models scaled, -45.3 ps at worst), clock budget 17.3 ps (20 allowed) pass; top-timing failed 4 groups with release 1.1 view corrections and passed with corrections raised to r35's measurement; second stepping: round 1 145 pins over 75 ps, 10 router markers left; round 2 61 pins, routed clean; round 3 22 pins, running when recorded; route clean-up stage added"
r36,"583fc7e to route repair, rounds to GDS at 8cfbc28 (own clone sharing the heavy lock: make compact; then make LEVEL=cygnus_ser_compact level-signoff SIGNOFF_ARGS=--record)",4,GDS,,11.2,0.0,1.9,0,0,,"compact of cab746f with 16 rows under the read pins kept out of global placement; trials at global route +1.2 and -1.9 ps setup (r34 -367.4); floorplan to detailed placement from the trial by make; clock repair +11.2/+4.6, 11 clock pins over 57 ps by estimate; global route -16.8 ps (one job-unit carry chain) hold +8.8 ps no overflow, 27 clock pins over 57 ps by estimate; detailed route 589404 um 0 violations; route repair -17.1/+2.5, 3 data pins over 75 ps, 12 clock pins over 57 ps; rounds resumed in a new clone at 8cfbc28: round 1 split 12 clock loads, setup +11.6 hold +2.0, routed in 3 attempts (DRT-1231 twice); round 2 split 9 clock loads and added 12 hold buffers, +10.5/+2.0, 1 attempt; round 3 nothing left (+11.2/+1.9); fill and GDS built; record sign-off waiting for the heavy lock when recorded"
r37,"ff4a660 (make signoff SIGNOFF_ARGS=--release); a05b8bf and 3c9d44b (make eco, then make eco-signoff SIGNOFF_ARGS=--release and make -k views top-timing margins clock-budget)",4,sign-off,84768,10.5,0.0,3.0,0,0,11722,"second stepping of cab746f and the release run of the three levels: round 3 split 2 loads, routed in 2 attempts (DRT-1231); eco-signoff --record failed data transition only (11 pins over 75 ps, 79.8 ps, 8 on net24759 whose 15 far loads no round split); load split by extraction added; first form (series BUFx4f) routed clean but release run gave eco SIGNOFF FAIL setup -24.7 ps (3 endpoints) and record; release run: cygnus_ser SIGNOFF PASS (29) setup +7.8 hold +4.0/+30.4 slew 97.9 clock 41.0 skew 46.6 IR 1.10%; compact SIGNOFF PASS (29) setup +11.2 hold +1.9/+29.3 slew 74.2 clock 29.5 skew 39.4 IR 1.44% 90793 cells 116.8 mW; level checks pass; top-timing failed compact scan_out setup SS -0.6 ps at the top (+2.6 block); margins and clock budget pass; load split now clones the buffer driver (guard 19.7 -> 20.6 ps, series -9.5 ps failed the guard), 7 nets routed in 2 attempts, 0 markers; eco SIGNOFF PASS --release (30) setup +10.5 hold +3.0/+28.1 slew 74.99 clock 39.9 skew 46.7 IR 1.10% 84768 cells, 96 added 2 moved; its 40 top-timing groups pass"
r38,"a9520bc (r37 clone: make compact, then make signoff SIGNOFF_ARGS=--release)",4,release,90793,11.2,0.0,1.9,0,0,12165,"compact port margin stage after its rounds (port paths timed from the mean register arrival as make top-timing times the block): 10 LVT buffers of scan_out[2] to SLVT, 2.6 -> 10.2 ps, hold unchanged; trial with 400 ps margin failed as meant; release run 79 min rc 0: cygnus_ser SIGNOFF PASS (29), cygnus_ser_compact SIGNOFF PASS (29) setup +11.2 hold +1.9/+29.3 slew 74.2 clock 29.5 skew 39.4 IR 1.44% SLVT 6.25%, cygnus_ser_eco SIGNOFF PASS (30); level checks, views, top-timing (compact scan_out 6.7 ps top, 10.2 block), margins (no nominal or lead-chain slack at or below zero) and clock budget (17.3/17.3/15.7 ps) pass"
