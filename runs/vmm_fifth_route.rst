Top: fifth routed database
==========================

The fifth top takes up the release top's misses (runs/release_1_0.rst, runs/vmm_fourth_route.rst) at two causes: the static drop at the SRAM in the die's south-west corner, fixed in the grid, and the clock and hold changes that the post-route ECO made, which broke the clean detailed route. It was built by make in the release build, where the lane and every top stage before the floorplan were up to date, from commits 2a955c0 (grid) and 1ae1711 (ECO).

Static drop at the corner SRAM
------------------------------

The release top dropped 10.8 mV on VSS (1.547%) at the SRAM of lane 0, against 1.5% (10.5 mV). Reading the sign-off's per-cell voltages round it, the cells beside the SRAM read 7.8 to 9.3 mV and the SRAM 1.5 to 2 mV more; SRAM 1 likewise read 8.6 mV amid 6.9 to 7.3 mV. So about 2 mV lies inside the grid over each SRAM, where the current comes down from the M8 mesh through only the mesh's M7 pair every 10.8 um (two VSS straps over a 16.7 um SRAM) and spreads along the M6 straps. The corner, 33 um from the nearest VSS bump, adds the rest.

Each candidate grid was drawn on a copy of the release top's final database (its own grid removed and pdngen run again with the candidate flow/vmm/pdn.tcl, signal wires left as they were) and judged by `signoff run --only ir` with the same bumps and power:

.. list-table::
   :header-rows: 1

   * - grid over the SRAMs
     - VDD
     - VSS
     - SRAM 0 on VSS
   * - as released (regridded with the released script)
     - 1.19%
     - 1.547%
     - 10.8 mV
   * - M7 straps of 0.544 um every 5.4 um
     - 1.18%
     - 1.44%
     - 10.1 mV
   * - M7 straps of 0.288 um every 2.7 um
     - 1.17%
     - 1.43%
     - 10.0 mV
   * - M7 straps of 0.544 um every 2.7 um
     - 1.16%
     - 1.38%
     - 9.6 mV

The last is in the flow (flow/vmm/pdn.tcl, the SRAMs' macro grid, with M6 to M7 and M7 to M8 vias). pdngen leaves out the mesh's own M7 straps over each SRAM's halo, so the new straps replace them. The release top's signal wires used 1,295 um of M7 over the eight SRAMs, about 2% of the layer's tracks there, against 24,044 um of M6.

Clock and hold after extraction
-------------------------------

The release ECO repaired hold and slew on the extracted parasitics with 305 hold buffers and 57 slew buffers, and its incremental reroute of 722 nets stalled at 2,597 violations. The extracted clock had also left 776 of 1,060 port registers outside 565 to 595 ps at SS (523.0 to 578.5 ps) and the latest flip-flop at 603.7 ps (runs/vmm_fourth_route.rst, Detailed routing).

The three flavours of an ASAP7 cell share one layout, so a clock buffer's delay can be changed without moving a cell or a wire. The tree's delay chains and the collect gates' branches are made of buffers that serve only one gate's or one leaf's flip-flops. Swapping one BUFx12 on the branch of collect gate 7 from LVT to RVT moved its 64 write-back registers 10.7 ps later at SS. flow/vmm/trim.tcl does this as a search on the extracted timing: it takes the register furthest outside its bounds, walks its clock path from the port, tries the first buffer whose sinks are all flip-flops, and keeps the step if the sum of the violations under that buffer falls.

The windows at SS and FF pull against each other. A step of flavour moves the clock at FF by about a third of what it moves it at SS, while the groups' own arrivals differ in their ratio of FF to SS (the collect branches, mostly wire, at about 0.53; the operand rows' delay chains at about 0.49). On the fourth top's routed database (same parasitics throughout):

.. list-table::
   :header-rows: 1

   * - trim
     - buffers changed
     - port registers outside at SS
     - outside at FF (261.5 to 291.5 ps)
     - latest flip-flop
     - setup SS, hold FF
   * - none
     - 0
     - 776 (523.0 to 578.5 ps)
     - 193
     - 603.7 ps
     - -8.7 ps, -14.4 ps
   * - SS window only
     - 48
     - 0 (571.6 to 589.6 ps)
     - 432
     - 589.6 ps
     - -8.6 ps, -20.3 ps
   * - both windows, FF weighted 2
     - 74
     - 79
     - 326
     - 589.0 ps
     - +1.1 ps, -17.4 ps
   * - both windows, FF weighted 3 (in the flow)
     - 61
     - 245 (553.6 to 583.4 ps)
     - 152 (277.9 to 304.2 ps)
     - 589.2 ps
     - -1.7 ps, -16.1 ps

