# Rishiri-VMM

Rishiri-VMM is the Montgomery modular-multiply lane array of a server core's vector unit, in ASAP7 at 900 MHz. Eight hardened lane tiles, each with a 52x52 radix-4 Booth multiplier and a 116-bit carry-save accumulator, sit in a row under a top level that sequences the work, broadcasts one limb a cycle to all lanes and collects results. Eight 256x64 SRAMs along the south edge hold the operands of four 4096-bit contexts, so that a context can be saved and restored between instructions without its operands leaving the block.

<img src="runs/vmm_route.png" width="640" alt="final top level (vmm-setup_trim e47572c2, commit bc5b700): eight lane tiles, the SRAM row along the south edge and the sequencer between SRAMs 3 and 4">

The planned size is corrected from the first estimate: each lane synthesizes to 17,779 cells at a 52-bit digit, the widest that the requirements accept, so a lane is planned at about 18,000 cells rather than 26,000 and the block at about 162,000 synthesized cells rather than 224,000. No logic is added to fill the estimate and no function is cut. The cell ceilings are 36,000 a lane and 32,000 for the top's own cells, and the outlines are fixed at 45.846 by 91.692 um for the lane and 473.958 by 179.820 um for the top.

Release 1.2 is commit b708e09. `make signoff THREADS=8` rebuilt both levels to GDS and the hand-off views from a clean clone of that commit with build/ empty (runs/release_1_2.rst), and every database came out byte for byte as the closed top's. The closed top is the sixth routed top (a slew margin at global-route repair, the clock tree locked during that repair, crowded tree buffers moved off the core's bottom rows, and a post-route ECO whose every detailed route runs in a process of its own, runs/vmm_sixth_route.rst) with a closure stage on the extracted wires after the ECO (flow/vmm/closure.tcl, runs/vmm_closure.rst): larger drivers or a buffer half way to slow loads for the pins over their slew limit, a clock leaf driver moved beside its sinks, and a hold buffer ahead of lane 7's scan input. Release 1.1 (commit 068b027, runs/release_1_1.rst) built the sixth top without the closure stage, and release 1.0 (commit 1bc68cb, runs/release_1_0.rst) the fourth top.

The design is not signed off. Both levels give SIGNOFF PASS in make signoff at commit bc5b700: the lane with 28 checks and the top with 30 (runs/vmm_issue_decode.rst). The sign-off command installed here does not apply the SDC's clock-path slew limit (set_max_transition -clock_path 60 in constraints/vmm_common.sdc), and a sign-off run that applies it failed the top's electrical check on a clean rebuild of commit a69d303, whose scripts are those of that build: those items are under Known issues below. Of the project's own checks, the layout targets, flat timing at SS and FF in both modes, the 595 ps and 350 ps insertion limits, the scan shift through all nine chains and the four-state reset check pass. The hand-off stopped at its check of the top's stand-alone SDC for func at SS, which gives other port slacks than the project's constraints at 17 issue_op ports (by 0.17 ps, and by 4.1 ps at issue_op[6], 6.085 ps against 1.953 ps); the hand-off's constraint, timing and drop stages read the closure's database there, against the netlist of the setup trim's database, whose 3 faster cells lie on those ports' paths. They read the trimmed database now, and make handoff has not yet run on a final top with that change. Two own checks fail as well, so make signoff fails its own-check steps: 297 of 1,060 port registers lie outside their window at SS and 251 at FF (in signoff/pending), and 73 clock-tree pins are over 60 ps at SS, 53 at TT and 43 at FF (under Known issues). The release 1.2 build had 214 and 62 outside and 104, 53 and 47 pins over. The port window's two corners do not agree under one tree: a register whose clock scales between the corners like the tiles' flip-flops meets both only between 565 and 568 ps at SS (design review, row 15). The slow clock pins were mostly the heads of delay chains and the first level under the row-buffer gates (runs/vmm_tree_split.rst). A fifth attempt routed the tree's upper nets on M6 and M7: its closed top had 83 tree pins over 60 ps at SS against 104, but failed the flat hold and the 595 ps limit, and is not kept (runs/vmm_clock_layers.rst). A sixth, the global router's resistance-aware layer assignment, left 19 pins over after detailed routing against 111, but the global-route estimate underrates the capacitance of M6 and M7, so the tree came out late once extracted (runs/vmm_resistance_aware.rst). A seventh mended every slow clock-network pin on the routed top at the closure stage by repeaters: 26 and 35 pins stayed over at SS, and the latest flip-flop rose to 653.4 and 683.7 ps (runs/vmm_clock_repeaters.rst); it is not in the flow. The eighth is in the top's global-route stage since commit 2c08fc2: every route that lays clock wires is resistance-aware, the estimate's wire capacitance is fitted to an extracted top, slow tree drivers take larger buffers ahead of the rebalance, and repair runs on placement parasitics with fresh routes after it. Rebuilt from an empty build/ at commit 52f11ca, it left 1 clock pin over 60 ps at global route (65.3 ps) against 79, and after detailed routing 0 over at SS in a session on the top alone (worst 57.3 ps); but detailed routing left 519 router violations and setup at -64.6 ps, and put the top's registers 14 ps and the port registers 28 ps earlier on average than the global-route estimate, so 988 of 1,060 port registers lie outside the window at SS. On the clock nets the extracted capacitance is 0.879 of that estimate's. The ECO's clock trim on that database brought the port registers to 68 outside at SS and 79 at FF (its own bounds); the ECO, closure and sign-off of this layout had not finished when these figures were written (runs/vmm_clock_slew_route.rst). The figures below are therefore still the bc5b700 build's.

