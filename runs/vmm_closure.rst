Top: closure on the extracted wires
===================================

The sixth top's ECO (release 1.1 build, runs/release_1_1.rst) left the sign-off's electrical and clocks checks open and flat hold short by 1.4 ps. Reading its final database with the sign-off's own parasitics showed three classes, each with its cause:

- Slew: 25 pins over their limit at SS. Most sat behind BUFx2 buffers that the ECO's repair_design had laid on nets of 80 to 155 um (wire13907, load_slew13926 and their kind), whose own outputs already read 210 to 290 ps, so the driver was too small for the routed wire. One net (place9819, a BUFx5 driving three limb registers 133 um away) read 105 ps at its driver and 380 ps at its loads: there the wire itself was slow. The tile input lanes[1].u_lane/bcast_limb[51] read 84.1 ps against the view's 80 ps behind a BUFx2 88 um away.
- Clocks: the five register pins over 60 ps at TT hung on one leaf of lane 3's SRAM data clock, whose driver stood at (203.3, 11.9) um, 20 um south and 22 um east of its seven sinks and 19 um from its own source; its output read 12.7 ps and its sinks 59.4 to 61.4 ps at TT.
- Flat hold: the path from scan_in[7] through wire2389 into lane 7's first scan flip-flop read -1.4 ps flat, +4.6 ps in the sign-off's timing through the tile's view (one corner loaded) and +6.9 ps in the flow's own sessions through the view (two and three corners loaded). No other tile input read under 12 ps there.

The closure stage (flow/vmm/closure.tcl, commit 006f816, vmm-closure bbd6b5b1) repairs these on the extracted wires, after the ECO and before the GDS; doc/floorplan.rst describes it. It ran at eight threads in a clone whose stages up to the ECO were copied from the release 1.1 build, and make found every one of those stages up to date with their stamps (vmm-groute 0ed54eb9, vmm-route 3aded9a1, vmm-eco f2a6218e, lane-route 3d380505).

Attempts
--------

The first version gave every violating net's driver the next larger cell, for eight rounds, and put a BUFx4 beside any driver that was already at its largest. It resized 60 times, added 9 buffers and routed 69 nets again with no violation, but after extraction 297 pins were over their limit: 283 scan-enable pins of row-buffer and SRAM registers at up to 410 ps, behind scan-enable buffers whose inputs now read up to 398 ps (load_slew11364/A), and the limb registers at 368 ps, since a larger driver does not speed a slow wire. One of the new BUFx4 buffers read 353 ps at its own output, which points at a BUFx4 put in beside a much larger driver of the scan enable's tree; those nets were not traced further. The run was stopped after that extraction.

The second version tells the two cases apart. A driver whose own output reads over 60% of the target (288 ps, 90% of the limit) takes the next larger cell, kept only if its own inputs stay within the target; otherwise, or at its largest, a BUFx6f half way from the driver to the slow loads takes those loads. Its first round resized 16 drivers, added 23 buffers, moved the leaf driver of lane 3's SRAM data clock 33 um towards its sinks (longest wire 48.4 to 15.4 um) and put a hold buffer ahead of lanes[7].u_lane/scan_in; 73 nets were routed again with no violation. Extracted, no pin was over its limit; hold read -1.0 ps at FF into lanes[3].u_sram.data_q[22]_reg/SI. The second round added two slew buffers and routed 6 nets again with no violation. Its repair_timing -hold found nothing to do, since it estimates the wires itself and read the worst hold at +2.1 ps, where the extracted wires gave -1.0 ps; after that round's route the extracted hold read +1.9 ps. A hold repair that reads the extracted wires (a hold buffer ahead of each endpoint under 2 ps where setup leaves 40 ps) was tried on the first round's database without routing: it found that one endpoint, and the worst hold then read +2.1 ps. It is not in the committed stage.

Results
-------

make signoff in that clone at commit 6c42e99 ran every step on the closed top; the top's verdict in it failed only on the rows of signoff/pending that said clocks and electrical fail (both now pass), on levels, since the lane's own run ended during the top's, and on its power figure (62.5 mW against the recorded 114.68 mW, with the macros at 53.0 mW against 105.2 mW, which is consistent with the eight tiles' power missing while the lane's run had not ended).

