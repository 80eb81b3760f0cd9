Top: resistance-aware global routing
====================================

Sixth attempt at the clock-path slew (signoff/pending, clock_slew). The fifth (runs/vmm_clock_layers.rst) found that the global router's layer assignment leaves clock nets above the leaves on M2 to M5 where the upper layers are busy, whatever the clock range: the first levels under the row-buffer and operand-row gates, and the nets that feed the delay chains, which carry the slowest clock pins. The platform's per-layer resistance (46.2 ohm/um on M2, 36.3 on M3, about 20 on M4 and M5, about 12 on M6 and M7) makes every micron there two to four times slower than on M6 or M7.

The global router of this machine's OpenROAD has a flag, `global_route -resistance_aware`, that weighs each layer's resistance in the layer assignment. It is set anew by every call of global_route, the incremental ones included, so a run that wants it passes it to each call.

Probe on a global-route database
--------------------------------

An analysis session read the global-route database of the fifth attempt's version A (clock on M6 to M7), with the tiles' slow views and the SDC, routed the whole block afresh and counted the clock pins over 60 ps at SS on global-route parasitics (four threads):

.. list-table::
   :header-rows: 1

   * - fresh global route of the same placement
     - clock pins over 60 ps at SS, worst
     - guides of clknet_0_u_row_buffers.buffers[3].srams[2].digit_clk, M4 / M5 / M6 / M7
   * - as stored (A's stage, incremental routes after the first)
     - 74, 143.0 ps
     - 33 / 46 / 25 / 18 um, with 54 um on M2 and 81 on M3
   * - clock on M6 to M7
     - 63, 145.2 ps
     - 56 / 114 / 30 / 0 um
   * - clock on M6 to M7, -resistance_aware
     - 17, 94.4 ps
     - 4 / 6 / 79 / 67 um
   * - clock on M4 to M7 (the flow's range), plain
     - 71, 135.1 ps
     - 38 / 79 / 40 / 0 um
   * - clock on M4 to M7, -resistance_aware
     - 17, 94.4 ps
     - 4 / 5 / 78 / 69 um

With the flag, the clock range no longer matters here: both ranges put the gated nets on M6 and M7 and leave the same 17 pins over. Global routing kept no overflow.

The change tried
----------------

In the experiment clones (not in the committed flow), every call of global_route in the top's global-route stage (flow/vmm/groute.tcl), in the post-route ECO (flow/vmm/eco.tcl) and in the closure stage (flow/vmm/closure.tcl) passes `-resistance_aware`; the layer ranges stay as they were (signals on M2 to M7, the clock on M4 to M7). The tile's flow is unchanged.

At global route
---------------

vmm-groute ran at eight threads in a clone whose earlier stages were copied from the release 1.2 build (vmm-cts unchanged), as in the fifth attempt. Figures from the stage's own report (build/vmm/groute_timing.txt) on global-route parasitics; the last row from an analysis session on each stage's database (guides of clock nets that drive no register, SRAM or tile clock pin, with 20 um or more on M4 to M7).

.. list-table::
   :header-rows: 1

   * - at global route
     - release 1.2 build (runs/release_1_2.rst; clock on M4 to M7)
     - A (vmm-groute f215ccac, clock on M6 to M7)
     - resistance-aware (vmm-groute 049a6d22, clock on M4 to M7)
   * - after the first route: setup at SS, hold at FF, latest flip-flop at SS
     - -74.9 ps, -78.2 ps, 673.5 ps
     - -92.9 ps, -93.2 ps, 652.2 ps
     - -0.3 ps, -44.7 ps, 589.4 ps
   * - after the tree's rebalance on global-route parasitics: setup, flip-flop skew at SS
     - -85.1 ps, 38.6 ps
     - -104.8 ps, 32.2 ps
     - +8.6 ps, 25.0 ps
   * - after repair: setup at SS, hold at FF
     - +10.4 ps, -7.8 ps
     - +12.2 ps, +2.2 ps
     - +17.2 ps, -4.7 ps (7.7 ps in all)
   * - clock-tree pins over 60 ps at SS or FF, worst
     - 98, 136.2 ps at clkdelay_35/A
     - 74, 143.0 ps
     - 3, 65.4 ps at clkbuf_2_0__f_u_row_buffers.buffers[0].srams[3].digit_clk/A
   * - flip-flops at SS: earliest to latest
     - 545.5 to 593.5 ps
     - 559.3 to 591.5 ps
     - 561.7 to 586.8 ps
   * - tiles' clock pins at SS
     - 572.9 to 591.3 ps
     - 563.8 to 573.3 ps
     - 563.6 to 577.4 ps
   * - port registers outside 565 to 595 ps at SS; range at FF
     - 50; 280.2 to 312.1 ps
     - 8; 282.3 to 305.2 ps
     - 7; 280.3 to 302.2 ps
   * - hold buffers
     - 1,803
     - 1,857
     - 2,026
   * - overflow; total wire length of the first route
     - 0; 688,823 um
     - 0
     - 0; 674,587 um
   * - clock nets above the leaves with more than 30% of their upper guides on M4 and M5
     - 242 of 250
     - 70 of 255
     - 11 of 238
   * - stage wall time
     - 1,858 s
     - not read
     - 2,666 s

The slow clock pins nearly vanish at global route, the first route already meets setup and the insertion limit before any rebalance, and the tree comes out tighter. The price is 223 more hold buffers than the release build (95 more from ports, 79 more among the top's other paths, 27 more from the tiles into the top and 23 more at the SRAM outputs) and a stage 808 s longer.

After detailed routing
----------------------

vmm-route went on in the same clone at eight threads. Figures from the stage's report (build/vmm/route_timing.txt, extracted parasitics) against the release 1.2 build's and A's:

.. list-table::
   :header-rows: 1

   * - after detailed routing, extracted
     - release 1.2 build
     - A
     - resistance-aware
   * - detailed routing wall time; violations left
     - 3,493 s; 61
     - 2,741 s; 20
     - 3,650 s; 1 (an M2 spacing at SRAM 3's pin edge)
   * - setup at SS, hold at FF
     - -19.0 ps, -10.7 ps
     - -11.0 ps, -8.2 ps
     - -44.9 ps, -12.4 ps
   * - flip-flops at SS: earliest to latest, skew
     - 525.5 to 594.6 ps, 69.1 ps
     - 546.2 to 606.0 ps, 59.8 ps
     - 558.3 to 619.3 ps, 61.0 ps
   * - tiles' clock pins at SS
     - 566.3 to 587.6 ps
     - 563.5 to 575.9 ps
     - 571.8 to 592.3 ps
   * - clock-tree pins over 60 ps at SS (analysis session of runs/vmm_clock_layers.rst: routed database, its SPEF, tiles' slow views), worst
     - 111 of 9,720, 144.2 ps at clkdelay_35/A
     - 87 of 9,922, 126.4 ps
     - 19 of 9,826, 85.6 ps at clkbuf_2_0__f_u_row_buffers.buffers[0].srams[3].digit_clk/A

Detailed routing came nearly clean by itself, and the slow clock pins fell to a sixth of the release build's; 14 of the 19 are inputs of delay-chain cells (clkdelay_*/A). Timing did not follow global route: the flip-flops' latest arrival rose by 32.5 ps from the global-route figure (586.8 to 619.3 ps), against 1.1 ps in the release build and 14.5 ps in A, and the worst setup path (-44.9 ps, u_sequencer.op_limb_top[5]_reg to u_sequencer.slot_access[1]_reg) is launched at 603.2 ps and captured at 569.2 ps after the pessimism removal: a skew of 34 ps between two sequencer registers that global-route parasitics had put within the tree's 25 ps. An analysis session read that launch register's clock path twice at SS, on the global-route database with its global-route parasitics and on the routed database with its SPEF: the same 22 buffers, the register's clock pin at 584.3 ps against 603.2 ps. Every stage of the tree is 1 to 4 ps slower after extraction, and the load capacitance along the path sums to 148.0 fF extracted against 123.7 fF estimated, 20% more (clkdelay_2 15.7 against 10.9 fF, clkbuf_0_clk_regs 21.0 against 16.8 fF, clkbuf_1_0_1_clk_regs 28.3 against 25.0 fF). Resistance is not the gap: the platform's via resistances (8 to 17 ohm a cut) add about 75 ohm to a stack from M6 to a pin, under a picosecond at these loads. The global router's estimate takes the platform's per-layer capacitance (0.176 fF/um on M6 and 0.147 on M7, less than the 0.189 of M4). Where the release build's tree ran, mostly on M2 to M5, its latest flip-flop moved by 1.1 ps from global route to extraction. A fit over the routed database measured that gap layer by layer. scripts/fit_layer_cap sets the wire lengths by layer in the routed DEF (written from routed.odb; every net with 5 um or more of wire) against each net's total capacitance in the routed SPEF, by least squares without a constant term:

::

    scripts/fit_layer_cap routed.def build/vmm/routed.spef \
      --estimate M2=0.1845,M3=0.1540,M4=0.1894,M5=0.1716,M6=0.1761,M7=0.1470

.. list-table::
   :header-rows: 1

   * - fF per um
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - platform estimate (setRC.tcl), used at global route
     - 0.185
     - 0.154
     - 0.189
     - 0.172
     - 0.176
     - 0.147
   * - extracted, fitted over 12,738 signal nets
     - 0.159
     - 0.141
     - 0.202
     - 0.172
     - 0.216
     - 0.216
   * - extracted, fitted over 729 clock nets
     - 0.206
     - 0.096
     - 0.241
     - 0.237
     - 0.230
     - 0.195
   * - first fit, over 10,761 signal nets (an earlier script that matched fewer names); used in the next run
     - 0.157
     - 0.156
     - 0.203
     - 0.208
     - 0.214
     - 0.216

Summed over the signal nets, the extracted capacitance is 1.105 times the estimate, over the clock nets 1.249 times. Both signal fits agree that the estimate is 14 to 15% high on M2, 7% low on M4, 22% low on M6 and 47% low on M7; on M3 and M5 the two fits differ by 0.015 and 0.036 fF/um with the set of nets, so those layers' figures are uncertain to about that much. A router that prefers the low-resistance upper layers therefore moves wire to exactly the layers whose capacitance the stage underrates, and the tree that the stage balanced and the paths that it repaired come out slower once extracted. The release build's tree, mostly on M2 to M5, met errors of both signs.

With those fitted capacitances given to the estimate (set_layer_rc on M2 to M7, the platform's resistance kept), the same analysis session on the global-route database put the launch register's clock pin at 607.3 ps, against 603.2 ps extracted and 584.3 ps with the platform's figures; the tree nets' capacitances along the path came within 1.7 fF of the extracted ones. (Given with -capacitance alone, set_layer_rc also zeroes the layer's resistance: that first probe read 580.8 ps.)

With the fitted capacitance at global route
-------------------------------------------

vmm-groute ran again at four threads in a second clone from the same tree (vmm-cts unchanged), with the same change and, after the stage reads its constraints, the first fit's capacitance a micron on M2 to M7 (0.157, 0.156, 0.203, 0.208, 0.214 and 0.216 fF/um; the platform's resistance kept):

.. list-table::
   :header-rows: 1

   * - at global route
     - resistance-aware, platform estimate
     - resistance-aware, fitted capacitance
   * - after the first route: setup at SS, hold at FF, latest flip-flop at SS
     - -0.3 ps, -44.7 ps, 589.4 ps
     - -8.3 ps, -43.6 ps, 609.7 ps
   * - after the tree's rebalance: setup at SS, latest flip-flop, flip-flop skew at SS
     - +8.6 ps, 586.8 ps, 25.0 ps
     - -38.0 ps, 586.6 ps, 27.5 ps
   * - tiles' clock pins at SS after the rebalance
     - 563.6 to 577.4 ps
     - 564.9 to 582.7 ps

The first route now predicts the late flip-flops that the first run met only after detailed routing (609.7 ps here, 619.3 ps extracted there), and the rebalance brings them back under the limit on the heavier wires. The stage then stopped in its repair, 1,259 s in: repair_design's incremental global route ended with GRT-0183, heap underflow during 3D maze routing on the signal net net11611. Nothing after the rebalance was measured in that run.

Repair round the router's errors
--------------------------------

Three more runs of the same stage, at eight threads, changed only the repair that follows the scan chains' reordering:

1. repair_design on placement parasitics, so that it runs no incremental route of its own: it inserted 298 buffers on 177 nets, and the legalisation after it stopped with signal 11 in grt::GlobalRouter::addDirtyNet (1,079 s). The incremental router had been started after repair made those nets, so the moves of the new buffers reached it for nets that it had never seen.
2. The incremental router started ahead of repair_design: repair and its legalisation passed, and repair_timing's hold repair stopped with GRT-0183 on net12334 (1,435 s).
3. As 2, with the incremental routes of the repair phase (repair_design, repair_timing and the legalisation after them) run without -resistance_aware. The clock's wires are not laid again in that phase, so they keep the resistance-aware layers of the earlier routes. The stage passed (vmm-groute 6ffcf59c, 2,090 s).

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - release 1.2 build
     - resistance-aware, platform estimate (049a6d22)
     - resistance-aware, fitted capacitance (6ffcf59c)
   * - setup at SS, hold at FF
     - +10.4 ps, -7.8 ps
     - +17.2 ps, -4.7 ps
     - +2.1 ps, +0.9 ps
   * - clock-tree pins over 60 ps at SS or FF, worst
     - 98, 136.2 ps
     - 3, 65.4 ps
     - 14, 67.5 ps at clkdelay_35/A
   * - flip-flops at SS: earliest to latest, skew
     - 545.5 to 593.5 ps
     - 561.7 to 586.8 ps, 25.0 ps
     - 559.1 to 586.6 ps, 27.5 ps
   * - tiles' clock pins at SS
     - 572.9 to 591.3 ps
     - 563.6 to 577.4 ps
     - 564.9 to 582.7 ps
   * - port registers outside 565 to 595 ps at SS; range at FF
     - 50; 280.2 to 312.1 ps
     - 7; 280.3 to 302.2 ps
     - 20; 280.9 to 299.8 ps
   * - hold buffers (from ports, other top paths, tile to top, scan across groups, SRAM outputs, others)
     - 1,803 (882, 396, 270, 229, 21, 5)
     - 2,026 (977, 475, 297, 232, 44, 1)
     - 1,734 (914, 464, 178, 148, 29, 1)
   * - overflow
     - 0
     - 0
     - 0

The heavier estimate leaves more slow clock pins than the platform's (14 against 3; the ten that the report lists are heads of delay chains, at 64.1 to 67.5 ps), while the tree's arrivals stay within a few picoseconds of the first run's, and hold repair needs fewer buffers than in either build.

After detailed routing, fitted capacitance
------------------------------------------

vmm-route went on in the same clone at eight threads (3,154 s; 6 violations left). From the stage's report on the extracted wires, and the analysis session of the slow clock pins on the routed database (its SPEF, the tiles' slow views):

.. list-table::
   :header-rows: 1

   * - after detailed routing, extracted
     - release 1.2 build
     - resistance-aware, platform estimate
     - resistance-aware, fitted capacitance
   * - violations left by the router
     - 61
     - 1
     - 6
   * - setup at SS, hold at FF
     - -19.0 ps, -10.7 ps
     - -44.9 ps, -12.4 ps
     - -33.9 ps, -4.8 ps
   * - flip-flops at SS: earliest to latest, skew
     - 525.5 to 594.6 ps, 69.1 ps
     - 558.3 to 619.3 ps, 61.0 ps
     - 535.1 to 585.3 ps, 50.2 ps
   * - tiles' clock pins at SS
     - 566.3 to 587.6 ps
     - 571.8 to 592.3 ps
     - 566.0 to 587.3 ps
   * - clock-network input pins over 60 ps at SS, worst
     - 111, 144.2 ps
     - 19, 85.6 ps
     - 21 on 4 nets, 72.2 ps at clkdelay_35/A

With the estimate fitted, the latest flip-flop moved by 1.3 ps from global route to extraction (586.6 to 585.3 ps), against 32.5 ps with the platform's estimate. The slow pins left are 13 heads of delay chains on delaynet_4_clk and delaynet_1_clk (drivers 68 and 77 um from their farthest head), 5 registers on one leaf under SRAM 3's first row-buffer gate (64.7 ps at the worst) and 3 heads under row buffer 3's gate for SRAM 0. Setup did not follow global route: the worst path (-33.9 ps) runs from u_sequencer.slot_row_select[0]_reg through the SRAM address logic into lanes[1].u_sram.data_q[1]_reg, whose clock arrives at 500.4 ps after the early derate, among the flip-flops that detailed routing made earlier (the earliest moved from 559.1 to 535.1 ps).

The first run's ECO
-------------------

The first run's ECO stopped when the machine's session ended, 2 h 25 min into the stage, while it laid again the wires of the 3 nets that its last 2 violations named; it has not been run again. What it had measured by then, on the extracted wires (build/vmm/eco_timing.txt of that clone):

.. list-table::
   :header-rows: 1

   * - the first run's ECO
     - figure
   * - after detailed routing: setup at SS, hold at FF
     - -44.9 ps, -12.4 ps
   * - after the clock trim (74 buffers changed flavour in 516 rounds): port registers outside the window
     - 368 at SS (566 to 594 ps), 375 at FF (262.5 to 290.5 ps), against 221 and 63 after the whole ECO of the release build
   * - after the trim: latest flip-flop at SS, flip-flop skew at SS and FF
     - 592.3 ps, 46.1 ps and 28.8 ps
   * - after the hold trim by flavour: setup at SS, hold at FF
     - -44.9 ps, -9.4 ps
   * - hold buffers in the design after the ECO's hold repair (2,026 at global route)
     - 2,047 (986 from ports, 479 other top paths, 297 tile to top, 240 scan across groups, 44 SRAM outputs, 1 other scan)

So on this run the trim brings the late flip-flops under 595 ps only by moving the port registers out of both windows, and setup stays 45 ps short: the tree was balanced on wires that the estimate made too light. The run is not finished and not kept.

The ECO with the fitted capacitance
-----------------------------------

The third fitted-capacitance run's ECO (flow/vmm/eco.tcl with -resistance_aware on its incremental routes, as in the first run) ended in 4,261 s against the release build's 7,405 s. From its report (build/vmm/eco_timing.txt of that clone):

.. list-table::
   :header-rows: 1

   * - ECO, extracted
     - release 1.2 build
     - resistance-aware, fitted capacitance
   * - after the clock trim: buffers changed, rounds
     - 68, 565
     - 63, 221
   * - after the trim: port registers outside 566 to 594 ps at SS, outside 262.5 to 290.5 ps at FF
     - 321, 446
     - 156, 137
   * - the ECO's first route: nets routed again, violations left; then setup at SS, hold at FF
     - 136, 0 (after the wires of one net were laid again); +7.5 ps, -10.6 ps
     - 197, 0; -7.6 ps, -3.2 ps
   * - final: setup at SS, hold at FF
     - +7.5 ps, +2.1 ps
     - +6.5 ps, +2.4 ps
   * - final: flip-flops at SS, earliest to latest, skew
     - 541.5 to 591.1 ps, 49.7 ps
     - 550.3 to 590.8 ps, 40.5 ps
   * - final: tiles' clock pins at SS
     - 565.9 to 588.9 ps
     - 565.9 to 586.9 ps
   * - hold buffers in the design after the ECO's hold repair
     - 1,833
     - 1,748

Where it stands
---------------

The ECO's database of the third fitted-capacitance run is the best clock of the routed tops so far: 21 clock-network pins over 60 ps at SS (worst 72.7 ps at clkdelay_35/A) against 104 on the release build's ECO database, with setup, hold and the latest flip-flop within a picosecond of that build's. Of the 21, 13 are heads of delay chains on delaynet_4_clk and delaynet_1_clk, whose BUFx12 drivers already put out 56 to 57 ps before the wire, and 3 more heads under row buffer 3's gate for SRAM 0; the closure stage, which moves clock leaf drivers only, moved the driver of the 5 register pins under row buffer 0's gate for SRAM 3 (longest wire 35.0 to 19.7 um). Its first route left 14 violations, and the route of the 17 nets that they named was still running when this record was last changed, so the closed top, its flat checks and its sign-off are not measured, and the change is not in the flow. The delay-chain heads would need their source nets split at the tree, so that no driver feeds heads more than about 50 um away.
