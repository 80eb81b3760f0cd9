Top: clock-path slew at global and detailed routing
===================================================

A clean rebuild of commit a69d303 (the layout of the bc5b700 build, runs/vmm_issue_decode.rst), checked by a sign-off run whose electrical check also applies the SDC's clock-path limit (60 ps, constraints/vmm_common.sdc), failed these items on the top. The sign-off command installed here does not apply that limit, so its SIGNOFF PASS did not show them::

    vmm:electrical:slew/func/SS: 66 pins over; worst clkbuf_1_1_0_clk_regs/A 0.2351 ns (at most 0.06), clkdelay_168/A 0.1032 ns (at most 0.06)
    vmm:electrical:slew/func/TT: 41 pins over; worst clkbuf_1_1_0_clk_regs/A 0.228 ns (at most 0.06), clkbuf_branch_u_collect_u_row_gate_u_icg_2/A 0.09396 ns (at most 0.06)
    vmm:electrical:slew/func/FF: 33 pins over; worst clkbuf_1_1_0_clk_regs/A 0.2259 ns (at most 0.06), clkbuf_branch_u_collect_u_row_gate_u_icg_2/A 0.09235 ns (at most 0.06)
    vmm:electrical:slew/shift/SS: 66 pins over; worst clkbuf_1_1_0_clk_regs/A 0.2351 ns (at most 0.06), clkdelay_168/A 0.1032 ns (at most 0.06)
    vmm:electrical: 2 more items fail

The project's own check (scripts/clock_slew.tcl in scripts/sta_checks, flat with the flow's extraction) had read 73, 53 and 43 pins over at SS, TT and FF on the bc5b700 build, worst 180.3 ps at a leaf buffer, so it too failed, but with other pins and figures. The two unnamed items were not listed in that report.

Changes at global route
-----------------------

The top's global-route stage (flow/vmm/groute.tcl) now takes up the sixth clock attempt (runs/vmm_resistance_aware.rst), with these changes:

