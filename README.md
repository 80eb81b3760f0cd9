# Rishiri-VMM

Rishiri-VMM is the Montgomery modular-multiply lane array of a server core's vector unit, in ASAP7 at 900 MHz. Eight hardened lane tiles, each with a 52x52 radix-4 Booth multiplier and a 116-bit carry-save accumulator, sit in a row under a top level that sequences the work, broadcasts one limb a cycle to all lanes and collects results. Eight 256x64 SRAMs along the south edge hold the operands of four 4096-bit contexts, so that a context can be saved and restored between instructions without its operands leaving the block.

The planned size is corrected from the first estimate: each lane synthesizes to 17,779 cells at a 52-bit digit, the widest that the requirements accept, so a lane is planned at about 18,000 cells rather than 26,000 and the block at about 162,000 synthesized cells rather than 224,000. No logic is added to fill the estimate and no function is cut. The cell ceilings are 36,000 a lane and 32,000 for the top's own cells, and the outlines are fixed at 45.846 by 91.692 um for the lane and 473.958 by 179.820 um for the top.

Release 1.0 is commit 1bc68cb. From a clean clone of it, `make signoff THREADS=8` rebuilt both levels to GDS and the hand-off views in 3 h 25 min and ran the sign-off and the project's own checks (runs/release_1_0.rst). The design is not signed off: the lane gives SIGNOFF PASS, also with `signoff run --release`, but the top gives SIGNOFF FAIL, on a hold miss of 1.7 ps at SS on two SRAM read paths, with the drop (VSS 1.547% against 1.5%), the clock slew at two register pins at TT (68.5 ps against 60 ps) and 84 pins over their slew limit open. With `signoff run --release`, which fails every open item, the top gives SIGNOFF FAIL on the same four checks. Of the project's own checks the layout targets of both levels, the scan shifts of the tile and of all nine chains of the top, the four-state reset check and the hand-off pass. Flat timing misses hold by 1.7 ps at SS and 0.7 ps at FF, the latest flip-flop arrives at 601.8 ps against 595 ps, 784 of 1,060 port registers lie outside their window at SS, and 64 clock-tree pins are over 60 ps at SS. Detailed routing of the fourth top ended at zero violations by itself, but the post-route ECO's reroute left 2,597, which the sign-off's DRC, drawing 173 of 864 windows, did not meet. Every miss stands in signoff/pending with its figure and cause, and runs/vmm_fourth_route.rst gives the causes that were found. RTL freeze is declared at commit e7edf7e (doc/spec.rst, RTL freeze).

Since the release, the top has been laid out a fifth time at commit ac06509 (runs/vmm_fifth_route.rst): M7 straps over the SRAMs for the corner SRAM's drop, and a post-route ECO that trims the clock and mends hold by threshold-voltage flavour and routes its changes incrementally to zero router violations. At commit 61643e2 the ECO extracts a copy of its database in a child process, so that the final database keeps the router's patches, and on that database `signoff run --record` gives SIGNOFF OPEN with 26 checks passing, routing, DRC, LVS, slack and clocks among them (runs/vmm_sixth_route.rst). Two items stay open: 90 pins over their slew limit at SS, on nets that the ECO's slew buffers detoured up a channel and back, and the drop on VSS, 1.518% against 1.5%, under a stack of clock buffers on the core's bottom rows. Of the own checks, flat timing, the 595 ps and 350 ps insertion limits, the layout targets, the scan shift and the hand-off pass; the port register window (274 of 1,060 outside at SS, 197 at FF) and the clock-tree slew (71 pins over 60 ps at SS) fail. A sixth top, with a slew margin at global-route repair, a locked tree during that repair and the stack spread, was routed at commit 0e34811, but its ECO's route stalled and it has no final database; those steps are out of the current flow, which rebuilds the fifth top. The design is not signed off, and release 1.0 stays the release.

<img src="runs/vmm_route.png" width="640" alt="fifth routed top level (routed at commit ac06509, final database of commit 61643e2): eight lane tiles, the SRAM row along the south edge and the sequencer between SRAMs 3 and 4">