Slowing the flavour of data cells with at least 25 ps of setup slack (trim_hold) mended 266 cells' worth of hold on the same database, from -14.4 to -11.8 ps at FF, and left 196 endpoints under 3 ps, 154 of them operand-row registers fed from the opnd_data ports, whose cells are already RVT or lack the slack. Those still take hold buffers.

Tried and left out: checking setup through each register under a buffer before keeping a step of the clock trim. Each check forces a full update of required times, the trim then ran for over 10 minutes, and the ECO's setup repair follows the trim anyway. After a batch of swaps the incremental timing kept a stale worst slack (-1,228 ps where the worst path was -1.7 ps), so every batch of swaps is now followed by a full update of the delays. A first version of the hold step, which changed cells while it still held the path objects of its search, stopped on an assertion in the timer; it now reads each path's pins by name first.

Global and detailed routing
---------------------------

Figures from the stages' own reports (build/vmm/groute_timing.txt, route_timing.txt), eight threads:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth top (release 1.0)
     - fifth top
   * - overflow
     - 0
     - 0
   * - setup SS, hold FF at global routing
     - +8.9 ps, -0.6 ps
     - +3.9 ps, -2.2 ps
   * - flip-flops at SS at global routing
     - 554.7 to 593.7 ps
     - 554.5 to 591.1 ps
   * - port registers outside 565 to 595 ps at global routing
     - 20
     - 34
   * - clock pins over 60 ps at global routing
     - 57, worst 119.6 ps
     - 53, worst 144.7 ps
   * - hold buffers at global routing
     - 1,488
     - 1,933
   * - router violations by round
     - 18238 4155 3729 287 24 11 10 10 0
     - 18993 5007 4254 618 175 114 98 79 74 74 17
   * - detailed routing
     - 45 min, peak 28.7 GB
     - 53 min, peak 27.9 GB
   * - setup SS, hold FF, extracted
     - -8.7 ps, -14.4 ps
     - -28.8 ps, -11.7 ps
   * - latest flip-flop, extracted
     - 603.7 ps
     - 595.0 ps

The fifth top's 17 leftovers (six spacing, four shorts, one end-of-line, six rechecks) lie on M2 to M4 at SRAM 3's east pin edge and north-east corner (x 185 to 203 um, y 13 to 57 um), where the first three tops also left theirs.

ECO
---

The first ECO on the fifth top (the flow of commit 35eee29) ran for 35 minutes:

- The clock trim changed 64 buffers in 477 rounds and took the summed violation from 17,501 to 3,700 ps. Against windows 1 ps inside the check's, 378 port registers stayed outside at SS and 296 at FF, and one other flip-flop was over 592 ps; the flip-flops spread over 533.9 to 592.2 ps at SS.
- Hold by flavour slowed 51 cells and took hold at FF from -7.6 to -3.9 ps, with 31 endpoints left under 3 ps.
- repair_design found 144 slew violations at a 10% margin and added 124 buffers, and hold repair added 27 hold buffers on 23 endpoints (1,960 in all). 316 nets were routed again.
- The incremental route ended at zero by itself: 5079 334 223 7 6 6 0 violations by round, taking up the route stage's 17 as well.

Setup then missed by 128.4 ps at SS into lanes[0].u_sram.data_q[22]_reg, where a new slew buffer (wire13623, at x 205 um) drives an OA21 40 um away along the north edge of the middle cluster: its net came out at 55 fF, and the OA21's input saw an 832 ps edge. Hold passed (+2.0 ps). The ECO now repairs again on the final wires while setup or hold misses, up to two rounds, routing only what each round changes (commit 1ae1711).

The ECO that the final database comes from (commit ac06509, 77 minutes) repeated the first ECO's steps with the same figures up to its route, then ran two repair rounds on the final wires:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold FF
     - router violations by round
   * - routed (vmm-route 0fdb3ba4)
     - -28.8 ps
     - -11.7 ps
     - 17 left by the route stage
   * - after the trims by flavour
     - -14.6 ps
     - -3.9 ps
     -
   * - after repair and the incremental route of 316 nets
     - -128.4 ps
     - +2.0 ps
     - 5079 334 223 7 6 6 0
   * - repair round 1
     - -8.8 ps
     - +2.1 ps
     - 482 23 5 1 0
   * - repair round 2
     - +16.2 ps
     - +1.9 ps
     - 205 1 1 0
   * - final (vmm-eco be06d211)
     - +16.2 ps
     - +1.9 ps
     - 0

