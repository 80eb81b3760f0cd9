# Rishiri-VMM

Rishiri-VMM is the Montgomery modular-multiply lane array of a server core's vector unit, in ASAP7 at 900 MHz. Eight hardened lane tiles, each with a 52x52 radix-4 Booth multiplier and a 116-bit carry-save accumulator, sit in a row under a top level that sequences the work, broadcasts one limb a cycle to all lanes and collects results. Eight 256x64 SRAMs along the south edge hold the operands of four 4096-bit contexts, so that a context can be saved and restored between instructions without its operands leaving the block.

The planned size is corrected from the first estimate: each lane synthesizes to 17,779 cells at a 52-bit digit, the widest that the requirements accept, so a lane is planned at about 18,000 cells rather than 26,000 and the block at about 162,000 synthesized cells rather than 224,000. No logic is added to fill the estimate and no function is cut. The cell ceilings are 36,000 a lane and 32,000 for the top's own cells, and the outlines are fixed at 45.846 by 91.692 um for the lane and 473.958 by 179.820 um for the top.

The design is not signed off, and release 1.0 has not been made: `make signoff` has not yet run from a clean clone. The lane is routed, its whole sign-off run gives SIGNOFF PASS (27 checks, figures in runs/signoff.csv) and so does `signoff run --release` on it (28 checks), and the project's own checks pass on it. The top has been routed a third time (runs/vmm_third_route.rst), with its scan chains reordered along the clock tree, the SRAMs clocked 80 ps early, hold repair once at global routing (2,207 hold buffers, 9,320 on the second top), an ECO that leaves the clock alone, and tile views that state their input edge. Its whole sign-off run gives SIGNOFF OPEN (26 checks pass; ir, clocks and electrical are open, figures in runs/signoff.csv): setup and hold pass in both modes at every corner, and equivalence, RTL, crossings, structure, gate-level simulation, mutants, coverage, routing, LVS and DRC (on the 173 of 864 windows that the command draws) pass. Open are the static drop (VDD 1.639%, VSS 1.675% against 1.5%, at the SRAM clock branches on the south edge), the clock slew at three register clock pins at TT (63.7 ps against 60 ps), and 103 pins over their slew limit, most behind one tie cell that drives seven tiles. Of the project's own checks the layout checks and the scan shift through all nine chains pass. Flat timing passes except one input port's hold at SS (-2.2 ps), and the latest flip-flop (666.3 ps against 595 ps), the port registers' window and the clock-tree slew at 60 ps miss. The router leaves its violations at the top edge of SRAM 3 (29 before the ECO, 159 after it). Every miss stands in signoff/pending with its figure and cause. The third top's databases come from commit cfb2b80; the flow on main since fe2818e carries the changes for the next run, judged so far only at global routing (a tie cell per constant load, SRAMs 150 ps early, no clock repeaters at global routing), where the latest flip-flop came to 622.0 ps and no SRAM pin needed a hold buffer. RTL freeze is declared at commit e7edf7e (doc/spec.rst, RTL freeze).