Since release 1.2 the sequencer keeps issue_ready high after an op that does nothing, so that a NOP, an illegal op or a pass after the last takes one cycle, as the specification (Passes) requires, and the testbench's illegal-op run checks the take edges. The RTL is frozen at commit 6f5e419 (doc/spec.rst, RTL freeze). The decision lies between issue_op and issue_ready's port register, so it sits in a module that synthesis maps for delay on its own. The lane is unchanged byte for byte. The top was laid out again with the change from synthesis, so no ECO script or metal patch was written for it. Four changes to the top's flow came with that layout: the ECO's and the closure's routes fence a router marker between a net and a macro, the closure repairs setup by sizing, a last stage mends setup by threshold-voltage flavour on the wires as sign-off reads them, and the scan reorder at global routing leaves a repeater that also carries functional loads on its flip-flop.

## Targets and measured results

All figures come from make signoff at commit bc5b700 (runs/vmm_issue_decode.rst): lane-route 3d380505, byte for byte the release 1.2 tile, and the top's stages vmm-synth 15bcf8a7, vmm-groute 92bcdf64, vmm-route b5a48ad7, vmm-eco e2a95a25, vmm-closure 8e8f2ab1 and vmm-setup_trim e47572c2. The sign-off figures in runs/signoff.csv were recorded on the release builds (the lane in release 1.1's, the top in the release 1.2 closure clone), and this build's lie within the record check's 2% of them.

| target | limit | measured | run |
| --- | --- | --- | --- |
| 2048-bit multiplication, cycles at a 52-bit digit | 660 | 647 | testbench workload in signoff lane and vmm (whole) |
| multiplier digit width | 26 to 52 bits | 52 | lane-synth |
| lane cells (planned about 18,000, corrected from the first estimate of 26,000) | at most 36,000 | 17,779 | lane-synth |
| top cells of its own (estimate 16,000) | at most 32,000 | 19,138 after synthesis, 27,631 in the final layout without fill and decap | vmm-synth 15bcf8a7, scripts/check_layout |
| lane utilization, aspect | 58%, 1:2 | 56.72% of the core in cells, 57.34% with taps, 45.846 x 91.692 um | scripts/check_layout (layout-lane) |
| top utilization (all instances over core) | 52% | 52.01% at sizing, 52.75% final | vmm-floorplan, scripts/check_layout |
| channels between tiles | at most 12 um | 11.610 um | scripts/check_layout |
| SLVT share per level | at most 35% | lane 32.6% routed, top 6.8% final | scripts/check_layout |
| bit slices placed by the script and fixed | every listed register | 681 registers on their columns, all fixed | scripts/check_layout (layout-lane), slices check of make handoff |
| lane insertion delay from its clock pin, SS | 350 ps | 217.0 to 238.5 ps alone, 209.5 ps at most in flat timing | scripts/sta_checks |
| block insertion delay to any flop, SS | 595 ps | 591.5 ps, flat | scripts/sta_checks |
| port registers' clock arrival | 565 to 595 ps at SS, the tiles' window at FF | 540.3 to 590.9 ps, 297 of 1,060 outside at SS; 278.1 to 312.0 ps, 251 outside at FF (open) | scripts/sta_checks |
| clock slew at register clock pins, TT; every clock-tree pin at SS, TT and FF | 60 ps | sign-off: 0 of 5,210 register pins over at TT, worst 52.1 ps; own check: 73 tree pins over at SS, 53 at TT, 43 at FF, worst 180.3 ps at clkbuf_2_3__f_u_row_buffers.buffers[2].srams[0].digit_clk/A; sign-off with the clock-path limit applied: 66 tree pins over at SS (not met, Known issues) | signoff vmm (whole), scripts/sta_checks |
| scan shift through all nine chains of the top | pass | pass, step of 831 s | make vmm-scan-shift in make signoff |
| lane setup and hold, func and shift, SS and FF, extracted | >= 0 | setup +3.7 ps, hold +8.0 ps | signoff lane (whole) |
| lane static IR drop | 0.5% | VDD 0.32%, VSS 0.24% | signoff lane (whole) |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff lane (whole) |
| top setup and hold, func and shift, SS and FF, extracted | >= 0 | sign-off: setup +4.9 ps, hold +2.2 ps; flat across the tiles: setup +5.9 ps and hold +3.3 ps at SS func, hold 0.0 ps at FF func and +4.7 ps at FF shift | signoff vmm (whole), scripts/sta_checks |
| top routing, DRC, LVS | clean | global route 0 overflow; detailed routing 54 violations, 0 after the ECO and after each of the closure's two routes; sign-off routing, DRC (0 violations) and LVS pass | vmm-groute, vmm-route, vmm-eco, vmm-closure, signoff vmm (whole) |
| top slew, capacitance and fanout | within the Liberty and tile limits | 0 pins over at SS, TT and FF; worst at SS lanes[5].u_lane/bcast_limb[13], 71.4 ps against the tile view's 80 ps; capacitance passes | signoff vmm (whole) |
| top static IR drop (bumps on a 50 um grid) | 1.5% | VDD 1.05%, VSS 1.39% at the SRAM of lane 0 | signoff vmm (whole) |
| top power at the workload | reported | 114.90 mW | signoff vmm (whole) |
| top equivalence, RTL, crossings, structure, gate-level simulation, bench, coverage, mutants | pass | PASS | signoff vmm (whole) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | signoff vmm (whole) |

