run,date,commit,stage reached,clk_core WNS ps (SS),clk_core TNS ps (SS),hold WNS ps (FF),overflow,DRC count,cell area um2,cells,record
01-trial-placement,2026-12-25,df95bc3,detailed placement and trial global route,63.0,0.0,-39.8 (before clock tree and hold repair),0,not run,10466,81636,01-trial-placement.rst
03-first-route,2026-12-25,0696789,global route (detailed route stopped at 10% of its first iteration),11.6,0.0,-3.0 (after the tree with placement parasitics),0,not reached,12336,93919,03-first-route.rst
04-sram-taps,2026-12-25,c8ffcd2,clock tree before repair (run 03 placement),not measured,not measured,not measured,not run,not run,not measured,not measured,04-sram-taps.rst
05-full-pass,2026-12-26,dc3b6a6,GDS and the whole sign-off (no ECO stage),-11.5 (sign-off; -125 on the scan lockup path),-51 (GHASH; -176 with the lockup path),func met; shift -193,0,"0 routing; 54 M7.W.2 in 79 of 391 windows",12230,85576 after synthesis,05-full-pass.rst
07-closure-pass,2026-12-26,5df69c7 (RTL); 35fd355 to b0094f6 (flow),GDS and the whole sign-off (final stage from the routed database; the ECO did not finish),-51.9 (sign-off; 14 AES round-loop endpoints),-300.8 (sign-off),func +14.1; shift +14.1,0,"0 routing; sign-off drc passes",12303,86220 after synthesis,07-closure-pass.rst
08-eco-pass,2026-12-26,5df69c7 (RTL); b0c31b7 to 1c3e864 (flow),GDS and the whole sign-off (ECO by flavor in the chain),+9.75 (sign-off),0.0 (sign-off),func +12.2; shift +12.2,0,"0 routing; sign-off drc and lvs pass",12275,86220 after synthesis,08-eco-pass.rst
09-make-signoff,2026-12-26,5df69c7 (RTL); 5b9c6fb to d14c0a3 (flow),GDS and the whole sign-off by make signoff (SIGNOFF PASS),+8.3 (sign-off),0.0 (sign-off),func +13.2; shift +12.3,0,"0 routing; sign-off drc and lvs pass",12293,86220 after synthesis,09-make-signoff.rst
10-commit-bound,2026-12-27,027c97e (RTL); 0c120ff (flow),GDS and the whole sign-off by make signoff (SIGNOFF PASS; check-clocks fails key_window at +24.7 ps),+10.7 (sign-off),0.0 (sign-off),func +14.6; shift +8.5,0,"0 routing; sign-off drc and lvs pass",12308,86292 after synthesis,10-commit-bound.rst
11-gate-delay,2026-12-27,027c97e (RTL); 64f5541 (flow),"GDS and the whole sign-off by make signoff (SIGNOFF FAIL: electrical, 48 pins over the slew limit; every own check passes)",+10.3 (sign-off),0.0 (sign-off),func +13.3; shift +7.4,0,"0 routing; sign-off drc and lvs pass",12306,86292 after synthesis,11-gate-delay.rst
12-slew-margin,2026-12-27,027c97e (RTL); fbdae0c (flow; synthesis to clock tree from run 11),GDS and the whole sign-off by make signoff (SIGNOFF PASS; every own check passes),+10.6 (sign-off),0.0 (sign-off),func +13.9; shift +7.6,0,"0 routing; sign-off drc and lvs pass",12311,86292 after synthesis,12-slew-margin.rst
13-clean-rebuild,2026-12-27,027c97e (RTL); fbdae0c (flow) at eb21ea5,GDS and the whole sign-off by make signoff from a clean checkout (SIGNOFF PASS; every own check passes; every database byte for byte run 12's),+10.6 (sign-off),0.0 (sign-off),func +13.9; shift +7.6,0,"0 routing; sign-off drc and lvs pass",12311,86292 after synthesis,13-clean-rebuild.rst
14-event-mask-eco,2026-12-28,a3604db (ECO script) on run 12's database,"ECO spliced, placed and routed, final stage and GDS (not signed off: 348 routing violations left; sign-off could not read the netlist)","+47.2 at the queue (placement estimate, not sign-off)",not timed,"hold repair to 15 ps on new endpoints (estimate)",not reported,348 routing,not measured,"93,350 + 173 standard cells",14-event-mask-eco.rst
15-event-mask-eco,2026-12-28,c85cc23 (ECO script) on run 12's database,"ECO to GDS and the whole sign-off (SIGNOFF FAIL: slack, clocks, equiv)",-9.6 (sign-off; resp_rdata[8]),-9.6 (sign-off; one endpoint),func +11.1; shift +7.4,0,"0 routing; sign-off drc and lvs pass",12333,"85,206 after synthesis; 93,350 + 173 standard cells",15-event-mask-eco.rst
16-event-mask-eco,2026-12-28,cc30007 (ECO script) on run 12's database,"ECO to GDS, the whole sign-off (SIGNOFF FAIL on nets_rerouted 717 > 600; equiv open, tool row), every project check passes, views",+10.8 (sign-off),0.0 (sign-off),func +11.4; shift +7.1,0,"0 routing; sign-off drc and lvs pass",12333,"85,206 after synthesis; 93,350 + 170 standard cells",16-event-mask-eco.rst
17-event-mask-eco,2026-12-28,faca27e (ECO script) on run 12's database,"ECO to GDS with the SLVT swaps after routing; only sign-off's frozen and goals (nets_rerouted 717 > 600, as run 16: the final DEF is byte for byte run 16's)",not timed,not timed,not timed,0,0 routing,12333,"85,206 after synthesis; 93,350 + 170 standard cells",17-event-mask-eco.rst
18-event-mask-eco,2026-12-28,85384c5 (ECO script) on run 12's database,"ECO to GDS with 92,878 untouched nets held during the route and 592 near the new cells free; only sign-off's frozen and goals (nets_rerouted 741 > 600: the router moved 500 of the free nets)",not timed,not timed,not timed,0,0 routing,12333,"85,206 after synthesis; 93,350 + 170 standard cells",18-event-mask-eco.rst
19-event-mask-eco,2026-12-28,2e6c5dc (ECO script) on run 12's database,"ECO stopped in its second route round: the router found the guides of the 53 nets let go not connected (DRT-0218); no database",not reached,not reached,not reached,not reached,"123 routing after the first round",not reached,"93,350 + 170 standard cells placed",19-event-mask-eco.rst
20-event-mask-eco,2026-12-28,5a0dabf (ECO script) on run 12's database,"ECO stopped in its second route round: DRT-0218 on 35 of the 53 nets let go, also with every held net put back for their global route; no database",not reached,not reached,not reached,not reached,"123 routing after the first round",not reached,"93,350 + 170 standard cells placed",20-event-mask-eco.rst
21-event-mask-eco,2026-12-28,420c537 (ECO scripts) on run 12's database,"ECO to GDS with every untouched routed net held, the route in sessions of its own (two: 53 then 55 nets free); only sign-off's frozen and goals (nets_rerouted 597 <= 600, with 304 nets whose wires the global route's incremental end had destroyed)",not timed,not timed,not timed,0,0 routing,not measured,"85,206 after synthesis; 93,350 + 170 standard cells",21-event-mask-eco.rst
22-event-mask-eco,2026-12-28,107854a (ECO scripts) on run 12's database,"ECO to GDS with the wires kept through the global route and 58 nets free; the whole sign-off (SIGNOFF FAIL: routing 146, drc 42, lvs 12 shorts between held and new wires; nets_rerouted 294 <= 600; equiv open, tool row); project checks not run",+10.9 (sign-off),0.0 (sign-off),func +10.8; shift +7.4,0,"0 routing by the router; sign-off routing 146, drc 42, lvs 12 shorts",12333,"85,206 after synthesis; 93,350 + 170 standard cells",22-event-mask-eco.rst
23-event-mask-eco,2026-12-29,5041f12 (ECO scripts) on run 12's database,"ECO stopped after four held route sessions, each followed by a design rule check with every wire back; the checks named 52, 19, 9 and 12 held nets; no database",not reached,not reached,not reached,0,"0 routing by the router in each session; 12 held nets named by the last check",not reached,"93,350 + 170 standard cells placed",23-event-mask-eco.rst
24-event-mask-eco,2026-12-29,3b98681 (ECO scripts) on run 12's database,"ECO to GDS with the wires kept through the global route and no net held; the whole sign-off (SIGNOFF OPEN: 28 passed, equiv open on its tool row; nets_rerouted 400 <= 600) and every project check pass; release 1.2.1",+10.75 (sign-off),0.0 (sign-off),func +11.4; shift +7.1,0,"0 routing by the router; sign-off routing, drc and lvs pass",12333,"85,206 after synthesis; 93,350 + 170 standard cells",24-event-mask-eco.rst
25-event-mask-eco-rebuild,2026-12-29,1694ab4 (ECO scripts) on run 12's database,"make eco-flow again into an empty folder: final database, DEF, netlist and routed-net list byte for byte equal to run 24's; SPEF differs in its date line, GDS in 1,482 bytes not read further; not signed off again",not timed,not timed,not timed,0,0 routing by the router,12333,"93,350 + 170 standard cells",24-event-mask-eco.rst
26-receiver-mends,2026-12-30,f84b51d (RTL); flow of release 1.1,"GDS and the whole sign-off by make signoff (SIGNOFF PASS); check-idle-power fails at 21.9% against the 5 Gb/s full load; release 1.3",+9.3 (sign-off),0.0 (sign-off),func +11.2; shift +11.2,0,"0 routing; sign-off drc and lvs pass",12286,"86,019 after synthesis; 93,256 placed",26-receiver-mends.rst
27-throughput,2026-12-30,e17726e (RTL); flow of release 1.3,"GDS and the whole sign-off: SIGNOFF FAIL, electrical (36 load pins of two placement buffer nets over 320 ps at SS) and crossings (the FIFO write pointer's top register renamed by synthesis); not released",+10.3 (sign-off),0.0 (sign-off),func +12.2; shift +12.1,0,"0 routing; sign-off drc and lvs pass",12249,"86,343 after synthesis; 92,808 placed",27-throughput.rst
28-throughput-slew,2026-12-30,e17726e (RTL) with 2cecd1c (global-route slew margin 30%; crossing list),"run 27 again from the global route: GDS and the whole sign-off by make signoff (SIGNOFF PASS, and the release run SIGNOFF PASS with 29); check-idle-power fails at 21.8%; release 1.4",+10.2 (sign-off),0.0 (sign-off),func +11.2; shift +11.2,0,"0 routing; sign-off drc and lvs pass",12264,"86,343 after synthesis; 92,868 placed",28-throughput-slew.rst
29-restreams,2026-12-31,bb32c1d (RTL with the re-stream mends of d7c6806); flow of release 1.4,"the whole flow from synthesis to GDS and the whole sign-off: SIGNOFF FAIL on clocks (two flop clock pins over 60 ps at TT, 76.9 ps at u_seqcheck.u_sweep_timer.tick_count_q[15], hung 91 um from its leaf buffer by the tree builder); not released",+11.4 (sign-off),0.0 (sign-off),func +14.7; shift +13.9,0,"0 routing; sign-off drc and lvs pass",12331,"86,135 after synthesis; 93,434 placed",29-restreams.rst
30-clock-sinks,2026-12-31,bb32c1d (RTL) with 24914eb (clock-sink step of the tree stage),"run 29 again from the clock tree: GDS and the whole sign-off: SIGNOFF FAIL on electrical (47 loads of net9314, 90 loads behind a BUFx10 placement buffer, over 320 ps at SS, worst 352.7 ps); clocks pass (worst clock pin 33.7 ps at TT); not released",+8.0 (sign-off),0.0 (sign-off),func +14.2; shift +14.2,0,"0 routing; sign-off drc and lvs pass",12324,"86,135 after synthesis; 93,374 placed",30-clock-sinks.rst
31-fanout-split,2026-12-31,bb32c1d (RTL) with 24914eb (clock-sink step) and 865a8e1 (fanout split in the global-route stage),"run 30 again from the global route: GDS and the whole sign-off by make signoff (SIGNOFF PASS); check-idle-power fails at 21.0%; release 1.5",+8.7 (sign-off),0.0 (sign-off),func +14.3; shift +14.3,0,"0 routing; sign-off drc and lvs pass",12408,"86,135 after synthesis; 93,697 placed",31-fanout-split.rst