<img src="runs/vmm_route.png" width="640" alt="routed top level: eight lane tiles, the SRAM row along the south edge and the sequencer between SRAMs 3 and 4">

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| 2048-bit multiplication, cycles at a 52-bit digit | 660 | 647 | testbench workload run, signoff lane (whole) | 10dc038 |
| multiplier digit width | 26 to 52 bits | 52 | lane-synth | b1fea0b |
| lane cells (planned about 18,000, corrected from the first estimate of 26,000) | at most 36,000 | 17,779 | lane-synth, signoff lane (whole) | 10dc038 |
| top cells of its own (estimate 16,000) | at most 32,000 | 19,195 after synthesis, 27,404 in the final layout without fill and decap | vmm-synth, scripts/check_layout on vmm-route 104bf521 | cfb2b80 |
| lane utilization, aspect | 58%, 1:2 | 56.72% of the core in cells, 57.34% with taps, 45.846 x 91.692 um | scripts/check_layout on lane-route 3d380505 | 0f42ee1 |
| top utilization (all instances over core) | 52% | 52.01% at sizing, 52.68% routed | vmm-floorplan 9578cbc3, scripts/check_layout on vmm-route 104bf521 | cfb2b80 |
| channels between tiles | at most 12 um | 11.610 um | scripts/check_layout | 1944b70 |
| SLVT share per level | at most 35% | lane 32.6%, top 6.9% (both routed) | scripts/check_layout | 0f42ee1, cfb2b80 |
| bit slices placed by the script and fixed | every listed register | 681 registers on their columns, all fixed | scripts/check_layout on the routed lane | 0f42ee1 |
| lane insertion delay from its clock pin, SS | 350 ps | 217.0 to 238.5 ps | scripts/sta_checks on lane-route 3d380505 | 0f42ee1 |
| block insertion delay to any flop, SS | 595 ps | 666.3 ps extracted, flat, on the third routed top (open; 622.8 ps on the second top is the best so far) | scripts/sta_checks on vmm-route 104bf521 | cfb2b80 |
| port registers' clock arrival, SS and FF | 565 to 595 ps at SS | 524.9 to 588.8 ps, 759 of 1,060 outside at SS, 97 outside at FF (open) | scripts/sta_checks on vmm-route 104bf521 | cfb2b80 |
| clock slew at register clock pins, TT; every clock-tree pin at SS, TT and FF | 60 ps | sign-off: 63.7 ps, 3 of 5,210 pins over at TT; own check: 123 tree pins over at SS, worst 167.6 ps (open) | signoff vmm (whole), scripts/sta_checks on vmm-route 104bf521 | cfb2b80 |
| scan shift through all nine chains of the top | pass | pass, 1,187 s of simulation | make vmm-scan-shift on vmm-route 104bf521 | cfb2b80 |
| lane setup and hold, func and shift, SS and FF, extracted | >= 0 | setup +3.7 ps, hold +8.0 ps | signoff lane (whole) | 10dc038 |
| lane static IR drop | 0.5% | 0.32% | signoff lane (whole) | 10dc038 |
| lane DRC, LVS and routing | clean | SIGNOFF PASS | signoff lane (whole) | 10dc038 |
| top setup and hold, func and shift, SS and FF, extracted | >= 0 | pass in sign-off; flat across the tiles setup +7.1 ps, hold -2.2 ps at SS func on one input port (open) | signoff vmm (whole), scripts/sta_checks on vmm-route 104bf521 | cfb2b80 |
| top routing, DRC, LVS | clean | global route 0 overflow; router left 29 violations at SRAM 3's top edge, 159 after the ECO; sign-off routing and LVS pass, DRC passes on 173 of 864 windows | vmm-groute 295ea67f, vmm-route 104bf521, signoff vmm (whole) | cfb2b80 |
| top slew, capacitance and fanout | within the Liberty and tile limits | 103 pins over at SS, worst lanes 0 to 6's bcast_fold at 1.01 ns, a tie cell driving seven tiles (open) | signoff vmm (whole) | cfb2b80 |
| top static IR drop (bumps on a 50 um grid) | 1.5% | VDD 1.639%, VSS 1.675% at SRAM clock branch buffers on the south edge (open) | signoff vmm (whole) | cfb2b80 |
| top equivalence, RTL, crossings, structure, gate-level simulation, mutants | pass | PASS | signoff vmm (whole) | cfb2b80 |

Figures are copied from the run records in runs/. A figure with no run has not been measured.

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

It rebuilds both levels to GDS and their hand-off views, runs `signoff run` on the lane and on the top, and runs the project's own checks: the layout targets on both final databases (scripts/check_layout), flat timing across the hierarchy with the insertion delay and port register limits and the clock-path slew at SS, TT and FF (scripts/sta_checks), the scan shift simulations of the tile and of the top, and the four-state reset simulation. Each of these steps starts as soon as its inputs are built, up to SIGNOFF_JOBS (3) at a time, so the lane's sign-off runs while the top is laid out; flat timing runs STA_JOBS (3) corner sessions at once. Every step runs even when another fails, and the target lists each step's result at the end. It fails unless every level gives SIGNOFF PASS and every own check passes.

Other targets, by level and stage:

    make lane-synth lane-floorplan lane-place lane-scan lane-cts lane-route lane-flush lane-abstract lane-netlist
    make vmm-synth vmm-floorplan vmm-place vmm-scan vmm-cts vmm-groute vmm-route vmm-netlist vmm-abstract
    make handoff handoff-views handoff-selftest vmm-bumps check-floorplan check-layout-lane check-layout-vmm sta-checks vmm-scan-shift

Each stage writes its database under build/ and is redone only when the content of its inputs changes. The routed databases are build/lane/final.odb and build/vmm/final.odb with their GDS, DEF and SPEF. On the top, vmm-route runs detailed routing into build/vmm/routed.odb and then the post-route ECO (flow/vmm/eco.tcl), which adds hold buffers and repairs slew and setup on the extracted parasitics, leaving the clock as routed, and writes final.odb. make handoff collects the GDS, LEF, Liberty for each corner (written one corner a session), netlist, SPEF and stand-alone SDC of both levels, timing and static drop reports, and the slice placement script with its map, in build/handoff with a manifest (doc/integration.rst). make handoff-selftest shows each of the hand-off's own checks refusing a bad input. `scripts/sta_checks boundary` times each class of path across the tiles' boundary through their Liberty views, for comparison with the flat sessions. build/ may be a link to a cache folder.