## Targets and measured results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| 2048-bit multiplication, cycles at a 52-bit digit | 660 | 647 | testbench workload run in signoff lane and vmm (whole) | 1bc68cb |
| multiplier digit width | 26 to 52 bits | 52 | lane-synth | 1bc68cb |
| lane cells (planned about 18,000, corrected from the first estimate of 26,000) | at most 36,000 | 17,779 | lane-synth, signoff lane (whole) | 1bc68cb |
| top cells of its own (estimate 16,000) | at most 32,000 | 19,195 after synthesis, 27,081 in the final layout without fill and decap | vmm-synth, scripts/check_layout on vmm-eco 82906831 | 1bc68cb |
| lane utilization, aspect | 58%, 1:2 | 56.72% of the core in cells, 57.34% with taps, 45.846 x 91.692 um | scripts/check_layout on lane-route 3d380505 | 1bc68cb |
| top utilization (all instances over core) | 52% | 52.01% at sizing, 52.65% routed | vmm-floorplan 9578cbc3, scripts/check_layout on vmm-eco 82906831 | 1bc68cb |
| channels between tiles | at most 12 um | 11.610 um | scripts/check_layout on vmm-eco 82906831 | 1bc68cb |
| SLVT share per level | at most 35% | lane 32.6%, top 6.8% (both routed) | scripts/check_layout | 1bc68cb |
| bit slices placed by the script and fixed | every listed register | 681 registers on their columns, all fixed | scripts/check_layout on lane-route 3d380505, slices check of make handoff | 1bc68cb |
| lane insertion delay from its clock pin, SS | 350 ps | 217.0 to 238.5 ps alone, 209.2 ps at most in flat timing | scripts/sta_checks | 1bc68cb |
| block insertion delay to any flop, SS | 595 ps | 601.8 ps extracted, flat (open; 622.0 ps at global routing on the flow before, 666.3 ps on the third top) | scripts/sta_checks on vmm-eco 82906831 | 1bc68cb |
| port registers' clock arrival, SS and FF | 565 to 595 ps at SS | 522.8 to 577.9 ps, 784 of 1,060 outside at SS, 194 outside at FF (open; 20 outside at global routing) | scripts/sta_checks on vmm-eco 82906831 | 1bc68cb |
| clock slew at register clock pins, TT; every clock-tree pin at SS, TT and FF | 60 ps | sign-off: 68.5 ps, 2 of 5,210 pins over at TT; own check: 64 tree pins over at SS, worst 113.7 ps (open) | signoff vmm (whole), scripts/sta_checks on vmm-eco 82906831 | 1bc68cb |
| scan shift through all nine chains of the top | pass | pass, 2,000 s of simulation | make vmm-scan-shift on vmm-eco 82906831 | 1bc68cb |
| lane setup and hold, func and shift, SS and FF, extracted | >= 0 | setup +3.7 ps, hold +8.0 ps | signoff lane (whole) | 1bc68cb |
| lane static IR drop | 0.5% | VDD 0.316%, VSS 0.239% | signoff lane (whole) | 1bc68cb |
| lane DRC, LVS and routing | clean | SIGNOFF PASS, also with --release | signoff lane (whole and --release) | 1bc68cb |
| top setup and hold, func and shift, SS and FF, extracted | >= 0 | sign-off: setup +1.0 ps, hold -1.7 ps at SS on two SRAM read paths (open); flat across the tiles: hold -1.7 ps at SS and -0.7 ps at FF in func (open), shift passes | signoff vmm (whole), scripts/sta_checks on vmm-eco 82906831 | 1bc68cb |
| top routing, DRC, LVS | clean | global route 0 overflow; detailed routing 0 violations; 2,597 router violations after the ECO (open); sign-off routing and LVS pass, DRC passes on 173 of 864 windows | vmm-groute 85bd02e1, vmm-route 18b83980, vmm-eco 82906831, signoff vmm (whole) | 1bc68cb |
| top slew, capacitance and fanout | within the Liberty and tile limits | 84 pins over at SS, worst 0.634 ns against 0.32 ns (open) | signoff vmm (whole) | 1bc68cb |
| top static IR drop (bumps on a 50 um grid) | 1.5% | VDD within, VSS 1.547% at the SRAM of lane 0 (open) | signoff vmm (whole) | 1bc68cb |
| top equivalence, RTL, crossings, structure, gate-level simulation, mutants | pass | PASS | signoff vmm (whole) | 1bc68cb |

