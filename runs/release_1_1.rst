Release 1.1 build
=================

make signoff rebuilt both levels from a clean clone of commit bb57ef4, with build/ empty, on eight threads, from 11:43 to 16:45 (18,130 s of wall time, of which about 17 minutes were waits for another clone's router):

::

    git clone <repository> vmm && cd vmm && make signoff THREADS=8

It builds the sixth routed top: the clock-tree and global-route steps of commit 0e34811 (slew margin, locked tree, crowded buffers spread) with the ECO in processes of its own (runs/vmm_sixth_route.rst, The ECO's route stall, found and mended). Every stage up to detailed routing came out the same as in the experiment clone that had judged those steps (the global-route database byte for byte, the route stage at 61 violations with the same slacks), so the stages repeat at a fixed thread count.

What else ran in that clone, in order:

- At 13:03, while the top's detailed route ran, the clone was moved to commit 29c7a11, and at about 14:25, during the ECO's first route, to commit 068b027. Both changed only flow/vmm/eco.tcl, flow/vmm/eco.sh and flow/vmm/eco_route.tcl. The ECO stage began at 13:55 with the files of 29c7a11; its repair phase is the same code at both commits, and its finish phases, which began at 15:25, ran with those of 068b027.
- A watcher on this machine let only one detailed-route process run at a time, since two need more memory than the machine has: it held the release's route stage from 12:51 to 12:58 and the ECO's first route from 14:05 to 14:15 while an experiment clone's route ran. About 17 minutes of the wall time are that wait.
- The ECO stage's stamp had been taken from its inputs' content at its start (commit 29c7a11), so once it ended, the make inside the scan-shift step and then the one inside the layout check found the stage out of date and started the ECO again, at 16:09 and 16:10. Both were stopped in their repair phase; scan-step and layout-vmm therefore failed in make signoff. The second start had deleted build/vmm/eco_timing.txt and overwritten the ECO's log; the report was written back from the copy that make had printed into its own log, and the ECO's log of the first run is lost. The stage's stamp was then written by hand with the hash that flow/common/stage computes from the inputs of commit 068b027, whose ECO code produced the final database, so that the makes of later steps would not start the ECO a third time. The layout check and the scan shift were then run again in the same clone (`make check-layout-vmm`, `make vmm-scan-shift`), with every stage up to date.

Results
-------

make signoff ended with exit status 2::

    signoff: verdict-vmm fail
    signoff: handoff-step pass
    signoff: sta-step fail
    signoff: scan-step fail
    signoff: verdict-lane pass
    signoff: layout-lane pass
    signoff: layout-vmm fail
    signoff: flush-step pass
    signoff: xcheck-step pass
    signoff: failed: verdict-vmm sta-step scan-step layout-vmm

scan-step and layout-vmm failed only because their makes were stopped (see above); run again in the same clone, both passed (below). The sign-off verdicts::

    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vmm (not signed off): 26 passed; failed: ir, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The top's ir check failed only on its pending row, which nothing failed under any more: the drop passed, at VDD 0.92% and VSS 1.38% (the SRAM of lane 0) against 1.5%. Its clocks check failed on 5 of 5,210 register clock pins over 60 ps at TT in both modes, worst 61.45 ps at lanes[3].u_sram.data_q[46]_reg/CLK, which had no pending row. Electrical stayed open under its row, on 25 pins over their slew limit at SS (worst _19791_/A1 0.479 ns against 0.32 ns), 8 at TT and 7 at FF, and a tile input, lanes[1].u_lane/bcast_limb[51], at 84.1 ps against the tile view's 80 ps. Slack, routing, DRC (173 of 864 windows, 1,472 s), LVS, equivalence, RTL, crossings, structure, gate-level simulation, bench, coverage, mutants, power and the rest passed.

`signoff run signoff/lane.toml --release` in a second clone of commit efbec3a, with build/ linked to this build, gave ``SIGNOFF PASS lane: 27 passed`` (537 s), and `signoff run signoff/lane.toml --record` there gave ``SIGNOFF PASS lane: 26 passed`` (the record check not applicable, 374 s), with the lane's figures in runs/signoff.csv unchanged (setup +3.7 ps, hold +8.0 ps, 6.52 mW).

flow/common/picture.tcl drew this build's build/vmm/final.odb as runs/vmm_route.png, the file at commit 068b027; the file now shows the top of runs/vmm_issue_decode.rst.

With signoff/pending brought up to date (commit efbec3a: the drop's row off, rows for the clock pins and for the own checks' new figures), `signoff run signoff/vmm.toml --record` in that second clone (-j 4, 2,427 s) gave::

    SIGNOFF OPEN vmm (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures are in runs/signoff.csv: setup +7.4 ps, hold +2.1 ps, power 114.68 mW at the workload, 631,410 um of wire. `signoff run --release` was not run on the top in this build; it fails every open item by design, as it did on release 1.0.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout targets, lane (layout-lane)
     - PASS, 6 of 6: utilization 56.72%, 45.846 by 91.692 um, 386 pins, SLVT 32.6%, 681 slice registers on their columns
   * - layout targets, top (make check-layout-vmm, run again in the clone after layout-vmm had been stopped)
     - PASS, 7 of 7: utilization 52.73%, channels 11.610 um, 1,101 pins by edge, SLVT 6.9% (1,900 of 27,493 cells), signals up to M7
   * - scan shift of the tile (flush-step)
     - PASS
   * - scan shift of the top, nine chains (make vmm-scan-shift, run again in the clone after scan-step had been stopped)
     - PASS, 1,081 s
   * - four-state reset simulation (xcheck-step)
     - PASS
   * - flat timing, SS func
     - PASS: setup +7.5 ps, hold +2.3 ps
   * - flat timing, FF func
     - FAIL: setup +235.5 ps, hold -1.4 ps from scan_in[7] into lanes[7].u_lane/mem_wdata[45]_reg/SI
   * - flat timing, SS and FF shift
     - PASS: hold +21.6 ps and +3.4 ps
   * - insertion delay in a tile, flat and alone
     - PASS: 209.1 ps and 238.5 ps against 350 ps
   * - insertion delay to any flip-flop, SS
     - PASS: 594.1 ps at lanes[0].u_lane/carry_low[16]_reg/CLK against 595 ps
   * - port registers' arrival
     - FAIL: 221 of 1,060 outside 565 to 595 ps at SS (550.3 to 588.4 ps), 63 outside 264.4 to 294.4 ps at FF (278.3 to 307.1 ps)
   * - clock-tree slew, 60 ps
     - FAIL: 111 pins over at SS (worst 144.4 ps at clkdelay_35/A), 58 at TT, 50 at FF
   * - hand-off (make handoff inside make signoff)
     - PASS: 46 files with their manifest, commit 068b027 (runs/handoff.rst)

The flat boundary classes at SS (setup, hold): broadcast +83.0, +37.1 ps; memory read +526.5, +48.3 ps; memory write +212.7, +42.2 ps; chain +85.6, +118.8 ps; wrap +23.4, +71.1 ps; result +39.3, +3.7 ps. At FF the least hold is on the result path (+2.0 ps) and the memory write (+3.9 ps).

The sixth top against the fifth
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - fifth top, ECO of commit 61643e2 (runs/vmm_sixth_route.rst)
     - sixth top, release 1.1 build
   * - latest flip-flop at SS, global route after repair
     - 591.1 ps
     - 593.5 ps
   * - router violations after detailed routing, after the ECO
     - 17, 0
     - 61, 0
   * - ECO: slew buffers, hold buffers, nets routed again
     - 124 for 144 slew violations, 316 nets
     - 38 for 53 slew violations, 30 hold buffers, 136 nets, then 34 nets in one repair round
   * - sign-off setup, hold (flow's final report)
     - +16.2 ps, +1.9 ps
     - +7.5 ps, +2.1 ps
   * - pins over their slew limit at SS (sign-off)
     - 90, worst 0.884 ns
     - 25, worst 0.479 ns
   * - drop, VDD and VSS (sign-off)
     - within 1.5%, 1.518%
     - 0.92%, 1.38%
   * - register clock pins over 60 ps at TT (sign-off)
     - 0
     - 5, worst 61.45 ps
   * - flat hold, FF func
     - +1.5 ps
     - -1.4 ps
   * - latest flip-flop, flat, SS
     - 592.9 ps
     - 594.1 ps
   * - port registers outside the window, SS and FF
     - 274, 197
     - 221, 63
   * - clock-tree pins over 60 ps at SS
     - 71, worst 137.1 ps
     - 111, worst 144.4 ps

The drop closed with the stack spread: VSS now peaks at the SRAM of lane 0 in the south-west corner (1.38%), and no longer under the bottom rows between SRAMs 3 and 4. With the slew margin at global-route repair the ECO found 53 slew violations where it had found 144. The 25 pins left over their slew limit lie on nets across the middle of the south strip (x 150 to 310 um, y 30 to 50 um), driven by the ECO's BUFx2 slew buffers or placement's BUFx3 to BUFx5 buffers, which the router laid 1.3 to 2.1 times their span (net13925 from load_slew13926: 107 um of span, 198 um of wire); the ECO repairs slew once, before its route, and its rounds on the extracted wires only size cells and add hold buffers. The five slow register clock pins lie on the leaf of the gated lanes[3].u_sram.data_clk, which read 62 to 63 ps at SS on the routed database already. The clock-tree pins over 60 ps are mostly the heads of delay chains, which the tree's balancing places at the domain that they delay, 100 to 200 um from the buffer that drives them; there are more of them than on the fifth top, and which of the sixth top's steps added them was not examined. The flat hold miss is a scan input of lane 7 in the functional mode, which the top's own timing through the tile's view reads 3.5 ps better.

Two probes on the final database, in a session of their own with its SPEF at SS and FF (nothing written back): the leaf driver of lanes[3].u_sram.data_clk, a BUFx12 in LVT with seven flip-flops, took its worst leaf pin only from 64.8 to 62.9 ps at SS as SLVT, so the leaf is wire-bound and wants a second driver or a larger cell; and repair_design with 10% margins, after global_route -start_incremental, found 33 slew violations, inserted 10 buffers and left 18 on its own estimates, so another round of repair_design alone would not clear the 25 pins, whose wires detour round the crowded middle of the south strip.

Next: fewer cells and wires through the middle of the south strip (a density limit or padding there, as the routing finding asks), so that slew repair's estimates hold once routed; a second driver on the leaf of lanes[3].u_sram.data_clk; a hold margin at the tiles' scan inputs for the flat-to-view difference; and, in the tree, delay chains laid from their source towards their domain, so that no chain head sits at the far end of a long net.