- every route that lays clock wires (the first, the tree's moves and splits, the rebalance rounds and the scan reorder) is resistance-aware, and so are the ECO's and the closure's incremental routes;
- the estimate's wire capacitance on M2 to M7 is the fit to the extracted wires of that record (0.157, 0.156, 0.203, 0.208, 0.214 and 0.216 fF/um), with the platform's resistance;
- a clock buffer whose loads read over 45 ps at SS takes the next larger buffer of its flavour (upsize_slow_drivers in flow/vmm/clocks.tcl), in up to two rounds ahead of the rebalance, since the delay-chain heads left in that record were behind BUFx12 drivers whose own output was at 56 ps;
- repair runs on placement parasitics with the router idle, and the block is routed afresh after it, then hold is repaired once more on the routed estimate and the block routed afresh again. The router's incremental route inside repair_design stopped with ``[ERROR GRT-0183] Net net12262: heap underflow during 3D maze routing.`` after the resistance-aware routes, though the route that it continued was started without the flag.

Runs A to E start from one vmm-cts database (2ca27002, built from commit a69d303's RTL and scripts, with the lane at lane-route 3d380505); the bc5b700 build's tree came from the same RTL and tree scripts (vmm-cts af6a974c). Figures are from each stage's report (build/vmm/groute_timing.txt, global-route parasitics).

.. list-table::
   :header-rows: 1

   * - at global route
     - bc5b700 build (runs/vmm_issue_decode.rst)
     - A: resistance-aware, fitted capacitance (6 threads)
     - B: plain layer assignment, fitted capacitance, drivers grown (6 threads)
     - C: as A, drivers grown in the rebalance's rounds (8 threads)
     - D: as A, drivers grown ahead of the rebalance, repair on placement parasitics (vmm-groute cb0a4e58, 8 threads)
     - E: from an empty build/ in the checkout of commit 2c08fc2, with a global-route script that was not committed (vmm-groute 881228c4, 8 threads)
   * - drivers grown, leaf nets split
     - none, not read
     - none, 8
     - 107, 46
     - 40 over six rounds, 8
     - 29, 8
     - 27 in two rounds, 9
   * - latest flip-flop at SS after the rebalance
     - 630.2 ps (16 leaf groups at 600 to 640 ps)
     - 590.1 ps
     - 626.7 ps, still moving after six rounds
     - 620.8 ps, still moving after six rounds
     - 590.2 ps
     - 590.2 ps
   * - after repair: setup at SS, hold at FF
     - +10.1 ps, -8.4 ps
     - stopped in repair_design (GRT-0183, 2,418 s)
     - +8.1 ps, -14.4 ps
     - stopped by hand after the rebalance
     - -11.7 ps (TNS -20.0 ps), +2.4 ps
     - -9.4 ps (TNS -9.4 ps), +2.4 ps
   * - clock-tree pins over 60 ps at SS or FF, worst
     - 79, 154.1 ps
     - not reached
     - 52, 124.6 ps at clkdelay_964/A
     - not reached
     - 1, 65.3 ps at clkdelay_119/A
     - 1, 65.3 ps at clkdelay_117/A
   * - port registers outside 565 to 595 ps at SS; range at FF
     - not read
     - not reached
     - 61; 287.6 to 320.6 ps
     - not reached
     - 91 (553.8 to 586.8 ps); 281.0 to 301.8 ps
     - 3 (564.7 to 586.1 ps); 282.6 to 302.1 ps
   * - hold buffers
     - 1,637
     - not reached
     - 1,682
     - not reached
     - 2,137 (765 from ports, 761 tile to top, 376 other top paths, 218 scan across groups, 14 SRAM outputs, 3 others)
     - 2,103 (744 from ports, 765 tile to top, 368 other top paths, 204 scan across groups, 19 SRAM outputs, 3 others)
   * - overflow
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Without the resistance-aware assignment (B), grown drivers and split leaves leave 52 slow pins, nearly all heads of delay chains, and the rebalance cannot bring the late groups back under 595 ps. Grown inside the rebalance's rounds (C), each round's new sizes moved the groups again. Grown once ahead of it (D), the rebalance settled within six rounds as in A. The repair on placement parasitics puts many more hold buffers between the tiles and the top (761 against 270 to 297 in the earlier runs), since that estimate clocks the top's leaves earlier than the routed one, and leaves setup at -11.7 ps for the ECO to repair on the extracted wires.

A rebuild from an empty build/ at eight threads of commit 52f11ca, whose global-route inputs are those of 2c08fc2, gave D's stamp (cb0a4e58) and D's figures exactly: 91 port registers outside the window at SS (553.8 to 586.8 ps), 281.0 to 301.8 ps at FF, 1 clock pin over at 65.3 ps (clkdelay_119/A), 2,137 hold buffers. So D is the committed stage. Of that stage's inputs only flow/vmm/groute.tcl and flow/vmm/holds.tcl are not also inputs of the tree stage, whose stamp E shared, so E ran another version of one of them; it was not kept, and which change moved the port registers from 91 outside the window to 3 is not known. E differed from the first step on: 9 leaf nets split against D's 8, and 27 drivers grown against 29.

Detailed routing of E
---------------------

make vmm-route at eight threads went on from E's global route (7,874 s, its first 65 minutes beside the second route below; about 26 GB) and was stopped when the ECO began. From build/vmm/route_timing.txt::

    route: 214 violations
    route          setup SS    -16.3 ps  tns      -39.9 ps  hold FF    -12.2 ps  tns     -125.5 ps
      SS flops  5183 sinks: insertion  527.5 to  590.4 ps, skew  62.9 ps
      FF flops  5183 sinks: insertion  266.2 to  297.3 ps, skew  31.1 ps
      latest flop at SS 590.4 ps against the limit of 595 ps

.. image:: vmm_clock_slew_route.png
   :width: 640
   :alt: E after detailed routing (routed.odb, flow/common/picture.tcl)

On that database and its SPEF (build/vmm/routed.spef, before the ECO), three readings of the clock-network slew:

- the project's flat check (scripts/sta_checks flat, with a netlist written from routed.odb and TOP_SPEF set to routed.spef): 18,228 clock pins, tiles included, 0 over 60 ps at SS, TT and FF in both modes; worst 55.8 ps at SS, 46.9 ps at TT and 43.9 ps at FF, at clkdelay_177/A at SS and TT and clkdelay_75/A at FF;
- an analysis session on the top alone, tiles by their Liberty views as the sign-off reads them, at SS func: 9,828 clock pins, 0 over 60 ps, worst 55.8 ps at clkdelay_177/A, 54.9 ps at clkdelay_160/A, 54.8 ps at clkdelay_953/A;
- the installed sign-off's electrical check alone, through a copy of signoff/vmm.toml outside the repository that names routed.odb: its extracted SPEF equals routed.spef byte for byte but for the date line, and OpenSTA's max_slew report in that run lists the same 218 pins over Liberty's 320 ps at SS func as the analysis session, and no clock pin.

So on this database the flat check, the top alone and the sign-off's own extraction and timer agree, and no clock pin is over the limit before the ECO. The ECO still has to repair 217 data pins over 320 ps at SS (worst place8107/A 611 ps), setup (-21.9 ps flat at SS func), hold (-14.4 ps flat at SS func, -5.8 ps at FF func) and the port registers, of which 977 of 1,060 now lie outside 565 to 595 ps at SS (527.5 to 570.7 ps) and 74 outside the FF window (266.2 to 295.1 ps): detailed routing made the port registers' leaves earlier than the global-route estimate had them.

The figures of the sign-off run on a69d303
------------------------------------------

The same comparison could not be made on the layout that the sign-off run above judged. A stage-by-stage rebuild of commit a69d303 at eight threads in a second checkout reproduced the bc5b700 build's global route exactly (79 pins over, 154.1 ps, latest flip-flop 630.2 ps, hold -8.4 ps, 1,637 hold buffers), but its detailed route, run beside E's, was ended by the kernel's out-of-memory killer after 65 minutes (each top route took about 26 GB of the machine's 47 GB). In that global route, clkbuf_0_clk_regs (BUFx12 at 171.1, 37.1 um) drives clknet_0_clk_regs to clkbuf_1_1_0_clk_regs/A 34.5 um east and clkbuf_1_0_0_clk_regs/A 34.8 um away, so the 235 ps that the sign-off run read at clkbuf_1_1_0_clk_regs/A at all three corners points at a long wire on that net in the final layout, which was not read here. The top's placement came out the same, instance for instance, at four and at eight threads. Why the project's check read other pins and figures on a69d303 (73, 53 and 43 over, worst 180.3 ps at a leaf) than that run is not found.

The committed flow from an empty build/
---------------------------------------

make -j2 vmm-cts and then make vmm-route, at eight threads, from an empty build/ at commit 52f11ca: lane-route 3d380505, vmm-cts 2ca27002 and vmm-groute cb0a4e58, so the global route is D's. Detailed routing (about 2 h 40 min) and its extraction, from build/vmm/route_timing.txt::

    route: 519 violations
    route          setup SS    -64.6 ps  tns     -116.3 ps  hold FF     -1.7 ps  tns       -2.9 ps
      SS flops  5183 sinks: insertion  514.9 to  583.6 ps, skew  68.7 ps
      FF flops  5183 sinks: insertion  263.4 to  296.8 ps, skew  33.4 ps
      latest flop at SS 584.2 ps against the limit of 595 ps

The router's markers were 222 end-of-line keep-outs, 121 shorts, 56 end-of-line spacings, 52 metal spacings, 38 rechecks, 26 cut spacings and 4 cut shorts.

A scratch session read every pin of the clock nets twice at SS and FF, tiles by their Liberty views: on groute.odb with the stage's global route laid again and its estimate, and on routed.odb with routed.spef. Figures:

.. list-table::
   :header-rows: 1

   * - 
     - global route (estimate)
     - detailed route (extracted)
   * - clock-net input pins over 60 ps at SS, of 7,505
     - 1 (65.3 ps at clkdelay_119/A)
     - 0 (worst 57.3 ps at clkdelay_228/A)
   * - port registers at SS, outside 565 to 595 ps
     - 553.0 to 588.1 ps, 90 outside
     - 514.9 to 571.1 ps, 988 outside
   * - port registers at FF
     - 281.1 to 301.8 ps
     - 263.4 to 296.0 ps
   * - change of clock arrival at SS, mean (range)
     - 
     - all 5,210 flip-flops -14.4 ps (-44.7 to -1.4), port registers -28.1 ps (-44.7 to -9.7)

No single net explains the change: per stage the wire delay falls by 0.13 ps and the cell delay by 0.75 ps on average, the largest being 4.5 ps on a leaf wire and 5.5 ps at the write-back row's branch buffers, and the port registers, which sit behind the longest delay chains, gather the most. scripts/fit_layer_cap on a DEF written from routed.odb and routed.spef gives the cause: on the 762 clock nets the extracted capacitance is 0.879 of the estimate's (0.122 fF/um on M2 against 0.157), while on the 12,716 signal nets it is 0.995::

    signal: 12716 nets, fF/um M2 0.170 M3 0.168 M4 0.208 M5 0.163 M6 0.194 M7 0.233; extracted/estimated 0.995
    clock: 762 nets, fF/um M2 0.122 M3 0.166 M4 0.193 M5 0.197 M6 0.205 M7 0.159; extracted/estimated 0.879

So the global-route stage balances the tree on a clock capacitance about 12% high, and the top's leaves come out early once extracted. set_layer_rc sets one capacitance a layer for signal and clock wires alike, so a fit to the signal nets alone does not mend it. Not yet tried.

The ECO began on this database. Its clock trim by flavour (56 buffers in 137 rounds) and hold by flavour, from build/vmm/eco_timing.txt::

    trim: 56 clock buffers changed flavour in 137 rounds; violation 20938 ps before, 1433 ps after; port registers outside 566.0 to 594.0 ps at SS 68, outside 262.5 to 290.5 ps at FF 79; other flip-flops over 592.0 ps 0
    trimmed        setup SS    -54.3 ps  tns      -60.3 ps  hold FF     -7.1 ps  tns      -45.4 ps

Its repair then laid 378 nets again, and its first route stopped on two flip-flops without an access point, whose nets it laid again. The rest of the ECO, the closure, the setup trim, the sign-off and the own checks had not finished when this record was written.

Balance on the clock nets' fitted capacitance
---------------------------------------------

A scratch copy of the global-route stage, outside the repository, from the same vmm-cts database at six threads, switched the estimate to the clock nets' fit above (M2 to M7: 0.122, 0.166, 0.193, 0.197, 0.205 and 0.159 fF/um) for the tree's second pass and the rebalance, and back to the stage's values for the scan reorder and repair. After the rebalance, on the clock nets' fit::

    clock_tree     setup SS     -9.6 ps  tns       -9.6 ps  hold FF    -46.0 ps  tns   -40042.5 ps
      SS flops  5183 sinks: insertion  562.9 to  588.5 ps, skew  25.6 ps
      latest flop at SS 588.5 ps against the limit of 595 ps
      port registers 1060, at SS 564.4 to 585.3 ps with 8 outside 565 to 595 ps, at FF 282.4 to 300.5 ps

So the rebalance settles on that estimate as it did on the stage's. Whether detailed routing then keeps the port registers in the window was not run, and the change is not in the flow.

Not yet run
-----------

No ECO, closure, setup trim, sign-off or own check of this flow has finished, so the bc5b700 figures in the README stay the measured ones, and the sign-off items of that layout stay open (README, Known issues).
