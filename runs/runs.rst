Runs
====

Each row is one run of the flow, named by its make target and the first eight digits of its stage stamp. Slack is setup slack at SS with ideal clocks. Hold, overflow and DRC are given only once a stage measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - lane-place 6c0c45ff
     - b1fea0b
     - detailed placement
     - +37.6 ps
     - 0
     - not measured
     - not routed
     - not routed
     - 2,242.7 um2 of cells in a 45.846 by 91.692 um die, 56.35%
     - lane_first_placement.rst
   * - lane-route 3d380505
     - c322186
     - GDS, whole sign-off run (FAIL: coverage, record)
     - +3.7 ps
     - 0
     - +8.0 ps at FF
     - 0
     - 0
     - 2,214.5 um2, 57.34%
     - lane_route_signoff.rst
   * - vmm-cts, vmm-route (stopped)
     - a5882f1, aa97ddb
     - clock tree and repair; global route stopped
     - +16.7 ps
     - 0
     - +6.7 ps at FF, 8,916 hold buffers
     - 6,239 (congestion-tolerant global route)
     - not routed
     - 53%
     - vmm_first_route_attempt.rst
   * - vmm-cts 7f4fb040
     - 1944b70
     - clock tree and repair
     - +9.2 ps
     - 0
     - -1.1 ps at FF, 8,306 hold buffers
     - not routed
     - not routed
     - 44,056 um2 of instances, 53%
     - vmm_clock_tree.rst
   * - vmm-groute fc835483
     - 6741bcf
     - global route, layer adjustment 0.10
     - -133.8 ps (global-route parasitics)
     - -837.6 ps
     - -61.2 ps at FF
     - 0
     - not routed
     - 53%
     - vmm_routing_congestion.rst
   * - vmm-route (stopped)
     - 6741bcf
     - detailed routing, stopped in round 11
     - 
     - 
     - 
     - 0
     - 92 after round 10
     - 53%
     - vmm_detailed_route.rst
   * - vmm-route, signoff vmm (whole run)
     - ae41ab0
     - GDS, whole sign-off run (FAIL: equiv, rtl, crossings, routing, ir, drc, lvs, slack, clocks, electrical)
     - -47.8 ps
     - -0.701 ns (34 endpoints)
     - -60.0 ps at FF, 755 endpoints
     - 0
     - 92 router violations, 15 DRC markers, 14 shorts
     - 4,476.7 um2 of cells, 53.05%
     - vmm_first_signoff.rst
   * - vmm-groute 3e8be7d0, vmm-route 2e5fbac5
     - 3aa94ce
     - detailed routing, ten rounds; signoff --only equiv, rtl, crossings, structure, ir on the routed database
     - -10.5 ps, extracted
     - -21.3 ps
     - -24.5 ps at FF, extracted
     - 0
     - 31 router violations
     - 44,197 um2 of instances, 54%
     - vmm_second_signoff.rst
   * - vmm-cts 7c51b8b3, vmm-groute 295ea67f, vmm-route 104bf521 (route and ECO), signoff vmm (whole run)
     - 6f9a4e1, cfb2b80
     - GDS, whole sign-off run (open: ir, clocks, electrical)
     - +7.1 ps, extracted, after the ECO (-40.4 ps before it)
     - 0
     - +1.1 ps at FF, extracted, after the ECO
     - 0
     - 29 router violations before the ECO, 159 after it; sign-off DRC and LVS pass
     - 4,175.1 um2 of cells, 52.68% of all instances
     - vmm_third_route.rst
   * - signoff lane (whole run, views with input edges; and with --release)
     - 6f9a4e1, 31b891f
     - SIGNOFF PASS, 27 checks; with --release SIGNOFF PASS, 28 checks
     - +3.7 ps
     - 0
     - +8.0 ps at FF
     - 0
     - 0
     - 2,214.5 um2 of cells
     - lane_route_signoff.rst
   * - signoff lane (whole run)
     - 10dc038
     - SIGNOFF PASS, 26 checks
     - +3.7 ps
     - 0
     - +8.0 ps at FF
     - 0
     - 0
     - 2,214.5 um2 of cells
     - lane_route_signoff.rst
   * - vmm-place 591f2ebd
     - working copy before 72e26b7
     - detailed placement
     - +86.4 ps
     - 0
     - not measured
     - not routed
     - not routed
     - 52.29% of all instances
     - vmm_first_placement.rst
   * - vmm-place 0c1dcd95
     - 76517dd
     - detailed placement
     - +104.9 ps
     - 0
     - not measured
     - not routed
     - not routed
     - 3,277.1 um2 of cells, 52.27% of all instances in a 473.958 by 179.820 um die
     - vmm_first_placement.rst
   * - CI rehearsal
     - baf9eab
     - mutants of vmm
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_on_yosys_rtl.rst
   * - CI rehearsal
     - 76517dd
     - make ci passed in 13 min
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_on_yosys_rtl.rst
   * - testbench
     - 12bf52c to 72e26b7
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - resumed_pass_timing.rst
   * - vmm-cts, vmm-groute (build of its own, four threads)
     - 1bc68cb
     - global route
     - +8.9 ps, global-route parasitics, propagated clock
     - 0
     - -0.6 ps at FF
     - 0
     - 
     - 
     - vmm_fourth_route.rst
   * - make signoff from a clean clone: lane-route 3d380505, vmm-groute 85bd02e1, vmm-route 18b83980, vmm-eco 82906831, signoff lane and vmm (whole runs)
     - 1bc68cb
     - GDS, hand-off, whole sign-off runs (lane PASS, vmm FAIL on hold; open: ir, clocks, electrical)
     - +1.0 ps, extracted, after the ECO (-8.7 ps before it)
     - 0
     - -1.7 ps at SS in sign-off, -0.9 ps at FF in the flow's report
     - 0
     - 0 router violations before the ECO, 2,597 after it; sign-off DRC and LVS pass
     - 4,147.4 um2 of cells, 52.65% of all instances
     - release_1_0.rst, vmm_fourth_route.rst
   * - vmm-floorplan f635905c to vmm-route 0fdb3ba4 (release build)
     - 2a955c0
     - detailed routing of the fifth top
     - +3.9 ps at global routing, -28.8 ps extracted
     - 0 at global routing, -43.4 ps extracted
     - -2.2 ps at global routing, -11.7 ps extracted
     - 0
     - 17 router violations at SRAM 3's corners
     - 1,933 hold buffers at global routing
     - vmm_fifth_route.rst
   * - vmm-eco be06d211, gds, signoff vmm (whole, --record), own checks
     - ac06509
     - ECO with clock trim by flavour and two repair rounds
     - +16.2 ps, extracted
     - 0
     - +1.9 ps at FF (flow), sign-off slack passes
     - 0
     - 0 router violations; sign-off routing and LVS fail (patches lost when the database was written after extraction)
     - 27,412 cells, 52.69%
     - vmm_fifth_route.rst
   * - vmm-eco e92a19a2, vmm-gds 506a86c7 on vmm-route 0fdb3ba4, signoff vmm (whole, --record), own checks
     - 61643e2
     - ECO of the fifth top with extraction in a child process
     - +16.2 ps, extracted
     - 0
     - +1.9 ps at FF (flow), +2.8 ps in sign-off
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass; SIGNOFF OPEN (ir, electrical)
     - 27,412 cells, 52.69%
     - vmm_sixth_route.rst
   * - vmm-cts and vmm-groute of six variants (experiment clones)
     - fd6d973 to 0e34811
     - global routing
     - +0.1 to +13.3 ps at global routing
     - 0
     - -9.9 to +3.3 ps at global routing
     - 0
     - not routed
     - latest flip-flop 589.8 to 640.4 ps at SS
     - vmm_sixth_route.rst
   * - vmm-cts 9d5312c2, vmm-groute 5e023a15, vmm-route 3aded9a1 (experiment clone)
     - 0e34811
     - detailed routing of the sixth top; its ECO stopped at 2,913 violations
     - +10.4 ps at global routing, -19.0 ps extracted
     - 0 at global routing, -19.0 ps extracted
     - -7.8 ps at global routing, -10.7 ps extracted
     - 0
     - 61 router violations at SRAM 3's east edge
     - 640 slew and 1,803 hold buffers at global routing
     - vmm_sixth_route.rst
   * - vmm-eco of the sixth top in processes of its own (experiment clone)
     - 29c7a11
     - ECO's incremental route at 1 violation, held through twelve more rounds on unchanged wires; stopped before laying every wire again
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 1 router violation (M2 spacing at SRAM 3)
     - 38 slew and 30 hold buffers, 136 nets routed again
     - vmm_sixth_route.rst
   * - make signoff, release 1.1 build: vmm-groute 0ed54eb9, vmm-route 3aded9a1, vmm-eco f2a6218e
     - bb57ef4 to 068b027
     - sign-off of the sixth top
     - +7.5 ps extracted
     - 0
     - +2.1 ps extracted; flat -1.4 ps at FF func
     - 0
     - 0 router violations after the ECO; sign-off routing, DRC and LVS pass
     - 27,493 cells, 52.73%
     - release_1_1.rst
   * - vmm-closure, first version (closure clone; not kept)
     - not committed
     - repair on the ECO's extracted wires: larger drivers for eight rounds, a BUFx4 beside drivers at their largest
     - not read
     - not read
     - not read
     - 0
     - 297 pins over their slew limit after its first route, 283 of them on the scan enable's tree; stopped there
     - 60 resizes, 9 buffers, 69 nets routed again
     - vmm_closure.rst
   * - vmm-closure bbd6b5b1, make signoff at 6c42e99 (closure clone)
     - 006f816
     - sign-off of the closed top
     - +8.9 ps extracted
     - 0
     - +1.5 ps extracted; flat +1.0 ps at FF func
     - 0
     - 0 router violations after each route; sign-off routing, DRC and LVS pass; 0 pins over their slew limit
     - 27,520 cells, 52.74%
     - vmm_closure.rst
   * - vmm-cts and vmm-groute with slow tree nets split, four versions (experiment clone; not kept)
     - not committed, on b708e09
     - global routing
     - +3.3 to +10.2 ps at global routing
     - 0
     - -4.3 to -7.8 ps at global routing
     - 0
     - not routed
     - 37 to 84 clock-tree pins over 60 ps against 98; 1,811 to 2,502 hold buffers against 1,803
     - vmm_tree_split.rst
   * - make signoff, release 1.2 build: lane-route 3d380505, vmm-groute 5e023a15, vmm-route 3aded9a1, ECO and closure
     - b708e09
     - sign-off of the closed top, rebuilt from a clean clone with every database byte for byte as before
     - +8.9 ps extracted
     - 0
     - +1.5 ps extracted; flat +1.0 ps at FF func
     - 0
     - 0 router violations after the ECO and the closure; SIGNOFF PASS on both levels
     - 27,520 cells, 52.74%
     - release_1_2.rst
   * - vmm-groute with the clock on M6 to M7, and four other versions; vmm-route of the first through the closure, and make signoff on it (experiment clone; not in the flow)
     - not committed, on bbe38b3
     - closed top; flat checks fail hold (-4.0 ps at SS, -2.0 ps at FF) and the latest flip-flop (638.5 ps)
     - +12.2 ps at global routing, -11.0 ps extracted after detailed routing
     - 0 at global routing
     - +2.2 ps at global routing, -8.2 ps extracted after detailed routing
     - 0
     - 20 router violations against 61
     - 74 clock-tree pins over 60 ps at global routing against 98, 87 after detailed routing against 111; 267 flip-flops over 595 ps after detailed routing, none over 592 ps after the ECO's trim; after the ECO 0 violations, setup +11.1 ps, hold +2.4 ps, 88 pins over 60 ps; closed top 83 pins over at SS against 104, 230 port registers outside the FF window against 62; not kept
     - vmm_clock_layers.rst
   * - vmm-groute 049a6d22 and vmm-route with resistance-aware global routing (experiment clone; not in the flow)
     - not committed, on d444429
     - ECO, stopped at the end of a session 2 h 25 min in (2 violations left) and not run again
     - +17.2 ps at global routing, -44.9 ps extracted after detailed routing
     - 0 at global routing
     - -4.7 ps at global routing, -12.4 ps extracted after detailed routing
     - 0
     - 1 router violation
     - 3 clock-tree pins over 60 ps at global routing against 98, 19 after detailed routing against 111; latest flip-flop 619.3 ps after detailed routing; the global-route estimate underrates M6 and M7 capacitance by 22 and 47%
     - vmm_resistance_aware.rst
   * - vmm-groute with resistance-aware routing and the fitted wire capacitance (experiment clone, four threads; not in the flow)
     - not committed, on ed20f6b
     - global routing, stopped in repair_design by GRT-0183
     - -38.0 ps at global routing after the tree's rebalance
     - -184.1 ps at global routing after the tree's rebalance
     - -51.3 ps at global routing before repair
     - 0 at the first route
     - not routed
     - latest flip-flop 609.7 ps after the first route, 586.6 ps after the rebalance
     - vmm_resistance_aware.rst
   * - vmm-groute 6ffcf59c and vmm-route with resistance-aware routing, the fitted wire capacitance and repair's routes without the flag (experiment clone; not in the flow)
     - not committed, on ed20f6b
     - ECO, 0 router violations; closure not run to the end
     - +2.1 ps at global routing, -33.9 ps extracted after detailed routing, +6.5 ps after the ECO
     - 0 at global routing and after the ECO
     - +0.9 ps at global routing, -4.8 ps extracted after detailed routing, +2.4 ps after the ECO
     - 0
     - 6 router violations after detailed routing, 0 after the ECO
     - 14 clock-tree pins over 60 ps at global routing against 98, 21 at SS after detailed routing and after the ECO against 111 and 104; latest flip-flop 586.6, 585.3 and 590.8 ps; 1,748 hold buffers
     - vmm_resistance_aware.rst
   * - vmm-route's closure stage with repair of every clock-network pin, three trials on the release 1.2 build's ECO database (experiment clone; not in the flow)
     - not committed, on 3582a73
     - closure, first round routed and extracted (second and third trials); the first trial stopped in its route
     - -6.1 ps (repeaters ahead of the loads), -44.4 ps (repeaters in place of heads)
     - -6.1 ps, -160.2 ps
     - -39.2 ps, -59.8 ps at FF
     - not measured
     - 0 router violations after each first round
     - clock-network pins over 60 ps at SS 26 and 35 against 104; latest flip-flop 653.4 and 683.7 ps against 591.1 ps; not kept
     - vmm_clock_repeaters.rst
   * - vmm-groute of the first layout with the issue_ready change
     - 5ffb0cd
     - global routing; stopped at the start of detailed routing
     - -54.9 ps at global routing, at u_sequencer.issue_ready_reg/D from issue_op[17]
     - -64.1 ps
     - +3.4 ps at global routing
     - 0
     - not routed
     - 1,530 hold buffers; latest flip-flop 591.8 ps
     - vmm_issue_decode.rst
   * - vmm-place of the second layout with the issue_ready change
     - a88f26d
     - detailed placement; stopped
     - -152.7 ps at detailed placement, ideal clocks, same endpoint
     - -152.7 ps
     - not measured
     - not routed
     - not routed
     - 19,125 cells after synthesis
     - vmm_issue_decode.rst
   * - vmm-place e49ceef2, vmm-groute 754115f4 and vmm-route 64bc3fcf with the issue decode mapped for delay
     - 6f5e419
     - ECO; its finish phase crashed in the resizer (signal 11) and, started again by hand, ended with 1 router violation; closure not run
     - +90.9 ps at detailed placement with ideal clocks, +10.1 ps at global routing, -44.0 ps extracted after detailed routing, -2.6 ps after the ECO's first route, +6.4 ps after the ECO
     - 0 at global routing, -114.6 ps extracted, -3.0 ps after the ECO's first route, 0 after the ECO
     - -8.4 ps at global routing (TNS -10.2 ps), -27.5 ps extracted, +0.8 ps after the ECO's first route, +2.2 ps after the ECO
     - 0
     - 13 router violations after detailed routing, 1 after the ECO's first route and 1 after the ECO
     - 19,138 cells after synthesis; 1,637 hold buffers; latest flip-flop 630.2 ps at global routing, 610.4 ps extracted, 591.5 ps after the ECO's trim, 591.7 ps after the ECO; 79 clock pins over 60 ps at global routing
     - vmm_issue_decode.rst
   * - make signoff: vmm-eco 1e0a6708, vmm-closure f7a4bf27, vmm-setup_trim 0116d607 on vmm-groute 754115f4 and vmm-route 64bc3fcf
     - 9ebe012
     - sign-off; SIGNOFF FAIL on equiv, rtl and gatesim (5 registers changed at global route by the scan reorder), and on power, ir, levels and record that follow
     - +6.1 ps extracted
     - 0
     - +2.0 ps extracted; flat -0.3 ps at FF func
     - 0
     - 0 router violations after the ECO and the closure; sign-off routing, DRC and LVS pass
     - 27,719 cells, 52.76%; 337 and 222 port registers outside their windows, 73 clock-tree pins over 60 ps at SS
     - vmm_issue_decode.rst
   * - make signoff: vmm-groute 92bcdf64, vmm-route b5a48ad7, vmm-eco e2a95a25, vmm-closure 8e8f2ab1 with the scan reorder mended
     - aff4898
     - sign-off; SIGNOFF FAIL on slack alone (issue_op[30] to issue_ready's register)
     - +10.1 ps at global routing, -31.9 ps extracted after detailed routing, +11.1 ps after the ECO, -1.4 ps at sign-off
     - -0.0014 ns at sign-off
     - +2.2 ps extracted; flat 0.0 ps at FF func
     - 0
     - 54 router violations after detailed routing, 0 after the ECO and the closure; sign-off routing, DRC and LVS pass
     - 27,631 cells, 52.75%; 297 and 251 port registers outside their windows, 73 clock-tree pins over 60 ps at SS
     - vmm_issue_decode.rst
   * - make signoff: vmm-setup_trim e47572c2 on the same closed top, the trim reading its wires before its constraints
     - bc5b700
     - sign-off; SIGNOFF PASS on both levels (top 30 checks); hand-off stopped at its SDC check
     - +4.9 ps at sign-off, +5.9 ps flat
     - 0
     - +2.2 ps extracted; flat 0.0 ps at FF func
     - 0
     - sign-off routing, DRC and LVS pass
     - 27,631 cells, 52.75%; 3 cells faster by the trim
     - vmm_issue_decode.rst
   * - vmm-groute 881228c4 and vmm-route from an empty build/ (resistance-aware clock routes, fitted wire capacitance, drivers grown), stopped at the ECO's start; its global-route script was not the committed one
     - 2c08fc2, with an uncommitted global-route script
     - detailed routing
     - -9.4 ps at global routing, -16.3 ps extracted after detailed routing
     - -9.4 ps at global routing, -39.9 ps extracted
     - +2.4 ps at global routing, -12.2 ps extracted (TNS -125.5 ps)
     - 0
     - 214 router violations after detailed routing
     - 2,103 hold buffers; latest flip-flop 591.6 ps at global routing, 590.4 ps extracted; clock pins over 60 ps: 1 at global routing (65.3 ps), 0 extracted at SS, TT and FF (worst 55.8 ps at SS); port registers outside 565 to 595 ps at SS: 3 at global routing, 977 extracted
     - vmm_clock_slew_route.rst
   * - vmm-groute cb0a4e58 and vmm-route from an empty build/, the committed global-route stage; ECO begun
     - 52f11ca
     - detailed routing
     - -11.7 ps at global routing, -64.6 ps extracted after detailed routing
     - -20.0 ps at global routing, -116.3 ps extracted
     - +2.4 ps at global routing, -1.7 ps extracted (TNS -2.9 ps)
     - 0
     - 519 router violations after detailed routing
     - 2,137 hold buffers; latest flip-flop 589.7 ps at global routing, 584.2 ps extracted; clock pins over 60 ps at SS: 1 at global routing (65.3 ps), 0 extracted in the top alone (worst 57.3 ps); port registers outside 565 to 595 ps at SS: 91 at global routing, 988 extracted, 68 after the ECO's clock trim (79 outside its FF bounds)
     - vmm_clock_slew_route.rst