.. list-table::
   :header-rows: 1

   * - figure
     - sixth top after the ECO (release 1.1 build)
     - closed top (vmm-closure bbd6b5b1)
   * - sign-off electrical: pins over their slew limit at SS, TT, FF
     - 25, 8, 7 (worst 0.479 ns); bcast_limb[51] 84.1 ps against 80
     - none (signoff vmm in make signoff)
   * - sign-off clocks: register clock pins over 60 ps at TT
     - 5 of 5,210, worst 61.45 ps
     - none (signoff vmm in make signoff)
   * - closure stage's own timing: setup at SS, hold at FF
     - +7.5 ps, +2.1 ps
     - +8.9 ps, +1.9 ps
   * - flat timing, hold at FF func and shift
     - -1.4 ps, passes
     - +1.0 ps, +3.3 ps
   * - flat timing, setup and hold at SS func
     - +7.5 ps, +2.3 ps
     - +8.9 ps, +2.3 ps
   * - port registers outside the window at SS, FF
     - 221, 63
     - 214, 62
   * - clock-tree pins over 60 ps at SS, TT, FF (own check)
     - 111, 58, 50, worst 144.4 ps
     - 104, 53, 47, worst 144.6 ps
   * - cells of the top (without fill and decap), SLVT share
     - 27,493, 6.9%
     - 27,520, 6.9%
   * - latest flop, flat at SS
     - 594.1 ps
     - 594.1 ps
   * - scan shift through the nine chains
     - pass
     - pass (961 s)

`signoff run --record` after make signoff, with those two rows off signoff/pending (commit 6c42e99), gave SIGNOFF PASS on the top with 28 checks and wrote its figures to runs/signoff.csv; `signoff run --release` at commit 40299e0 gave SIGNOFF PASS with 29, the recorded figures among them. The lane's whole run in the same make signoff gave SIGNOFF PASS (27 checks), as did `signoff run --release` on the lane at commit 587dc10, and the layout checks passed on both levels (7 on the top, 6 on the lane).

What stays open
---------------

One change at the tree was tried for the second, in a clone from the scan stage of the same build and judged at global route: each delay chain's cells at even steps from the source's driver to the clock pin that they delay, in place of all of them at the pin. It was not kept:

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - chains at the clock pin (release 1.1 build, vmm-groute 0ed54eb9)
     - chains spread from the source
   * - clock-tree pins over 60 ps at SS or FF
     - 98, worst 136.2 ps at clkdelay_35/A
     - 103, worst 173.0 ps at clkbuf_3_2__f_lanes[3].u_sram.data_clk/A
   * - latest flop at SS, flop skew at SS
     - 593.5 ps, 48.0 ps
     - 608.8 ps, 70.7 ps
   * - port registers outside 565 to 595 ps at SS
     - 50
     - 67
   * - hold buffers, setup at SS, hold at FF
     - 1,803, +10.4 ps, -7.8 ps
     - 1,679, +3.6 ps, +2.8 ps
   * - overflow
     - 0
     - 0

The heads of the old chains left the list, but each chain's BUFx2 cells now drove a share of the way, and the chains' last cells drove the gated SRAM and row-buffer trees from further off; the tree's balance, which counts 23 ps a delay cell, no longer held.

The port register window was read again on the closed top's flat timing (scripts/sta_checks in the make signoff at commit 6c42e99). The tiles' flip-flops arrive at a mean of 568.0 ps at SS and 294.4 ps at FF, so the fast window, which the specification sets within 30 ps below the tiles' latency there, is 264.4 to 294.4 ps, while the slow window ends at the register file's 595 ps, 27 ps above the tiles' mean. A register whose clock scales between the corners like the tiles' (ratio 0.518) meets both only between 565 and 568 ps at SS. The port registers' own ratios run from 0.491 to 0.537, mean 0.510:

.. list-table::
   :header-rows: 1

   * - port registers, closed top, flat timing
     - count
   * - inside both windows
     - 826
   * - inside at SS only
     - 23
   * - inside at FF only
     - 172
   * - inside neither
     - 39

Of the 98 leaf drivers of port registers, 40 hold registers outside a window: 21 of the operand row's, 14 of the register tree's (the sequencer's op registers, issue_ready, opnd_ready, the operand's full flag and wb_valid, SS 555.6 to 572.3 ps and FF 292.2 to 307.2 ps) and 5 of the write-back registers' (collect gate 7's four leaves at 550.3 to 553.2 ps at SS and 291.0 to 293.5 ps at FF, and one of gate 6's). In the platform's Liberty at light load the clock cells' FF to SS delay ratios are 0.57 to 0.69 (BUFx2 RVT to BUFx12 SLVT), and 0.51 for HB4xp67 RVT, so a change of flavour or of delay cells above a leaf moves FF by 0.4 to 0.65 of what it moves SS. A leaf that is early at SS and already near the top of the fast window, like collect gate 7's, needs SS later by 12 ps or more with FF no later, which no such change gives. The windows as specified need the port registers' branches built with a lower ratio than the tiles', about 200 ps of RVT delay cells in each, or a fast window derived from the register file's 595 ps with the tree's own scaling (278.4 to 308.4 ps). The design review keeps the finding as its row 15; the check is unchanged and the miss stays in signoff/pending.

The port register window and the tree's slew at SS are untouched by this stage: the first needs the two corners' windows met by the tree itself (runs/vmm_fifth_route.rst), and the second the heads of the delay chains laid near their drivers, both at the clock tree stage. The closure stage's hold repair trusts repair_timing, which does not read the extracted wires.