Figures are copied from the reports of that build. A figure with no run has not been measured.

## Known issues

A sign-off run whose electrical check also applies the SDC's clock-path limit (60 ps at every pin of the clock trees, set_max_transition -clock_path in constraints/vmm_common.sdc), on a clean rebuild of commit a69d303, whose scripts made the layout of the targets table above (vmm-setup_trim e47572c2 at bc5b700), failed these items on the top. The installed `signoff` does not apply that limit, so its SIGNOFF PASS on the top does not show them. None is met there.

| item | limit | measured on a69d303 |
| --- | --- | --- |
| vmm:electrical:slew/func/SS | 60 ps | 66 pins over; worst clkbuf_1_1_0_clk_regs/A 235.1 ps, clkdelay_168/A 103.2 ps |
| vmm:electrical:slew/func/TT | 60 ps | 41 pins over; worst clkbuf_1_1_0_clk_regs/A 228.0 ps, clkbuf_branch_u_collect_u_row_gate_u_icg_2/A 94.0 ps |
| vmm:electrical:slew/func/FF | 60 ps | 33 pins over; worst clkbuf_1_1_0_clk_regs/A 225.9 ps, clkbuf_branch_u_collect_u_row_gate_u_icg_2/A 92.4 ps |
| vmm:electrical:slew/shift/SS | 60 ps | 66 pins over; worst clkbuf_1_1_0_clk_regs/A 235.1 ps, clkdelay_168/A 103.2 ps |
| vmm:electrical: 2 more items fail | 60 ps | not named in that run's report |

The project's own check of the same limit (scripts/clock_slew.tcl in scripts/sta_checks, flat, on the bc5b700 build of that layout) fails too, with other pins and figures: 73 pins over at SS, 53 at TT and 43 at FF, worst 180.3 ps at clkbuf_2_3__f_u_row_buffers.buffers[2].srams[0].digit_clk/A (runs/vmm_issue_decode.rst). Why the two read other pins is not found. On the current flow's routed top, rebuilt at commit 52f11ca and read before its ECO in a session on the top alone with the tiles as Liberty views, 0 clock pins are over at SS, worst 57.3 ps at clkdelay_228/A; that layout is not finished, so these items stay open until a routed, closed and signed-off top of the current flow shows them met (runs/vmm_clock_slew_route.rst).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, floorplan and clocking, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model, bit-exact at the limb level, with the cycle-by-cycle schedule |
| tb/ | self-checking top-level testbench |
| tests/ | model tests, lane, ring and sequencer unit tests, the four-state reset check, the scan shift simulations of the tile and the top, simulation models |
| constraints/ | SDC per level and mode |
| flow/ | the Tcl flow, per level: setup, floorplan, pins, power grid, slice placement, placement, scan stitching, clock tree, routing, GDS, timing views; make fragments for the own checks and the hand-off |
| scripts/ | own checks: floorplan targets of placed databases (CI), layout targets of final databases, flat timing and clock arrival; the bump feed points of the top |
| signoff/ | sign-off configuration per level and the locked limits |
| runs/ | run table, run records and layout pictures |

