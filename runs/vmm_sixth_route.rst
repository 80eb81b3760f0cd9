Top: sixth routed database
==========================

The sixth top takes up the fifth top's misses (runs/vmm_fifth_route.rst): the lost router patches behind routing, DRC and LVS, the slew misses that the ECO's buffers made, the static drop under a stack of clock buffers, and the slow clock pins. Every run below was built by make at eight threads, each variant in a clone of its own with the lane and the top's stages before the clock tree copied from the release build.

The router's patches
--------------------

extract_parasitics drops the detailed router's patches from the database that it reads. The fifth top's ECO extracted in its own session and wrote the database last, so the written database had lost them. The ECO now writes a copy of its database, extracts it in a child process (flow/vmm/extract.tcl) and reads the SPEF back, so that its own database is never extracted (commit 61643e2). On the fifth top's routed database the ECO then gave the same figures step by step (setup +16.2 ps at SS, hold +1.9 ps at FF, zero router violations), and `signoff run --only routing,lvs,electrical,ir` on its final database read:

.. list-table::
   :header-rows: 1

   * - check
     - ECO of commit ac06509 (database written after extraction)
     - ECO of commit 61643e2 (extraction in a child process)
   * - routing
     - 18,633 Min_Area on M2, 1,968 on M3, 5,182 Corner_Spacing
     - pass
   * - lvs
     - 2 M2 wires of the database missing from the GDS
     - pass
   * - electrical (pins over their slew limit at SS)
     - 90, worst 0.884 ns
     - 90, worst 0.884 ns
   * - ir (VSS)
     - 1.518%
     - 1.518%

`signoff run --only drc` on the same database (173 of 864 windows, 1,981 s) found nothing beyond the rules that stock blocks break too, where the fifth top's database had 16,286 V1.M2.EN.2 enclosures and 2,924 corner spacings. Each of the three checks failed in these runs only on its own pending row, which said that something fails.

Slew misses after the ECO
-------------------------

The fifth top's routed database already had 155 pins over 320 ps at SS (worst 413 ps at place7965/A), on nets that repair at global route had left under the limit: their routed wires were 1.3 to 2 times the nets' span, most of them across the middle of the south strip (x 150 to 330 um). The ECO's repair_design buffered 144 of them with 124 buffers, and the incremental route laid 316 nets again. Reading the wires of the 90 pins that then failed sign-off, the new nets came out 3 to 12 times their span: net9927 (27 um between its pins) ran 327 um, up the channel between tiles 3 and 4 to the north strip at y 165 um and down again, since global routing found the middle of the south strip full. Every ECO change there risks such a detour, so the fix is to leave the ECO little to do: repair at global route now keeps a 25% slew margin (commit fd6d973).

The margin and the clock tree
-----------------------------

With the margin, repair at global route added 646 buffers in place of 230, and legalising them moved the tree's cells: the latest flip-flop went from 596.5 to 626.0 ps at SS over the repair step. The tree's cells, drivers and sinks, now stay locked while repair's buffers are legalised (commit 0e34811), and the tree then came through repair unchanged.

Static drop under a stack of clock buffers
------------------------------------------

The fifth top's worst drop (VSS 1.518%, 10.6 mV) lay under eight level-5 buffers of the register tree (BUFx12f), stacked in the bottom rows between SRAMs 3 and 4 at (203.3 to 204.8, 2.2 to 3.8 um); the cells round them read about 6.7 mV, and the core's bottom band lies 40 um from the nearest VSS bumps. The stack came from the tree builder, which put all eight at one point of its tree although their loads lie 10 to 40 um away. Three ways of moving them were tried at the clock tree and global route:

- to the point between source and loads that balances their wires, at both stages: at the clock tree the eight stayed one stack (all at x 203.99 um, 4 um higher), and the 22 moves at global route left the tree unbalanced (latest flip-flop 596.5 against 589.8 ps, flip-flop skew 69.0 against 31.4 ps at SS);
- as above, with nets inside the tree split for slew as leaves are (next section);
- 60% of the way to each buffer's own loads, only as the tree is built (commit 0e34811): the eight spread over x 211.9 to 222.1 um and y 5.3 to 10.4 um, and the tree stayed within the limit (latest flip-flop 593.5 ps).

Slow clock pins
---------------