In round 1 the setup repair stopped with RSZ-0074 (it could not build a tree from the global routes for net8836) after changing the flavour of two cells and sizing up one, which already took the 128 ps miss to 8.8 ps; round 2 changed the flavour of 19 cells and swapped the pins of one. Neither round added a cell, and the round's routes took up what the router found after the fill went back. The flow's own report puts the flip-flops at 533.6 to 592.9 ps at SS and 275.6 to 314.9 ps at FF, and 1,960 hold buffers in the top (932 on input-port paths, 338 from the tiles into the top, 236 between scan groups, 426 other).

Sign-off and own checks
-----------------------

In the release build at commit ac06509, with the lane's steps (`make signoff SIGNOFF_STEPS="verdict-lane layout-lane flush-step xcheck-step"`) run while the ECO ran, and the top's own steps (`SIGNOFF_STEPS="layout-vmm sta-step scan-step handoff-step"`) beside `signoff run signoff/vmm.toml --record` on the final database. The hand-off step had not finished when this record was written, and its result is not given. Only the figures below were read from these runs; the --record run's figures are not committed to runs/signoff.csv, since its routing fails.

- Lane: SIGNOFF PASS, 27 checks (742 s); layout targets, the tile's scan flush and the four-state reset check pass.
- Top, by check of the sign-off run (build/signoff/vmm.log): slack and clocks now pass; their rows came off signoff/pending, since the tool reports that nothing fails under them. Electrical fails on 90 pins at SS (worst wire13716/A 0.884 ns and _21221_/B 0.849 ns, nets of new ECO slew buffers laid round the middle cluster). The drop on VSS reads 1.518% against 1.5%, now at a clock root buffer on the core's bottom row between SRAMs 3 and 4 (203.7, 2.7 um); the SRAM of lane 0 no longer leads. LVS fails on two M2 wires of the database missing from the GDS. Routing fails on 18,633 Min_Area errors on M2, 1,968 on M3 and 5,182 Corner_Spacing errors on M2 to M6, with the sign-off's note "no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it": this ECO wrote the final database after its extraction, so that its last hold step's changes of flavour would be in it, and lost the router's patches. Equivalence, RTL, crossings, structure, gate-level simulation, bench, coverage, power, grid, macros, corners, parasitics, SDC and exceptions pass.
- The --record run's verdict, with the pending file as it stood before this record: ``SIGNOFF FAIL vmm (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks; open: ir, electrical``. Slack and clocks failed there only because their pending rows were still listed with nothing failing under them. DRC (173 of 864 windows, 1,520 s) fails with 16,286 V1.M2.EN.2 enclosures, 2,480 M3.S.6 and 444 M2.S.6 corner spacings and a few more, the same loss of the router's patches and end extensions.
- Own checks (scripts/sta_checks, flat across the tiles): setup and hold pass in both modes at SS and FF (SS func +16.2 ps and +0.8 ps, FF func hold +1.5 ps, FF shift hold +5.8 ps); the latest flip-flop arrives at 592.9 ps against 595 ps (u_row_buffers.buffers[3].srams[1].digit[8]_reg), and the tiles' at 209.1 ps after their pin; port registers: 274 outside 565 to 595 ps at SS (548.5 to 579.7 ps) and 197 outside at FF; clock-tree slew: 71 pins over 60 ps at SS, 29 at TT, 26 at FF, worst 137.1 ps at clkdelay_35/A under a gated row-buffer root beside SRAM 3. Layout targets: 7 of 7 (27,412 cells, utilization 52.69%, SLVT 7.0%). The scan shift through all nine chains passes (922 s).

.. list-table::
   :header-rows: 1

   * - figure
     - fourth top (release 1.0)
     - fifth top
   * - router violations at the end
     - 2,597
     - 0 (but the database lost its patches, see above)
   * - sign-off slack
     - hold -1.7 ps at SS
     - pass
   * - sign-off clocks (register pins at TT)
     - 2 pins at 68.5 ps
     - pass
   * - pins over their slew limit at SS
     - 84, worst 0.634 ns
     - 90, worst 0.884 ns
   * - drop on VSS
     - 1.547% at SRAM 0
     - 1.518% at a clock buffer between SRAMs 3 and 4
   * - flat timing
     - hold -1.7 ps SS, -0.7 ps FF
     - pass
   * - latest flip-flop, SS
     - 601.8 ps
     - 592.9 ps
   * - port registers outside, SS and FF
     - 784, 194
     - 274, 197
   * - clock-tree pins over 60 ps at SS
     - 64, worst 113.7 ps
     - 71, worst 137.1 ps
   * - hold buffers after the ECO
     - 1,793
     - 1,960

Next: write the final database and DEF before extraction, and carry the last changes of flavour into it without a second extraction (or leave them out); keep the ECO's slew buffers off the north edge of the middle cluster or size them instead; add VSS feed near the clock root between SRAMs 3 and 4; break the wire-bound nets under the gated row-buffer roots at the clock tree.