## Tools

The build needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from that command counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It checks the lock, the design, the testbench, the mutants and coverage of both levels with `signoff run --only`, runs the model and unit tests, takes the lane through placement and checks its constraints, runs `signoff run --early` on both levels, and checks the floorplans of the placed lane and of the top placed with the lane's views from placement (`LANE_VIEWS=place`). Without that setting the top's views of the lane come from the routed tile.

The sign-off of the whole design, which takes hours and runs outside CI:

    make signoff THREADS=8

It rebuilds both levels to GDS and their hand-off views, runs `signoff run` on the lane and on the top, and runs the project's own checks: the layout targets on both final databases (scripts/check_layout), flat timing across the hierarchy with the insertion delay and port register limits and the clock-path slew at SS, TT and FF (scripts/sta_checks), the scan shift simulations of the tile and of the top, and the four-state reset simulation. Each of these steps starts as soon as its inputs are built, up to SIGNOFF_JOBS (3) at a time, so the lane's sign-off runs while the top is laid out, and the top's sign-off waits for it, since its levels check and its power read the lane's own run; flat timing runs STA_JOBS (3) corner sessions at once. Every step runs even when another fails, and the target lists each step's result at the end. It fails unless every level gives SIGNOFF PASS and every own check passes.

Other targets, by level and stage:

    make lane-synth lane-floorplan lane-place lane-scan lane-cts lane-route lane-flush lane-abstract lane-netlist
    make vmm-synth vmm-floorplan vmm-place vmm-scan vmm-cts vmm-groute vmm-route vmm-netlist vmm-abstract
    make handoff handoff-views handoff-selftest vmm-bumps check-floorplan check-layout-lane check-layout-vmm sta-checks vmm-scan-shift

Synthesis maps the modules named in a level's delay_modules (the top's issue decode) for delay on their own before the rest, since ABC takes every input to arrive at the clock edge and their inputs come late from the ports. Each stage writes its database under build/ and is redone only when the content of its inputs changes. The routed databases are build/lane/final.odb and build/vmm/trimmed.odb with their GDS and DEF; the top's SPEF is build/vmm/closed.spef, whose wires the last stage keeps. On the top, vmm-route runs detailed routing into build/vmm/routed.odb and then the post-route ECO (flow/vmm/eco.tcl), which trims the clock and mends hold by changing cells' threshold-voltage flavour (flow/vmm/trim.tcl, no cell or wire moves), then adds slew and hold buffers and repairs setup on the extracted parasitics, routes what changed, repairs again on the final wires while setup or hold misses, and writes final.odb. The closure stage (flow/vmm/closure.tcl, driven by flow/vmm/closure.sh) then reads final.odb with its extracted parasitics and repairs three classes on them: a net with a pin over 90% of its transition limit gets a larger driver where the driver's own output is slow and its inputs can take the larger cell, and otherwise a buffer half way to its slow loads; a clock-tree buffer whose register sinks read within 3 ps of the clock-path limit moves to the point between its source and its loads where its longest wire is shortest; and a tile input under 10 ps of hold through the tile's view gets a hold buffer; setup that these changes take away is repaired by sizing only. It routes what changed, extracts again, repeats once on the new wires if anything is left, and writes closed.odb, closed.def and closed.spef. The last stage (flow/vmm/setup_trim.tcl) mends the setup misses left on those extracted wires by giving cells on the failing paths a faster threshold voltage where hold keeps 10 ps with scan_en free, which moves no cell or wire, and writes trimmed.odb and trimmed.def, from which the GDS, the sign-off, the hand-off and the own checks are made. The ECO's and the closure's phases run in processes of their own (flow/vmm/eco.sh, flow/vmm/closure.sh), and each detailed route in a new one (flow/vmm/eco_route.tcl), since a second route in one session begins from the state that the first left. Where a route leaves violations, the nets that the router's markers name are laid again, and a marker between a net and a macro also fences its spot on that layer for the next route with an obstruction that is taken out before the database is written (flow/vmm/violations.tcl). It extracts a copy of its database in a child process (flow/vmm/extract.tcl), since extraction drops the router's patches from the database that it reads. The ECO keeps the clock's wires, and the closure lays again only those of the leaf drivers that it moves. make handoff collects the GDS, LEF, Liberty for each corner (written one corner a session), netlist, SPEF and stand-alone SDC of both levels, timing and static drop reports, and the slice placement script with its map, in build/handoff with a manifest (doc/integration.rst). make handoff-selftest shows each of the hand-off's own checks refusing a bad input. `scripts/sta_checks boundary` times each class of path across the tiles' boundary through their Liberty views, for comparison with the flat sessions. build/ may be a link to a cache folder.