The clock-path slew check's worst pins on the fifth top lay on nets inside the tree: the tree builder's delay buffers (delaybuf_4_clk, a BUFx12 driving nine delay chains' heads over 203 um of wire, up to 137 ps at SS) and the first level of the gated row-buffer trees beside SRAM 3 (clkbuf_0 of buffers[3].srams[3], 136 um, up to 117 ps). Splitting such nets at global route as leaves are split (commit 59d79aa) hung a copy of the buffer beside the original on the same input, and the clock gates' outputs that fed both then read 333 ps; the latest flip-flop came at 640.4 ps. It was taken back (commit bc0a424), and these pins stay over the limit.

Global route of the variants
----------------------------

Each row is the global-route stage's own report after its repair step (build/vmm/groute_timing.txt); the clock-tree column is before repair.

.. list-table::
   :header-rows: 1

   * - variant
     - latest flip-flop at SS, clock tree / repair
     - flip-flop skew at SS after repair
     - setup SS, hold FF after repair
     - slew buffers, hold buffers
     - clock pins over 60 ps
     - port registers outside at SS
   * - fifth top (vmm-groute 0661e74f)
     - 589.8 / 591.1 ps
     - 36.7 ps
     - +3.9, -2.2 ps
     - 230, 1,933
     - 53
     - 34
   * - balance-point moves at both stages, 25% margin
     - 596.5 / 626.0 ps
     - 109.4 ps
     - +0.1, +0.2 ps
     - 646, 1,580
     - 82
     - 71
   * - as above, with tree nets split
     - 640.4 ps after repair
     - 102.2 ps
     - +3.8, -2.4 ps
     - 615, 2,294
     - 71, worst 333 ps
     - 56
   * - balance-point moves, no margin
     - 596.5 / 612.6 ps
     - 67.0 ps
     - +1.5, +1.6 ps
     - 198, 1,565
     - 80
     - 66
   * - balance-point moves, margin, tree locked
     - 596.5 / 596.5 ps
     - 69.0 ps
     - +13.3, +3.3 ps
     - 646, 1,511
     - 79
     - 69
   * - no moves, margin, tree locked
     - 589.8 / 589.8 ps
     - 31.4 ps
     - +4.5, -9.9 ps
     - 663, 1,944
     - 55
     - 35
   * - own-load moves at the clock tree, margin, tree locked (vmm-groute 5e023a15, taken on)
     - 593.5 / 593.5 ps
     - 48.0 ps
     - +10.4, -7.8 ps
     - 640, 1,803
     - 98
     - 50

The last row was taken on to detailed routing for the drop under the stack, at the cost of more slow clock pins and port registers outside their window than the variant without moves. The full global route ended with zero overflow in every variant.

Detailed routing and ECO of the sixth top
-----------------------------------------

Detailed routing of the chosen variant (vmm-route, commit 0e34811, 54 minutes) ended at 61 violations (19227 5076 4598 852 378 248 190 144 112 92 61 by round), all at SRAM 3's east edge and north-east corner (x 180 to 210 um, y 30 to 60 um), with setup -19.0 ps at SS, hold -10.7 ps at FF and the latest flip-flop at 594.6 ps extracted. The fifth top had ended at 17 in the same place.

The ECO's repair then found 53 slew violations in place of 144 and added 38 buffers and 30 hold buffers; 136 nets were routed again, against 316 on the fifth top. The router stopped twice with DRT-1231, on the scan-enable pins of two flip-flops in the middle cluster, and the ECO laid every net of those flip-flops again, their clock leaves and scan-enable nets among them. The next route then began at 7,027 violations and stood at 2,913 after five rounds (7027 3360 3188 2950 2913), where the fifth top's incremental route had gone 5079 334 223 7 6 6 0. The run was stopped there, since it was heading for the ECO's fallback of laying every signal wire again. A second ECO that keeps the clock nets' wires in that step (an uncommitted variant of flow/vmm/eco.tcl) ended its twelve rounds at 2,798 (6966 3347 3201 2942 2928 2886 2863 2860 2860 2860 2804 2808 2798): the clock leaves were not the cause. Whether the laid-again scan-enable nets of the middle cluster or the state in which the stopped router left the database causes the stall was not found; neither was examined. The ECO then began its fallback, laying the wires of 27,856 nets again from the guides, and was stopped there, since it could not finish and be signed off within the session. The sixth top has no final database, and no sign-off ran on it. Its three steps (the slew margin, the locked tree and the spread stack) were taken out of the flow again at commit fcb1d68, so that make rebuilds the final database below from the current commit.

Sign-off of the fifth top with its patches
------------------------------------------

The final database is therefore the fifth top's, routed at commit ac06509 (vmm-route 0fdb3ba4) and taken through the ECO of commit 61643e2 (vmm-eco e92a19a2, vmm-gds 506a86c7), in the release build with the flow files of commit 61643e2.

- `signoff run signoff/vmm.toml --record` (four jobs, 3,003 s): ``SIGNOFF OPEN vmm (not signed off): 26 passed; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record``. Routing, DRC (173 of 864 windows), LVS, slack (setup +16.2 ps, hold +2.8 ps), clocks, equivalence, RTL, crossings, structure, gate-level simulation, bench, coverage, mutants, power (114.83 mW), macros, grid, corners, parasitics, SDC, exceptions, levels and goals pass. Electrical stays open on 90 pins over their slew limit at SS (worst 0.884 ns), the drop on VSS at 1.518%. Its figures are in runs/signoff.csv.
- Own checks (`make signoff SIGNOFF_STEPS="layout-vmm sta-step scan-step handoff-step"`): layout targets 7 of 7 (27,412 cells, utilization 52.69%, SLVT 7.0%); flat timing passes in both modes at SS and FF (SS func setup +16.2 ps, hold +0.8 ps; FF func hold +1.5 ps; FF shift hold +5.8 ps); the latest flip-flop arrives at 592.9 ps against 595 ps and the tiles' at 209.1 ps after their pin; port registers: 274 of 1,060 outside 565 to 595 ps at SS and 197 outside at FF (fail); clock-tree slew: 71 pins over 60 ps at SS, 29 at TT and 26 at FF, worst 137.1 ps at clkdelay_35/A (fail); the scan shift through all nine chains passes (1,215 s); make handoff passes.
- The lane's stages are those of release 1.0, and its whole run gave SIGNOFF PASS (27 checks) at commit ac06509 (runs/vmm_fifth_route.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - fifth top, ECO of commit ac06509
     - fifth top, ECO of commit 61643e2
   * - sign-off verdict
     - FAIL: routing, DRC, LVS (and stale pending rows)
     - OPEN: ir, electrical
   * - routing, DRC, LVS
     - fail (patches lost)
     - pass
   * - pins over their slew limit at SS
     - 90, worst 0.884 ns
     - 90, worst 0.884 ns
   * - drop on VSS
     - 1.518%
     - 1.518%
   * - sign-off setup at SS, hold
     - +16.2 ps, pass
     - +16.2 ps, +2.8 ps
   * - port registers outside, SS and FF
     - 274, 197
     - 274, 197
   * - clock-tree pins over 60 ps at SS
     - 71
     - 71

Next: find why the ECO's route stalls once a scan flip-flop's nets are laid again (the scan-enable nets of the middle cluster), or give the router those pins' access without laying their nets again; then take the sixth top's database through the ECO and sign-off, where the slew margin and the spread stack should close electrical and the drop. The slow clock pins on nets inside the tree need a repeater that does not load the gate outputs above them.

The ECO's route stall, found and mended
---------------------------------------

The ECO's log of the sixth top (read again at commit bb57ef4) showed where the stall came from. The router keeps its state between calls in one session: the second and third calls printed no "Reading design", and the third began its first round at 2,795 violations, the count at which the second had stopped with DRT-1231, so each call after a stop worked on the markers and the half-done round of the one before. The pins themselves were not the cause: pin access had found points on every pin (stdCellPinNoAp 0); DRT-1231 comes where a pin's points lie outside the box of the worker that routes its net again.

From commit bb57ef4 the ECO runs in phases of their own processes (flow/vmm/eco.sh, flow/vmm/eco.tcl), and each detailed route in a new one (flow/vmm/eco_route.tcl). A route stopped by DRT-1231 lists the pin's cell, and the next process reads the database to route afresh and routes it without the wires of that cell's nets. From commit 068b027, violations left after a route have the nets that their markers name laid again, in a new process, twice at most, before every signal wire would be laid again (now only for more than 50).

On the sixth top's routed database (vmm-route 3aded9a1, in an experiment clone, then the same in the release clone below, where the routed database came out the same):

- the repair phase added 38 slew buffers for 53 slew violations (144 on the fifth top) and 30 hold buffers, and 136 nets were routed again;
- the first two route processes stopped with DRT-1231 on the scan-enable pins of u_broadcast.rows[2].srams[2].limb[39]_reg and u_row_buffers.buffers[3].srams[3].digit[33]_reg; the third, without the wires of those two cells' ten nets, ran its twelve rounds to 1 violation (4232 558 395 162 121 81 81 24 22 22 20 20 1), where the same route in one session had stalled at 2,798;
- that violation, M2 spacing between net _10225_ and SRAM 3 at (185.315, 40.104) um, stayed through twelve more rounds on unchanged wires (experiment clone, commit 29c7a11); with that one net's wires laid again (commit 068b027) the route ended at 0 (36 2 1 1 0);
- extracted, setup at SS read +7.5 ps and hold at FF +2.1 ps, with hold at SS -10.6 ps into u_broadcast.rows[1].srams[3].limb[17]_reg/D, which the ECO's repair rounds take next.
- the ECO's first repair round (sizing for setup, hold repair) changed the cells of 34 nets, which were routed again to 0 violations, and left setup +7.5 ps and hold +2.1 ps (how many hold buffers it added is not known, since the release build's ECO log was overwritten when the ECO was started again, runs/release_1_1.rst); hold by flavour then slowed one more cell, and the final database has setup +7.5 ps and hold +2.1 ps at its worst corners, with the latest flip-flop at 591.1 ps (vmm-eco f2a6218e, 8,043 s in the release 1.1 build).

Its sign-off and own checks are in runs/release_1_1.rst: the drop passes (VSS 1.38%), pins over their slew limit fall from 90 to 25, and 5 register clock pins at TT and a flat hold at FF open by 1.45 ps and 1.4 ps.