### The fifth routed top with its patches (final database of commit 61643e2)

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass; open: ir, electrical | signoff vmm (whole, --record) on vmm-eco e92a19a2 | 61643e2 |
| top setup and hold, extracted | >= 0 | sign-off setup +16.2 ps, hold +2.8 ps; flat across the tiles setup +16.2 ps and hold +0.8 ps at SS func, hold +1.5 ps at FF func, shift passes | signoff vmm (whole, --record), scripts/sta_checks on vmm-eco e92a19a2 | 61643e2 |
| block insertion delay to any flop, SS | 595 ps | 592.9 ps | scripts/sta_checks on vmm-eco e92a19a2 | 61643e2 |
| lane insertion delay from its clock pin, SS | 350 ps | 209.1 ps in flat timing | scripts/sta_checks on vmm-eco e92a19a2 | 61643e2 |
| port registers' clock arrival | 565 to 595 ps at SS | 274 of 1,060 outside at SS (548.5 to 579.7 ps), 197 outside at FF (open) | scripts/sta_checks on vmm-eco e92a19a2 | 61643e2 |
| clock slew at register clock pins, TT; every clock-tree pin | 60 ps | sign-off passes; own check: 71 tree pins over at SS, 29 at TT, 26 at FF, worst 137.1 ps (open) | signoff vmm (whole, --record), scripts/sta_checks | 61643e2 |
| top static IR drop | 1.5% | VDD within, VSS 1.518% at a clock buffer between SRAMs 3 and 4 (open) | signoff vmm (whole, --record) | 61643e2 |
| top slew, capacitance and fanout | within limits | 90 pins over at SS, worst 0.884 ns (open); capacitance passes | signoff vmm (whole, --record) | 61643e2 |
| top routing, DRC, LVS | clean | router 0 violations after the ECO; sign-off routing, DRC (173 of 864 windows) and LVS pass | vmm-eco e92a19a2, signoff vmm (whole, --record) | 61643e2 |
| top power at the workload | reported | 114.83 mW | signoff vmm (whole, --record) | 61643e2 |
| layout targets of the top | pass | 7 of 7: 27,412 cells, utilization 52.69%, channels 11.610 um, SLVT 7.0% | scripts/check_layout on vmm-eco e92a19a2 | 61643e2 |
| scan shift through all nine chains; hand-off | pass | pass (1,215 s); make handoff passes | make signoff steps scan-step, handoff-step | 61643e2 |
| lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | signoff lane (whole) | ac06509 |

Figures of the first table come from the release run (runs/release_1_0.rst), in which make signoff rebuilt every database from a clean clone of commit 1bc68cb, and are copied from its reports. A figure with no run has not been measured.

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

Each stage writes its database under build/ and is redone only when the content of its inputs changes. The routed databases are build/lane/final.odb and build/vmm/final.odb with their GDS, DEF and SPEF. On the top, vmm-route runs detailed routing into build/vmm/routed.odb and then the post-route ECO (flow/vmm/eco.tcl), which trims the clock and mends hold by changing cells' threshold-voltage flavour (flow/vmm/trim.tcl, no cell or wire moves), then adds slew and hold buffers and repairs setup on the extracted parasitics, routes what changed, repairs again on the final wires while setup or hold misses, and writes final.odb. Its phases run in processes of their own (flow/vmm/eco.sh), and each detailed route in a new one (flow/vmm/eco_route.tcl), since a second route in one session begins from the state that the first left. It extracts a copy of its database in a child process (flow/vmm/extract.tcl), since extraction drops the router's patches from the database that it reads. The clock keeps its wires. make handoff collects the GDS, LEF, Liberty for each corner (written one corner a session), netlist, SPEF and stand-alone SDC of both levels, timing and static drop reports, and the slice placement script with its map, in build/handoff with a manifest (doc/integration.rst). make handoff-selftest shows each of the hand-off's own checks refusing a bad input. `scripts/sta_checks boundary` times each class of path across the tiles' boundary through their Liberty views, for comparison with the flat sessions. build/ may be a link to a cache folder.
